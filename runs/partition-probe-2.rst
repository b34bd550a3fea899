partition-probe-2: the partition's ECO with its constraints read after the wires
===============================================================================

A copy of make-signoff-3's partition build (routed database and every
stage before it) in a scratch folder, with the flow at commit
"Partition ECO and final report: constraints read after the extracted
wires ..." (d1ffbd4): ``make channel-abstract`` and the partition's GDS
with 4 threads ran the ECO, final, GDS and view stages again.
Then ``signoff run signoff/dpd_channel.toml -D build=... -j 4`` with its own
output folder, and ``--only lvs,drc`` once more after the GDS was written
again (the first run had read the GDS of the database before this ECO, and
failed ``lvs`` and ``drc`` on the 92 cells whose flavour it changed).

Why: make-signoff-3's partition read setup +4.0 ps in the flow and
-2.7 ps at sign-off, on ``chan_enable`` to ``out_i[13]``. The flow read
the SDC before the parasitics, so ``at_mean_arrival`` chose a register
17.5 ps before the true mean, and every input path read that much better
than at sign-off, which reads its parasitics first (make-signoff-3).

ECO, with the constraints after the wires and the 10-ps setup margin::

   Vt swap max round 1: 22 endpoints under 10 ps, worst -1.003531 ps
   Vt swap max round 1: 68 cells swapped
   Vt swap max round 2: 2 endpoints under 10 ps, worst 5.16065 ps
   Vt swap max round 3: 0 endpoints under 10 ps
   Vt swap min round 1: 6 endpoints under 3 ps, worst 1.766795 ps (12 cells swapped)
   10_final SS max: worst slack 10.72 ps
   10_final FF min: worst slack 3.13 ps

The ECO saw 22 endpoints under its margin where make-signoff-3's saw 11,
and the flow's final figure now equals sign-off's.

Sign-off (whole run, then ``lvs`` and ``drc`` on the new GDS)::

   PASS  slack   36 of 36 items passed
   setup_slack_ns=0.01072 hold_slack_ns=0.003129 power_mw=14.15
   every other check passes, as in make-signoff-3, but lvs and drc of the first run (stale GDS)
   PASS  lvs   7 of 7 items passed (on the GDS written again)
   PASS  drc   3 of 3 items passed, 769 s (36 of 117 windows)

The timing views changed (the SS and FF views differ from make-signoff-3's),
so the top is built again on them in top-probe-3.
