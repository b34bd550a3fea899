top-route-4: a 20-ps hold margin at the top, stopped at global route
===================================================================

``dpd_top`` from the committed flow (``make top-gds top-route-image``, 6
threads) on the views of partition-route-7, with the two changes that
top-route-3 called for: a 50% slew margin in ``repair_design`` and a hold
margin of 20 ps (10 before) in the hold repair of the clock-tree and
global-route stages. Stopped after global route, since the hold buffers
broke the specification's bar.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - placement
     - 539, 744 and 898 buffers for slew at the three repairs (179 in the
       third at a 30% margin, top-route-3)
     - 375 s
   * - clock trees and repair
     - 1,803 hold buffers; SS hold -20.5 ps and FF -30.5 ps left when the
       repair stopped; 6.46% of the area
     - 219 s
   * - global route and repair
     - no overflow; 178 buffers for slew, 794 more hold buffers; SS setup
       -32.1 ps, SS hold +36.7 ps, FF hold +18.0 ps
     - 636 s

::

   7_global_route cells: 15742 top cells, 2123.9 um2, 9.1% SLVT, 2597 hold buffers of 189.3 um2 (8.91% of the area, limit 8.0%)

The margin applies to every hold check of the top, scan shift paths
among them (the flow leaves ``scan_enable`` free), and the top's own cell
area is small (about 2,000 um2), so the buffers came to 8.91% of it
against the 8% bar. Only the flip-flops behind the south inputs had lost
hold on the routed wires in top-route-3; top-route-6 gives the extra
10 ps to those 265 flip-flops alone.
