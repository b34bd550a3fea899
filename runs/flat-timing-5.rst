flat-timing-5: both levels flat on top-route-9 and partition-route-8
====================================================================

``make flat-timing check-clock-tree`` from commit "Vt swap ECO: candidates
are looked up by the database's names ..." on top-route-9's build folder,
extracted and stitched across the partition boundary as in flat-timing-4,
four sessions at a time beside other runs.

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
   station to partition                 47.0         93.0  setup u_channel7/out_i[13]$_SDFF_PP0_/D; hold u_channel2/valid[1]$_SDFF_PP0_/D
   partition to station                 93.3         70.3  setup response_rdata[23]$_SDFFCE_PP0P_/D; hold g_channel[4].monitor_q[15]$_SDFF_PN0_/D
   macro inputs                         17.2         57.6  setup u_channel7/u_bank_read.g_macro[0].u_sram.u_macro/raddr_in[0]; hold u_channel0/u_bank_rea
   inside u_channel0                     2.2         11.8  setup u_channel0/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel0/u_threshold_pages.g_word[
   inside u_channel1                     2.2         11.8  setup u_channel1/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel1/u_threshold_pages.g_word[
   inside u_channel2                     2.2         11.7  setup u_channel2/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel2/u_threshold_pages.g_word[
   inside u_channel3                     2.2         11.8  setup u_channel3/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel3/u_threshold_pages.g_word[
   inside u_channel4                     2.2         11.8  setup u_channel4/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel4/u_threshold_pages.g_word[
   inside u_channel5                     2.2         11.8  setup u_channel5/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel5/u_threshold_pages.g_word[
   inside u_channel6                     2.2         11.7  setup u_channel6/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel6/u_threshold_pages.g_word[
   inside u_channel7                     2.2         11.8  setup u_channel7/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel7/u_threshold_pages.g_word[
   inside the top                       61.0         23.1  setup response_rdata[15]$_SDFFCE_PP0P_/D; hold g_channel[2].monitor_i[1]$_SDFF_PN0_/SI
   top inputs                          -43.2         34.2  setup u_channel6/u_blend.g_tap[0].u_tap.g_part[0].u_field.next_stage7[11]$_DFF_P_/SI; hold g_c
   top outputs                           9.0         89.2  setup scan_out[12]; hold ch5_out_i[0]
   
   0 unclocked or unconstrained pins (check_setup.txt)
   worst setup -43.2 ps, 2 failing endpoints
   worst hold 11.7 ps, 0 failing endpoints

Functional mode at FF (hold only), the classes near the bar:

::

   class                            setup_ps      hold_ps  worst endpoints
   station to partition                    -          8.5  hold u_channel2/valid[1]$_SDFF_PP0_/D
   macro inputs                            -         10.2  hold u_channel0/u_bank_read.g_macro[1].u_sram.u_macro/wen_in
   inside u_channel0                       -          3.4  hold u_channel0/u_threshold_pages.g_word[4].g_page[0].word[0]$_DFF_P_/SI
   inside the top                          -          3.7  hold g_channel[3].u_peak_monitor.peak[13]$_SDFFE_PP0N_/SI
   top inputs                              -          8.7  hold request_addr[11]$_DFFE_PP_/D
   top outputs                             -         17.9  hold ch1_out_i[14]
   worst hold 3.4 ps, 0 failing endpoints

Shift mode met setup (+260.5 ps at SS) and hold (+11.7 ps at SS, +3.4 ps
at FF).

Against flat-timing-4: hold now meets everywhere, +3.4 ps at FF inside
each partition (+1.6 before) and +3.7 ps in the top (-0.4 before), from
the corrected ECO at both levels. The two scan inputs still miss setup in
the functional mode, -43.2 ps (``scan_in[12]`` into ``u_channel6``, the
same unbuffered top wire) and -17.6 ps (``scan_in[9]`` into
``u_channel4``); every other class meets setup.

Clock tree to every flip-flop, flat, and the cell shares (``make
check-clock-tree check-cells check-htree`` on the same build):

::

   CLOCK TREE PASS SS: insertion 493.1 ps (limit 590), skew 67.0 ps (limit 100)
   CLOCK TREE PASS FF: insertion 322.3 ps (limit 590), skew 72.0 ps (limit 100)
   dpd_channel: hold buffers 3.42%, SLVT 18.31%; dpd_top: hold buffers 5.44%, SLVT 9.72%
   H-tree tap spread 6.1 ps at SS, 5.5 ps at FF (limit 15)

The clock network is top-route-8's, and so are these figures.
