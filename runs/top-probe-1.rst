top-probe-1: a slew limit on the partition views' inputs, judged at global route
================================================================================

Flat timing found a 300-um top wire into ``u_channel6`` with 475 ps of
slew at the partition pin, which the top's timing passed because the
partition's timing views give each input one setup value taken at an
ideal edge and set no slew limit (flat-timing-4). This probe gave every
data input of the views a ``max_transition`` and ran the top to global
route, on a scratch branch at commit "Vt swap ECO: candidates are looked up
by the database's names ..." with only that change, on a copy of
top-route-9's partition (``make top-global-route``, 4 threads, beside other
runs). It was not routed.

::

   limit     buffers inserted for slew, all stages   worst setup at global route (SS)   hold buffers at GR
   none      2,358 (top-route-9)                      -6.4 ps (top-route-8 alike)        5.44%
   100 ps    4,365                                    -77.3 ps                           5.95%
   300 ps    3,027                                    -28.3 ps                           6.11%

The top's repair aims at half of each limit (its 50% slew margin), so
100 ps meant 50 ps on every partition input. The worst paths at both
limits run from one flip-flop of channel 0 (``g_channel[0].u_control.
reset_n``, ``g_channel[0].u_input_station.out_page[0]``) to the reset and
page pins of the far partitions ``u_channel5`` and ``u_channel7``: the
slew repair cuts these long nets into buffered stretches that timing
repair does not then recover. Neither limit is kept; the next attempt
needs timing-driven buffering of those nets, or copies of their source
flip-flops nearer each column.
