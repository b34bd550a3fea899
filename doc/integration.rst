Sungazer-DPD integration notes
==============================

Sungazer-DPD is the eight-channel predistortion actuator that sits beside
the digital front-end tile.
Every sample bus, its valid, the frame strobe and the main clock cross
the block's south edge, which faces the tile.
The register port, the resets, ``pa_mute``, ``alarm`` and the scan ports
are on the west edge.
The block is ``dpd_top`` with eight placed copies of the hardened
partition ``dpd_channel``, on ASAP7 at 1228.8 MHz.

Hand-over
---------

``make handoff`` writes every item below into one folder,
``handoff`` under the build root, from the routed databases of both
levels.
A level whose final files are missing is built first, but existing final
files are taken as they are, so the hand-off always describes the
databases that were built.
The views are then read back in OpenROAD (``read_back.txt``): each LEF and
each Liberty view loads, each Liberty view holds every signal pin of its
LEF, the top's supply pins are on M9, and the top's LEF holds the south
pins in the held order.
Each SDC file is read back in OpenSTA on its level's hand-off netlist,
Liberty views at SS and SPEF.
That read fails on a line that sources a file, on a call of
``at_mean_arrival`` or of any other undefined command, on any warning or
error while the file is read, and on a port other than a clock that has
no input or output delay in the file's mode.
A port held by case analysis in the mode (``scan_enable``) needs no delay.
``make handoff-check-bad`` shows that the read-back fails on a top LEF
with two south pins swapped, on a truncated Liberty view, and on the
partition's SDC with the sign-off script sourced again.

.. list-table::
   :header-rows: 1

   * - item
     - file
     - make target
   * - block GDS, the eight partitions merged
     - ``dpd_top.gds``
     - ``handoff`` (from ``top-gds``)
   * - block abstract
     - ``dpd_top.lef``
     - ``handoff``
   * - block timing model, ``func`` mode
     - ``dpd_top_SS.lib``, ``dpd_top_FF.lib``
     - ``handoff``
   * - block netlist and parasitics
     - ``dpd_top.v``, ``dpd_top.spef``
     - ``handoff`` (from ``top-final``)
   * - block constraints
     - ``dpd_top.func.sdc``, ``dpd_top.shift.sdc``
     - ``handoff``
   * - partition GDS and abstract
     - ``dpd_channel.gds``, ``dpd_channel.lef``
     - ``handoff`` (from ``channel-gds``, ``channel-abstract``)
   * - partition timing views
     - ``dpd_channel_SS.lib``, ``dpd_channel_TT.lib``,
       ``dpd_channel_FF.lib``
     - ``handoff`` (from ``channel-abstract``)
   * - partition netlist and parasitics
     - ``dpd_channel.v``, ``dpd_channel.spef``
     - ``handoff`` (from ``channel-final``)
   * - partition port budgets
     - ``dpd_channel.func.sdc``
     - ``handoff``
   * - south-edge pins, west to east, checked against the held order
     - ``south_pins.txt``
     - ``handoff-pins``
   * - H-tree script and its tap report at SS and FF
     - ``htree.tcl``, ``htree_taps.txt``
     - ``handoff`` (from ``check-htree``)
   * - flat timing report
     - ``flat_timing.txt``
     - ``handoff`` (from ``flat-timing``)
   * - port budgets used by the top, per partition copy, maximum and
       minimum
     - ``port_budgets.txt``
     - ``handoff`` (from ``check-budgets``)
   * - read-back of the views and SDC files
     - ``read_back.txt``
     - ``handoff-check``

Revision 2 (ECO 1, the specification, section Revisions) has top files
of its own in ``revision2/``, under the names that revision 1's files
have at the top of the folder.
They come from the ECO's routed database and its own copy of the
constraints, and are read back as above (``make handoff-check-eco1``).
The partition's files serve both revisions.
``manifest.txt`` lists every file with its revision, a checksum and the
files that it was made from.

The port budget report is written by ``make check-budgets``, which
``make signoff`` runs before the hand-off, and the hand-off carries it as
the check wrote it, failing rows included.
For each partition copy and port group it gives, on each side, the
budget of the partition's sign-off configuration (the specification,
section Partition port budgets), the part that the top uses, what is
left and the pin with the least left.
Every figure counts from the copy's mean clock arrival at its own
flip-flops.
Where several entries of the configuration match a port, each binds the
partition's constraints, so the top may use the largest maximum and the
smallest minimum among them.

