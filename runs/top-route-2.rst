top-route-2: the top routed on the partition's final views, through sign-off
============================================================================

``dpd_top`` from the committed flow (``make top-gds top-route-image``,
10 threads) on the views, GDS and clock report of partition-route-5, with
``scan_enable`` free in the flow, the H-tree buffers' supplies connected,
the router capped at 24 passes and the Vt-swap ECO.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - placement
     - ``scan_enable`` buffered (one pin left on the port's net)
     - 248 s
   * - clock trees and repair
     - SS setup -88.4 ps, hold +10.2 ps; 796 hold buffers; taps 182.0 to 182.1 ps at SS
     - 177 s
   * - global route and repair
     - no overflow; SS setup -26.1 ps, hold +12.5 ps (SS) and +9.6 ps (FF); 316 hold buffers
     - 240 s
   * - detailed route
     - 3,721 violations after the first pass, then 342, 177, 22, 9, 8, 8, 4, and 3 after 24 passes
     - 2,988 s
   * - ECO (Vt swaps)
     - SS setup -10.4 to +8.1 ps with 5 swaps; FF hold -2.3 to -1.4 ps with 17
     - 46 s
   * - fill, netlist, extraction, GDS
     - 13,315 top cells, 1,881.5 um2, 10.3% SLVT, hold buffers 4.31% of the area
     - 70 s

The three violations the router kept are M5 spacing to a partition's
obstruction, at y = 183.35 um, the edge that the two rows share:

::

   violation type: Metal Spacing
     srcs: inst:u_channel4 net:link_channel2\[67\]
     bbox = (244.2720, 183.3530) - (244.2960, 183.4130) on Layer M5
   violation type: Metal Spacing
     srcs: net:net3288 inst:u_channel2
     bbox = (140.4000, 183.3530) - (140.4240, 183.4130) on Layer M5
   violation type: Metal Spacing
     srcs: inst:u_channel2 net:g_channel\[3\].u_input_station.out_valid
     bbox = (169.9200, 183.3530) - (169.9440, 183.4130) on Layer M5

Each is a wire into a back-row partition's south pin that lands at the
pin's end on the shared edge, within spacing of the front-row partition's
abstract.

The final stage's report on extracted wires:

::

   9_final SS: worst setup 8.1 ps, worst hold 18.4 ps
   9_final FF: worst setup 86.9 ps, worst hold -1.4 ps
   9_final SS taps: 188.6 195.5 188.5 195.4 189.0 188.7 189.4 189.0 ps, spread 7.0 ps
   9_final FF taps: 130.5 137.3 130.4 137.3 130.5 130.3 130.9 130.5 ps, spread 7.0 ps
   9_final SS flat clk insertion: 446.6 to 542.6 ps, spread 95.9 ps
   9_final FF flat clk insertion: 265.0 to 347.1 ps, spread 82.1 ps

The taps of u_channel1 and u_channel3 arrive 7 ps after the others on the
routed wires, against a 1.5-ps spread at global route; the H-tree check
passes on 15 ps (``make check-htree``).
The stage's flat insertion takes each partition's least and greatest
arrival; flat timing, which reaches every flip-flop, reads a 79.5-ps skew
(flat-timing-2).

The hold miss is a scan path between two ``link_source`` flip-flops, one
on the west tree and one on the south tree, 43.8 ps apart at FF; its hold
buffer is already RVT and the launching flip-flop's setup guard kept it
LVT.

.. image:: images/top-route-2.png
   :width: 400

Sign-off
--------

``signoff run signoff/dpd_top.toml -D build=build/pass4 -D
channel=build/pass4/dpd_channel -D
channel_report=build/pass4/signoff_channel2/report.json -j 6 --record``,
whole, started on the GDS of the final stage, took 4,780 s (most of it
the DRC deck on 256 of the die's 1,280 windows) and ended:

::

   SIGNOFF FAIL dpd_top (not signed off): 23 passed; failed: drc, lvs, electrical; open: routing, slack, levels
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 102 pins over; worst _11184_/A 0.5341 ns (at most 0.32), _11189_/A 0.5171 ns (at most 0.32)
   OPEN  slack        28 of 30 items passed
           fail hold/func/FF: -0.001356 ns (at least 0), link_source[31]$_SDFFE_PP0P_/QN to link_source[50]$_SDFFE_PP0P_/SI
   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M5: 3 (the router's three, at y = 183.383 um)
   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VDD to VSS to _00665_ to _00782_ (the database has no metal on M5 at 4.364 157.140 um)
   FAIL  drc          3 of 9 items passed
           fail rule/M4.W.3: 700, rule/M5.AUX.3: 33938, rule/M5.S.1: 1152, rule/M5.S.2: 22, rule/M5.W.3: 27155, rule/M6.W.3: 4
   OPEN  levels       the partition's run says OPEN
   PASS  grid, ir (1.36% on VDD, 9.5 mV), power (119.6 mW), placement, macros, clocks, sdc, constrained,
         exceptions, crossings, equiv, rtl, structure, corners, parasitics, bench, coverage, mutants, gatesim, goals

Electrical failed outside the pending list because its row (scan_enable,
top-route-1) had been taken out as fixed before the run, and the new slew
misses were found by this run; the row now names them.
The 102 pins are mostly the last inverters of the stations' outputs into
the back-row partitions (47 of ``out_i`` and ``out_q``), which BUFx3
drivers in the south strip reach across the front row; no repeater may
stand there.

The short came from the GDS merge, not the layout: the partition's GDS
holds a via cell ``VIA_VIA45_1_2_58_58`` with 0.408-um M5 for its straps,
the top's DEF one of the same name with 0.12-um M5, and the reader added
the partition's shapes to the top's cell.
In the west strip the widened via reached two signal wires beside a strap:

::

   50/0 dpd_top (4.504,1.057;4.624,313.223)              the top's M5 strap
   50/0 VIA_VIA45_1_2_58_58 (4.36,157.117;4.768,157.163)  the partition's 0.408-um M5 in the top's via
   50/0 dpd_top (4.368,58.56;4.392,173.88)               a signal wire

The merge now gives a block's via cells the block's name first; the top's
GDS, streamed again, holds only the 0.12-um shape there.
The DRC deck ran on the GDS with that fault, in which every one of the
top's stacks of that via carries the partition's 0.408-um M5 and its M4
landing; the width, bend and spacing markers on M4 and M5 fit that, but we
have not yet run the deck on the GDS streamed again, so DRC stays open.

LVS alone on the GDS streamed again (``--only lvs``, its own ``--out``):

::

   PASS  lvs          7 of 7 items passed, 486 s
           note: traced to their pins, and not checked inside: dpd_channel

DRC alone on the GDS streamed again (``--only drc -j 12``, its own
``--out``, 2,261 s): the M5 markers are gone, and two rules remain, in
256 of the die's 1,280 windows:

::

   OPEN  drc          3 of 5 items passed
           fail rule/M4.W.3: 700 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                at (7.01, 191.86), (6.60, 191.86), (9.71, 192.62) and 697 more
           fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width'
                at (296.30, 183.95) and 3 more

Every M4.W.3 marker is 0.096 um tall and lies in a partition's register
file column (x of 5 to 10 um in column 0, about 185 um in the mirrored
column 1): the M4 landing of the partition's macro-grid vias
(``VIA45_1_7_58_58``, M4 from -48 to +48 nm), four minimum widths high.
The partition's own run drew 36 of its 117 windows and met none of them.
The M6.W.3 markers lie on the H-tree's east bar, whose double-width rule
makes every vertical M6 jog two minimum widths wide.
Both are the next flow changes: the macro grid's vias with one row of cuts,
and the H-tree's rule at an odd multiple of the minimum width.
