top-probe-3: the top at the head, on partition-probe-2's views
=============================================================

The top built from RTL to GDS in a scratch folder with the flow at commit
"Top: no scan chain ends on a synchronizer's first stage ..." (8f4d8b1),
on partition-probe-2's partition (views, LEF and GDS), with 6 threads
beside other runs, so its stage times are not comparable: placement 561 s,
clock trees 168 s, global route 598 s, detailed route about 3,500 s
(0 violations). Then ``signoff run signoff/dpd_top.toml --only
slack,crossings,clocks,electrical,routing`` with its own output folder.
The rest of the top's sign-off, flat timing and the other own checks were
not run on it.

Scan chains, after placement::

   make-signoff-3   scan_out[17] ends on u_reg_port.u_mute_sync.stage1\[6\]$_DFF_P_
   top-probe-3      scan_out[17] ends on reg_rdata\[22\]$_SDFFE_PN0P_

Flow, final stage::

   8_eco   Before the ECO at SS: worst setup -104.9 ps; 129 cells swapped in round 1
   9_final SS: worst setup -31.7 ps, worst hold 19.2 ps
   9_final FF: worst setup 129.3 ps, worst hold 5.5 ps
   9_final SS flat clk insertion: 437.4 to 506.6 ps, spread 69.1 ps
   9_final cells: 16821 top cells, 2605.3 um2, 7.8% SLVT, 1708 hold buffers (4.78% of the area)

Sign-off, the checks run::

   PASS  crossings   7 of 7 items passed
   FAIL  electrical  slew/func/SS: 4 pins over; worst u_channel2/link_in[5] 0.2686 ns (at most 0.15),
                     u_channel4/link_in[67] 0.2201 ns (at most 0.15); the same 4 pins at every corner
                     and in both modes
   OPEN  slack       (open under the old pending row, whose reason no longer fits)
                     setup/func/SS: -0.031733 ns, u_channel2/link_out[54] to u_channel4/link_in[54];
                     output_setup/func/SS: -0.001871 ns, u_channel7/scan_out[1] to scan_out[15]
   PASS  clocks      16 of 16 items passed
   PASS  routing     6 of 6 items passed
   SIGNOFF FAIL dpd_top (not signed off): 3 passed; failed: electrical; open: slack (the checks above only)

The stitching fix holds: crossings passes. The new misses are on the write
link where it crosses partitions, which make-signoff-3's top met (flat: hop
2 to 4 +29.6 ps, hop 4 to 5 +3.0 ps; electrical passed). On the hop from 2
to 4 the path carries two wire segments of about 100 ps each between
repeaters; the first of them, from ``wire10025`` to ``wire7645``, is routed
on 103.8 um of M5 and 46.9 um of M6, where the plan expects the
crossings of the front row on M6 and M7. The resizer's repeaters for these
nets stand in the channels, and the router picks the layers; nothing in the
flow holds the link nets to M6 and M7, so each build draws them anew.
The next attempt is to hold the link hop nets that cross a partition to
the upper layers (a layer range or a non-default rule for those nets)
and to judge it at global route.

The scan output ``scan_out[15]`` misses by 1.9 ps on a held repeater chain
(make-signoff-3's flat timing: +1.0 ps on ``scan_out[8]``), so the scan
outputs have no margin either.
