top-route-6: the top on partition-route-7, routed clean, meeting slack and slew
==============================================================================

``dpd_top`` from commit "Top hold repair: back to a 10-ps margin, with 10
ps more at the 265 flip-flops behind the south inputs" (``make top-gds
top-route-image``, 6 threads), in a clone of its own whose build folder
held a copy of partition-route-7's partition (stamps, databases, GDS and
views, copied before that run had written its TT view; the TT view was
copied in before sign-off). Against top-route-3: the partition's new
macro-grid vias and full-outline abstract, a 50% slew margin, and for the
hold repair only, 10 ps more hold uncertainty at the flip-flops behind the
south inputs beside the partitions' early derate.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - placement
     - 539, 744 and 898 buffers for slew at the three repairs
     - 354 s
   * - clock trees and repair
     - 1,696 hold buffers; SS hold +24.3 ps, FF +10.0 ps; 6.10% of the
       area
     - 205 s
   * - global route and repair
     - no overflow (6.10% of the resources used); 175 buffers for slew, 21
       hold buffers; SS setup -28.5 ps on ``scan_in`` paths (the flow
       leaves ``scan_enable`` free), FF hold +10.0 ps
     - 162 s
   * - detailed route
     - 4,052 violations after the first pass, then 395, 179 and **0**
       after the fourth
     - 4,068 s
   * - ECO (Vt swaps)
     - SS setup -6.6 to +14.4 ps with 2 swaps; FF hold +0.2 ps, no
       candidate under the 3-ps margin that a swap could mend
     - 58 s
   * - fill, netlist, extraction, GDS
     - 14,859 top cells, 2,059.2 um2, 9.6% SLVT, hold buffers 6.08% of the
       area
     - 101 s

The final stage's report on extracted wires:

::

   9_final SS: worst setup 14.4 ps, worst hold 23.4 ps
   9_final FF: worst setup 133.4 ps, worst hold 0.2 ps
   9_final SS taps: 187.6 187.2 187.9 187.3 188.2 188.0 188.6 188.3 ps, spread 1.4 ps
   9_final FF taps: 129.6 129.2 129.9 129.4 129.9 129.7 130.3 130.0 ps, spread 1.0 ps
   9_final SS flat clk insertion: 446.6 to 535.7 ps, spread 89.1 ps
   9_final FF flat clk insertion: 264.4 to 340.1 ps, spread 75.7 ps

.. image:: images/top-route-6.png
   :width: 400

Sign-off
--------

A first whole run, started on this build from the clone, stopped in its
timing checks: the build folder held no 2-mW register-file view, which
make writes ahead of ``signoff-top`` and which we had started by hand. We
wrote the view with its generator (``scripts/macro_power.py``), identical
to partition-route-7's, and ran slack and electrical alone
(``--only slack,electrical``, its own ``--out``): both passed on every
item and failed only on their pending rows, which came out with the
routing, levels and DRC rows:

::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row dpd_top:electrical: remove the row
   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row dpd_top:slack: remove the row
   figures: period_ns=0.8138 setup_slack_ns=0.014485 hold_slack_ns=0.000196

The whole run (``signoff run signoff/dpd_top.toml -D
channel_report=<partition-route-7's report> -j 6 --record``, from the
clone) took 4,728 s, most of it the DRC deck on 256 of the die's 1,280
windows, and ended:

::

   SIGNOFF FAIL dpd_top (not signed off): 26 passed; failed: ir, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 65.905 ps (at most 60), response_rdata[15]$_SDFFCE_PP0P_/CLK; 1 of 2164 pins over
           fail slew/shift/TT: the same pin
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 6.1177 % (at most 2), 42.8 mV at wire4671 (369.36, 52.92)
   PASS  drc          3 of 3 items passed, 4728 s (256 of 1280 windows; 86,266 markers in 19 rules that stock blocks break too)
   PASS  levels       1 of 1 items passed (partition-route-7's run passes)
   PASS  slack (30 of 30), electrical (13 of 13), routing (0 violations), lvs, grid, placement, corners,
         crossings, bench, constrained, exceptions, sdc, power (120.4 mW), macros, rtl, coverage, gatesim,
         mutants, size, structure, design, equiv, parasitics, goals

Neither M4.W.3 nor M6.W.3 is among the markers: the partition's new
macro-grid vias and the H-tree's three-width M6 cleared both (700 and 4 in
top-route-2). Neither failing check had failed in an earlier run, so
neither had a pending row; both now stand there with their figures.

VDD's worst drop was 1.40% (``clock_west_leaf_buffer_6``, read from the
run's voltage file).

The VSS drop is one rail: every node above 1.7% lies on y = 52.92 um, from
x = 28.7 to 390.3 um, the top edge of the south strip's last row. The strip
straps stop at the partitions' 1.08-um halo, that is at y = 52.92 um, so
the rail took M2-to-M5 vias only in the channels (19 on VSS there, 217 on
the rail below); top-route-2 had few cells on that row, and this build's
50% slew margin and hold repair filled it. The grid now stops the straps
0.81 um from a partition: on this build's floorplan the power-grid stage
alone then puts 217 vias on that rail.

The clock slew pin is ``response_rdata[15]`` at (3.9, 53.7) um, at the foot
of the west strip in a row of the partitions' halo band, which the top's
tree left with the south strip's sinks; the tree builder hung it on
``clkbuf_leaf_24_clk_regs`` at (72.7, 52.4) um with nine flip-flops beside
that buffer. Flip-flops of the halo band now join the west tree.

The own checks on this build (``make check-floorplan-final check-htree
check-clock-tree flat-timing check-cells check-latency check-scan
check-four-state``) pass but flat timing (flat-timing-3): floorplan at
51.67% and 56.26% routed for the partition and 76.17% for the top, tap
spread 1.4 ps, hold buffers 3.42% and 6.08%, SLVT 18.31% and 9.64%,
latency 20 cycles on every channel, 18 chains shifting on the routed
netlists (45,212 flip-flops), and the four-state runs.
