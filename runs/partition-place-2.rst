partition-place-2: two taps, placed within 5% of the period
===========================================================

``dpd_channel`` with ``TAPS = 2`` and the rebalanced pipeline, through
placement with repair at SS (``make channel``, 8 threads).
The outline comes from the synthesized cell area at 52% utilization:
85.752 x 129.600 um, six landing pitches high.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (with the 4 register files)
     - 32,203, 5,284 um2
   * - flip-flops swapped to scan flip-flops
     - 5,777
   * - utilization at floorplan (cells, taps and macros over the core)
     - 51.85%
   * - cells after repair, taps aside
     - 36,721, 18.6% SLVT
   * - utilization after repair
     - 55.67%
   * - WNS / TNS at SS
     - -40.5 ps / -194.9 ps
   * - stage times
     - synthesis 215 s, global placement 250 s, placement with repair 1,516 s

Before repair the worst path was -142 ps in the filter products; repair
brought it to -38 ps in its last pass, and legalization left -40.5 ps.
The remaining misses are the filter's sum of products (stage 13), the
region compare (stage 4) and the blend step:

::

   u_filter.high_stage13[40]$_DFF_P_/D       767.14  795.58  -28.44 (VIOLATED)
   u_filter.high_stage13[21]$_DFF_P_/D       761.80  787.31  -25.51 (VIOLATED)
   u_region_select.below[28]$_DFF_P_/D       766.67  784.12  -17.45 (VIOLATED)
   u_blend.g_offset_part[1].u_field.step[13]$_DFF_P_/D  766.38  779.53  -13.15 (VIOLATED)

The stage-13 path chains three additions (the two terms of each product and
the sum over the taps) behind the product register.
A carry-save sum there, or a register between the terms and the tap sum,
is the next RTL change if the margin is needed after the clock tree.

Not run: clock tree, routing, extraction, hold, and anything of sign-off
beyond the early check.

.. image:: images/dpd_channel_place.png
   :width: 300
