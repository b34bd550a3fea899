top-route-8: leaf wires bounded, the top balanced to the routed partition's insertion
=====================================================================================

``dpd_top`` from commit "Top balance: the partition's clock insertion is
read on its extracted wires at the final stage ..." (``make top-gds
top-route-image``, 5 threads), in a clone of its own on a copy of
top-route-7's build folder (partition-route-7's partition, whose final
stage and views ran again for the new insertion report; the views came
out unchanged). Against top-route-7:

- a flip-flop further than 40 um from its leaf buffer moves to the
  nearest leaf of the same tree, and the west tree's leaves split where
  a run of flip-flops spans more than 40 um in height;
- the top's flip-flops are balanced to the partition's insertion read on
  its extracted wires at its final stage (289.5 ps at SS, 168.6 ps at FF)
  instead of the clock-tree stage's estimate (309.2 ps and 176.9 ps).

Stages: placement 374 s, clock trees 208 s (1,389 hold buffers), global
route 278 s (no overflow; 177 buffers for slew), detailed route 4,694 s
(2,523, 264, 121, 1 and **0** violations), ECO 55 s (3 hold swaps),
final 60 s.

Clock-tree stage:

::

   Far sinks moved to a nearer leaf: 0
   West leaves: 9
   Farthest flip-flop from its clock buffer: 39.6 um (reg_rdata\[19\]$_SDFFE_PN0P_)
   Balance at SS: taps 180.0 ps, partition insertion 289.5 ps, target 469.5 ps, south strip 467.5 ps, west strip 474.7 ps
   Balance at FF: taps 115.8 ps, partition insertion 168.6 ps, target 284.4 ps, south strip 272.5 ps, west strip 281.9 ps
   Delay buffers: 10 south, 9 west

Final stage (the flow's own timing on extracted wires):

::

   9_final SS: worst setup 3.7 ps, worst hold 23.1 ps
   9_final FF: worst setup 137.9 ps, worst hold -0.4 ps
   9_final SS taps: 195.2 194.8 195.4 194.9 189.6 189.3 190.0 189.6 ps, spread 6.1 ps
   9_final SS clk flip-flops: mean 449.7 ps, 429.7 to 473.5 ps
   9_final FF clk flip-flops: mean 264.8 ps, 250.3 to 294.9 ps
   9_final cells: 14675 top cells, 2045.9 um2, 9.7% SLVT, 1526 hold buffers of 111.2 um2 (5.44% of the area, limit 8.0%)

Sign-off, whole run (``-j 5``), stopped by us after 24 of its checks had
reported, with ``drc`` and ``mutants`` still running, to free the cores
for the ECO fix below; it is not a complete run:

::

   PASS  size, structure, design, equiv, crossings, grid, parasitics, electrical, corners,
         placement, macros, rtl, bench, power, constrained, exceptions, sdc, coverage,
         routing, lvs, ir, gatesim
   OPEN  slack        28 of 30 items passed
           fail hold/func/FF: -0.000435 ns (at least 0), ch6_out_q[15]$_SDFF_PP0_/QN to
           g_channel[7].u_peak_monitor.level_q[5]$_SDFF_PN0_/SI; 1 of 5208 endpoints miss
           (the same in shift mode)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row dpd_top:clocks: remove the row
   ir: VDD 0.93 %, VSS 0.90 %
   worst setup: +1.1 ps at SS (func, scan_out[12] output budget from u_channel6)

The clock slew limit now holds on every pin (the pending row for it is
what fails), and the farthest flip-flop on the routed database hangs
37.6 um from its buffer (104 um in top-route-7).

The one miss is 0.4 ps of hold at FF on a scan path inside the top. The
ECO stage found no candidate for it: it looked each cell up by the
timer's name, and the database escapes bus indices (``ch6_out_q\[15\]``),
so every cell with a bracket in its name was skipped, flip-flops of a
bus among them. Looked up by the database's name, the ECO session on this
routed database swaps 8 top cells and meets hold to 3 ps; on the
partition's routed database it swaps 14 cells (2 for setup, 12 for hold)
where it swapped 2. That fix goes into the next top run with the
partition's ECO run again.

Setup at the top's sign-off fell from +14.5 ps to +1.1 ps, on the scan
outputs' budgets: the port budgets count from the mean arrival at the
top's own flip-flops, which now stand about 20 ps earlier, as the
partitions' do in flat timing.

.. image:: images/top-route-8.png
   :width: 400
