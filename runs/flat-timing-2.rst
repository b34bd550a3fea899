flat-timing-2: both levels flat on the clean partition and the top routed on its final views
============================================================================================

The netlists and parasitics of partition-route-5 (eight copies, each read
with ``read_spef -path u_channelN``) and top-route-2, linked flat in
OpenSTA, one session for each mode and corner (``make flat-timing
check-clock-tree FLAT_SLACK_FAILS=1``), with propagated clocks, 5% derates
and the register files' 10% derate.
Each session took about 21 minutes and 4.6 GB; each found 384 unannotated
drivers and no partially annotated one, which we have not examined yet.
The run fails, as it should, on the classes with negative slack below.

.. list-table::
   :header-rows: 1

   * - path class, ps
     - setup SS
     - hold SS
     - hold FF
     - flat-timing-1 (setup SS / hold FF)
   * - write-link hops (seven)
     - +356.2 (3 to 2)
     - +181.7
     - +73.9
     - +360.8 / +79.3
   * - station to partition
     - -1.6 (``u_channel7/sample_i[2]``)
     - +130.2
     - +28.7
     - -57.4 / +45.1
   * - partition to station
     - +142.0
     - -10.2 (``g_channel[4].monitor_q[15]``)
     - +3.8
     - +237.6 / +11.2
   * - register file inputs
     - +4.2
     - +60.5
     - +8.6
     - +18.3 / +10.3
   * - inside a partition
     - -12.6 (the accumulator, as partition-route-5)
     - +17.1
     - -0.8 (a scan input)
     - -17.8 / -0.5
   * - inside the top
     - +54.9
     - +18.4
     - -1.4 (``link_source[50]``, a scan input)
     - +77.3 / +6.4
   * - top inputs
     - +55.5
     - -3.7 (``ch2_in_i[14]`` into the first station)
     - +9.2
     - +117.5 / -13.7

Shift mode met setup (+203.2 ps at SS) and showed the same hold misses.
The top was placed, routed and repaired on the routed partition's views
this time, so the partition's hold buffers no longer surprise the station
paths: station to partition went from -57.4 to -1.6 ps.
Two hold misses at SS are new: a partition output into the peak monitor's
register (-10.2 ps) and a south input into the first station (-3.7 ps).
The top's own sign-off, on the partition's views, does not see the first;
the flat run sees the partition's real clock arrival at that output's
register.

Clock insertion and skew to every flip-flop, flat (``make
check-clock-tree``), limits 590 ps and 100 ps:

::

   CLOCK TREE PASS SS: insertion 492.7 ps (limit 590), skew 79.5 ps (limit 100)
   CLOCK TREE PASS FF: insertion 320.4 ps (limit 590), skew 61.4 ps (limit 100)

The register files' clock pins, which the check reports apart, spread
over 109.3 ps at SS (358.2 to 467.4 ps), ahead of the flip-flops as the
early branch intends.
