full-traffic-1: power and static IR at full traffic, before and after landings every 10.8 um
============================================================================================

Every sign-off configuration now takes power, and the IR drop computed
from it, over the workload test's full-traffic window (``from_ns =
"window_start_ns"``, ``to_ns = "window_end_ns"`` in ``[power]``).
Until then each run averaged the whole workload run, about 37% of which
carries samples, since the pages are loaded first with the datapath
clocks gated off.
The power check's ``workload_ns`` shows the change: 7,859.1 ns, the
window from 13,356.4 to 21,215.5 ns, where the run lasts 21,260.5 ns.

Before
------

The layout of commit b351eb2, whose grid is release 1.1's (supply
landings every 21.6 um along the partition's M5 straps, one M8 pair over
each line of them), built from an empty build folder on this machine.
The partition's stage results matched release 1.1's (setup +12.1 ps,
hold +2.4 ps, 5,316.6 um2 of cells).

- ``signoff run signoff/dpd_channel.toml --only power,ir``.
- The top counts a partition at its own run's power only where that run
  says PASS or OPEN; with the partition's run failing, it counted the
  partitions at 0 W (14.17 mW for the whole die). So the whole partition
  run was made once more in a scratch clone whose ``signoff/pending``
  listed the partition's VSS drop (OPEN: 26 passed, the drop open), and
  the top's and revision 2's ``--only power,ir`` runs read that report.

After
-----

The head's grid: the partition's landings every 10.8 um (40 rows), its
height still a whole number of 21.6 um (129.6 um, twelve landing
pitches), and the top's M8 pairs at 10.8 um.
Both levels were built from an empty build folder at commit ef6e118, the
partition with 8 threads and the top by ``make signoff NUM_THREADS=8
SIGNOFF_CORES=4 SIGNOFF_ARGS=--record`` in a scratch work tree, which ran
the partition's sign-off beside the top's build, then the top's sign-off,
the ECO and the own checks of revision 1.
Stage times, partition: global placement 154 s, clock tree 314 s, global
route 263 s, detailed route 2,116 s; top: placement 206 s, clock tree
95 s, global route 292 s, detailed route 1,478 s.

The partition's sign-off figures equal the ones before to the picosecond
on hold and within 0.1 ps on setup, with the same cell area; its
placement and routing were not compared.

.. list-table:: Power and drop at TT
   :header-rows: 1

   * - figure
     - release 1.1 (whole run)
     - b351eb2, window, 21.6 um
     - head, window, 10.8 um
   * - workload_ns
     - whole run
     - 7,859.1
     - 7,859.1
   * - partition power
     - 14.13 mW
     - 27.76 mW
     - 27.76 mW
   * - partition drop VDD / VSS (1%)
     - 0.694% (worst rail)
     - 0.481% / **1.111%** (7.78 mV)
     - 0.349% / 0.937% (6.56 mV)
   * - top power (whole die)
     - 120.60 mW
     - 236.23 mW
     - 236.30 mW
   * - top drop VDD / VSS (2%)
     - 1.244% (worst rail)
     - **2.338%** (16.4 mV) / **2.177%**
     - 1.652% / 1.690% (11.8 mV)
   * - revision 2 power, drop VDD / VSS
     - 120.62 mW, 1.245%
     - 236.26 mW, **2.343%** / **2.177%**
     - 236.32 mW, 1.656% / 1.690%

The partition's worst VSS point is the same cell at both pitches, the
clock buffer of a west register file at (9.747, 60.21)::

   before: fail drop/VSS: 1.1109 % (at most 1), 7.78 mV at clkbuf_early_u_bank_read_g_macro_1__u_sram_u_macro_rclk (9.747, 60.21)
   after:  PASS drop/VSS: 0.93686 % (at most 1), 6.56 mV at clkbuf_early_u_bank_read_g_macro_1__u_sram_u_macro_rclk (9.747, 60.21)

The top's worst points before were a wire on the VDD grid over the array
(94.986, 98.01) and a station clock buffer on the south strip's top row
(331.506, 49.68); after, a VDD wire at (94.986, 96.93) and a VSS wire at
(202.662, 106.92)::

   before: fail drop/VDD: 2.3379 % (at most 2), 16.4 mV at wire7053 (94.986, 98.01)
   after:  PASS drop/VDD: 1.652 % (at most 2), 11.6 mV at wire6968 (94.986, 96.93)

Cause and fix
-------------

A strap fed at both ends and loaded evenly drops most at mid-span, with
the square of the span.
At full traffic the partition's current roughly doubles, and its drop
along the M5 straps between landings took it over the 1% share.
An OpenROAD drop probe at placement with the window's activity (not a
sign-off figure) read 10.3 mV before, most of it along the straps
between landings, and 5.7 mV with landings every 10.8 um.
Halving the span also halves the pitch of the top's M8 pairs, and the
top's drop fell from 2.338% to 1.652% with it.
The partition's worst point moved only 1.2 mV, so the drop there depends
little on the landing pitch; its cause was not traced further.

No ECO script, patch or metal change became unneeded with the new
layout: revision 2's ECO runs on the new base top.

