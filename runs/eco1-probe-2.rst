eco1-probe-2: ECO 1 (revision 2) on the head's top, with the held line ends read as they are
==============================================================================================

The ECO through make at commit 725870b, 10 threads, on the head's base top
(the second build of runs/top-rebuild-2.rst, whose base flow files are the
head's), then ``signoff run signoff/dpd_top_eco1.toml -j 10`` and ``make
signoff-checks-eco1`` on the result. This is not a release run: the base
top was built before, in a clone of f18ed3b, and its partition stages up to
global route were made a second time in this probe's folder (byte-identical
to release 1.1's, md5 ``e4087185...`` and ``77ce8f63...``).

The picture is the ECO's routed database (fill left out).

.. image:: images/eco1-probe-2.png
   :width: 360

Cause of eco1-probe-1's routing faults
--------------------------------------

The scratch session holds every kept net as a special net with its wire's
exact rectangles. Those boxes were of shape type NONE, and the router reads
a special box of that type as a path along its middle whose ends reach half
a width past the rectangle: each held line end stood 9 nm (on M2) beyond
its real place. The router kept its own line ends clear of those phantom
ends and so could stop a few nanometres past a real one on the next track,
where the corner-spacing rule (20 nm) or the end-of-line keep-out applies.
With shape type COREWIRE the router reads the rectangle itself
(commit 725870b).

Routing rounds
--------------

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - scratch route
     - the ECO's faults after it (router's check around the routed nets)
   * - 1
     - 143 changed nets
     - 332 s
     - 11, on 7 nets (eco1-probe-1 with type NONE: 43)
   * - 2
     - 7: the 4 changed nets of those faults and the 3 kept nets that
       shared one (``_00614_``, ``_07239_``, ``_09510_``)
     - 95 s
     - 0

The check reads 99 further faults in its region, each between kept shapes
only; sign-off's routing check of the start reads none of them, and they
are left alone. The whole ECO took about 12 minutes: edit (from the
earlier run), two rounds of 8 and 3 minutes, final 19 s, GDS 15 s, timing
four sessions of about 20 s.

Figures
-------

From sign-off's ``frozen`` check, against the base top's final database:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 56: 24 flip-flops, 8 OR4, 8 INVx3 crossing drivers, 8 inverters
       between synchronizer stages, 1 inverter, 6 ID gates, 1 BUFx4
       repeater
   * - cells moved, removed, resized
     - 0, 0, 0 (fill aside: 185 fillers gave way and 183 came back, each
       named by its row and site)
   * - nets routed again
     - 146: the 143 of the netlist difference and 3 kept nets
   * - cells left without a load
     - none

The ECO's own timing stage (extracted wires, one corner a session):
setup +5.4 ps at SS (``u_channel1/scan_in[0]``, as before the ECO), +16.0
ps on the new cells' paths (``response_rdata[1]``); hold +1.8 ps at FF
(as before), +3.7 ps on the new cells (a scan link into
``mute_request[6]``); no slew or capacitance violation.

Sign-off
--------

``signoff run signoff/dpd_top_eco1.toml -j 10`` (47 minutes, DRC last)::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        30 of 30 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row dpd_top_eco1:routing: remove the row
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
           note: cells_added = 56, with no bound
           note: cells_removed = 0, with no bound
           note: nets_rerouted = 146, with no bound
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dpd_top_eco1: run once with --record, and commit it
   SIGNOFF FAIL dpd_top_eco1 (not signed off): 29 passed; failed: routing, record; not applicable: antenna, rebuilt, faults

Every other check passed (placement, size, parasitics, electrical,
structure, corners, design, grid, clocks, constrained, exceptions, sdc,
bench, macros, coverage, power, levels). Routing failed only on its
pending row, which went (commit 2ba13f4); the record check wants the row
that the release run's ``--record`` writes. Sign-off's worst slack: setup
+5.4 ps at SS, hold +1.8 ps at FF, both on scan inputs in the functional
mode, as in the base.

The bounds on the ECO's figures then went into the configuration (commit
1b1580d), and ``signoff run signoff/dpd_top_eco1.toml --only
frozen,routing,goals`` on the same databases, with the pending row gone,
gave::

   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   ERROR goals        4 of 7 items passed
           error bench_samples_per_cycle: this run measured no figure bench_samples_per_cycle; ...
           error bench_latency_cycles: this run measured no figure bench_latency_cycles; ...
           error die_area_um2: this run measured no figure die_area_um2; ...