The maximum side comes from the flat run at SS in the functional mode.
For an input the top's part runs from the mean arrival to the latest
arrival at the first cells inside the copy.
For an output it runs from the copy's driver to the top's capturing
register, less the setup uncertainty that the partition's budget already
holds.
The minimum side comes from the flat run at FF.
For an input it is the earliest arrival at the first cells, less the
mean.
For an output it is how long before the mean the top lets the data
change at the driver, found from the worst hold path through it and less
the hold uncertainty.
The maximum must be at most its budget and the minimum at least its
budget, so with a minimum of 0 the top never needs an output held past
the mean arrival.
OpenSTA gives no time at a hierarchical pin, so the short wire between
the partition edge and that first cell or driver counts with the top,
which favours the top by a few picoseconds on the minimum side.

The check fails as well on a missing boundary file, one of another mode
or corner, a line that it cannot read, and a copy or port group that it
does not find.
``make check-budgets-bad`` shows each of these failures.

What the views do not carry:

- The block's model, like the partition's views (section Partition
  timing views), has one clock-to-output arc for each output, from late
  arrivals only, and one setup and one hold value for each input, so
  hold at the block's outputs is read better on it than in flat timing.
  It is taken at an ideal input edge and carries no input slew limit.
- The block's model has ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs on ``clk`` that do not give the insertion
  to the block's flip-flops.
  On top-route-9 they read 172 and 184 ps at SS, against 430 to 474 ps
  at the block's flip-flops flat, and at FF the minimum (239 ps) is above
  the maximum (132 ps).
  The mean arrival in the Clock section is the figure to balance to.
- The kit has one set of extraction rules, so one SPEF for each level
  serves every corner.
- The abstracts' obstructions cover the whole outline on every layer that
  the level uses, M9 included, so the top's supply pins (USE POWER and
  USE GROUND, 18 straps each on M9) lie inside the M9 obstruction.
- The SDC files name each budget's reference register as found on this
  layout at SS.
  A later layout can put the mean clock arrival nearer another register,
  so the files are written again with every hand-off and serve this
  layout only.
- The register file has no layout in the kit, so its cell is empty in
  both GDS files.
- The block's netlist keeps the fill, decap and tap cells, which have no
  timing view.

Hand-off constraints
--------------------

The flow's constraints count every port delay from the register nearest
the mean clock arrival, which the sign-off tool's ``at_mean_arrival``
finds on the layout.
The hand-off SDC files are written from them with that register named,
so that they need neither the sign-off script nor ``at_mean_arrival``.
Each file is written in a session of its own on its level's routed
database with the extracted wires at SS, and each port delay reads
``-clock CLOCK -reference_pin [get_pins {PIN}]``.
The file also propagates every clock, as ``at_mean_arrival`` does once the
tree is built, because on an ideal clock the delays would count from the
clock's edge at its pin.
The first line of each file names the flow's SDC that it was written
from, and the rest keeps that file's sections and comments.

In release-1.0 the hand-off names the registers that sign-off took at SS:

.. list-table::
   :header-rows: 1

   * - file
     - clock
     - reference register
   * - ``dpd_top.func.sdc``, ``dpd_top.shift.sdc``
     - ``clk``
     - ``g_channel[7].u_peak_monitor.level_q[11]$_SDFF_PN0_``
   * - ``dpd_top.func.sdc``, ``dpd_top.shift.sdc``
     - ``reg_clk``
     - ``request_wdata[14]$_DFFE_PP_``
   * - ``dpd_channel.func.sdc``
     - ``clk``
     - ``u_filter.offset_stage12[21]$_DFF_P_``

The read-back of the same files gave:

.. list-table::
   :header-rows: 1

   * - file
     - inputs with delays
     - outputs with delays
     - clocks
     - by case analysis
   * - ``dpd_top.func.sdc``
     - 331
     - 325
     - ``clk``, ``reg_clk``
     - ``scan_enable``
   * - ``dpd_top.shift.sdc``
     - 331
     - 325
     - ``clk``, ``reg_clk``
     - ``scan_enable``
   * - ``dpd_channel.func.sdc``
     - 114
     - 108
     - ``clk``
     - ``scan_enable``

South-edge pin order
--------------------

The pins follow the front-end tile's order, west to east, with bit 0
westmost within each bus:
``ch0_in_i``, ``ch0_in_q``, ``ch0_in_valid``, ``ch0_out_i``,
``ch0_out_q``, ``ch0_out_valid``, then channel 1, through channel 7.
``frame_strobe`` and ``clk`` stand between channel 3 and channel 4.
The block holds this order unchanged in every release, and each
channel's pins lie under its own column of partitions.

Clock
-----

The input and output delays of the south edge (325 ps) count from the
mean clock arrival at the block's own ``clk`` registers (the south-edge
station registers and the rest of the top's flip-flops, balanced
together), not from the clock pin.
The front-end tile balances its registers that face the block to that
mean arrival.
From the ``clk`` pin on extracted wires it is 447.3 ps at SS and
263.1 ps at FF in release-1.0 (its final stage's report and the flat
clock-tree check agree); a later run that moves it changes this figure.

