top-place-1: the whole top placed around eight partitions
=========================================================

``dpd_top`` with the eight partition copies from the abstract and SS timing
view of partition-place-2, through synthesis, scan swap, floorplan, power
grid and placement with repair at SS (4 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 385.992 x 309.960 um (1.245:1), south strip 48.6 um, west strip 5.6 um
   * - partitions
     - four columns, two rows; columns 1 and 3 mirrored; rows abut
   * - pins
     - 530 on the south edge in the front-end order, 129 on the west edge
   * - top cells after repair
     - 11,793, 1,689 um2, 15.3% SLVT
   * - WNS / TNS at SS, the top's own paths
     - +81.2 ps / 0
   * - worst setup slack to top registers, outputs, partition inputs
     - +105.3 ps, +129.1 ps, +81.2 ps
   * - stage time
     - placement 181 s

The partitions' internal paths are not in these figures, since the top sees
each copy through its timing view.
The rows of partitions abut: with the partition 129.6 um high, a 12-um
channel between the rows would move the back row's supply landings off the
21.6-um grid of the top's straps.
The H-tree's first bar runs over that boundary on M6, which the partitions
leave free.

.. image:: images/dpd_top_place.png
   :width: 400