The four ECO goals passed (cells moved 0 of 0, added 56 of 56, removed 0
of 0, nets routed again 146 of 150); the other three goals, the
specification's, need the bench and layout checks that ``--only`` left
out, and passed in the whole run above.

Own checks
----------

``make signoff-checks-eco1`` (4 threads a session, beside the sign-off
runs; 100 minutes), which ended with ``signoff-checks-eco1: every check
passed``:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (before)
     - this probe (after)
   * - floorplan
     - pass, 76.39% routed
     - pass, 76.40%
   * - H-tree tap spread, SS and FF
     - 5.0 ps, 5.0 ps
     - 5.0 ps, 5.0 ps
   * - clock tree, SS: insertion / skew
     - 479.0 / 99.4 ps
     - 479.0 / 99.4 ps
   * - clock tree, FF: insertion / skew
     - 310.8 / 66.1 ps
     - 310.8 / 66.1 ps
   * - flat timing, worst hold at FF
     - +1.8 ps (``out_page[0]``'s scan input)
     - +1.8 ps, the same endpoint
   * - port budgets
     - 0 of 88 rows over
     - 0 of 88 rows over
   * - hold buffers, SLVT share (top)
     - 6.99%, 7.87%
     - 6.96%, 7.88%
   * - latency
     - 20 cycles
     - 20 cycles
   * - scan shift
     - 18 chains; 2,090 and 104 in chains 16 and 17
     - 18 chains; 2,098 and 120
   * - four-state (patched RTL), hand-off read-back
     - pass
     - pass (revision 2's LEF, Liberty at SS and FF, and both SDC files
       read back on its netlist)

Worst paths by class
--------------------

Functional mode, extracted wires, one corner a session (``make
report-path-classes``). Before: the head's base top of this build; after:
the ECO's top.

.. list-table::
   :header-rows: 1

   * - class
     - setup SS before / after (ps)
     - hold FF before / after (ps)
   * - functional data
     - +7.2 / +7.2
     - +7.8 / +7.8
   * - scan inputs
     - +5.5 / +5.4
     - +1.8 / +1.8
   * - write link
     - +137.1 / +137.1
     - +6.9 / +6.3
   * - register port and alarms
     - +114.0 / +109.5
     - +14.2 / +14.6
   * - other ports
     - +152.6 / +152.4
     - +12.6 / +11.4

Four-state simulation of the routed netlist
-------------------------------------------

The bench of ``check-four-state-eco1`` (patched copy, scenarios
``disabled``, ``enabled`` and ``resets``) on the ECO's routed top netlist in
Icarus, with the top's cells from the final database (fill and taps as
empty cells, each cell's logic from its Liberty function), the partitions
as their RTL and the register files as their model; now ``make
check-four-state-routed-eco1``. The bench reads the partitions'
``write_dropped`` at their ports since this probe, which the RTL and the
netlist both have (the RTL run passes as before, and fails on its bad
input, ``FOUR_STATE_FAULT``). Each scenario took 15 to 40 s.

- ``disabled`` (no register write): pass, 599 cycles.
- ``enabled`` and ``resets``: fail. The first register write, at 15.5 ns,
  gets ``reg_ack`` and ``reg_error`` unknown; in ``resets`` a later write,
  after a main reset alone, is acknowledged after 10 ``reg_clk`` edges.
- Revision 1's routed top netlist (the head's base top) fails ``enabled``
  the same way.

Cause, traced back from ``ready`` in a dump of the top's nets: both resets
start at time zero and last their minimum lengths, so the main reset ends
first (16 ``clk`` cycles against 4 ``reg_clk`` cycles). The main domain's
register executor then waits in its recovery state for ``!request_sync &&
reset_seen_sync``, and those synchronizers still carry the register
domain's ``request`` and ``reset_seen`` flip-flops from before their own
reset: unknown in simulation. The RTL reads an unknown ``if`` condition
as false and waits until the register reset has set the levels; the gates
carry the unknown into ``ready`` and the state register, which keep it
until the next main reset.

In silicon those flip-flops hold some value before the register reset. If
the synchronized ``reset_seen`` is 1 with no request, the executor leaves
recovery at once with ``ready`` high, and the register domain, once out of
reset, sets ``reset_seen`` to the inverse of the synchronized ``ready``, 0,
so that requests start. If it is 0, the executor waits, and the register
domain sets ``reset_seen`` to 1 after its reset, which ends the recovery.
A request level of 1 only delays the exit until the register reset clears
it. Both synchronizers are two-flop ones, so either value is a clean
level. This is reasoning, not a simulation with definite start values of
those flip-flops; the check stays as it is, outside ``make signoff``, and
its failure is listed in the README.
