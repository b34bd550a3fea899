top-route-3: the top on partition-route-6, with the abstract taken to the outline
================================================================================

``dpd_top`` from the committed flow (``make channel-abstract top-gds
top-route-image``, 6 threads) on partition-route-6, whose abstract was
written again with each layer's obstruction taken to the whole outline.
New in the top's flow against top-route-2: the H-tree's M6 at three
minimum widths, a 30% slew margin in ``repair_design``, and an early
derate of 0.80 on the partitions' arcs during hold repair (see the top's
settings for the reasons). No whole sign-off run was made on this top:
the next tops (top-route-4 and top-route-6) followed at once from what this
one showed.

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - placement
     - 539, 744 and 179 buffers for slew at the three repairs
     - 225 s
   * - clock trees and repair
     - 554 hold endpoints under the margin with the partitions' early
       derate, 1,173 hold buffers (796 in top-route-2); SS hold +12.8 ps,
       FF +8.8 ps; taps 180.1 to 180.2 ps at SS
     - 189 s
   * - global route and repair
     - no overflow (6.07% of the resources used); 297 slew repairs, 366
       buffers; SS setup -59.9 ps on ``scan_in`` to a partition (the flow
       leaves ``scan_enable`` free), FF hold +7.9 ps
     - 272 s
   * - detailed route
     - 3,975 violations after the first pass, then 296, 185, 10 and **0**
       after the fifth
     - 3,631 s
   * - ECO (Vt swaps)
     - FF hold -6.6 to -2.9 ps with 27 swaps; no setup swap needed
     - 48 s
   * - fill, netlist, extraction, GDS
     - 13,829 top cells, 1,968.3 um2, 10.0% SLVT, hold buffers 4.50% of the
       area
     - 79 s

With the obstruction up to the north edge, the router kept no violation
at the edge that the rows share (three M5 spacing violations there in
top-route-2).

The final stage's report on extracted wires:

::

   9_final SS: worst setup 19.8 ps, worst hold 4.6 ps
   9_final FF: worst setup 134.2 ps, worst hold -2.9 ps
   9_final SS taps: 187.1 186.8 186.9 186.9 188.1 187.6 188.2 187.9 ps, spread 1.4 ps
   9_final FF taps: 129.2 129.0 129.1 129.1 129.9 129.4 130.0 129.7 ps, spread 1.0 ps
   9_final SS flat clk insertion: 442.4 to 535.3 ps, spread 92.9 ps
   9_final FF flat clk insertion: 262.7 to 339.8 ps, spread 77.0 ps

The H-tree's taps spread 1.4 ps on the routed wires, against 7.0 ps in
top-route-2 at double width on M6.

The two hold misses at FF are south inputs: ``frame_strobe`` into
``g_channel[0].u_input_station.strobe_station`` (-2.86 ps) and
``ch2_in_i[14]`` into the first station (-1.57 ps). The port delays count
from the mean arrival at the registers (259.2 ps at FF), and the capturing
flip-flop sits on the free-running branch at 298.4 ps; the input path is
46.6 ps. Global route had left FF hold at +7.9 ps, so the routed wires
took about 15 ps, as they took 11 ps in top-route-2.

Slew on the extracted wires, read by us in an OpenSTA session at SS on
the final netlist and SPEF with a 320-ps limit (``report_check_types
-max_slew``), not by sign-off: 26 pins over, against 102 in
top-route-2's sign-off run. The worst:

::

   u_channel6/scan_in[0]    320.0  501.0 -181.0 (VIOLATED)
   u_channel4/link_in[4]    320.0  498.0 -178.0 (VIOLATED)
   u_channel4/link_in[3]    320.0  485.1 -165.1 (VIOLATED)
   u_channel6/scan_in[1]    320.0  432.9 -112.9 (VIOLATED)
   u_channel7/scan_in[0]    320.0  391.2  -71.2 (VIOLATED)

``u_channel6/scan_in[0]`` is driven by a BUFx16f at the west edge, 305 um
away along the south strip. ``link_channel2[4]`` runs from
``u_channel2/link_out[4]`` at x = 105.6 um to ``u_channel4/link_in[4]`` at
x = 291.2 um: the mirrored column puts the two pins on the far sides of
both partitions, with no top cell on the way.

Both findings went into the next top: a slew margin of 50%, and a hold
margin of 20 ps (top-route-4), which took the hold buffers to 8.91% of the
area and was stopped at global route; then 10 ps more only at the 265
flip-flops behind the south inputs (top-route-6).

.. image:: images/top-route-3.png
   :width: 400
