top-probe-2: per-partition control copies, 150-ps views and scan wires, judged at global route
==============================================================================================

A scratch top (build folder t1) on the synthesized netlist with the per-partition
reset and page copies, against partition-route-8's database with views
written from the 150-ps input edge, run to global route with 4 threads.
It was not routed. Figures are the flow's estimates.

Slews at the partition pins after placement, against top-route-9's
extracted figures (worst over the group, SS):

::

   group                      top-route-9 (extracted, no limit)   probe (estimate, 150-ps limit)
   front row in_i / in_q      40.9 / 35.7                         75.1 / 74.1
   back row in_i / in_q       168.7 / 135.9                       128.9 / 128.7
   back row in_page / rst_n   275.4 / 86.0                        51.7 / 50.5
   front row link_in          489.0                               113.2
   back row scan_in           345.9                               975.7

With the copies beside their pins the page and reset nets are short.
The back row's sample pins meet 150 ps, but not much less: their wires
cross the front row, where no repeater can stand.
The scan inputs into the back row were left with one BUFx16f at the port
and a 300-um wire: the placer's timing-driven repair and the resizer had
buffered them, and the buffers over the partitions were legalized far off
or removed again by timing repair.

Worst setup at SS, scan paths only (every other class met):

::

   scan wires                          placement   global route
   resizer alone                       -61.7       not run
   held chains, BUFx12f every 45 um    -47.3       -175.8 (scan_in[13] into u_channel6, 7 repeaters, 343 ps)
   held chains, BUFx16f every 100 um   -60.8       -119.7 (scan_in[15] into u_channel7, 4 repeaters, 287 ps)

At global route the mean clock arrival at the top's flip-flops reads
524 ps at SS, against 449.7 ps extracted in top-route-8, and the scan
input budget (325 ps) counts from it.
The 150-ps views also move the scan inputs' setup by about 40 ps
(partition-probe-1), and the partition adds about 120 ps of hold buffers
between its scan input pin and the first flip-flop of the chain
(partition-route-8).
The 100-um chains went into make-signoff-2. Whether the scan paths meet
there on extracted wires is that run's result.
