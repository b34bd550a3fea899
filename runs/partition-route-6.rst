partition-route-6: the setup margin at the clock tree, routed clean and met in the flow
======================================================================================

``dpd_channel`` from commit "Repair the partition's setup 20 ps above zero
at the clock tree" (``make channel-global-route`` on 4 threads, then
``make channel-final channel-gds`` on 14), a build of its own: the flow of
partition-route-5 with ``repair_timing -setup_margin 20`` in the clock tree
stage.

.. list-table::
   :header-rows: 1

   * - stage
     - partition-route-6
     - partition-route-5
   * - clock tree and repair
     - setup +14.0 ps, 239 hold buffers, 976 s on 4 threads
     - setup -0.35 ps, 234 hold buffers, 409 s on 14 threads
   * - global route and hold repair
     - setup -25.2 ps, hold +5.0 ps after 335 hold buffers
     - setup -42.8 ps, hold +5.0 ps after 177 hold buffers
   * - detailed route
     - 0 violations after five passes (8,352, 1,041, 602, 10, 0), 2,490 s
     - 0 violations after six passes, 2,779 s
   * - extracted, before the ECO
     - setup -2.27 ps at SS, hold +1.60 ps at FF
     - setup -14.3 ps, hold +2.03 ps
   * - ECO
     - 2 Vt swaps; SLVT 18.44% of the cells
     - 342 Vt swaps; SLVT 17.39%
   * - final stage, fresh session on extracted wires
     - SS setup +2.21 ps, SS hold +8.50 ps, FF setup +157.2 ps, FF hold +1.60 ps
     - SS setup -12.56 ps, FF hold +2.03 ps

The worst setup path is still the accumulator's carry chain
(``u_filter.low_stage13[33]`` to ``u_filter.accumulator[59]``, +2.21 ps);
the worst hold path is a shift register stage of the sample delay
(+1.60 ps at FF).
Whole sign-off run on this build (``signoff run signoff/dpd_channel.toml
-D build=build/pass6 -j 14``): every check passed; the run failed only on
the pending row of partition-route-5's setup miss, which nothing failed
under any more, and the row came out:

::

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row dpd_channel:slack: remove the row
   PASS  electrical, lvs, routing, drc (36 of 117 windows), power, ir, grid, clocks, sdc, constrained,
         exceptions, crossings, equiv, rtl, structure, bench, coverage, mutants, gatesim, macros, record
   SIGNOFF FAIL dpd_channel (not signed off): 27 passed; failed: slack

With the row out, the same command with ``--record`` gave:

::

   SIGNOFF PASS dpd_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

(power 14.15 mW, cell area 5,335.2 um2, wire 157,210 um).
The top has not been rebuilt on this partition.


.. image:: images/partition-route-6.png
   :width: 300
