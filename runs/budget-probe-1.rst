budget-probe-1: the top against the new port budgets, judged at global route
===========================================================================

Three scratch tops from release-1.0's floorplan and grid (its
``4_pdn.odb``) through global route, on release-1.0's partition, with
5 or 6 threads beside other runs. No detailed route, sign-off or own
check ran on them; the release run of 1.1 builds the same flow from a
clean checkout. Every figure here is the global-route estimate, which
read the top's parts 20 to 55 ps above the extracted wires in
release-1.0 (``in_q[14]`` of ``u_channel5`` 453.0 ps against 401.8 ps).

The top's part at each copy's pins was read at SS (latest arrival less
the copy's mean, the tap arrival plus the partition's insertion) and at
FF (earliest arrival less the mean), with the partition's release-1.0
views in every case, so that the three tops compare with each other and
with release-1.0's own database at global route (``baseline``).

Runs
----

- ``p``: the partition's insertion counted from its clock pin, without
  the port driver (22 ps less at SS), and the scan outputs' port buffer
  a repeater cell.
- ``p3``: the insertion as before; the partition's views with each
  input's setup and hold arc raised to its budget; scan chain repeaters
  stepped evenly, and the repeater cell at the scan outputs' port.
- ``baseline``: release-1.0's flow, rerun from the same ``4_pdn.odb``.

Results
-------

Worst top part of any copy (ps)::

   group           baseline        p               p3
                   SS max  FF min  SS max  FF min  SS max  FF min
   sample inputs   453.0   17.4    412.0    3.9    423.7   25.5
   sample outputs  274.1  -97.6    297.4 -112.7    284.8  -98.5
   reset           333.0   21.5    342.4    8.0    319.0   31.3
   chan_enable     383.5   49.6    371.7   36.1    345.3   45.1
   write_dropped   507.4 -185.6    511.4 -179.2    477.9 -174.2
   scan_in         639.3   32.5    632.4   21.0    655.6   69.3
   scan_out        575.8 -190.2    594.3 -203.1    558.1 -176.7
   link_in         356.6   29.8    356.6   15.6    360.3   29.1
   link_out        420.3 -173.9    420.3 -173.9    412.4 -168.1

Clock tree stage of ``p``::

   Balance at SS: taps 179.9 ps, partition insertion 267.6 ps, target 447.5 ps, south strip 445.8 ps
   Balance at FF: taps 115.7 ps, partition insertion 157.3 ps, target 273.0 ps, south strip 259.6 ps

Global route of ``p3``::

   7_global_route SS: worst setup -55.7 ps, worst hold 20.7 ps
   7_global_route FF: worst setup 66.7 ps, worst hold 4.7 ps
   7_global_route cells: 15736 top cells, 2306.6 um2, 8.1% SLVT, 1824 hold buffers (5.76% of the area, limit 8.0%)
   -55.66 scan_in[12] -> u_channel6          (four paths from scan_in into u_channel6 and 7)
   -12.22 g_channel[5].u_input_station.out_valid -> u_channel5

Diagnosis
---------

Moving the top's registers earlier (``p``) moved them 24.4 ps at SS
and 14 ps at FF, but the top's repair spent the gain again: its part
on ``chan_enable`` fell only 11.8 ps, and one gate on that path went from
SLVT to RVT. Flat timing of release-1.0 had put the top's stations only
about 5 ps after the copies' mean at SS and 18 ps ahead of it at FF, so
the move would have left the top early at both corners. It was dropped.

With the budgets in the views (``p3``), the repair works to them: the
top's part on ``chan_enable`` fell 38 ps against the baseline, on the
sample inputs 29 ps, and the near scan chains came at least 69 ps after
the mean at FF (32.5 ps in the baseline), for 0.26 points more of hold
buffer area. The global-route misses are against the budgets themselves,
read 20 to 55 ps pessimistic, on held scan chains whose last net only the
repair may touch.

``p3`` put a fourth repeater on the far scan-in chains, since the south
strip's run from the corner to ``u_channel6``'s pin is 300.1 um, just over
three steps: scan_in's part rose 16 ps against the baseline. The chain
rule now allows a piece of 1.1 steps before it adds a repeater; that
version was not run to global route. The scan-out chains gained 18 ps
from the repeater on the bare 123-um run to the port and the repeater
cell at the port.

What was not checked
--------------------

No probe reached detailed route, so the budget check, the top's sign-off
against the raised views and flat timing rest on the release run of 1.1.
The partition was not rebuilt for the new budgets here.
