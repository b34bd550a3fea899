partition-place-1: first full partition placement
=================================================

The first RTL of ``dpd_channel`` with three taps went through synthesis,
scan swap, floorplan, power grid, global placement and repair at SS.
Synthesis gave 40,755 cells with three taps, where the specification plans about
30,000, and 32,203 with two taps in a separate synthesis of the same RTL.

Repair reached a WNS of -1.1 ps at SS, with the worst paths in the blend
step (weight times field difference, stage 10 then):

::

   u_blend.g_tap[1].u_tap.g_part[1].u_field.step[12]$_DFF_P_/D  760.74  761.67  -0.93 (VIOLATED)
   u_filter.high_stage13[19]$_DFF_P_/D                          761.71  761.94  -0.22 (VIOLATED)
   u_region_select.below[6]$_DFF_P_/D                            766.30  766.47  -0.17 (VIOLATED)

The stage then stopped in its own report step, and an earlier attempt had
stopped in the legality check (DPL-0033, cells left on row ends), so no
database was written and TNS and area were not kept.
Both were faults of the placement script and were fixed before the next run.

Decision: two taps come nearest the planned 30,000 cells, so ``TAPS`` is 2
from here on (the specification, section Coefficient set).
The RTL was also rebalanced between stages 7 and 14 before the next run.