``reg_clk`` runs at 250 MHz, asynchronous to ``clk``, and every crossing
between the two is inside the block.

Resets
------

Both resets are low active and may be asserted at any time.
Each is synchronized inside the block in its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it resets
   * - ``rst_n``
     - 16 ``clk`` cycles
     - channel enables, pages, the link, peak monitors and alarms,
       keeping thresholds and coefficients; a page being written when it
       falls keeps a mix of old and new words, and page 0 is active after it
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port only

A reset of one domain alone leaves the other running.
Its effect on a request in progress is given in the specification,
section Resets.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it sees ``reg_ack`` at a rising edge
of ``reg_clk``.
``reg_ack`` is high for one cycle per request, with ``reg_rdata`` and
``reg_error`` valid in that cycle.
Requests may follow back to back and are carried out in order.
The whole handshake, including requests cut by a reset, is in the
interface specification, section Register handshake.
The port, ``pa_mute`` and ``alarm`` have 1.8 ns of input and output
delay on ``reg_clk``.

Scan
----

The block has 18 full-scan chains, shifted at 200 MHz on both clocks
with ``scan_enable`` high.
The clock gates' test enables are on ``scan_enable``.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
   * - 2n and 2n+1 (n = 0 to 7)
     - partition of channel n
   * - 16
     - top, ``clk`` domain
   * - 17
     - top, ``reg_clk`` domain

Partition timing views
----------------------

Each corner's view of ``dpd_channel`` is written in an OpenROAD session
with only that corner loaded, from the partition's budget constraints
without their port drivers.

- The views are written with a late edge of 150 ps on every data and
  control input, and carry it as each input's ``max_transition`` (the
  specification, section Partition port budgets).
  The top's repair and sign-off keep every partition pin within them.
- Each input's setup and hold values are raised to its port budget: the
  setup value to what the maximum input delay leaves the partition, and
  the hold value to the minimum input delay, both after the view's own
  mean clock arrival at the partition's flip-flops.
  A top timed against the views then keeps every copy's inputs within
  the budgets, where the partition's own arcs would have allowed more.
  The outputs keep their own clock-to-output arcs, so their budgets are
  checked in flat timing only (``port_budgets.txt``).
- ``write_timing_model`` writes one clock-to-output arc per output, from
  late arrivals only, and one setup and one hold value per input.
  Paths that start at a partition output therefore start later in the
  top's early timing than they do flat.
  On flat-timing-2 the gap on partition-to-station hold was 32 to 51 ps.
  Flat timing across both levels is the hold check of those paths, and the
  top's hold repair derates the partitions' arcs early by 0.80 to make up
  for the gap (the specification, section Clock tree).

Power feed
----------

The block has one supply and one ground.
They enter from a bump array on the top's M8 and M9 grid, and via stacks
carry them down to the partitions' M5 straps.
The static drop is within 3%, shared as 2% in the top and 1% in each
partition.
The bump positions are those of the block GDS and its abstract.

The figures below are at TT and full traffic, over the workload test's
window in which every channel takes one sample a cycle, with each
register file at 2 mW (run full-traffic-1).

.. list-table::
   :header-rows: 1

   * - level
     - power
     - static drop, VDD / VSS
     - share
   * - ``dpd_channel``, each copy
     - 27.76 mW
     - 0.349% / 0.937% (6.56 mV)
     - 1%
   * - ``dpd_top``, the whole die with each partition at its own run's power
     - 236.3 mW, 14.2 mW of it in the top's own cells
     - 1.652% / 1.690% (11.8 mV)
     - 2%

The power is taken from a simulation without cell delays, so glitch
power is left out, and the register files' share rests on their scaled
typical view.

Status
------

Release 1.1 (commit 3d4dcf3) is signed off: ``make signoff`` from a
fresh clone gave SIGNOFF PASS for both levels and passed every own check,
the port budget check among them (run record release-1.1), and its
hand-off is the last released one.
Its sign-off averaged power and drop over the whole workload run, and at
full traffic its grid misses both shares of the drop (partition 1.111%,
top 2.338%, run full-traffic-1), so the figures of section Power feed do
not hold for it.
Release 1.0 (commit 8591f91, run record release-1.0) was the one before.
The head lands the top's via stacks every 10.8 um and meets both shares
at full traffic.
It also swaps held repeaters in the top's ECO stage and Vt-swaps
revision 2 after its routing, and has had no release run.
The figures that pass through the register files rest on their
typical-only view and are estimates, and the south-edge pin order awaits
the front-end owner's acceptance.
