partition-route-7: the macro-grid vias at three widths, from a clean checkout
===========================================================================

``dpd_channel`` built by ``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in
a fresh clone of commit "Top hold repair: early derate of 0.80 on the
partitions' arcs" with an empty build folder: the flow of
partition-route-6 with the register files' macro-grid vias replaced by
ones whose M4 landing is 0.072 um tall (three minimum widths) instead of
0.096 um (four, which M4.W.3 forbids), and the abstract's obstruction taken
to the whole outline. The run was started once before and stopped in the
clock tree stage to take in the top's hold change; the second make reused
the stages before it.

Stage times (8 threads):

::

   1_synth 146 s;  4_pdn 43 s;  5_global_place 229 s;  6_place 89 s;  7_cts 629 s;
   8_global_route 381 s;  9_route 3627 s;  9_eco 76 s;  10_final 79 s;  gds 5 s;
   abstract_lef 4 s;  abstract_SS 28 s;  abstract_FF 34 s;  abstract_TT 34 s

The power-grid stage reports the change:

::

   Macro-grid vias with an M4 landing of an even number of widths replaced: 220 (VIA45_1_7_58_58_M4H72)
   Vias removed from stacks under the east pins: 150

Everything else came out as in partition-route-6, figure for figure: the
router's passes (8,352, 1,041, 602, 10, 0), the ECO's two setup swaps
(SLVT 18.44% of the cells) and the final stage:

::

   10_final SS max: worst slack 2.21 ps
   10_final SS min: worst slack 8.50 ps
   10_final FF max: worst slack 157.22 ps
   10_final FF min: worst slack 1.60 ps

Sign-off
--------

The whole run that ``make signoff`` started (``signoff run
signoff/dpd_channel.toml -D build=build -j 6``):

::

   PASS  slack        36 of 36 items passed (setup/func/SS +0.82 ps, hold/func/SS +8.5 ps, FF hold +1.6 ps)
   PASS  routing      0 violations, 0 shorts, 0 of 37,604 signal nets open
   PASS  drc          3 of 3 items passed (36 of the die's 117 windows)
   PASS  ir           VDD 0.365%, VSS 0.644% (at most 1%)
   PASS  power        14.15 mW on the workload at TT
   PASS  placement, grid, size, structure, design, equiv, lvs, parasitics, electrical, corners, crossings,
         macros, exceptions, clocks, constrained, sdc, bench, coverage, gatesim, rtl, mutants, record
   SIGNOFF PASS dpd_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The clone had no specification folder beside it, so this run compared no
lock (N/A).
The partition's DRC windows drew none of the register-file columns here
either; the top's run (top-route-6), whose windows do, is the check of the
new vias.
