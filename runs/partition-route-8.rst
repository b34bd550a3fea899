partition-route-8: partition-route-7's routed partition with the corrected ECO
==============================================================================

``dpd_channel`` in the build of top-route-9 (``make top-gds
top-route-image``, 5 threads, in a clone at commit "Vt swap ECO: candidates
are looked up by the database's names ..."), on a copy of partition-route-7's
build folder: only the ECO, final, GDS and view stages ran again. The ECO
now finds cells with a bracket in their names.

::

   Vt swap max round 1: 1 endpoints under 2 ps, worst -2.274292 ps
   Vt swap max round 1: 2 cells swapped
   Vt swap min round 1: 6 endpoints under 3 ps, worst 1.595807 ps
   Vt swap min round 1: 12 cells swapped
   ECO: 2 swaps for setup, 12 for hold, SLVT 18.44% of the cells
   10_final SS max: worst slack 2.21 ps      10_final FF min: worst slack 3.01 ps

partition-route-7's ECO swapped 2 cells. Sign-off, ``--only
slack,electrical -j 2`` (not a whole run):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   setup +0.81 ps at SS (out_i[13]), hold +3.40 ps at FF (was +1.60 ps)

The whole sign-off run of this partition has not been made; its layout
differs from partition-route-7's only by the 14 swapped flavours.
