partition-route-4: narrower supply stacks, routed to 18 shorts and stopped
==========================================================================

``dpd_channel`` rebuilt from synthesis with three flow changes
(``make channel-route``, 10 threads): ``scan_enable`` free in the flow, so
that it is buffered; the M2-to-M5 supply stacks at most two cuts across a
strap; and the new Vt-swap ECO stage (not reached).

Placement put 90 buffers on ``scan_enable`` (one net, 5,507 scan enables
before).
Global route read -42.8 ps setup and +5.0 ps hold after 177 hold buffers.

The stacks had put a 0.39-um M3 landing across every strap at every rail,
closing eleven M3 tracks under each strap, and 1,275 of the first pass's
M3 violations in partition-route-3 were shorts to those landings.
With two cuts the first pass took 13 min 12 s on 10 threads and left
7,950 violations (10,508 in 19 min 9 s before), with M3 shorts down from
1,352 to 184:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     61      0     46      0
   EOL                  0    337      0     42      0     13      0      0
   Metal Spacing       39    150      0    435      0     48      0     46
   Recheck              7   1777      0   1138      0    190      0     17
   Short                0    422      9    184      2     52      5     27
   eolKeepOut           0   2715      0    127      0     58      0      3

The repair passes converged: 912 violations after the first, 552 after the
second, 26 after the third and 20 after the fourth.
From the sixth pass on, 18 M4 shorts stayed through every pass, each a few
minutes long.
They lie on the east pins: the strap nearest the east edge (its centre
0.324 um inside the edge) runs under the 0.4-um M4 pins, and its stacks
land an M4 pad on the pins of the rows that they share, for example:

::

   VDD VIA34_1_2_58_52 86678 123103 86770 123137 near pin link_out[69] 86648 123120 87048 123144
   VDD VIA34_1_2_58_52 86678 64783 86770 64817 near pin clk 86648 64800 87048 64824

Fixed shapes on both sides, so no pass can mend them; the same shorts were
among sign-off's in the capped runs.
We stopped the run in its eleventh pass, with no database written, and
took the stacks within 50 nm of an M4 pin off that strap (150 vias, 50 of
its 240 stacks) in the grid stage, and capped the router at 24 passes
(partition-route-5).