Sign-off of the head's layout
-----------------------------

::

   SIGNOFF PASS dpd_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``lock`` is not applicable in the scratch work trees, which have no lock
folder beside them. ``signoff lock`` in the project's checkout at commit
b52c189 compared it::

   pass files: 0 of 2 locked files are missing or changed
   LOCK PASS

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - dpd_channel
     - dpd_top (revision 1)
     - dpd_top_eco1 (revision 2)
   * - setup / hold slack
     - +12.1 / +2.4 ps
     - +7.8 / +3.0 ps
     - +12.7 / +3.1 ps
   * - power at full traffic, TT
     - 27.76 mW
     - 236.30 mW
     - 236.32 mW
   * - static IR drop, worst rail
     - 0.937% (VSS)
     - 1.690% (VSS)
     - 1.690% (VSS)
   * - cell area
     - 5,316.6 um2
     - 2,331.5 um2 of top cells
     - 2,342.6 um2 of top cells

Own checks of revision 1, from the target's log (all passed):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - pass (partition at floorplan and routed, top routed; rows abut)
   * - H-tree tap spread, SS / FF
     - 3.3 / 2.7 ps
   * - clock tree, SS: insertion / skew
     - 499.9 / 97.6 ps
   * - clock tree, FF: insertion / skew
     - 328.4 / 75.4 ps
   * - flat timing, func: setup SS / hold SS / hold FF
     - +7.8 (inside the top, ``response_rdata[8]``) / +16.6 / +3.0 ps
   * - flat timing, shift: setup SS / hold SS / hold FF
     - +366.3 / +16.6 / +3.0 ps
   * - port budgets
     - 0 of 88 rows over
   * - hold buffers, SLVT share
     - partition 3.54%, 16.74%; top 7.01%, 7.74%
   * - latency
     - 20 cycles
   * - scan shift
     - 18 chains (partition 2)
   * - four-state (RTL)
     - pass, three scenarios (partition two)
   * - hand-off read-back
     - pass

Revision 2
----------

The ECO on the new base top failed inside ``make signoff`` and was
mended in four steps, each tried on the ECO's stages in a copy of the
build (8 threads); the last build and the sign-off below are at commit
5e22190, whose flow differs from ef6e118's only in the ECO's scripts:

1. The routing rounds left three faults on ``clknet_leaf_41_clk_regs``
   from the fourth round to the eighth, a 116-nm M5 stub between two via
   landings (an end-of-line keep-out fault of the net with itself) that
   the router in the scratch copy does not see. Each fault window on a
   routed net now becomes an obstruction in the later rounds' scratch
   sessions.
2. With windows on M3 as obstructions too, the second round's router
   left 7 faults on M2 beside a cell under a 1-um M3 window and stopped.
   Windows stay open on M1 to M3.
3. The rounds then ended clean in the fifth, but ``net4587`` kept a notch
   on M3 with itself over a partition edge, which only the two rounds
   with 14 kept neighbours cleared: 161 nets routed again, and the ECO's
   sign-off failed on its goal of at most 150 (every other check passed).
   On M3 a net's fault with itself now becomes an obstruction of its own
   box, 0.1 um wider: routed in two rounds, 148 nets.
4. The ECO's timing read -4.5 ps at SS from ``u_reg_exec.select_index[0]``
   to ``response_rdata[1]``, through the new ID gate ``eco1_id_bit1``,
   which is already SLVT. The ECO now runs the base top's Vt-swap stage on
   its routed database with its own constraints: 10 swaps for setup, 2 for
   hold, no cell moved and no wire changed.

The ECO's sign-off, on the new base top and the partition's run above
(7 cores, 2,080 s of DRC last), and its goals::

   cells_moved 0 (max 0), cells_added 56 (max 56), cells_removed 0 (max 0), nets_rerouted 148 (max 150)

with 11 cells resized by the swaps.
Every own check of revision 2 passed (``make signoff-checks-eco1``):
floorplan, H-tree spread 3.3 / 2.7 ps, clock tree 499.9 / 97.6 ps at SS
and 328.4 / 75.5 ps at FF, flat timing func setup +12.1 ps (inside the
partitions) and hold +16.6 ps at SS and +3.0 ps at FF, shift setup
+368.1 ps, 0 of 88 budget rows over, hold buffers 6.98% and SLVT 7.75%,
20 cycles, 18 chains, the three four-state scenarios, and the hand-off
read-back in ``revision2/``.

What failed or was not run
--------------------------

- ``make signoff`` itself failed, on ``top-eco1-gds``: the ECO's routing
  rounds left 3 faults on one clock leaf net through the last five of
  eight rounds (below), so the ECO's sign-off and own checks did not run
  inside it. They ran afterwards in a copy of the build, on the fixed
  scripts, as listed above.
- The ``make signoff`` target retried the ECO's routing once more after
  the first fix had been committed in the same work tree while it ran;
  that attempt failed too and is not counted.
- This is not a release run: the ECO's layout was built in a copy of the
  build, and the scratch work trees have no lock folder.
