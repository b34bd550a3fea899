make-signoff-2: ``make signoff`` with control copies, view edges and scan wires
===============================================================================

``make signoff NUM_THREADS=10 SIGNOFF_CORES=10`` in a fresh clone at commit
"Partition bench at the partition's own pins ..." (ea4d445), with an
empty build folder.
Its first top stopped at global route (below); the views' control edge
was changed (commit 602473a, "Partition views: the controls take the same
150-ps edge ...") and ``make signoff`` went on in the same folder.
The partition's stages did not run again, since their inputs were
unchanged; its views and the whole top were rebuilt.
The top's sign-off was then run by hand with ``--record`` (the target's
own call has none, and the top's figures had moved past the 2% of
``runs/signoff.csv``), and the own checks beside it, with the target's
own settings.

Stage times, partition: synthesis 127 s, placement 322 s, clock tree
573 s, global route 319 s, detailed route 2,569 s, ECO 66 s, final 65 s,
views 30 s. Top (second attempt): floorplan and grid 89 s, placement
275 s, clock trees 125 s, global route 393 s, detailed route 2,476 s
(0 violations), ECO 54 s, final 62 s, GDS 15 s.

The partition came out identical to partition-route-8 (same synthesis
and final netlists, the same 14 Vt swaps).

Partition sign-off, as the target ran it::

   SIGNOFF PASS dpd_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup +0.813 ps at SS, hold +3.4 ps at FF; IR 0.644% (4.51 mV); DRC on 36 of 117 windows;
     LVS pass; lock pass; coverage with the partition's own bench 165 of 165 lines

First top, at global route, with a 60-ps limit on the views' control
inputs::

   7_global_route SS: worst setup -402.6 ps, worst hold -52.1 ps
   7_global_route FF: worst setup -60.2 ps, worst hold -145.2 ps
   7_global_route SS flat clk insertion: 450.8 to 873.6 ps, spread 422.8 ps
   Total wirelength: 370640 um (top-probe-2, with 150 ps on the controls: 349184 um)

The back row's ``chan_enable`` comes from the channel control in the south
strip and crosses the front row, where no repeater may stand, so 60 ps
could not be met there. The resizer's buffers for it landed over the
partitions and were legalized far off, and link hops 2 to 4 read wire
delays of 294 and 330 ps. With 150 ps on the controls the second top
matched top-probe-2 at global route (-119.7 ps on scan inputs only).

