top-route-9: the corrected ECO at both levels
=============================================

``dpd_top`` from commit "Vt swap ECO: candidates are looked up by the
database's names ..." (``make top-gds top-route-image``, 5 threads), in a
clone of its own on a copy of top-route-8's build folder. The partition's
ECO ran again (partition-route-8), its views changed, and the top ran again
from synthesis; placement, trees and global route came out as in
top-route-8 (same buffer counts, -6.4 ps at global route).

Stages: placement 378 s, clock trees 202 s, global route 280 s, detailed
route 4,895 s (4,051, 389, 200 and **0** violations), ECO 4 hold swaps
(``ch6_out_i[7]``, ``ch6_out_q[15]``, ``g_channel[7].u_peak_monitor.
level_q[5]`` and ``level_q[8]`` to RVT), final.

::

   9_final SS: worst setup 3.8 ps, worst hold 23.1 ps
   9_final FF: worst setup 137.9 ps, worst hold 3.7 ps
   9_final SS taps: 195.2 194.8 195.4 194.9 189.6 189.3 190.0 189.6 ps, spread 6.1 ps
   9_final SS clk flip-flops: mean 449.6 ps, 429.7 to 473.5 ps
   9_final cells: 14675 top cells, 2045.9 um2, 9.7% SLVT, 1526 hold buffers of 111.2 um2 (5.44% of the area, limit 8.0%)

Sign-off, ``--only slack,clocks,electrical,routing,ir -j 6`` in its own
``--out`` (not a whole run: DRC, LVS and the rest not run), from the
clone's commit, whose pending rows were top-route-7's:

::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row dpd_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row dpd_top:clocks: remove the row
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed (VDD 0.93 %, VSS 0.90 %)
   setup +1.0 ps at SS (scan_out[12] output budget), hold +3.75 ps at FF
   (g_channel[3].u_peak_monitor.peak[13]/SI)

Each of the checks run passes: slack and clocks fail only on the stale
rows that say they fail. The hold miss of top-route-8 is gone (four
swaps). This is the first top that meets every timing, slew, routing and
drop check of sign-off; the whole run (DRC, LVS and the rest) has not been
made on it, and DRC last passed on top-route-6 (256 of 1,280 windows).

.. image:: images/top-route-9.png
   :width: 400
