eco1-probe-1: ECO 1 (revision 2) on release 1.1's routed top
===============================================================

The ECO scripts run stage by stage in a scratch folder, with 2 to 4
threads, on release 1.1's final top database (``9_final.odb`` of the
release run at 3d4dcf3) and its partition views, with the patched
synthesis of revision 2 for the new registers' names.
Sign-off ran on the result with the ECO's configuration.
The head's base top differs from release 1.1's only after detailed
routing (its ECO may swap held repeaters), so this probe is not the ECO
that the release builds; its findings went into the scripts.

The picture is the ECO's final database (fill left out).

.. image:: images/eco1-probe-1.png
   :width: 360

Trials
------

The stages are the edit (cells, connections, clock, scan, placement),
the scratch route of the changed nets with every other net held, the
splice into the edited database, extraction and timing.

.. list-table::
   :header-rows: 1

   * - trial
     - what failed
     - fix that followed
   * - 1
     - The router left one short on
       ``g_channel[1].u_peak_monitor.mute_request``'s SI, under a kept M2
       wire (``_00741_``) that ran over the cell where the legalizer had put
       it; 141 of 142 changed nets routed clean.
     - Each new cell takes the nearest free span of a row with no kept M2
       wire or M1 via over it (moves up to 9.6 um from the target).
   * - 2
     - Router clean; the flow's timing read 434 ps of slew (limit 320) at
       ``u_mute_sync.stage1[5]``: channel 5's state flip-flops stand 242 um
       east of the synchronizer. ``response_rdata[1]`` met setup by only
       0.6 ps at SS behind the RVT ID gates.
     - A BUFx4 repeater on crossings over 150 um; the two ID gates in the
       read path are SLVT.
   * - 3
     - Flow clean in both modes at both corners. Sign-off's routing check
       found 37 corner-spacing and end-of-line faults, each between a
       routed net and a held one: in the scratch session the router keeps
       its wires apart from special nets but does not apply those rules to
       them. Gate simulation failed the ``mute`` and ``reset_sweep`` runs.
     - Routing rounds: the router's own rule check around the routed nets
       on the spliced layout sends the nets of each fault that touches a
       routed net or a new cell round again. The gate-level failures went
       to the bench (see below).
   * - 4
     - Round 2 of trial 3's layout (63 nets) left 15 faults of the ECO's
       (43 after round 1).
     - The rounds go on up to a limit; make sets 8.

Figures of trial 3
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - new cells
     - 56: 24 flip-flops, 8 OR4 for the mute requests' next state, 8
       INVx3 crossing drivers, 1 BUFx4 repeater, 8 inverters between
       synchronizer stages, 1 inverter for a missing true copy of channel
       6's ``state[0]``, 6 ID gates
   * - start cells moved or removed
     - 0 (fill aside: 228 fillers of 102,070 gave way and 183 came back
       elsewhere, each named by its row and site)
   * - nets routed again
     - 143 (new nets, and nets that gained or lost a pin: clock leaves,
       scan enables, scan links)
   * - clock leaves
     - 7 ``clk`` leaves gain one mute request each (leaf 39 two); the
       ``reg_clk`` leaves ``clknet_3_2_0`` and ``clknet_3_3_0`` gain 10 and
       6 flip-flops
   * - scan chains
     - 16: 2,098 flip-flops, 17: 120; all 18 chains traced from the routed
       netlist (``scripts/scan_shift.sh``)
   * - cells without a load
     - none; every net that the ECO touched keeps a driver and a load

Worst paths by class, func mode, extracted wires, one corner a session
(``make report-path-classes``); before is release 1.1's top:

.. list-table::
   :header-rows: 1

   * - class
     - setup SS before / after (ps)
     - hold FF before / after (ps)
   * - functional data
     - +7.2 / +7.2
     - +7.8 / +7.8
   * - scan inputs
     - +0.7 / +0.9
     - +1.8 / +1.8
   * - write link
     - +137.1 / +137.1
     - +6.9 / +6.3
   * - register port and alarms
     - +114.0 / +109.4
     - +14.2 / +14.4
   * - other ports
     - +152.6 / +152.9
     - +12.6 / +11.4

