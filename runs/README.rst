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
   * - `partition-cts-1 <partition-cts-1.rst>`_
     - dpd_channel, link write stage
     - clock tree with repair at SS and FF
     - -4.25
     - not kept
     - +5.00 with a 5-ps margin, estimated wires
     - not run
     - not run
     - 5,926 um2 of cells at placement, 52.75% of 11,281 um2
   * - `partition-route-1 <partition-route-1.rst>`_
     - dpd_channel
     - global route; detailed route stopped in its first repair pass
     - -45.2 at global route
     - -2,494
     - +14.93 with a 15-ps margin
     - 0
     - 12,223 after the first pass
     - 5,519 um2 of cells, hold buffers 7.50%
   * - `partition-route-2 <partition-route-2.rst>`_
     - dpd_channel
     - global route; detailed route stopped in its second repair pass
     - -39.3 at global route
     - -2,446
     - +4.90 with a 5-ps margin
     - 0
     - 10,508 after the first pass, 1,835 in the second
     - 5,284 um2 of cells, hold buffers 3.39%
   * - `top-cts-1 <top-cts-1.rst>`_
     - dpd_top
     - clock trees and H-tree, repair at SS and FF
     - -144.4
     - not kept
     - not kept
     - not run
     - not run
     - hold buffers 5.30% of the top's cells
   * - `partition-route-3 <partition-route-3.rst>`_
     - dpd_channel
     - routed (first pass only), extracted, GDS, views, whole sign-off
     - -17.8 extracted
     - -134.4
     - +2.0 at sign-off
     - 0
     - 5,902 router violations at sign-off, 45 DRC markers, 252 shorts
     - 5,284 um2 of cells, 55.8% of 11,234 um2, hold buffers 3.39%
   * - `top-route-1 <top-route-1.rst>`_
     - dpd_top
     - routed (first pass only), extracted, GDS, whole sign-off
     - -86.6 (reset bound), setup met at sign-off
     - -90.0
     - -5.4 SS, -13.4 FF; -0.011 FF at sign-off
     - 0
     - 4,255 router violations after the pass
     - 1,910 um2 of top cells, hold buffers 6.61%
   * - `flat-timing-1 <flat-timing-1.rst>`_
     - both levels, flat
     - extracted, SS and FF, both modes
     - -57.4
     - not kept
     - -40.2 SS, -13.7 FF
     - not applicable
     - not applicable
     - insertion 495.2 ps and skew 91.6 ps at SS
   * - `partition-route-4 <partition-route-4.rst>`_
     - dpd_channel
     - routed to 18 fixed shorts, stopped in the eleventh pass
     - -42.8 at global route
     - not kept
     - +5.0 at global route
     - 0
     - 7,950 after the first pass, then 18 M4 shorts on the east pins
     - not kept
   * - `partition-route-5 <partition-route-5.rst>`_
     - dpd_channel
     - routed clean, Vt-swap ECO, extracted, GDS, views, whole sign-off (OPEN on setup)
     - -12.6 at sign-off
     - -30.8 at sign-off
     - +2.0 at sign-off
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,316 um2 of cells, 56.1% of 11,234 um2, hold buffers 3.38%
   * - `top-route-2 <top-route-2.rst>`_
     - dpd_top
     - routed on the partition's final views, Vt-swap ECO, extracted, GDS, whole sign-off
     - met at sign-off (+8.1 in the final stage)
     - 0
     - -1.4 FF at sign-off
     - 0
     - 3 router violations after 24 passes
     - 1,882 um2 of top cells, hold buffers 4.31%
   * - `flat-timing-2 <flat-timing-2.rst>`_
     - both levels, flat
     - extracted, SS and FF, both modes
     - -12.6 (inside a partition), -1.6 station to partition
     - not kept
     - -10.2 SS, -1.4 FF
     - not applicable
     - not applicable
     - insertion 492.7 ps and skew 79.5 ps at SS
   * - `partition-route-6 <partition-route-6.rst>`_
     - dpd_channel
     - routed clean with the setup margin at the clock tree, Vt-swap ECO, extracted, GDS
     - +2.21 in the final stage
     - 0 in the final stage
     - +1.60 FF in the final stage
     - 0
     - 0 router violations
     - SLVT 18.44% of the cells
   * - `top-route-3 <top-route-3.rst>`_
     - dpd_top
     - routed on partition-route-6's views with the abstract to the outline, Vt-swap ECO, extracted, GDS; no sign-off run
     - +19.8 in the final stage
     - 0
     - -2.9 FF in the final stage (south inputs)
     - 0
     - 0 router violations
     - 1,968 um2 of top cells, hold buffers 4.50%
   * - `top-route-4 <top-route-4.rst>`_
     - dpd_top
     - a 20-ps hold margin and a 50% slew margin; stopped after global route
     - -32.1 at global route
     - not kept
     - +18.0 FF at global route
     - 0
     - not run
     - 2,124 um2 of top cells, hold buffers 8.91% (over the 8% bar)
   * - `partition-route-7 <partition-route-7.rst>`_
     - dpd_channel
     - ``make signoff`` from a clean checkout: macro-grid vias at three widths, routed clean, ECO, GDS, whole sign-off PASS
     - +0.82 at sign-off (+2.21 in the final stage)
     - 0
     - +1.60 FF at sign-off
     - 0
     - 0 router violations; DRC and LVS pass
     - 5,335 um2 of cells, 56.26% of 11,234 um2, hold buffers 3.42%
   * - `top-route-6 <top-route-6.rst>`_
     - dpd_top
     - routed on partition-route-7's views with the hold-repair constraints and a 50% slew margin, ECO, GDS, whole sign-off
     - +14.5 at sign-off
     - 0
     - +0.2 FF at sign-off
     - 0
     - 0 router violations; DRC (256 windows) and LVS pass
     - 2,059 um2 of top cells, hold buffers 6.08%
   * - `flat-timing-3 <flat-timing-3.rst>`_
     - both levels, flat
     - extracted, SS and FF, both modes
     - -4.6 (``scan_out[15]`` output budget), +2.2 inside a partition
     - not kept
     - +1.5 SS, +0.2 FF
     - not applicable
     - not applicable
     - insertion 505.7 ps and skew 94.4 ps at SS
   * - `top-route-7 <top-route-7.rst>`_
     - dpd_top
     - strip straps nearer the partitions, halo-band clock sinks to the west tree; routed, ECO, GDS; sign-off ir, clocks, slack, electrical and routing only
     - +17.1 at sign-off
     - 0
     - -13.3 FF at sign-off (two moved channel flip-flops)
     - 0
     - 0 router violations; DRC and LVS not run
     - 2,065 um2 of top cells, hold buffers 6.30%
   * - `top-route-8 <top-route-8.rst>`_
     - dpd_top
     - leaf wires bounded to 40 um, balance to the routed partition's insertion; routed, ECO, GDS; whole sign-off stopped with DRC and mutants unfinished
     - +1.1 at sign-off
     - 0
     - -0.4 FF at sign-off (one scan endpoint; the ECO skipped bracketed names)
     - 0
     - 0 router violations, routing and LVS pass; DRC not finished
     - 2,046 um2 of top cells, hold buffers 5.44%
   * - `flat-timing-4 <flat-timing-4.rst>`_
     - both levels, flat
     - extracted and stitched across the partition boundary, SS and FF, both modes (top-route-8)
     - -44.7 (``scan_in[12]`` into ``u_channel6``, functional mode), +9.7 on the scan outputs
     - not kept
     - +11.7 SS, -0.4 FF
     - not applicable
     - not applicable
     - insertion 493.1 ps and skew 67.0 ps at SS, 72.0 ps at FF
   * - `make-signoff-1 <make-signoff-1.rst>`_
     - both levels
     - ``make signoff`` from a clean checkout (commit of top-route-7's flow fixes): to GDS, whole sign-off of each level, own checks
     - +0.82 partition, +1.6 top at sign-off; -5.9 flat
     - 0
     - +1.60 / +0.43 FF at sign-off
     - 0
     - partition clean; top: 1 M2 spacing violation at ``u_channel6``'s edge; DRC and LVS pass at both levels
     - partition identical to partition-route-7
   * - `partition-route-8 <partition-route-8.rst>`_
     - dpd_channel
     - partition-route-7 with the corrected ECO (14 swaps); sign-off slack and electrical only
     - +0.81 at sign-off
     - 0
     - +3.40 FF at sign-off
     - 0
     - not run
     - SLVT 18.44%
   * - `top-probe-1 <top-probe-1.rst>`_
     - dpd_top
     - slew limits of 100 and 300 ps on the partition views' inputs, to global route; rejected
     - -77.3 and -28.3 at global route
     - not kept
     - not run
     - 0
     - not run
     - 4,365 and 3,027 buffers for slew
   * - `top-route-9 <top-route-9.rst>`_
     - dpd_top
     - the corrected ECO at both levels; routed, ECO, GDS; sign-off slack, clocks, electrical, routing and ir only
     - +1.0 at sign-off
     - 0
     - +3.75 FF at sign-off
     - 0
     - 0 router violations, routing passes; DRC and LVS not run
     - 2,046 um2 of top cells, hold buffers 5.44%
   * - `function-1 <function-1.rst>`_
     - dpd_channel, dpd_top
     - function checks only: the partition's own bench, coverage, mutants of the second draw
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `partition-probe-1 <partition-probe-1.rst>`_
     - dpd_channel
     - clock-tree stage only, on four boundary constraints
     - -73.35 before repair
     - not kept
     - hold repair ran out of buffers (2,181) with a slow late edge on the controls; 12 buffers with the port driver
     - not run
     - not run
     - not kept
   * - `top-probe-2 <top-probe-2.rst>`_
     - dpd_top
     - global route, with control copies, 150-ps views and scan repeater chains; not routed
     - -119.7 (scan inputs only)
     - -726.7
     - +9.9 FF at global route
     - not kept
     - not run
     - not kept
   * - `make-signoff-2 <make-signoff-2.rst>`_
     - dpd_channel, dpd_top
     - ``make signoff`` from a clean checkout, the top once more after a view change; whole sign-off of both levels, own checks
     - partition +0.81; top -45.9 (scan inputs, pending)
     - top -0.256 ns over 8 endpoints
     - +3.4 FF partition, +4.7 top
     - 0
     - 0 router violations; DRC and LVS pass at both levels
     - top cells 2,562.5 um2, hold buffers 5.31%
   * - `make-signoff-3 <make-signoff-3.rst>`_
     - dpd_channel, dpd_top
     - ``make signoff`` from a clean checkout, stopped twice and continued in the same folder; release run of the partition, whole sign-off of the top by hand, own checks
     - partition -2.7 (flow's port reference, fixed in partition-probe-2); top +2.3
     - partition -0.0027 ns on 1 endpoint
     - +3.1 FF partition, +6.6 top
     - 0
     - 0 router violations; DRC and LVS pass at both levels; top crossings fail (chain end)
     - top cells 2,595.9 um2, hold buffers 5.00%
   * - `partition-probe-2 <partition-probe-2.rst>`_
     - dpd_channel
     - ECO, final and views again on make-signoff-3's routed partition, constraints read after the wires; whole sign-off
     - +10.72 at sign-off
     - 0
     - +3.13 FF at sign-off
     - 0
     - LVS and DRC pass on the GDS written again
     - 5,334.9 um2 of cells
   * - `top-probe-3 <top-probe-3.rst>`_
     - dpd_top
     - RTL to GDS at the head on partition-probe-2's views; sign-off of slack, crossings, clocks, electrical and routing only
     - -31.7 (link hop 2 to 4), -1.9 (scan_out[15])
     - -0.0336 ns over 2 endpoints
     - +5.5 FF in the flow
     - 0
     - 0 router violations; crossings pass; link input slew over the views' limit on 4 pins
     - top cells 2,605.3 um2, hold buffers 4.78%
   * - `top-probe-4 <top-probe-4.rst>`_
     - dpd_top
     - to the final stage with held link repeaters, on top-probe-3's grid and partition-probe-2's views; sign-off of slack and electrical only
     - +37.4 at sign-off (link hop 2 to 4 +220.0, was -31.7)
     - 0
     - +5.8 FF at sign-off
     - 0
     - 0 router violations; electrical passes
     - top cells 2,283.3 um2, hold buffers 5.50%
   * - `release-1.0 <release-1.0.rst>`_
     - dpd_channel, dpd_top
     - ``make signoff`` at release 1.0 (8591f91) in a clean clone, every stage built by that commit's flow; ``signoff run --release`` on both levels
     - partition +10.7, top +39.2 at sign-off; flat +10.7
     - 0
     - +3.1 FF partition, +6.6 FF top; flat +3.1
     - 0
     - 0 router violations; SIGNOFF PASS at both levels, DRC and LVS included; every own check passes
     - partition 5,334.9 um2 of cells, top 2,283.3 um2, hold buffers 3.42% / 5.50%
   * - `top-rebuild-1 <top-rebuild-1.rst>`_
     - dpd_top
     - release-1.0's top stages rebuilt from its own databases and compared stage by stage; placement twice after the fix
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - first differing database: 5_place (net order); first differing layout: 8_route; detailed route from the same database repeats exactly
   * - `budget-probe-1 <budget-probe-1.rst>`_
     - dpd_top
     - three scratch tops to global route on release-1.0's partition: an earlier clock (dropped), budgets in the views with the scan chain changes, and a baseline
     - -55.7 at global route with budgets in the views (scan_in into u_channel6)
     - -241.8
     - +4.7 FF
     - not read
     - not run
     - top 2,306.6 um2, hold buffers 5.76% (baseline 5.50%)
   * - `release-1.1-run-1 <release-1.1-run-1.rst>`_
     - dpd_channel, dpd_top
     - ``make signoff`` at d318515 in a fresh clone, every stage built by that commit's flow; ``signoff run --release`` not run
     - partition -15.3, top +12.8 at sign-off; flat -11.0 inside each partition
     - -0.093 partition (10 endpoints)
     - +3.1 FF partition, -10.8 FF top against the views' budget arcs; flat +3.1
     - 0
     - 0 router violations; SIGNOFF FAIL at both levels (partition slack; top slack and levels), DRC and LVS pass; budget check 1 of 88 rows over
     - partition 5,320.1 um2 of cells, top 2,313.8 um2, hold buffers 3.49% / 6.14%
   * - `partition-probe-3 <partition-probe-3.rst>`_
     - dpd_channel
     - three clock trees for the page register of stage 3 on release-1.1-run-1's placement, each to global route
     - -23.6 at global route (blend path; page paths out of the ten worst), was -35.1
     - -287.5
     - +4.8 FF
     - 0
     - not run
     - not read
   * - `top-probe-5 <top-probe-5.rst>`_
     - dpd_top
     - release-1.1-run-1's placed top on its partition views to the final stage, with more hold margin at the partitions' pins and M3 held back in the west strip; the ECO again with swaps on held cells
     - +5.2 in the flow
     - 0
     - -2.1 FF in the flow; +3.1 with swaps on held cells
     - 0
     - 0 router violations; not signed off
     - top cells 2,324.7 um2, hold buffers 6.74%
   * - `release-1.1 <release-1.1.rst>`_
     - dpd_channel, dpd_top
     - ``make signoff`` at 3d4dcf3 in a fresh clone, every stage built by that commit's flow; ``signoff run --release`` on both levels
     - partition +12.1, top +0.7 at sign-off; flat +12.2
     - 0
     - +2.4 FF partition, +1.8 FF top; flat +1.8
     - 0
     - 0 router violations; SIGNOFF PASS at both levels, DRC and LVS included; every own check passes, budget check 0 of 88 rows over
     - partition 5,316.6 um2 of cells, top 2,328.6 um2, hold buffers 3.54% / 6.99%
   * - `eco1-probe-1 <eco1-probe-1.rst>`_
     - dpd_top revision 2 (ECO 1)
     - the ECO's stages on release 1.1's routed top, in three trials; sign-off of the third
     - +0.9 func SS (scan input); +16.1 on the new cells' paths
     - 0
     - +1.8 FF; +4.2 on the new cells' paths
     - not applicable (143 nets routed in a scratch session)
     - router clean; sign-off's routing check 37 corner and end-of-line faults against held nets; gate simulation 4 of 24 runs failed (bench)
     - 56 new cells, no start cell moved
   * - `top-rebuild-2 <top-rebuild-2.rst>`_
     - dpd_channel, dpd_top
     - a second build of both levels at f18ed3b, 10 threads, against release 1.1's
     - not read
     - not read
     - not read
     - not read
     - not read
     - every stage database byte-identical through the top's detailed route; the top's ECO stage differs, as its script does
   * - `eco1-probe-2 <eco1-probe-2.rst>`_
     - dpd_top revision 2 (ECO 1)
     - the ECO through make on the head's base top (top-rebuild-2's build), the held shapes read as drawn; sign-off and own checks
     - +5.4 func SS (scan input, as in the base); +16.0 on the new cells' paths
     - 0
     - +1.8 FF (as in the base); +3.7 on the new cells' paths
     - not applicable (146 nets routed in two rounds)
     - sign-off's routing and DRC checks pass; the run's verdict failed only on the pending row then listed and on the record row that a release run writes
     - 56 new cells, no start cell moved or removed
   * - `make-signoff-4 <make-signoff-4.rst>`_
     - dpd_channel, dpd_top, dpd_top revision 2 (ECO 1)
     - make signoff on the head's built top (only the ECO's routing built again); a rehearsal, not a release
     - partition +12.1, top +5.5, ECO +5.4 (sign-off, SS)
     - 0
     - partition +2.4, top +1.8, ECO +1.8 (sign-off, FF)
     - not applicable
     - SIGNOFF PASS on all three configurations; every own check passed
     - ECO: 56 cells added, none moved or removed, 146 nets routed again
   * - `full-traffic-1 <full-traffic-1.rst>`_
     - dpd_channel, dpd_top, dpd_top revision 2 (ECO 1)
     - power and IR over the workload's full-traffic window on b351eb2's layout (landings every 21.6 um); make signoff on the new grid (landings every 10.8 um), the ECO and its checks afterwards in a copy of the build
     - partition +12.1, top +7.8, ECO +12.7 (sign-off, SS); flat +7.8
     - 0
     - partition +2.4, top +3.0, ECO +3.1 (sign-off, FF); flat +3.0
     - not applicable
     - drop before 1.111% (partition) and 2.338% (top), after 0.937% and 1.690%; SIGNOFF PASS for dpd_channel and dpd_top, and dpd_top_eco1 after fixes to its routing rounds and a new Vt-swap stage (148 nets routed again); every own check of both revisions passed; every own check of revision 1 passed
     - partition 5,316.6 um2 of cells, top 2,331.5 um2, hold buffers 3.54% / 7.01%
