Sungazer-DPD design review
==========================

The plan was reviewed against the requirements before any design work,
by working concrete cases through it and recomputing its budgets.
Each finding below has its failing case, its severity, the fix now in
the specification or the reason for none, and the run that covers it.
DR-10 to DR-12 were found later, in the specification's reset and
datapath rules, and DR-13 to DR-21 in a review of the partition port
budgets of release 1.1, which read only the specification and the
budgets, and measured release-1.0's databases and a probe of the top.
DR-22 to DR-31 come from a review of revision 2 (ECO 1) before its RTL
patch, which read the requirements, the revised interface and the ECO
plan, and measured release 1.1's routed top.
Bench runs are those of the top-level testbench, and partition bench
runs those of the partition's own bench at its pins.
Every bench run named below passes.
DR-6, DR-8 and DR-9 rest on the routed runs of both levels
(partition-route-7 and -8, top-route-9, flat-timing-5). There the register
file inputs met hold at FF by 10.2 ps flat, with hold buffers at 3.42% of
the partition's area, and the partition's drop was 0.644%. Flat timing
met every path class, the south-edge port paths and the scan outputs'
budgets among them, but the scan inputs in the functional mode: two miss
setup, by up to 43.2 ps, behind an unbuffered top wire into a partition.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - number
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - Both banks were read at the same word, so for an odd region
       (r = 5) bank 0 returned region 4 instead of 6, and every odd
       region blended toward the region below it.
     - high
     - Bank 1 is read at ``r[4:1]`` and bank 0 at ``ceil(r/2)``, decoded
       from the thermometer code, with bank 0 held at word 15 and the
       weight forced to zero for region 31 (the specification, section
       Coefficient storage).
     - bench runs ``regions`` and ``boundaries``
   * - DR-2
     - A synchronous reset gets no clock edge behind a closed clock gate,
       so a channel disabled through a main reset kept stale or unknown
       state and showed an unknown ``out_valid``.
     - high
     - Every clock gate whose flops are reset is open while its
       domain's reset is asserted, at both levels, and the minimum reset
       length covers the synchronizer, the registered stage, the gate's
       latch and the pipeline (the specification, section Resets).
     - bench run ``main_reset``; the four-state reset simulation
       (``make check-four-state``) with every channel disabled through
       the reset, which checks each partition's ``out_valid`` as well as
       the pins
   * - DR-3
     - Disabling a channel in mid-stream froze its stations with valid
       high, sending a constant sample to the PA, kept old samples and
       filter history for the next enable, and froze the page used by
       the write check.
     - high
     - The channel drains with zero input for a fixed time before its
       clock stops, gives zero with valid low while off, clears its
       history on enable, and keeps the write check's page registers on
       the free-running clock (the specification, section Channel
       enable).
     - bench run ``enable``; partition bench run ``restart``, which
       stops the clock with samples in flight
   * - DR-4
     - One shadow threshold set served four coefficient pages, so a page
       went live with thresholds written for another, and a threshold
       write in flight at a frame strobe reached some channels before
       the swap and the rest after it.
     - high
     - Each page holds its own thresholds and coefficients, selected by
       the sample's page. Page protection is decided in the ``clk``
       domain against the sequencer's state, and a page is armed only
       once the link is empty (the specification, section Page
       protection).
     - bench runs ``protect`` and ``registers``; partition bench runs
       ``guard`` and ``random`` for the partition's own write check
   * - DR-5
     - A register reset alone cleared the channel enables and
       ``pa_mute``, stopping every channel and unmuting a tripped PA,
       and a main reset alone left the register side refusing the wrong
       pages.
     - high
     - Operating state lives in the ``clk`` domain, is reset only by
       ``rst_n`` and is read through the handshake. ``pa_mute`` and
       ``alarm`` are synchronized copies that ``reg_rst_n`` does not
       clear (the specification, section Resets).
     - bench runs ``main_reset``, ``register_reset`` and ``reset_sweep``
   * - DR-6
     - Stations balanced to the partitions' clock arrival were said to
       miss the 325-ps output budget by about 100 ps, counted from the
       clock pin.
     - high, not accepted
     - None needed. Port budgets count from the mean clock arrival at
       the level's own registers, so the insertion delay cancels. The
       integration notes give that arrival at the south-edge registers.
     - top sign-off timing in the ``func`` mode, flat timing script at
       SS and FF
   * - DR-7
     - A 12-bit blend start cannot be compared with the 24-bit
       magnitude, so in a high region the weight saturated for every
       sample.
     - medium
     - Start and scale carry a fixed binary point against the 24-bit
       magnitude (the specification, section Number formats).
     - bench run ``regions``
   * - DR-8
     - With the whole M5 straps as partition pins, the drop along a
       strap between the top's landings was counted at neither level,
       about 1.4% mid-span at a 40-um pitch against the partition's 1%.
     - medium
     - Landing pitch of 10.8 um, with the partition's supply pins drawn
       only at the landing points, and the drop taken at full traffic
       (the specification, section Power).
     - partition and top sign-off power and IR over the workload's
       full-traffic window, floorplan check of the landing pitch
   * - DR-9
     - A 60-ps macro clock lead at SS is about 34 ps at FF, short of
       the macros' 50-ps hold, which holds at every corner.
     - medium
     - The lead is sized at FF, and hold buffers close the rest within
       the 8% bar (the specification, section Clock tree).
     - partition hold at FF in sign-off and in the flat timing script,
       hold-buffer area script
   * - DR-10
     - A main reset overwrote the thresholds of all four pages but kept
       their coefficients, so page 0 came back out of reset with
       thresholds that no longer matched its coefficients.
     - high
     - The threshold write gates stay closed during reset and the
       threshold flops have no reset, so complete pages survive a main
       reset (the specification, section Resets).
     - bench run ``main_reset``, which loads all pages, pulses
       ``rst_n`` and checks page 0 without reloading
   * - DR-11
     - A cycle with ``in_valid`` low left the filter history and the
       output data undefined, so the samples after a gap were filtered
       with unknown history.
     - high
     - Such a cycle enters the history as a zero sample and gives zero
       data with ``out_valid`` low (the specification, section
       Datapath).
     - bench run ``gaps``, with single and multi-cycle gaps
   * - DR-12
     - A tripped channel let one sample out unmuted at the fifth edge
       after ``rst_n`` fell, because the reset cleared the trip at edge 4
       while the output stations still held samples that it had muted.
     - high
     - The channel's reset copy clears the second output station at the
       edge that clears the trip, so every output is zero from edge 4
       (the interface specification, section Resets).
     - bench run ``reset_stations``, which trips several channels under
       valid traffic, pulses ``rst_n`` and checks the pins at every edge
   * - DR-13
     - The scan inputs' minimum of 100 ps after the mean arrival was never
       delivered: the top's hold repair padded the chains only to the
       partition's own need, and the chain into ``u_channel1`` came
       4.2 ps after the mean at FF in release-1.0. Padding to 100 ps
       would cost 2.5 times as much at SS and put every near chain over
       its maximum, then 615 ps.
     - high
     - The minimum is 40 ps, what the partition needs (its hold slack
       was 77.1 ps at 100 ps) with 17 ps to spare, and the partition's
       timing views raise each input's hold arc to its minimum budget,
       so that the top's hold repair and sign-off hold every copy to it
       (the specification, section Partition port budgets).
     - budget check of release-1.1-run-1 (minimum side at FF), top sign-off
       and flat timing of release-1.1-run-1
   * - DR-14
     - The scan outputs' repeater cell at the port won back 10 ps of the
       expected 80: the step to the port is mostly the 123-um wire from
       the back row's corner, which had no repeater.
     - medium
     - Repeaters stand evenly along each chain, none more than 100 um
       apart, and the scan outputs' budget is split on the flat figure
       (the specification, section Partition port budgets).
     - budget check of release-1.1-run-1 (maximum side at SS)
   * - DR-15
     - The top saw about 384 ps of room on ``chan_enable`` in the
       partition's view against a 350-ps budget, and its repair re-spent
       the room that an earlier clock gave (a gate went from SLVT to RVT
       in the first probe).
     - medium
     - The partition's timing views raise each input's setup arc to what
       its maximum budget leaves the partition, so the top's repair and
       sign-off work to the budget.
     - top sign-off and budget check of release-1.1-run-1
   * - DR-16
     - The inputs' minimum of 0 was not what the top delivered once its
       registers moved earlier: 113 of 280 sample inputs and four copies'
       resets came before the mean at FF in the projection.
     - medium
     - The earlier clock was dropped (DR-18), and the views' hold arcs
       hold the top to each minimum.
     - budget check of release-1.1-run-1 (minimum side at FF)
   * - DR-17
     - The partition's own timing counts its outputs from a register on
       its own tree and leaves out the H-tree's on-chip variation, which
       flat timing puts on the partition's side: 30 to 39 ps more on every
       output group, so two 15-ps margins did not add up.
     - medium
     - Output splits take the partition's figure from flat timing
       (the specification, section Partition port budgets).
     - flat timing and budget check of release-1.1-run-1
   * - DR-18
     - The stated reason for moving the top's registers was wrong: flat
       timing of release-1.0 had the top's stations about 5 ps after the
       copies' mean at SS, not 36 ps, and the move would have left them
       20 ps early at SS and 32 ps at FF.
     - medium
     - The partitions' insertion is counted as before, and the
       specification gives the measured balance.
     - flat clock tree check of release-1.1-run-1
   * - DR-19
     - The sign-off entry ``chan_*`` came before ``chan_enable``, so if
       the first matching entry binds, the tighter one binds nothing.
     - medium
     - The entries are ``chan_enable`` and ``chan_id``, which do not
       overlap.
     - partition sign-off of release-1.1-run-1 (constraint checks)
   * - DR-20
     - ``scan_enable`` is held constant in both modes, so the switch
       between shift and capture is never timed, and the back row's
       ``scan_enable`` pins read 344 to 671 ps of slew at the clock tree
       stage's estimate.
     - low
     - None in this release. Sign-off's slew check holds the routed
       pins to the library limit; a timed check of the switch is listed
       as open in the README.
     - top sign-off of release-1.1-run-1 (slew)
   * - DR-21
     - The link hops and the back row were tried for a miss: the hop from
       2 to 4 at its worst, both partitions at their full allowance, the
       back row's slews and hold at FF.
     - none
     - The longest hop totals 752 ps against 789.8 even with both
       partitions at their allowance, its FF hold is at least 83.1 ps,
       and the back row's inputs stay under their 150-ps slew limit.
     - flat timing of release-1.1-run-1
   * - DR-22
     - The new crossing from ``mute_request`` to the ``pa_mute``
       synchronizer was missing from the constraints' list of main-domain
       launch registers, so it was timed as a synchronous path: a
       813.8-ps clock against a 4-ns one left a 12.2-ps window, and a
       wire of the plan's length failed by hundreds of ps.
     - high
     - The ECO's own copy of both SDC files adds the register to the
       list (a patch in the ECO folder), and the ECO's sign-off lists the
       crossing.
     - ECO timing stage and the ECO's sign-off (timing, crossings), run
       eco1-probe-1
   * - DR-23
     - Beside its trip flip-flop, ``mute_request`` needed a new wire of
       up to 324 um to the west strip with no repeater (about 975 ps of
       slew against 320), along the strips that carry the scan chain of
       the +0.7-ps setup path.
     - high
     - The flip-flop, its gate and its driver stand by the channel's
       state flip-flops in the south strip, which the trip and reset
       wires already pass; the crossing is 75 to 130 um.
     - ECO sign-off (slew, timing), run eco1-probe-1
   * - DR-24
     - A detailed route of the routed top after an ECO took every net
       again from its guides (top-probe-5: 117,123 violations at 20% of
       the first pass), which would put the top's margins at stake.
     - high
     - The changed nets are routed in a scratch copy in which every other
       net is a special net with its exact shapes, and only their wiring
       goes back. New cells are placed where no kept M2 wire covers them,
       after a first trial left one short on a pin under such a wire.
       The held shapes are boxes of shape type COREWIRE, which the router
       reads as they are: as type NONE it read each held line end half a
       width too long, and sign-off's routing check found 37 corner and
       end-of-line faults (eco1-probe-1). The router's own check around
       the routed nets sends each remaining fault's nets round again.
     - the ECO's sign-off ``frozen`` check (passed in both runs) and its
       routing check (failed in eco1-probe-1; passed in eco1-probe-2, on
       the head's top, after two rounds)
   * - DR-25
     - Muting while a channel drains cuts the end of every burst: the
       samples still in the pipeline (up to 20) leave the pins after
       ``pa_mute`` has risen.
     - high
     - None: revision 2 mutes while the channel is not running, draining
       included, by requirement. The interface states that those samples
       reach a muted amplifier.
     - bench test of the disable in mid-traffic (``pa_mute`` bounds)
   * - DR-26
     - The interface's latest ``pa_mute`` edge in revision 2 (the 4th
       ``reg_clk`` edge) was loose: with the wire bounded to one ``clk``
       period the first stage sees the new value at most two ``clk``
       periods after the change, so the 3rd edge is the latest. With the
       4th, a pin could change 18.2 ns after a start, after the first
       sample.
     - medium
     - The interface gives the 3rd edge and its derivation.
     - the bench's continuous ``pa_mute`` checker
   * - DR-27
     - The start database holds the fill, and the ``frozen`` placement
       keep fails on any start cell removed, so removing fill under the
       new cells fails it.
     - medium
     - The fill is placed again by the same filler placer, which names
       each filler by row and site, so every gap that no new cell reaches
       gets its fill back unchanged; the fill that changed is listed in
       the run record and in the ``frozen`` table's exceptions.
     - the ECO's sign-off ``frozen`` check, run eco1-probe-1
   * - DR-28
     - A trip shorter than a ``reg_clk`` period (a trip cleared by an
       ``ALARM`` write one cycle later) can be missed by both
       synchronizers, while the interface said the outputs follow the
       trip.
     - low
     - The interface states that such a change may be missed or show as
       a one-cycle pulse; the sample is muted at the stations either way.
     - bench
   * - DR-29
     - ``pa_mute`` and ``alarm`` are undefined at power-up and after scan
       shift until a main reset, though the interface said ``pa_mute`` is
       never low while a channel is stopped.
     - low
     - The interface states that both are valid from the 3rd ``reg_clk``
       edge after edge 4 of the first main reset.
     - four-state simulation of revision 2
   * - DR-30
     - The plan left out the new flip-flops' scan enables, the SDC and
       crossing entries, and the own checks that must run again on the
       ECO top (flat timing and skew, budgets, scan shift, four-state).
     - low
     - The plan lists them, and make signoff runs every own check on the
       ECO top as well.
     - make signoff of release 1.2 (not run yet)
   * - DR-31
     - The ``reg_clk`` leaves nearest the synchronizers drive 6 and 11
       flip-flops from about 40 um away; all 16 new flip-flops on one of
       them could break the 60-ps clock slew limit at TT.
     - low
     - Each new flip-flop takes the leaf of its nearest existing sink,
       which splits them 10 and 6.
     - the ECO's sign-off (clock slew), run eco1-probe-1
