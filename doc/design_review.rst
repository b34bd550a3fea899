Sungazer-DPD design review
==========================

The plan was reviewed against the requirements before any design work,
by working concrete cases through it and recomputing its budgets.
Each finding below has its failing case, its severity, the fix now in
the specification or the reason for none, and the run that covers it.
DR-10 to DR-12 were found later, in the specification's reset and
datapath rules.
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
     - Landing pitch of 21.6 um, with the partition's supply pins drawn
       only at the landing points (the specification, section Power).
     - partition and top sign-off power and IR, floorplan check of the
       landing pitch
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
