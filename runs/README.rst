Runs
====

Every run that decided something, at full size, with the specification's
corner (SS, 0.63 V, 100 C) and ideal clocks unless a record says otherwise.
Placement figures are from OpenROAD's placement estimate of the wires, before
any clock tree, routing or extraction.
The register files are timed from their typical-only view with a 10% derate,
so every figure that passes through them is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - `partition-place-1 <partition-place-1.rst>`_
     - dpd_channel, TAPS 3
     - placement with repair; legality check stopped the stage
     - -1.1
     - not kept
     - not run
     - not run
     - not run
     - not kept
   * - `partition-place-2 <partition-place-2.rst>`_
     - dpd_channel, TAPS 2
     - placement with repair, abstract and timing views
     - -40.5
     - -194.9
     - not run
     - not run
     - not run
     - 6,161 um2 with macros, 55.7% of 11,113 um2
   * - `top-place-1 <top-place-1.rst>`_
     - dpd_top
     - placement with repair (top's own cells)
     - +81.2
     - 0
     - not run
     - not run
     - not run
     - 1,689 um2 of top cells, die 385.992 x 309.960 um
   * - `top-place-2 <top-place-2.rst>`_
     - dpd_top
     - placement with repair
     - -1032.7
     - -1032.7
     - not run
     - not run
     - not run
     - 1,688 um2 of top cells
   * - `top-place-3 <top-place-3.rst>`_
     - dpd_top
     - placement with repair
     - +54.3
     - 0
     - not run
     - not run
     - not run
     - 1,688 um2 of top cells, die 385.992 x 309.960 um
