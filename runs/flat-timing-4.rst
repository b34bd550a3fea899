flat-timing-4: both levels flat on top-route-8, with parasitics stitched across the partition boundary
=======================================================================================================

``make flat-timing check-clock-tree`` from commit "Flat timing: the
partitions' parasitics are read again after the top's ..." on
top-route-8's build folder (partition-route-7's partition, eight copies,
and top-route-8's top), extracted, two sessions at a time (1,025 to 1,568 s
each, 4.7 GB).

The script now reads each copy's file after the top's at the end as well,
and checks the annotation after that last read. Until flat-timing-3 the
top's file was read alone last and the check ran before it: 1,203 top
drivers whose nets enter a partition then lacked their loads inside it, so
the timer saw neither the wire inside the partition nor, where the top's
wire ends in a large slew, that slew at the first cell inside. Read in that
order on top-route-6's files, the new check fails (715 loaded pins). Every
figure below is on nets stitched across the boundary.

Functional mode at SS:

::

   class                            setup_ps      hold_ps  worst endpoints
   link hop 0 to 1                     213.4        272.5  setup u_channel1/link_out[71]$_SDFF_PN0_/D; hold u_channel1/link_out[0]$_DFF_P_/D
   link hop 1 to 3                     357.1        194.0  setup u_channel3/link_out[2]$_DFF_P_/D; hold u_channel3/link_out[65]$_DFF_P_/D
   link hop 3 to 2                     230.3        259.9  setup u_channel2/link_out[8]$_DFF_P_/D; hold u_channel2/link_out[51]$_DFF_P_/D
   link hop 2 to 4                     119.8        269.0  setup u_channel4/link_out[4]$_DFF_P_/D; hold u_channel4/link_out[65]$_DFF_P_/D
   link hop 4 to 5                     197.5        274.3  setup u_channel5/link_out[69]$_DFF_P_/D; hold u_channel5/link_out[56]$_DFF_P_/D
   link hop 5 to 7                     356.7        193.7  setup u_channel7/link_out[2]$_DFF_P_/D; hold u_channel7/link_out[65]$_DFF_P_/D
   link hop 7 to 6                     228.0        275.4  setup u_channel6/link_out[8]$_DFF_P_/D; hold u_channel6/link_out[58]$_DFF_P_/D
   station to partition                 47.0         93.4  setup u_channel7/out_i[13]$_SDFF_PP0_/D; hold u_channel2/valid[1]$_SDFF_PP0_/D
   partition to station                 93.3         70.2  setup response_rdata[23]$_SDFFCE_PP0P_/D; hold g_channel[4].monitor_q[15]$_SDFF_PN0_/D
   macro inputs                         17.2         57.6  setup u_channel7/u_bank_read.g_macro[0].u_sram.u_macro/raddr_in[0]; hold u_channel0/u_bank_rea
   inside u_channel0                     2.2         11.8  setup u_channel0/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel0/u_threshold_pages.g_word[
   inside u_channel1                     2.2         11.8  setup u_channel1/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel1/u_threshold_pages.g_word[
   inside u_channel2                     2.2         11.7  setup u_channel2/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel2/u_threshold_pages.g_word[
   inside u_channel3                     2.2         11.8  setup u_channel3/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel3/u_threshold_pages.g_word[
   inside u_channel4                     2.2         11.8  setup u_channel4/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel4/u_threshold_pages.g_word[
   inside u_channel5                     2.2         11.8  setup u_channel5/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel5/u_threshold_pages.g_word[
   inside u_channel6                     2.2         11.7  setup u_channel6/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel6/u_threshold_pages.g_word[
   inside u_channel7                     2.2         11.8  setup u_channel7/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel7/u_threshold_pages.g_word[
   inside the top                       60.8         23.1  setup response_rdata[15]$_SDFFCE_PP0P_/D; hold g_channel[2].monitor_i[1]$_SDFF_PN0_/SI
   top inputs                          -44.7         36.2  setup u_channel6/u_blend.g_tap[0].u_tap.g_part[0].u_field.next_stage7[11]$_DFF_P_/SI; hold req
   top outputs                           9.7         89.9  setup scan_out[12]; hold ch5_out_i[0]
   
   0 unclocked or unconstrained pins (check_setup.txt)
   worst setup -44.7 ps, 2 failing endpoints
   worst hold 11.7 ps, 0 failing endpoints

Functional mode at FF (hold only), the classes that moved:

::

   class                            setup_ps      hold_ps  worst endpoints
   link hop 5 to 7                         -         83.1  hold u_channel7/link_out[65]$_DFF_P_/D
   station to partition                    -          7.8  hold u_channel2/valid[1]$_SDFF_PP0_/D
   partition to station                    -         52.6  hold g_channel[4].monitor_q[15]$_SDFF_PN0_/D
   macro inputs                            -         10.2  hold u_channel0/u_bank_read.g_macro[1].u_sram.u_macro/wen_in
   inside u_channel0                       -          1.6  hold u_channel0/u_sample_delay.stage[219]$_DFF_P_/SI
   inside the top                          -         -0.4  hold g_channel[7].u_peak_monitor.level_q[5]$_SDFF_PN0_/SI
   top inputs                              -          8.7  hold request_addr[11]$_DFFE_PP_/D
   top outputs                             -         18.6  hold ch1_out_i[14]
   worst hold -0.4 ps, 1 failing endpoints
   MISS hold inside the top -0.4 ps at g_channel[7].u_peak_monitor.level_q[5]$_SDFF_PN0_/SI

Shift mode met setup (+263.0 ps at SS) and missed hold by the same 0.4 ps
at FF on the same path.

Clock tree to every flip-flop, flat (``make check-clock-tree``), limits
590 ps and 100 ps:

::

   CLOCK TREE PASS SS: insertion 493.1 ps (limit 590), skew 67.0 ps (limit 100)
   CLOCK TREE PASS FF: insertion 322.3 ps (limit 590), skew 72.0 ps (limit 100)

   SS: top flip-flops mean 449.7 ps, partitions' 453.8 to 460.0 ps
   FF: top flip-flops mean 264.8 ps, partitions' 289.1 to 294.7 ps

Against flat-timing-3:

- The ``scan_out[15]`` output budget (-4.6 ps) is met: the top's
  flip-flops, and with them the reference of the port budgets, now stand
  at the partitions' mean arrival at SS (7 ps before it, where they stood
  31 ps after it), so the top's own repair saw the scan outputs' real
  budget. The worst output is now ``scan_out[12]`` at +9.7 ps.
- Skew at SS fell from 94.4 to 67.0 ps; at FF it rose from 54.2 to 72.0
  ps, since the balance is made at SS and the top's delay chain shrinks
  less from SS to FF than the partitions' trees do (the top's flip-flops
  are 27 ps early at FF). Hold from station to partition at FF fell from
  33.8 to 7.8 ps for the same reason.
- The link hops read 119.8 ps of setup at worst instead of 357.5 ps, and
  station to partition 47.0 ps: the top's wires into the partitions now
  count in full.
- Two scan inputs in the functional mode miss setup, -44.7 ps
  (``scan_in[12]`` into ``u_channel6``) and -10.1 ps (``scan_in[9]`` into
  ``u_channel4``, not yet read in detail). ``scan_in[12]``
  reaches ``u_channel6`` over one 300-um top wire from a buffer at the west
  edge (net ``net534``, 45 fF): the top's own timing gives 475 ps of slew
  at the partition pin and still meets the pin's setup arc (+63.9 ps),
  because the partition's view sets no slew limit on its pins and its
  arc does not carry that slew onto the first cell inside. Flat, the
  cell behind the pin sees 472 ps of slew. The top's repair must hold
  the slew at partition pins to the cells' limit; that is not in the
  flow yet.
- Hold inside the top misses by 0.4 ps at FF, as in top-route-8's sign-off:
  the ECO fix for it is committed but not yet run.