Second top, final stage (the flow's own report on extracted wires)::

   9_final SS: worst setup -39.4 ps, worst hold 30.0 ps
   9_final FF: worst setup 146.8 ps, worst hold 4.7 ps
   9_final SS taps: 177.2 176.9 177.5 177.0 181.1 178.7 181.1 179.0 ps, spread 4.2 ps
   9_final SS clk flip-flops: mean 453.6 ps, 421.7 to 526.9 ps

Every setup miss is a functional-mode scan input into a far partition:
``scan_in[15]`` into ``u_channel7`` -39.4 ps, ``scan_in[9]`` into
``u_channel4`` -37.9, ``scan_in[12]`` into ``u_channel6`` -34.2, then
``scan_in[13]``, ``[8]``, ``[14]``, ``[10]`` and ``[11]`` down to -8.1 ps.
The 400-um repeater chains meet the 150-ps limit, but the views' scan
inputs now count the 150-ps edge (about 40 ps) on top of the partition's
own hold buffers behind its scan input pins (about 120 ps).

Top sign-off, run by hand as the target runs it, with ``--record``::

   SIGNOFF OPEN dpd_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
     OPEN  slack   fail setup/func/SS: -0.045881 ns (at least 0), scan_in[15] to u_channel7/scan_in[1];
                   8 of 5282 endpoints miss, by 0.2558 ns in all
     hold +4.7 ps; electrical, clocks, routing (0 violations), lock and goals pass;
     IR 1.52% (10.61 mV) against 2%; DRC pass on 256 of 1,280 windows (2,346 s); LVS pass;
     power 120.75 mW; runs/signoff.csv renewed

The routing check passes with the edge tracks blocked: the router left no
violation, where make-signoff-1's top had one M2 spacing violation at
``u_channel6``'s west edge.
Every partition input stays within the views' 150-ps limit (electrical).

Own checks, run with the target's own settings beside the top's sign-off::

   floorplan    pass: partition 51.67% at floorplan, 56.26% routed; top 76.58% routed
   H-tree       pass: tap spread 4.2 ps at SS, 3.0 ps at FF (limit 15)
   clock tree   CLOCK TREE FAIL SS: insertion 526.9 ps (limit 590), skew 113.1 ps (limit 100)
                CLOCK TREE PASS FF: insertion 342.9 ps (limit 590), skew 93.4 ps (limit 100)
   flat timing  FAIL: func SS worst setup -39.8 ps, 8 failing endpoints (top inputs: the scan inputs);
                link hops +4.0 ps, station to partition +56.3 ps, inside each partition +2.2 ps,
                top outputs +8.6 ps; hold +11.7 ps at SS, +3.4 ps at FF; shift mode +327.5 ps setup
   cells        pass: hold buffers 3.42% / 5.31%, SLVT 18.31% / 7.57%
   latency      pass: 20 cycles
   scan         SCAN SHIFT PASS: 2 chains per partition, 18 chains at the die
   four-state   FOUR STATE PASS: dpd_channel (disabled, enabled), dpd_top (disabled, enabled, resets)

The SS skew miss is the page copy of channel 7,
``g_channel[7].u_input_station.out_page[0]``, which the placement stage
moved into the side channel beside the back-row partition's pins, far from
any leaf of the top's south tree: its clock arrives at 526.9 ps, 73 ps
after the top's mean. The other back-row copies stand there too.
Placement now keeps every copy in the south strip below its pins (commit
"Top placement: every partition's control copies stand in the south
strip ..."), checked on a scratch top's placement, not yet routed.

The scan inputs miss flat as they do at sign-off, so the views' 150-ps
edge is not the whole cause: the repeater chains add about 290 ps of
cells and wire, where top-route-9's unbuffered wire took less time but
gave a 475-ps edge at the pin. The next attempt is the partition's own
side: it puts about 120 ps of hold buffers between each scan input pin
and the chain's first flip-flop, which a minimum input delay on the scan
inputs matching the top's chains would leave out.

Stage times of the checks: flat timing 1,869 s at func SS (with the port
budget report's boundary times), DRC of the top's sign-off 2,346 s.

Release bars: ``signoff run signoff/dpd_channel.toml --release`` on the
same partition build::

   SIGNOFF PASS dpd_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was not made: ``--release`` allows nothing open,
and the top's slack row is open.

Hand-off (``make handoff`` on the same build, after the own checks;
it ran flat timing again, since the failed flat run had left no report)::

   ok    dpd_top LEF: 530 south pins in the held order
   ok    build/handoff/dpd_top_SS.lib: dpd_top with every LEF signal pin, 989 timing arc sets
   ok    build/handoff/dpd_channel_FF.lib: dpd_channel with every LEF signal pin, 338 timing arc sets
   HAND-OFF VIEWS READ BACK

H-tree taps (ps)::

   SS  177.2 176.9 177.5 177.0 181.1 178.7 181.1 179.0   spread 4.2 (limit 15)
   FF  120.4 120.1 120.7 120.3 123.1 121.1 123.1 121.4   spread 3.0

Port budget report, excerpt (func, SS, from each copy's mean clock
arrival; 26 of 48 copy and group rows use more than the partition's
budget, while the partitions use less than their share)::

   copy         mean_ps  group            pins timed budget_ps  used_ps  left_ps  worst pin
   u_channel0     441.7  sample inputs      35    35     350.0    160.0    190.0  in_page[0]
   u_channel0     441.7  sample outputs     33    33     350.0    183.8    166.2  out_valid
   u_channel0     441.7  control             7     3     350.0    318.7     31.3  write_dropped
   u_channel0     441.7  scan                4     4     350.0    480.4   -130.4  scan_in[1]  OVER
   u_channel0     441.7  link in            72    70     500.0    355.4    144.6  link_in[71]
   u_channel0     441.7  link out           72    72     500.0    554.0    -54.0  link_out[40]  OVER
   u_channel1     441.3  sample inputs      35    35     350.0    386.3    -36.3  in_q[8]  OVER
   u_channel1     441.3  sample outputs     33    33     350.0    281.8     68.2  out_i[6]
   u_channel1     441.3  control             7     3     350.0    466.2   -116.2  write_dropped  OVER
   u_channel1     441.3  scan                4     4     350.0    467.2   -117.2  scan_in[1]  OVER
   u_channel1     441.3  link in            72    72     500.0    508.1     -8.1  link_in[36]  OVER
   u_channel1     441.3  link out           72    72     500.0    233.9    266.1  link_out[11]
