flat-timing-3: both levels flat on partition-route-7 and top-route-6
===================================================================

The netlists and parasitics of partition-route-7 (eight copies, each read
with ``read_spef -path u_channelN``) and top-route-6, linked flat in
OpenSTA, one session for each mode and corner, four at a time (``make
flat-timing check-clock-tree FLAT_SLACK_FAILS=1`` in top-route-6's build),
with propagated clocks, 5% derates and the register files' 10% derate.
The sessions took 1,000 to 1,520 s and 4.5 GB each.
The run fails, as it should, on the one class with negative slack.

Functional mode at SS:

::

   class                            setup_ps      hold_ps  worst endpoints
   link hop 0 to 1                     364.1        190.2  setup u_channel1/link_out[2]$_DFF_P_/D; hold u_channel1/link_out[65]$_DFF_P_/D
   link hop 1 to 3                     364.5        189.9  setup u_channel3/link_out[2]$_DFF_P_/D; hold u_channel3/link_out[65]$_DFF_P_/D
   link hop 3 to 2                     364.7        189.6  setup u_channel2/link_out[2]$_DFF_P_/D; hold u_channel2/link_out[65]$_DFF_P_/D
   link hop 2 to 4                     357.5        181.7  setup u_channel4/link_out[2]$_DFF_P_/D; hold u_channel4/link_out[65]$_DFF_P_/D
   link hop 4 to 5                     364.4        189.8  setup u_channel5/link_out[2]$_DFF_P_/D; hold u_channel5/link_out[65]$_DFF_P_/D
   link hop 5 to 7                     364.3        189.9  setup u_channel7/link_out[2]$_DFF_P_/D; hold u_channel7/link_out[65]$_DFF_P_/D
   link hop 7 to 6                     364.4        189.8  setup u_channel6/link_out[2]$_DFF_P_/D; hold u_channel6/link_out[65]$_DFF_P_/D
   station to partition                 24.0        132.3  setup u_channel4/out_i[13]$_SDFF_PP0_/D; hold u_channel6/valid[1]$_SDFF_PP0_/D
   partition to station                131.0         45.1  setup response_rdata[23]$_SDFFCE_PP0P_/D; hold g_channel[5].monitor_valid$_DFF_P_/D
   macro inputs                         17.2         57.6  setup u_channel0/u_bank_read.g_macro[0].u_sram.u_macro/raddr_in[0]; hold u_channel0/u_bank_read.g_macro[1].u_sram.u_macro/waddr_in[5]
   inside u_channel0                     2.2         17.0  setup u_channel0/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel0/u_threshold_pages.g_word[6].g_page[1].word[9]$_DFF_P_/SI
   inside u_channel1                     2.2         17.0  setup u_channel1/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel1/u_threshold_pages.g_word[6].g_page[1].word[9]$_DFF_P_/SI
   inside u_channel2                     2.2         17.0  setup u_channel2/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel2/u_threshold_pages.g_word[6].g_page[1].word[9]$_DFF_P_/SI
   inside u_channel3                     2.2         17.0  setup u_channel3/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel3/u_threshold_pages.g_word[6].g_page[1].word[9]$_DFF_P_/SI
   inside u_channel4                     2.2         17.0  setup u_channel4/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel4/u_threshold_pages.g_word[6].g_page[1].word[9]$_DFF_P_/SI
   inside u_channel5                     2.2         17.0  setup u_channel5/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel5/u_threshold_pages.g_word[6].g_page[1].word[9]$_DFF_P_/SI
   inside u_channel6                     2.2         17.0  setup u_channel6/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel6/u_threshold_pages.g_word[6].g_page[1].word[9]$_DFF_P_/SI
   inside u_channel7                     2.2         17.0  setup u_channel7/u_filter.accumulator[59]$_DFF_P_/D; hold u_channel7/u_threshold_pages.g_word[6].g_page[1].word[9]$_DFF_P_/SI
   inside the top                      102.0         23.4  setup response_rdata[4]$_SDFFCE_PP0P_/D; hold g_channel[2].monitor_i[5]$_SDFF_PN0_/SI
   top inputs                           65.9          1.5  setup u_channel7/valid[10]$_SDFF_PP0_/SI; hold g_channel[4].u_input_station.first_q[8]$_SDFF_PN0_/D
   top outputs                          -4.6        121.8  setup scan_out[15]; hold reg_rdata[30]

   worst setup -4.6 ps, 1 failing endpoints
   worst hold 1.5 ps, 0 failing endpoints
   MISS setup top outputs -4.6 ps at scan_out[15]

Functional mode at FF (hold only):

::

   class                            setup_ps      hold_ps  worst endpoints
   link hop 0 to 1                         -         82.0  hold u_channel1/link_out[65]$_DFF_P_/D
   link hop 1 to 3                         -         81.7  hold u_channel3/link_out[65]$_DFF_P_/D
   link hop 3 to 2                         -         81.5  hold u_channel2/link_out[65]$_DFF_P_/D
   link hop 2 to 4                         -         76.0  hold u_channel4/link_out[65]$_DFF_P_/D
   link hop 4 to 5                         -         81.6  hold u_channel5/link_out[65]$_DFF_P_/D
   link hop 5 to 7                         -         81.7  hold u_channel7/link_out[65]$_DFF_P_/D
   link hop 7 to 6                         -         81.7  hold u_channel6/link_out[65]$_DFF_P_/D
   station to partition                    -         33.8  hold u_channel2/valid[1]$_SDFF_PP0_/D
   partition to station                    -         36.0  hold g_channel[5].monitor_valid$_DFF_P_/D
   macro inputs                            -         10.2  hold u_channel0/u_bank_read.g_macro[1].u_sram.u_macro/wen_in
   inside u_channel0                       -          1.6  hold u_channel0/u_sample_delay.stage[219]$_DFF_P_/SI
   inside u_channel1                       -          1.6  hold u_channel1/u_sample_delay.stage[219]$_DFF_P_/SI
   inside u_channel2                       -          1.6  hold u_channel2/u_sample_delay.stage[219]$_DFF_P_/SI
   inside u_channel3                       -          1.6  hold u_channel3/u_sample_delay.stage[219]$_DFF_P_/SI
   inside u_channel4                       -          1.6  hold u_channel4/u_sample_delay.stage[219]$_DFF_P_/SI
   inside u_channel5                       -          1.6  hold u_channel5/u_sample_delay.stage[219]$_DFF_P_/SI
   inside u_channel6                       -          1.6  hold u_channel6/u_sample_delay.stage[219]$_DFF_P_/SI
   inside u_channel7                       -          1.6  hold u_channel7/u_sample_delay.stage[219]$_DFF_P_/SI
   inside the top                          -          0.2  hold g_channel[0].u_peak_monitor.level_q[0]$_SDFF_PN0_/SI
   top inputs                              -          6.3  hold g_channel[0].u_input_station.strobe_station$_DFF_P_/D
   top outputs                             -         43.7  hold ch2_out_i[11]

   worst hold 0.2 ps, 0 failing endpoints

Shift mode met setup (+272.4 ps at SS) and hold (+1.5 ps at SS, +0.2 ps
at FF).

Against flat-timing-2: hold from a partition output into the peak monitor
went from -10.2 to +45.1 ps at SS and from +3.8 to +36.0 ps at FF (the
partitions' early derate in the top's hold repair); the south inputs from
-3.7 to +1.5 ps at SS and +6.3 ps at FF (10 ps more uncertainty there in
the hold repair); setup inside a partition from -12.6 to +2.2 ps
(partition-route-7); station to partition from -1.6 to +24.0 ps. The one
miss is the functional mode's output budget on ``scan_out[15]``, which the
chain's last flip-flop in ``u_channel7`` drives across the die to the west
edge; the top's own sign-off, on the partition's views, reads +14.5 ps of
setup on its worst path and meets it.

Clock insertion and skew to every flip-flop, flat (``make
check-clock-tree``), limits 590 ps and 100 ps:

::

   CLOCK TREE PASS SS: insertion 505.7 ps (limit 590), skew 94.4 ps (limit 100)
   CLOCK TREE PASS FF: insertion 311.8 ps (limit 590), skew 54.2 ps (limit 100)

The skew at SS rose from 79.5 to 94.4 ps, close to the bar: the top's
latest flip-flop is ``response_rdata[15]``, whose leaf wire also breaks
sign-off's clock slew limit at TT (top-route-6).
