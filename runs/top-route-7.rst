top-route-7: the strip straps nearer the partitions, and the halo band's clock sinks
===================================================================================

``dpd_top`` from commit "Top: strip straps stop 0.81 um from a partition
..." (``make top-gds top-route-image``, 6 threads), in a clone of its own
on a copy of top-route-6's build folder (partition-route-7's partition).
Against top-route-6: the south strip's M5 straps stop 0.81 um from a
partition instead of 1.08 um, and every ``clk`` flip-flop in the rows of
the partitions' halo band joins the west tree.

Stages: placement 323 s, clock trees 169 s (1,684 hold buffers), global
route 255 s (no overflow; 180 buffers for slew), detailed route 3,984 s
(3,776, 420, 171 and **0** violations), ECO 57 s (no swap found a
candidate), final 59 s.

::

   9_final SS: worst setup 16.1 ps, worst hold -12.4 ps
   9_final FF: worst setup 150.9 ps, worst hold -13.3 ps
   9_final SS taps: 187.3 186.9 187.5 187.1 188.0 187.7 188.3 188.0 ps, spread 1.4 ps
   9_final cells: 14932 top cells, 2064.8 um2, 9.6% SLVT, 1784 hold buffers of 130.1 um2 (6.30% of the area, limit 8.0%)

Sign-off, the checks that top-route-6 failed and their neighbours only
(``--only ir,clocks,slack,electrical,routing -j 12``, its own ``--out``;
not a whole run):

::

   PASS  ir           VDD 1.2869 % (9.01 mV at wire4853), VSS 1.159 % (8.11 mV at clkbuf_3_3_0_clk_regs), at most 2
   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        24 of 30 items passed
           fail hold/func/FF: -0.013291 ns (at least 0), link_source[11]$_SDFFE_PP0P_/QN to command_data[10]$_DFFE_PP_/SI; 2 of 5208 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 75.755 ps (at most 60), g_channel[3].u_peak_monitor.threshold[0]$_SDFFE_PN1P_/CLK; 3 of 2164 pins over
   SIGNOFF FAIL dpd_top (not signed off): 3 passed; failed: slack, clocks

The straps mend the drop: VSS went from 6.12% to 1.16%.

The sink change did two things. ``response_rdata[15]`` now hangs on a
west leaf 16 um away (on the clock-tree stage run again alone). But the
halo band's rows also stand in the channels, and two ``link_source``
flip-flops there (x of about 100 um) moved to the west tree and missed hold
by 13 ps into the south strip's flip-flops on the routed wires. The flow
now moves only the band's flip-flops west of the partitions; that is not
yet routed.

The clock slew moved to another pin: ``g_channel[3].u_peak_monitor.
threshold[0]`` at x = 144.3 um hangs on ``clkbuf_leaf_49_clk_regs`` at
x = 248.2 um, 104 um away, with nine flip-flops of ``g_channel[4]`` beside
that buffer. So the tree builder's sink clustering itself leaves an
outlier on a far leaf now and then; the next step is to bound the leaf
wires (a cluster diameter, or moving such a sink to its nearest leaf after
the tree is built), which no run has yet.

.. image:: images/top-route-7.png
   :width: 400
