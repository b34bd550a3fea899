make-signoff-1: ``make signoff`` from a clean checkout, both levels and every check
===================================================================================

``make signoff NUM_THREADS=10 SIGNOFF_CORES=10`` in a fresh clone at commit
"README: the west tree's leaves also reach far on the clock-tree stage
alone", with an empty build folder, beside other runs. It built the
partition from RTL to GDS with its abstract and views, the top from RTL to
GDS on those views, ran ``signoff run`` on each level (whole runs), then
the project's own checks. It ran end to end: nothing stopped it, and no
stage ran twice.

Stage times, partition: synthesis 122 s, placement 283 s, clock tree 596 s,
global route 346 s, detailed route 3,654 s, ECO 79 s, final 86 s, views
74 s. Top: synthesis 25 s, placement 335 s, clock trees 150 s, global route
194 s, detailed route 2,755 s, ECO 43 s, final 53 s.

The partition came out identical to partition-route-7 (netlist and SS view
byte for byte).

Sign-off:

::

   SIGNOFF PASS dpd_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
     setup +0.82 ps at SS, hold +1.60 ps at FF; IR 0.37% / 0.64%; DRC on 36 of 117 windows
   SIGNOFF FAIL dpd_top (not signed off): 26 passed; failed: routing, slack, clocks
     FAIL  routing  rules/Metal_Spacing/M2: 1, inst:u_channel6 and net7008 at 303.257 69.237 um
     FAIL  slack    nothing fails under the pending row dpd_top:slack: remove the row
     FAIL  clocks   nothing fails under the pending row dpd_top:clocks: remove the row
     setup +1.6 ps at SS (u_channel6/scan_in[1]), hold +0.43 ps at FF; IR VDD 1.42%, VSS 1.15%;
     DRC pass on 256 of 1,280 windows, LVS pass

The top of this commit met slack and clock slew, so the two pending rows
of top-route-7 failed as stale; its one real miss is a single M2 spacing
violation against ``u_channel6``'s west edge, which the router left after
its repair passes (``Router violations: 1``) and which no other top run
had. The route stage goes on with violations left and leaves them to
sign-off.

Own checks (the flat timing script of that commit, which read the top's
parasitics alone last; see flat-timing-4):

::

   floorplan      pass: partition 51.67% at floorplan, 56.26% routed; top 76.17% routed
   H-tree         pass: tap spread 1.4 ps at SS, 1.0 ps at FF (limit 15)
   clock tree     CLOCK TREE PASS SS: insertion 494.3 ps (limit 590), skew 83.2 ps (limit 100)
                  CLOCK TREE PASS FF: insertion 311.7 ps (limit 590), skew 54.3 ps (limit 100)
   flat timing    FAIL: setup -5.9 ps at SS in the functional mode on the scan_out[15] output budget;
                  hold +4.4 ps at SS, +0.4 ps at FF; shift mode met (+269.2 ps setup)
   cells          pass: hold buffers 3.42% / 6.20%, SLVT 18.31% / 9.62%
   latency        pass: 20 cycles
   scan           SCAN SHIFT PASS: 2 chains per partition, 18 chains at the die
   four-state     FOUR STATE PASS: dpd_channel (disabled, enabled), dpd_top (disabled, enabled, resets)

   make signoff: failed: signoff-top flat-timing

The run took 4 h 30 min from the first stage to the last check on 10
threads. Its top had the flow before the leaf-wire bound and the routed
insertion (top-route-8), so its flat miss is flat-timing-3's on the same
output budget.