The ECO's own timing stage read, on the new cells' paths: setup +16.1 ps at
SS (into ``response_rdata[1]``), hold +4.2 ps at FF (a scan link into
``mute_request[6]``), and no slew or capacitance fault.

Sign-off of trial 3 (``signoff run signoff/dpd_top_eco1.toml``): frozen
(7 of 7 with the 24 new sinks excepted from the clock tree), equivalence
with the patched synthesis and the patched RTL, crossings, slack in both
modes, electrical, LVS, power, IR and the bench passed; routing failed (37
faults) and gate simulation failed 4 of 24 runs.

Routing rounds on the head's top
--------------------------------

The same ECO through make on the head's base top (a second build at
f18ed3b, ``runs/top-rebuild-2.rst``), 10 threads. Each round took 8 to 11
minutes (scratch route 6 to 9, rule check 2 to 3).

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - the ECO's faults after it
   * - 1
     - 143 changed nets
     - 43
   * - 2
     - 63, the nets of those faults
     - 15
   * - 3
     - 21
     - 6
   * - 4
     - 12 (faults' nets only)
     - 5
   * - 4, second try
     - 111 (12 and 99 kept nets within 0.5 um of a fault, on its layer)
     - 38

Each round leaves a few new faults, each against the next kept wire,
because the scratch router still sees the kept nets as special nets.
Taking the neighbours along made it worse: more routed wire meets more
kept wire. The rounds did not converge in this session, so the ECO top
has not reached sign-off's routing check yet.

Tried next, and not finished in this session: the kept nets held as
regular nets with their wires and no guides (special only while global
routing runs), so that the router reads them as routing it must keep and
holds its full rules to them.

Own checks of trial 3
---------------------

``make signoff-checks-eco1`` on trial 3's database (the one whose sign-off
found the routing faults), 3 cores, 3,662 s: every check passed.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (before)
     - trial 3 (after)
   * - clock tree, SS: insertion / skew
     - 479.0 / 99.4 ps
     - 479.0 / 99.4 ps
   * - clock tree, FF: insertion / skew
     - 310.8 / 66.1 ps
     - 310.8 / 66.1 ps
   * - H-tree tap spread, SS and FF
     - 5.0 ps
     - 5.0 ps
   * - flat timing
     - setup +12.2 ps; hold +1.8 ps at FF
     - setup +12.2 ps (+16.1 ps inside the top, at ``response_rdata[1]``);
       hold +15.8 ps at SS, +1.8 ps at FF
   * - port budgets
     - 0 of 88 rows over
     - 0 of 88 rows over
   * - hold buffers, SLVT share (top)
     - 6.99%, 7.87%
     - 6.96%, 7.86%
   * - latency
     - 20 cycles
     - 20 cycles
   * - scan shift
     - 18 chains; 2,090 and 104 flip-flops in chains 16 and 17
     - 18 chains; 2,098 and 120
   * - four-state (RTL), hand-off read-back
     - pass
     - pass

The hand-off folder of that run took the base top's GDS for revision 2,
since the trial's GDS was written elsewhere; the four-state simulation runs
on the RTL only, as for revision 1 (the top's netlist would take about an
hour in Icarus), and gate simulation from random starts is sign-off's.

A further trial in the scratch session, on the head's top, lengthened every
kept wire on M2 and above by 20 nm at both ends (the corner spacing), so
that the router would keep its line ends clear of the kept ones. The
router then read end-of-line faults against the kept shapes, 569 after its
first pass, and ended its 24 passes with 7 it could not clear, between two
routed nets (``_00750_``, ``_01039_``) and the lengthened ends of two kept
ones. It was not spliced or checked further.
