top-place-3: the top on corrected reset bounds
==============================================

``dpd_top`` placed again after the bound on ``reg_rst_n`` became one
``reg_clk`` period (top-place-2), with synthesis reading the partitions as
black boxes from their RTL, on the abstract and SS timing view of
partition-place-2 (4 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-3
   * - WNS / TNS at SS, the top's own paths
     - +81.2 ps / 0
     - +54.3 ps / 0
   * - worst slack to top registers
     - +105.3 ps
     - +97.5 ps
   * - worst slack to outputs
     - +129.1 ps
     - +201.7 ps
   * - worst slack to partition inputs
     - +81.2 ps
     - +54.3 ps
   * - top cells after repair
     - 11,793
     - 11,800, 1,688 um2, 15.3% SLVT

The reset paths now meet their bounds, and the worst path is a station
register into a partition input, which meets its 350-ps budget with 54 ps
to spare.
Partitions stand at x = 6.48, 104.112, 201.744 and 299.376 um (columns 0 to
3, columns 1 and 3 mirrored), the front row at y = 49.68 um and the back row
at y = 179.28 um, with 11.88-um channels between the columns.
All 720 VDD and 768 VSS landings on the partitions' M5 straps have their via
stacks from the M8 pairs, and ``check_power_grid`` passes.

Seen and not yet fixed:

- The rows abut. A partition height of (n - 1/2) landing pitches, with the
  landings at (k + 1/4) pitches, would allow a 10.8-um channel between the
  rows and keep both rows on the landing grid. It needs a new partition
  floorplan and is left for the clock-tree pass.
- Synthesis merges the registered copies of the main reset (one flip-flop
  drives all eight partitions' ``rst_n``) and of the page stations.
  Slack is positive, but the copies the RTL intends are lost.
- Only 171 of the 408 shared-logic flip-flops sit in the west strip; a fence
  for the strip failed in the global placer (GPL-0302, GPL-0304).

.. image:: images/dpd_top_place.png
   :width: 400
