make-signoff-4: make signoff with revision 2 on the head's built top (a rehearsal, not a release)
=================================================================================================

``make signoff NUM_THREADS=10 SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`` at
commit 3de6b1b, in the scratch clone whose build folder holds the head's
second build (runs/top-rebuild-2.rst; eco1-probe-2 ran the ECO there).
Both levels' stages were up to date, so make built only the ECO's routing
again (its rule check's notes had changed): this run tries the target's
order of sign-off runs and checks, and gives the three configurations'
verdicts on the head's databases. ``--record`` wrote the scratch clone's
copy of ``runs/signoff.csv``, which is not committed, so ``record`` is not
applicable below. It is not a release run: the build was not made from
an empty folder by this run.

Since 3de6b1b the ECO's sign-off starts as soon as the ECO's layout and
timing are made, beside the base top's sign-off and the own checks of
both revisions.

Times
-----

Started 22:25. The partition's sign-off (5 cores) took 1,794 s, with the
top's build up to date. Then the top's sign-off (5 cores, 5,528 s, DRC
last), the ECO's routing (two rounds, 10 threads, about 12 minutes) and
timing, the ECO's sign-off (5 cores, 5,675 s, DRC last), and the own checks
of revision 1 and then revision 2. The target ended at 01:14 (2 h 49 min)
with::

   make signoff: every level and check passed

Verdicts
--------

::

   SIGNOFF PASS dpd_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpd_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's goals (7 of 7 with the specification's three)::

   cells_moved 0 (max 0), cells_added 56 (max 56), cells_removed 0 (max 0), nets_rerouted 146 (max 150)

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - dpd_channel
     - dpd_top (revision 1)
     - dpd_top_eco1 (revision 2)
   * - setup / hold slack
     - +12.1 / +2.4 ps
     - +5.5 / +1.8 ps
     - +5.4 / +1.8 ps
   * - static IR drop
     - 0.694%
     - 1.244%
     - 1.245%
   * - power at the workload, TT
     - 14.13 mW
     - 120.60 mW
     - 120.62 mW
   * - utilization
     - 56.10%
     - 76.39%
     - 76.40%

Own checks
----------

Revision 1 (the head's base top) and revision 2 (the ECO's top), from
the target's log:

.. list-table::
   :header-rows: 1

   * - check
     - revision 1
     - revision 2
   * - floorplan
     - pass (partition and top)
     - pass
   * - H-tree tap spread, SS / FF
     - 5.0 / 5.0 ps
     - 5.0 / 5.0 ps
   * - clock tree, SS: insertion / skew
     - 479.0 / 99.4 ps
     - 479.0 / 99.4 ps
   * - clock tree, FF: insertion / skew
     - 310.8 / 66.1 ps
     - 310.8 / 66.1 ps
   * - flat timing, func: setup SS / hold SS / hold FF
     - +12.2 / +15.8 / +1.8 ps
     - +12.2 / +15.8 / +1.8 ps
   * - flat timing, shift: setup SS / hold SS / hold FF
     - +377.3 / +15.8 / +1.8 ps
     - +377.4 / +15.8 / +1.8 ps
   * - port budgets
     - 0 of 88 rows over
     - 0 of 88 rows over
   * - hold buffers, SLVT share (top)
     - 6.99%, 7.89% (partition 3.54%, 16.74%)
     - 6.96%, 7.88%
   * - latency
     - 20 cycles
     - 20 cycles
   * - scan shift
     - 18 chains (partition 2)
     - 18 chains
   * - four-state (RTL)
     - pass, three scenarios (partition two)
     - pass, three scenarios
   * - hand-off read-back
     - pass
     - pass (``revision2/``, manifest with each file's revision)

The four-state simulation of revision 2's routed netlist is not among
these checks (eco1-probe-2 gives why).
