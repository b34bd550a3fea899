make-signoff-3: ``make signoff`` with the partition's scan inputs taken late
=============================================================================

``make signoff NUM_THREADS=10 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` in a
fresh clone at commit "make signoff: SIGNOFF_ARGS passes --record ..."
(cae7213), with an empty build folder.
The commit before it gives the partition's scan inputs a minimum input delay
of 100 ps (the specification, section Partition port budgets), so that the
partition no longer puts hold buffers behind them, and lets the top's hold
repair pad the chains into the near partitions on their last net.

This was not one clean run of the target:

- The partition's ``--release`` run, started by hand beside the top's
  build, read setup -2.72 ps at SS (below). ``make signoff`` was stopped
  during the top's detailed route, the partition's ECO was given a 10-ps
  setup margin (54e6514), and the target went on in the same folder. The
  partition's stages from the ECO on ran again; its timing views came out
  byte-identical, so the top's stages up to global route were kept by their
  content hashes and only its detailed route started again.
- The partition's sign-off then read the same -2.73 ps (the ECO had not
  seen the path, see below). The target was stopped again when it reached
  the partition's sign-off, and the top's sign-off and the own checks were
  run by hand on the same build, the checks with 4 threads instead of 10.
  The own checks' make call first wrote the top's stage hashes with the
  other thread count and began to place the top again; it was stopped
  within a minute, before any database was written, and the stage outputs
  were touched so that make kept them.

Stage times, partition: synthesis 127 s, global placement 256 s, placement
85 s, clock tree 636 s, global route 393 s, detailed route 2,849 s, ECO
103 s, final 95 s, views 99 s. Top: floorplan and grid 115 s, placement
646 s and clock trees 197 s (both beside the partition's release run),
global route 456 s, detailed route 2,740 s (0 violations), ECO 44 s,
final 49 s, GDS 14 s.

Scan inputs
-----------

The partition's scan inputs reach their first flip-flop through the input
buffer alone (make-signoff-2: one hold buffer behind ``scan_in[0]``, three
behind ``scan_in[1]``). The top's hold repair released the 16 partition-end
nets and padded the near chains; its hold buffers went from 1,599 to 1,745
at the clock tree stage (5.00% of the top's cell area at the end).
At sign-off every scan input meets setup, and the pending row of the top's
slack no longer fails::

   FAIL  slack   fail pending/*: nothing fails under the pending row dpd_top:slack: remove the row
   setup_slack_ns=0.002253 hold_slack_ns=0.006613

Flat timing (own check) agrees: top inputs, the scan inputs among them,
+10.8 ps at func SS.

Partition setup at sign-off
---------------------------

``signoff run signoff/dpd_channel.toml --release`` on the first partition::

   FAIL  slack   fail setup/func/SS: -0.002721 ns (at least 0), chan_enable to out_i[13]$_SDFF_PP0_/D;
                 1 of 11195 endpoints miss
   SIGNOFF FAIL dpd_channel (not signed off): 28 passed; failed: slack

The flow's final report read +4.0 ps at SS, and +14.7 ps on that path.
The difference is the input delay's reference: ``at_mean_arrival`` picks
the register nearest the mean clock arrival on the wires that the timer
has when the SDC is read. The flow's ECO and final sessions read the SDC
before the extracted parasitics, and took
``u_threshold_pages.g_word[13].g_page[1].word[0]`` (296.2 ps with the
wires); sign-off reads its parasitics first and took
``u_filter.offset_stage12[21]`` (313.7 ps). Every input path read 17.5 ps
better in the flow than at sign-off. The ECO's 10-ps margin therefore
changed nothing on the path (same -2.73 ps at sign-off, 48 other cells
swapped). Commit d1ffbd4 reads the constraints after the wires in the
partition's ECO and final stages; the result is partition-probe-2.

Top sign-off
------------

Run by hand as the target runs it (``-j 9``), without ``--record``::

   SIGNOFF FAIL dpd_top (not signed off): 24 passed; failed: crossings, power, ir, slack, levels, record
     slack     the pending row no longer fails (above); setup +2.3 ps, hold +6.6 ps
     crossings fail synchroniser/acknowledge$*: g_channel[6].u_peak_monitor.tripped to
               u_reg_port.u_mute_sync.stage1[6]: stage 1 of 2 must feed one flip-flop of its own clock
               and nothing else, and feeds pa_mute[6], scan_out[17]
     power, ir, levels: no partition report (build/signoff/dpd_channel/report.json), since the
               target was stopped at the partition's sign-off
     record    setup moved from -45.9 to +2.3 ps; power not measured
     routing (0 violations), DRC (256 of 1,280 windows, 2,754 s), LVS, electrical, clocks, lock,
     goals, coverage, mutants and gate simulation pass

The crossings miss is the top's stitching: chain 17 ended on the first
stage of the PA-mute synchronizer. ``flow/top/stitch.tcl`` moves a first
stage away from a chain's end, but matched the name with a bracket or the
name's end right after ``stage1``, while the database holds
``stage1\[6\]$_DFF_P_``: it matched no first stage at all, and
make-signoff-2 passed by the chance of the nearest-neighbour order.
Commit 8f4d8b1 matches to the word's end; top-probe-3 ends chain 17 on
``reg_rdata[22]``.

Power, IR drop and levels were run again on the same build with the
partition's report from its release run (``-D channel_report``)::

   PASS  power   7.618 mW on the run test=workload, mode func, corner TT (macro power 0.0 mW)
   PASS  ir      drop/VDD 0.96543 % (at most 2), drop/VSS 0.92286 %
   FAIL  levels  dpd_channel: no run of its own has judged this GDS

The levels check takes a partition's power only from a run of its own that
says PASS on the same GDS, and the release run said FAIL, so these power
and drop figures leave the eight partitions out. They are not the die's
figures (make-signoff-2: 120.75 mW and 1.52% with the partitions).

Own checks
----------

With the target's settings and 4 threads::

   floorplan    pass: partition 51.67% at floorplan, 56.26% routed; top 76.61% routed
   H-tree       pass: tap spread 4.6 ps at SS (178.3 to 182.9), 4.7 ps at FF (120.9 to 125.6)
   clock tree   CLOCK TREE PASS SS: insertion 480.6 ps (limit 590), skew 65.0 ps (limit 100)
                CLOCK TREE PASS FF: insertion 311.6 ps (limit 590), skew 57.7 ps (limit 100)
   flat timing  pass: func SS worst setup +1.0 ps (top outputs, scan_out[8]), hold +10.7 ps;
                func FF hold +3.1 ps (inside each partition); shift SS setup +340.1 ps, hold +10.7 ps;
                shift FF hold +3.1 ps
   cells        pass: hold buffers 3.42% / 5.00%, SLVT 18.37% / 7.46%
   latency      pass: 20 cycles
   scan         SCAN SHIFT PASS: 2 chains per partition, 18 chains at the die
   four-state   FOUR STATE PASS: dpd_channel (disabled, enabled), dpd_top (disabled, enabled, resets)

The back row's control copies now stand in the south strip, and flat skew
at SS fell from 113.1 ps (make-signoff-2) to 65.0 ps.

Flat timing by class, func SS (setup / hold, ps)::

   link hop 0 to 1        55.5 / 311.2      station to partition   34.9 / 102.7
   link hop 1 to 3       356.8 / 195.0      partition to station   71.9 /  69.6
   link hop 3 to 2        70.1 / 334.0      macro inputs           20.0 /  57.0
   link hop 2 to 4        29.6 / 295.2      inside each partition  10.7 /  10.7
   link hop 4 to 5         3.0 / 300.0      top inputs             10.8 /  22.6
   link hop 5 to 7       357.1 / 194.4      top outputs             1.0 /  87.8
   link hop 7 to 6        91.2 / 274.9

At func FF every class holds: station to partition 19.3 ps, partition to
station 43.9, macro inputs 9.2, inside each partition 3.1, inside the top
6.6, top inputs 8.7, top outputs 19.8.

The record is not a closure: the partition misses setup by 2.7 ps and the
top's crossings check fails, each fixed at the head and checked on a
scratch build of its level (partition-probe-2, top-probe-3), not yet in one
``make signoff``.
