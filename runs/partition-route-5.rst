partition-route-5: routed clean, ECO by Vt swaps, whole sign-off open on setup alone
===================================================================================

``dpd_channel`` from the committed flow (commits up to "Make the ECO's Vt
swaps on the routed database"; ``make channel-route`` on 14 threads, then
``make channel-gds channel-abstract channel-image``), with the changes of
partition-route-4 and the supply stacks taken off the east pins (150 vias,
50 stacks).

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - placement
     - 33,992 cells, 16.8% SLVT, 53.07% utilization; 90 buffers on ``scan_enable``
     - 83 s
   * - clock tree and repair
     - setup -0.35 ps, 234 hold buffers
     - 409 s
   * - global route and hold repair
     - setup -42.8 ps on the router's parasitics, hold +5.0 ps after 177 hold buffers
     - 363 s
   * - detailed route
     - 0 violations after six passes (7,935 after the first, then 890, 533, 8, 2, 2, 0)
     - 2,779 s
   * - ECO (Vt swaps)
     - setup -14.3 to -12.6 ps with 342 swaps; hold +2.0 ps untouched
     - 132 s
   * - fill, netlist, extraction, GDS, views
     - 10_final: SS setup -12.56 ps, FF hold +2.03 ps
     - 3 min

The ECO chose its swaps on an extracted copy and made them on the routed
database.
Its first version wrote the extracted copy itself, whose router patches
extraction had dropped: sign-off then counted 6,848 M2 minimum-area
violations and two M2 shapes missing from the GDS, and we redid the stage.

The worst path is a 19-cell carry chain in the filter's accumulator, every
cell of it already SLVT; only the capture flip-flop is LVT, and the ECO's
hold guard kept it:

::

   Startpoint: u_filter.offset_stage13[18]$_DFF_P_
   Endpoint: u_filter.accumulator[59]$_DFF_P_
     322.24 ^ u_filter.offset_stage13[18]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    1060.68 v u_filter.accumulator[59]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1048.12   data required time
     -12.56   slack (VIOLATED)

The launch clock passes a level-2 buffer of the gated branch that reads
47.7 ps against 29.1 ps on the capture side.
Setup read -0.35 ps after the clock tree and -42.8 ps on the global
router's parasitics; the extracted wires gave most of that back.
A setup margin in the clock-tree stage's repair is the next step.

Sign-off
--------

``signoff run signoff/dpd_channel.toml -D build=build/pass4 -j 4 --record``,
whole, twice: the first run failed routing, DRC, LVS and electrical only on
their pending rows from partition-route-3, which nothing failed under any
more; with those rows taken out the second gave:

::

   SIGNOFF OPEN dpd_channel (not signed off): 26 passed; open: slack
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed (router_violations 0)
   PASS  electrical   13 of 13 items passed
   OPEN  slack        setup/func/SS: -0.012564 ns, 3 of 11195 endpoints miss, by 0.03075 ns in all
   PASS  drc          3 of 3 items passed (36 of the die's 117 windows)
   PASS  ir           (ir_drop_pct 0.644)
   PASS  power        (power_mw 14.10, macro_power_mw 5.70)

Figures: hold +2.0 ps at FF, clock latency 288.3 ps, clock skew 62.5 ps,
cell area 5,315.7 um2 (56.1% with the macros), wire 156,875 um, 341,035
vias.

.. image:: images/partition-route-5.png
   :width: 300
