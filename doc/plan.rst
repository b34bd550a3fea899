Sungazer-DPD specification
==========================

Sungazer-DPD is the predistortion actuator of an eight-channel transmitter.
It takes one complex sample per channel in every cycle of the 1228.8 MHz
main clock and returns one predistorted sample per channel in every cycle,
a fixed 20 cycles later.
Each sample selects one of 32 magnitude regions, the region's affine
coefficient set is blended toward the next region's near the region's top,
and a complex filter of two taps (three are allowed) applies the result.

The design has two levels.
``dpd_channel`` is one transmit channel, hardened once and placed eight times.
``dpd_top`` holds the eight copies (``u_channel0`` to ``u_channel7``), the
register port, the coefficient write-link source, the page-swap sequencer,
the peak monitors and the pipeline stations on the south edge.
Ports and registers are given in the interface specification, which is
the companion of this document.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - where
   * - ``clk``
     - 813.80 ps (1228.8 MHz, ten times the 122.88 MHz sample base)
     - both levels; the only clock inside a partition
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - top only

The functional mode ``func`` runs both clocks at their rates.
The scan shift mode ``shift`` runs both at 5.0 ns with ``scan_enable`` high.

Number formats
--------------

We use two's complement for every signed field.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - input and output sample, I and Q
     - signed 16 bits
   * - magnitude ``m``
     - unsigned 24 bits, ``m = a*a + b*b`` with ``a = I[15:4]`` and
       ``b = Q[15:4]`` taken as signed 12-bit numbers (``m`` is at most 2^23)
   * - threshold ``T[p][k]``
     - unsigned 24 bits, same scale as ``m``
   * - tap ``c`` (real and imaginary part)
     - signed 12 bits, 10 fraction bits (1024 is 1.0)
   * - offset ``o`` (real and imaginary part)
     - signed 16 bits, output units
   * - blend start ``s``
     - unsigned 12 bits, compared with ``m[23:12]`` (``s * 4096`` in units of ``m``)
   * - blend scale ``g``
     - unsigned 12 bits, weight slope of ``g / 2^18`` per unit of ``m``
   * - blend weight ``w``
     - unsigned 6 bits, 0 to 63, in units of 1/64

The binary point of the blend start and scale lets a blend zone start
anywhere in the full magnitude range.
With ``g = 1`` the weight climbs from 0 to 63 over 2^24 magnitude units,
and with ``g = 4095`` over about 4,000 units.

Coefficient set
~~~~~~~~~~~~~~~

A region's set is 128 bits.
It is stored as two 64-bit words, half 0 holding bits 63 to 0 and half 1
holding bits 127 to 64.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - ``c0`` real
   * - 23:12
     - ``c0`` imaginary
   * - 35:24
     - ``c1`` real
   * - 47:36
     - ``c1`` imaginary
   * - 59:48
     - ``c2`` real
   * - 71:60
     - ``c2`` imaginary
   * - 87:72
     - ``o`` real
   * - 103:88
     - ``o`` imaginary
   * - 115:104
     - blend start ``s``
   * - 127:116
     - blend scale ``g``

The layout does not depend on the tap count.
With two taps (``TAPS = 2``) bits 71 to 48 are stored and ignored.

The tap count is set by the parameter ``TAPS`` of ``dpd_channel``, 2 or 3.
We build with ``TAPS = 2``.
At the first full synthesis the partition came to 40,755 cells with three
taps and 32,203 with two, against a planned 30,000, so two taps come nearest.
Throughput stays one sample per cycle.

Datapath
--------

The partition works on the sample stream ``x[n]`` of the cycles in which
its clock runs.
``x[n]`` is the input sample when ``in_valid`` is high and zero when it is low,
so a cycle without a valid sample enters the filter history as a zero sample
and advances it.
Samples before the last main reset, and before the last channel enable, are zero.
The page ``p`` of a sample is ``in_page`` in its cycle.

Region select
~~~~~~~~~~~~~

The region ``r`` of a sample is the lowest ``k`` (0 to 30) for which
``m < T[p][k]``, or 31 when there is none.
With thresholds that rise with ``k``, region ``r`` covers
``T[p][r-1] <= m < T[p][r]``.
Software must load thresholds in non-decreasing order.
Other orders give the region defined above, which is of no practical use.

Blend
~~~~~

``C`` is the set of region ``r`` and ``N`` the set of region ``r+1``, both of page ``p``.
The weight comes from ``C``'s start and scale:

- ``w = 0`` when ``r = 31`` or ``m < s * 4096``;
- otherwise ``w = min(63, ((m - s * 4096) * g) >> 18)``.

Each tap part and offset part ``f`` is blended as
``f' = C.f + ((w * (N.f - C.f)) >>> 6)``, where ``>>>`` is an arithmetic
shift (rounding toward minus infinity).
``f'`` lies between ``C.f`` and ``N.f``, so it keeps its width.
Start and scale are not blended.
Note that a sample just below ``T[p][r]`` uses at most 63/64 of the way to
``N``, so a step of ``(N.f - C.f) / 64`` remains at the threshold.

Filter
~~~~~~

With the blended taps ``c0`` to ``c(TAPS-1)`` and offset ``o`` of sample ``n``:

- ``acc_re = sum_k (ck.re * x[n-k].re - ck.im * x[n-k].im) + o.re * 1024 + 512``
- ``acc_im = sum_k (ck.re * x[n-k].im + ck.im * x[n-k].re) + o.im * 1024 + 512``
- ``y.re = sat16(acc_re >>> 10)`` and ``y.im = sat16(acc_im >>> 10)``

``sat16`` clamps to -32768 and 32767.
The sums are exact (no intermediate rounding), so the result rounds half up.
Every tap of sample ``n`` comes from sample ``n``'s own blended set.

The output is ``y`` with ``out_valid`` high in the cycle that carries a valid
input sample, and zero with ``out_valid`` low in every other cycle.

Pipeline
~~~~~~~~

The partition latency is exactly 16 cycles: a sample captured from ``in_i``
and ``in_q`` at rising edge k of ``clk`` appears on ``out_i`` and ``out_q``
after edge k+15, so the path holds 16 registers.
The stages are:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - input register: sample (zero unless valid), valid, page
   * - 2
     - partial squares of the upper 12 bits of I and Q
   * - 3
     - magnitude sum
   * - 4
     - 31 comparisons against the page's thresholds, thermometer register
   * - 5
     - region encode and bank addresses; the macros register the address
   * - 6
     - read data registered at once
   * - 7 to 9
     - current and next set sorted, blend weight, field differences
   * - 10 to 11
     - blend step and blended taps and offset
   * - 12 to 14
     - complex products (three multiplies a tap), partial sums, sum with the offset
   * - 15
     - rounding and saturation
   * - 16
     - output register

The top adds two station registers on the way in and two on the way out,
the same on every channel, so the latency from pin to pin is 20 cycles,
against the specification's limit of 26.

Coefficient storage
-------------------

A page is a complete region map: 31 thresholds and 32 coefficient sets.
Each partition holds four pages.

Even regions are in bank 0 and odd regions in bank 1.
Each bank is two 64x64 two-port macros, ``lo`` for half 0 and ``hi`` for half 1,
with macro word ``{p, r[4:1]}``.
Every sample reads region ``r`` and region ``r+1``, which are always in
opposite banks.
Bank 1 is read at word ``r[4:1]`` and bank 0 at ``ceil(r/2)``, both decoded
from the thermometer code so that no adder lies in front of the macros.
For ``r = 31`` bank 0's word is held at 15, so that nothing carries into the
page bits, and the weight is zero.
A registered ``r[0]`` sorts the two sets into current and next.

The thresholds of all four pages are flip-flops (4 x 31 x 24), written
through clock gates with the word's write enable.
Thresholds and coefficients of a page therefore change together, on the
first sample that carries the new page.

Coefficient write link
----------------------

The link carries 72-bit beats from the top to the partitions, one register
per hop.
The chain follows the floorplan: the source drives ``u_channel0``, and the
order is channel 0, 1, 3, 2, 4, 5, 7, 6.
A beat therefore reaches the last partition eight cycles after it leaves the source.
Each partition knows its number from its ``chan_id`` strap.
The beat format and the word map are in the interface specification.

Every partition has a write pointer.
An address beat loads the pointer of each partition it addresses.
A data beat writes the 64-bit payload at the pointer of each partition it
addresses and then advances that pointer.
The write strobes, address and data pass a write stage register before they
reach the threshold clock gates and the macros, because both are clocked
ahead of the flops on the partition's tree.
A word is therefore written one cycle after its beat enters the hop register.

Page protection
~~~~~~~~~~~~~~~

A page is in use while it is active, while it is armed, and for 32 cycles
after a swap has made it inactive, while samples that carry it may still be
reading it.
The top refuses every link write whose word lies in a page in use and
answers the request with an error.
This decision is taken in the ``clk`` domain, against the sequencer's own state.

A page may be armed only when the link is empty.
An arm request waits until the last beat has been written by the last
partition of the chain, ten cycles after it entered the source register, so no
word can be written at any partition after its page has been armed.
It also waits until the guard of the previous swap has ended.

As a second guard, each partition drops a data beat whose page equals the
``in_page`` of any of the last six ``clk`` cycles, with or without a valid
sample and whether or not its datapath clock runs, since it keeps those pages
on the free-running clock, and sets its sticky ``write_dropped``.
In normal use it never sets.

Page swap
~~~~~~~~~

A swap is armed by a register write and takes effect at the next
``frame_strobe``.
The first sample that uses the new page, on every channel, is the one
presented at the pins in the same cycle as that ``frame_strobe``.
The page travels to each partition as ``in_page``, through the same
stations as the samples.

Channel enable
--------------

Each channel is off, starting, running or draining.

- Off: the partition clock is stopped (``chan_enable`` low), and the outputs are zero with valid low.
- Starting: ``chan_enable`` is high and the input is still held at zero with valid low, for 4 cycles.
  The partition clears its valid pipeline and filter history at the first edge of its clock after every
  rise of ``chan_enable``, also after a main reset during which its clock gate was open, and drops a sample
  presented at that edge.
- Running: samples pass.
- Draining: the input station forces data and valid to zero for 32 cycles,
  so that the last real sample leaves the output pins, and then the channel is off.

A change of the enable bit is taken in the state that can take it: off to
starting, running to draining.
A channel that is starting or draining finishes that state first.
While a channel is off, its partition still passes link beats on and can be
written, because the link hop, the write pointer, the threshold pages, the
write check's page registers and the macros' write clock stay on the
free-running clock.

Peak monitor
------------

Each channel's output is watched after the first output station.
For a valid sample the level is ``max(|I|, |Q|)``, with ``|-32768|`` taken as 32767.
The peak register holds the highest level since the last clear.
When a level exceeds the channel's threshold, the channel trips: from that
sample on, its output data is zero (valid unchanged), ``pa_mute[n]`` rises
and the sticky alarm bit of the channel is set.
``alarm`` is high while any alarm bit is set.
Writing a one to the channel's alarm bit clears the trip, the alarm and the peak.

Resets
------

Scan flip-flops of the kit have no asynchronous reset, so both resets are
synchronized in their own domain and used synchronously.
A synchronous reset needs clock edges, so every clock gate whose flip-flops
are reset is open while its domain's reset is asserted.
Clock gates of flip-flops that have no reset (the threshold pages) stay closed.

Main reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

It must be held low for at least 16 ``clk`` cycles.
It resets the main domain: every channel is off, page 0 is active, no page
is armed or guarded, the link source and every write pointer are cleared, the link target becomes
channel 0 without broadcast,
trips, alarms and peaks are cleared, peak thresholds return to 32767, and
each partition's valid pipeline, filter history and ``write_dropped`` are cleared.
While ``rst_n`` is asserted at a partition, the partition writes nothing and the
valid bit of its link hop register is cleared, so a beat still in the chain is lost rather than
written at a cleared pointer.
The minimum length covers the eight hops of the chain.

Thresholds and coefficients survive a main reset.
A beat still in the chain is lost at the partitions that it has not reached,
even when its request ends done, so a page that was being written keeps a mix
of old and new words.
Page 0 is active after every main reset: if it may have been written,
software loads another page and swaps to it before it enables a channel, as
after power-up, and then rewrites page 0.

A register request that is in progress when the main domain enters reset
completes with ``reg_error``, unless the main domain had already answered it,
in which case that answer stands.
Its effect may or may not have taken place, and a request cut by a main reset
never takes effect after the reset.
A request made while the main domain is in reset waits, and is carried out
once the domain is out of reset.
Synchronization leaves a window of three ``reg_clk`` cycles after ``rst_n``
falls in which a new request may end either way.

Register reset (``reg_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It must be held low for at least 4 ``reg_clk`` cycles.
It resets only the register port.
A request in progress is abandoned without an acknowledge, and its effect
may or may not take place; if it does, it takes effect before any later request.
The interface specification, section Resets, gives the ``reg_clk`` edges at
which ``reg_ack`` stops.
It does not change channel enables, pages, the link, the peak monitors,
``pa_mute`` or ``alarm``, which are main-domain state or copies of it.

Scan
----

Both levels are full scan.
Each partition has two chains (``scan_in[1:0]``, ``scan_out[1:0]``).
The top adds one chain of ``clk`` flip-flops and one of ``reg_clk`` flip-flops,
so the die has 18 chains, with ``scan_in[2n+1:2n]`` and ``scan_out[2n+1:2n]``
on channel ``n`` and chains 16 (``clk``) and 17 (``reg_clk``) in the top.
The clock gates' test enables are on ``scan_enable``.

Floorplan
---------

The die is 1.25:1 with its long edge south, the edge that faces the
front-end tile.
The eight partitions stand in four columns and two rows, with 12-um
channels between the columns.
The two rows abut.
A channel between them would have to be a whole number of 10.8-um landing
pitches to keep the back row's supply landings on the top's M8 pairs, and
the die height was fixed at RTL freeze with none.
Column c holds channel 2c in the front row, against the south strip,
and channel 2c+1 in the back row, so each column stands over its own
channels' pins.
Columns 0 and 2 are placed R0 and columns 1 and 3 MY.
The clock pins of columns 0 and 1 then face the channel between them,
and those of columns 2 and 3 face theirs.
A strip along the south edge holds the pipeline stations and the peak
monitors.
A strip along the west edge holds the register port, the link source
and the page-swap sequencer.

We size the outline from first numbers, before synthesis:

.. list-table::
   :header-rows: 1

   * - quantity
     - arithmetic
     - result
   * - standard cells of a partition
     - 30,000 x 0.15 um2
     - 4,500 um2
   * - macros of a partition
     - 4 x 8.36 x 28.0 um
     - 936 um2
   * - partition area at 52% utilization
     - (4,500 + 936) / 0.52
     - 10,450 um2
   * - partition outline
     - 80 x 130 um
     - 10,400 um2
   * - partition array
     - (4 x 80 + 3 x 12) by (2 x 130 + 12)
     - 356 x 272 um
   * - die
     - array plus a 24-um west strip and a 32-um south strip
     - 380 x 304 um, 1.25:1

The partition outline is fixed at RTL freeze from the measured cell area
at 52% utilization, counted as cells, taps and macros over the core.
The trial numbers above are replaced then.

RTL freeze
~~~~~~~~~~

The RTL is frozen from the netlist with the link's write stage (run
partition-cts-1).
Later RTL changes need a reason from a report, a review or a failing test.
The frozen outlines follow from its synthesis:

.. list-table::
   :header-rows: 1

   * - outline
     - size
     - area
     - basis
   * - partition ``dpd_channel``
     - 87.048 x 129.600 um
     - 11,281.4 um2
     - 4,830.8 um2 of cells and 936.3 um2 of macros, 51.67% with taps at floorplan
   * - die ``dpd_top``
     - 391.176 x 314.280 um
     - 122,939.8 um2
     - four columns at a 98.928-um pitch, rows abutting, a 52.92-um south strip and a 5.616-um west strip, 1.245:1

The partition is twelve landing pitches high and a whole number of sites and
M5 tracks wide.
The channels between columns stay at 11.88 um.

Changes after the freeze, each with its reason:

- Every partition's ``rst_n`` and ``in_page`` come from flip-flops of their
  own, which synthesis keeps.
  Synthesis had merged the equal copies into one flop of channel 0 that
  drove the pins of all eight partitions over up to 300 um, so that a slew
  limit on the partition inputs cost 22 to 71 ps of setup (run top-probe-1).
- The second output station is cleared by the channel's reset copy at the
  edge that clears the trip, so that a tripped channel lets no sample out
  unmuted in the first cycles of a main reset (design review, DR-12).

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The samples enter and leave on the south edge of the master, together
with ``in_page``, ``chan_enable``, ``rst_n``, ``chan_id``,
``write_dropped`` and the scan pins.
The clock and link pins sit on the east edge at mid-height.

The four macros stand in a column along the west edge.
The kit puts their pins on the left edge on M4, so the macros are
mirrored in the master and their pins face east toward the blend logic.
Region select and the sample delay line sit near the south edge, close
to the input pins.
The filter sits between the blend logic and the output register, which
lies on the south edge again.

Write-link chain
~~~~~~~~~~~~~~~~

The chain runs from the link source in the west strip through channels
0, 1, 3, 2, 4, 5, 7 and 6.
Every hop but one goes to a neighbour, either along a column or across
the channel of a pair.
The hop from 2 to 4 runs from the channel of the west pair to that of
the east pair, over the front-row partitions of columns 1 and 2, with its
repeater in the middle channel.
Consecutive hops share H-tree branches.
The hops among channels 0 to 3 stay under the second bar of the west
pair, and those among channels 4 to 7 under the east one, so each of
them sees only the spread below its second bar.
Only the hop from 2 to 4 joins the two halves, at the array centre.

Crossing the front row
~~~~~~~~~~~~~~~~~~~~~~

No feedthrough is built into the master, because a feedthrough built in
lands in all eight copies.
The back-row sample buses and the link hops cross the front-row
partitions on M6 and M7 in the top.
Their repeaters stand only in the channels and the strips.
The link hops' repeaters stand at fixed places and are held, so that
neither placement nor repair moves them: one halfway along each hop down
a column, and on the hop from 2 to 4 one beside the driving pin and one in
the middle channel. A hop across the channel of a pair is one short wire.
Left to placement, the timing-driven placer's buffers on these hops
spread over the strips; in top-probe-3 the hop from 2 to 4 ran through the
west strip and missed setup by 31.7 ps at the top's sign-off, and four
link inputs took up to 268.6 ps of slew.
The scan ports on the west edge are up to 400 um from their partitions'
south pins, so each scan net gets a fixed repeater chain at about the
channels' pitch: down the west strip, then along the south strip to a
front-row pin, or along the back row's south edge with a repeater in each
channel.
The resizer had left such a net with 975 ps of slew after removing its
own repeaters again.
Global routing held back 90% of M3 in the west strip, so that the chains'
runs along it take M5 (19 ohm/um at the platform's figures, against 36
on M3).
In release-1.1-run-1 the two 60-um M3 runs of ``scan_out[14]`` took 15.3 and
22.5 ps of wire and left 50 and 70 ps of slew at the next cell, where
its 100-um runs over the partitions on M6 and M7 took about 10 ps each;
that chain's top part was 578.1 ps against the 575-ps budget.
In top-probe-5 the same chain took 247.8 ps from the partition pin to the
port, against 283.5 ps.
The chains' repeaters are held, so that repair neither removes nor
rebuffers them, but the ECO on the routed database may change their
flavour, since a Vt swap moves no wire: in top-probe-5 the last hold miss
(-2.1 ps at FF, ``scan_in[10]`` into ``u_channel5``) lay on a path of held
repeaters only, and three of them from LVT to RVT met it.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power layers
   * - partition
     - M1 to M5
     - M1 and M2 rails, M5 straps
   * - top
     - M1 to M7 (H-tree on M6 and M7)
     - M8 and M9

The partition's abstract blocks each of its layers up to the outline.
A via on the last top track outside an edge can then stand closer to
that blockage than the next layer's spacing allows, although a wire on
the same track is clean (one M2 spacing violation at ``u_channel6``'s
west edge in make-signoff-1).
The top's floorplan therefore blocks, on its own layer, every track
parallel to a partition edge that is nearer than its vias allow: one
track on M3, M5 and M7 at the east and west edges, and on M4 and M6 at
the north and south edges where the grid comes that close.
A route stage that ends with violations left fails.

Clock tree
----------

The clock pin stands at the middle of the south edge, at the foot of the
middle channel.
The H-tree is scripted and runs from that pin to one tap at each
partition clock pin.
The trunk runs on M7 up the middle channel to the centre of the partition
array.
The first bar runs on M6 along the boundary between the rows, over the partitions, which leave M6 free.
The second bars run on M7 along the channels between columns 0 and 1 and
between columns 2 and 3, up to mid-height of the back row and down to
mid-height of the front row.
At each end of a second bar, one tap buffer drives each of the two
partition clock pins across the 12-um channel.

Every buffer stands in a channel at a branch point, or at the pin in the
south strip.
The branches are matched in length and in load, and the wires follow a
double-spacing rule at double width on M7 and three widths on M6: the
deck allows a short piece of a horizontal layer only at an odd multiple of
the minimum width (M6.W.3), which the router's double-width M6 jogs broke
in top-route-2.
With the trial floorplan the segments are:

.. list-table::
   :header-rows: 1

   * - segment
     - layer
     - length per branch
   * - trunk, clock pin to array centre
     - M7
     - 168 um
   * - first bar, centre to channel 0/1 or 2/3
     - M6
     - 92 um
   * - second bar, first bar to a row's mid-height
     - M7
     - 71 um
   * - tap, across the channel to the clock pin
     - M6
     - 6 um

The tap-to-tap spread must stay within 15 ps at SS and at FF, which the
tap report gives for every run.

The top's own flops hang on a separate tree from the clock pin.
It is balanced to the mean arrival at the partitions' flops, which is the
tap delay plus the partition's insertion delay, read on the routed
partition's extracted wires.
A flop that the tree builder hangs more than 40 um from its leaf buffer
moves to the nearest leaf of the same tree, since a 69 um leaf wire broke
the clock slew limit, and the clock-tree stage reports the farthest flop
(39.6 um in top-route-8).
Insertion to every flop is at most 590 ps and skew at most 100 ps,
measured flat across both levels.

We balance at SS only, where setup binds.
The partition's insertion is mostly cell delay and the top's tree is
mostly M6 and M7 wire, and the two scale differently from SS to FF, so no
one tree balances both corners.
At FF the top's flops then sit about 27 ps ahead of the partitions' mean,
which eats into hold from the stations into the partitions and adds to the
flat skew.
Flat timing on top-route-9 still met that hold by 8.5 ps at FF after the
top's hold repair, and flat skew was 72.0 ps at FF against the 100 ps
limit, so the SS balance leaves those margins.
Balancing at FF instead would cost the same 27 ps of setup at SS on every
station path.

A partition's timing view has one clock-to-output arc for each output,
the late one, because ``write_timing_model`` takes only late arrivals.
Early paths from a partition output then start later in the top's own
timing and in sign-off than they really do.
On flat-timing-2 the early clock-to-output was 0.85 of the view's at SS
and 0.80 at FF, and partition-to-station hold read 32 to 51 ps better at
the top than flat.
The top's hold repair therefore derates the partitions' arcs early by the
lower figure, 0.80, and flat timing stays the hold check of every path
that starts at a partition output.

Partition clock
~~~~~~~~~~~~~~~

The partition clock splits at its root into two branches.

- The free-running branch clocks the link hop register, the write
  pointer, the threshold pages, the write check's page registers and the
  macros' write clocks.
- The gated branch, behind the channel's clock gate, clocks the datapath
  and the macros' read clocks.

In both branches the macro clock pins hang on an early branch, ahead of
the flops that drive the macro inputs, because the macros need 50 ps of
hold on their inputs at every corner.
The tree is built with the macro clock pins taken off their nets, so that
the builder balances the flops alone.
Each macro clock pin then gets a buffer of its own beside the pin, driven
from the tree net three buffers above the leaf net of the nearest flop on
the same clock.
The buffer keeps the pin's 25 fF and its wire off the tree. Without it the
macros loaded one tree net enough to delay a whole branch of free-running
flops by 95 ps.
A buffer lead shrinks from SS to FF (a lead of about 60 ps at SS is about
34 ps at FF), so the lead is sized at FF.
Hold buffers close what the lead leaves, and they count against the 8%
bar.

The page of stage 3 (``page[4]`` and ``page[5]``) selects the threshold
words that the region comparators read.
Each bit drives the select of 744 multiplexers through three or four
levels of buffers, ahead of a comparator's carry chain of 17 cells.
The two flops sit on the free-running branch, which the builder balances
to the gated branch's latest leaves, so they were clocked 81 ps after the
comparators' flops at SS in release-1.1-run-1, and all ten setup misses of its
partition started there (-15.3 ps at sign-off).
They now hang on a buffer of their own, placed at the driver of the tree
net four buffers above their leaf net, and are clocked about 80 ps
earlier than their leaf.
Their own inputs come straight from ``page[2]``, ``page[3]`` and the
scan chain, with setup to spare, and hold repair pads them.
A small buffer beside the flops, three levels up, gained only about
30 ps, since its input wire ran back to the driver (partition-probe-3).

The tree's cells are held through the setup repair.
The input delays count from a register's clock pin, and the repair had
sped up input paths by swapping the buffers on that register's clock path:
the gated branch's root, two buffers below it and the clock gate went to
SLVT, and the datapath's flops then clocked about 15 ps earlier, against
the comparators' paths (partition-probe-3).

Power
-----

The partitions use M1 to M5, and their grid ends in M5 straps.
The top's grid runs on M8 and M9 and is fed from a bump array.
Via stacks reach down from M8 to the partitions' M5 straps at a landing
pitch of 10.8 um along each strap, which is 40 rows of 0.27 um.
The top's M8 straps run in supply and ground pairs, one pair over each
line of landing points.

The partition's supply pins are drawn only at the landing points.
The partition's own run therefore counts the drop along its straps
between landings and everything below them, and the top's run counts
everything above the landings.
The 3% static drop is shared as 2% for the top and 1% for a partition.

Power and drop are taken at full traffic, over the window of the
workload test in which every channel takes one sample a cycle.
The test loads the pages before that window with the datapath clocks
gated off, so an average over the whole run would count about 37% of the
full-rate current.
At full traffic a partition draws 27.76 mW, 8.06 mW of it in its four
register files, and the die 236.3 mW at TT (run full-traffic-1).

The landing pitch follows from the partition's share.
A strap fed at both ends and loaded evenly drops most at mid-span, and
that drop grows with the square of the span.
At 21.6 um the partition misses its share at full traffic, and at 10.8 um
it meets it.

.. list-table:: Drop at full traffic (run full-traffic-1)
   :header-rows: 1

   * - landing pitch
     - partition, VDD / VSS
     - top, VDD / VSS
   * - 21.6 um (80 rows)
     - 0.481% / 1.111% (7.78 mV)
     - 2.338% (16.4 mV) / 2.177%
   * - 10.8 um (40 rows)
     - 0.349% / 0.937% (6.56 mV)
     - 1.652% / 1.690% (11.8 mV)

At both pitches the partition's worst point is on VSS, at the clock
buffer of a west register file (9.7, 60.2 um).
The first and last landings of a partition sit half a pitch from its
south and north edges, where the free end of a strap drops as much as
mid-span does.
The partition height is therefore a whole number of landing pitches.
It was fixed at RTL freeze as a whole number of 21.6 um, which is two
landing pitches, so the trial 130 um became 129.6 um (480 rows).

Each macro counts 2 mW at full rate in power and IR analysis.
The kit's macro view states more than that at our clock, so the flow
builds a run-time copy of the view, scaled to 2 mW, from a committed
script.

Timing budgets
--------------

Both levels are timed against the same figures.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period
     - 813.80 ps
   * - uncertainty
     - 24 ps setup, 10 ps hold
   * - on-chip variation
     - 5% early and late on cells and nets, 10% on the macros
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS and FF
   * - south-edge ports (``clk``)
     - 325 ps input delay, 325 ps output delay
   * - register port, ``pa_mute``, ``alarm`` (``reg_clk``)
     - 1.8 ns input and output delay
   * - macro read, clock to output
     - 218 ps typical + 10% = 240 ps
   * - insertion delay to every flop
     - at most 590 ps
   * - skew
     - at most 100 ps
   * - H-tree tap-to-tap spread
     - within 15 ps at SS and FF
   * - hold buffers
     - under 8% of cell area at each level
   * - SLVT cells
     - under 35% of cells at each level
   * - latency, pin to pin
     - 20 cycles, against a limit of 26

The macros have only a typical view, so their read is derated by 10%.
The read data is registered at once, passing only the sort into current
and next set, so more than half the period stays spare on that path.

A link hop takes one cycle, launched and captured in different
partitions on different branches of the H-tree.
Hold between neighbours under OCV is expected to need hold buffers in
the top's part of the hop.

Port budgets count from the mean clock arrival at each level's own
registers, so the insertion delay does not eat the 325-ps budgets.
The top's station registers are balanced to the partitions' flops, and
the integration notes give their mean arrival so that the front-end
tile's registers can be balanced to it.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the partition's own registers.
Every partition port is registered on both sides, so the 789.8 ps of the
period left after the setup uncertainty is split between the top (its
wires, repeaters and logic, and the skew between its registers and the
copy's mean) and the partition (its path from the pin to the first
register or from the last one).
One master is placed eight times, so each group's budget is set by its
worst copy.
We derive each split from two measured figures, both at SS in the
functional mode of release-1.0:

- the top's part at its worst copy, from flat timing (the port budget
  report of ``make signoff``);
- the partition's own use: for an input, 789.8 ps less the budget less the
  slack of the worst path from the group's pins in the partition's
  sign-off timing; for an output, the latest arrival at the partition's
  driver after the copy's mean in flat timing.

An output is read flat because the partition's own timing counts it from
a register on its own tree, and so leaves out the on-chip variation of
the top's H-tree ahead of the partition's clock pin, which flat timing
puts on the partition's side: 30 to 39 ps more than its sign-off figure
on every output group.
On the inputs the two readings agree within 7 ps.

Each side keeps at least 15 ps beyond its measured figure where the two
figures leave room for it (40 ps or more between them).
On the top's side that covers the 14.0 ps by which the worst
``chan_enable`` moved between release-1.0 and a rebuild of the same
commit (347.8 to 361.8 ps), and the short wire inside the copy that the
report counts with the top.
On the partition's side it covers the partition's repair under the new
split, since at the old budgets its repair had no reason to work on these
paths.
A split that leaves the partition less than its measured use is a fault.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - top, worst copy
     - partition
     - budget, max
     - budget, min
   * - sample inputs
     - ``in_i``, ``in_q``, ``in_valid``, ``in_page``
     - 401.8 ps (``u_channel5``)
     - 278.8 ps
     - 430 ps
     - 0
   * - sample outputs
     - ``out_i``, ``out_q``, ``out_valid``
     - 293.8 ps (``u_channel7``)
     - 170.0 ps
     - 370 ps
     - 0
   * - reset
     - ``rst_n``
     - 308.1 ps (``u_channel1``)
     - 424.0 ps
     - 340 ps
     - 0
   * - channel enable
     - ``chan_enable``
     - 361.8 ps (``u_channel3``, rebuild)
     - 405.6 ps
     - 375 ps
     - 0
   * - channel number
     - ``chan_id``
     - tied in the top
     - 421.4 ps
     - 350 ps
     - 0
   * - dropped write
     - ``write_dropped``
     - 478.6 ps (``u_channel6``)
     - 229.9 ps
     - 520 ps
     - 0
   * - scan inputs
     - ``scan_in``
     - 599.9 ps (``u_channel6``)
     - 151.8 ps
     - 630 ps
     - 40 ps
   * - scan outputs
     - ``scan_out``
     - 562.5 ps (``u_channel7``)
     - 205.1 ps
     - 575 ps
     - 0
   * - link inputs
     - ``link_in``
     - 337.3 ps (``u_channel6``)
     - 266.5 ps
     - 500 ps
     - 0
   * - link outputs
     - ``link_out``
     - 406.6 ps (``u_channel2``)
     - 251.0 ps
     - 500 ps
     - 0

The partition's use of the controls is large because their first
register is the clock gate of the datapath, which sits near the root of
the partition's tree, about 220 ps ahead of the mean, and whose enable
takes 74 ps of setup.
A link hop's top part holds the other partition's own use, so the hop's
top share proper is what is left of 789.8 ps after both partitions' use:
210 ps at the budgets above, of which the longest hop (2 to 4) took
142.5 ps in release-1.0.

The partition's timing views hold the top to the input budgets in its own
sign-off (see the first item below),
which reads the top's part about 16 ps worse than the budget report does,
since it puts the on-chip variation of the top's clock paths at both ends
on the path (measured on release-1.0: ``scan_in[1]`` of ``u_channel6``
read -0.8 ps against views at a 615-ps budget, where the report left it
15.1 ps).
Where the two figures leave less than 40 ps, the spare is split with the
larger share on the top's side:

- ``chan_enable`` (361.8 + 405.6 = 767.4 ps): 13.2 ps for the top,
  9.2 ps for the partition;
- ``scan_in`` (599.9 + 151.8 = 751.7 ps): 30.1 ps for the top, whose
  chains are held and cannot be repaired, and 8.0 ps for the partition;
- ``scan_out`` (562.5 + 205.1 = 767.6 ps): 12.5 ps for the top and
  9.7 ps for the partition.

The partition's own repair and sign-off hold its side to those budgets.
The top is changed so that its margin does not rest on the measured
figure alone:

- The partition's timing views carry the input budgets.
  Each input's setup arc is raised to what its maximum input delay leaves
  the partition, and its hold arc to its minimum input delay, both after
  the views' own mean arrival, so that the top's repair and sign-off hold
  every copy to the budgets.
  At the old views the top saw about 384 ps of room on ``chan_enable``
  against the 350-ps budget, and its repair re-spent the room that the
  earlier clock had given (a gate on the path went from SLVT to RVT in
  the first probe).
  The outputs keep their own delays, since one table serves the late and
  the early arrival, and raising it would hide hold misses behind them.
- The scan-out chains from the back row ran 123 um down the west strip
  from the row's corner to the port buffer without a repeater, because
  the chain's repeaters were stepped from the start and a run shorter
  than 1.33 steps got none.
  Repeaters now stand evenly, no piece longer than 110 um, and the port
  buffer of each scan output is a repeater cell (the stock BUFx2 took
  109 ps into the port's load on ``scan_out[15]``).

Moving the top's registers earlier was tried and dropped.
Counting the partitions' insertion from their clock pin, without the port
driver that their own timing puts ahead of it, moved the top's registers
25 ps earlier at SS and 14 ps at FF, but flat timing of release-1.0 had
the top's stations only about 5 ps after the copies' mean at SS and 18 ps
ahead of it at FF.
The driver's delay in the insertion report makes up for the tree
stage's estimate of the taps, which lies above the extracted wires by
about as much, so the top would have ended about 20 ps early at SS and
32 ps at FF.

Every input may change from the mean clock arrival on (a minimum input
delay of 0), except the scan inputs.
With a minimum of 0 the partition put about 120 ps (at SS) of hold
buffers behind each scan input, and the chains into the far partitions,
which start from the top's 325-ps port budget on the west edge, missed
setup by 45.9 ps at sign-off (make-signoff-2).
So the partition takes its scan inputs at least 40 ps after the mean
clock arrival, in both modes, and carries no hold delay of its own there.
Its own hold slack behind them is then 37 ps at FF (77.1 ps at the
earlier minimum of 100 ps, in the partition's sign-off of release-1.0).
The earlier minimum of 100 ps was never held by the top: in release-1.0
the chain into ``u_channel1`` delivered its scan input 6.5 ps after the
mean at FF, since the top's hold repair padded the chains only to the
partition's own need.

The views' hold arcs (above) hold the top to these minimums, and the
budget report checks them again in flat timing at FF.
In release-1.0 the front row's sample inputs came 1.0 ps after the mean
at FF and the reset 5.2 ps after it, so the top's hold repair now pads
them by up to about 10 ps, its own hold uncertainty.
In release-1.1-run-1 the top met those arcs by 4.9 ps at global route and
missed them by 16.5 ps on the extracted wires (10.8 ps at sign-off, on
the scan inputs of ``u_channel3`` and the front row's sample inputs).
The top's hold repair therefore adds 20 ps of hold uncertainty at the
partitions' clock pins, for its own use only; sign-off keeps the SDC's.
The chains into the near partitions get up to about 45 ps more at FF on
their last net (about 110 ps at SS), within the setup room that those
chains have (their top part was 446 to 500 ps at SS, against 630).

The partition's own timing takes every input behind the port driver
(16 ps at SS).
Its timing views are written at the slowest edge that the top may
deliver, and give each input that edge as its slew limit, so that the top
buffers every long wire into a partition and no view reads an input path
faster than it can be.

- Data and control inputs: 150 ps.
  The back row's south pins are the slowest, since their wires cross the
  front row on M6 and M7 with no room for a repeater: up to 169 ps at SS
  in top-route-9, with drivers sized for the library's 320 ps.
  A 60-ps limit on the controls made the top's repair scatter buffers over
  the partitions for the back row's ``chan_enable``, and global route then
  read -402.6 ps (make-signoff-2).
- Clock and scan enable: no limit.

The 150-ps edge moves each data input's setup value in the views by about
40 ps against the driver's edge (partition-probe-1).
Timing the partition itself at those edges was tried and dropped: with a
slow edge on the controls, the clock-tree stage's hold repair found no
setup room near their roots and ran out of buffers, and a slow driver on
the data inputs that the sign-off rules accept (one per edge, no stronger
than the specification's) cost the link hop 78 ps inside the partition.

Revisions
---------

Revision 1 of ``dpd_top`` is what make builds from the RTL, and releases
1.0 and 1.1 are revision 1.
Later functional changes are made as ECOs on revision 1's routed top, so
the frozen RTL, scripts and databases stay as they are and make still
builds them.
Each ECO keeps its RTL, model and testbench changes as patches that make
applies to a copy, and has a sign-off configuration of its own with the
same limits.
The partition ``dpd_channel`` is the same in every revision.

Revision 2 (ECO 1)
~~~~~~~~~~~~~~~~~~

A power amplifier whose channel carries no valid samples must be muted,
so ``pa_mute[n]`` is also high while channel n is not running: off,
starting, draining, and from a main reset until the channel runs again.
``alarm`` still follows the trips alone, and ``ID`` reads 0x53440002.
The interface gives the bounds, section "PA mute and alarm".
Everything else, the ports and the south-edge pin order among them, is
unchanged.

Logic:

- Each channel's peak monitor gets a main-domain flip-flop,
  ``mute_request``, set by the channel's reset copy and otherwise loaded
  with ``tripped | ~running``.
  A synchronizer's first stage must see one flip-flop of the source
  domain and no logic, hence the extra register and its ``clk`` cycle.
  It is a clock-domain crossing like the trip, so the constraints' list of
  main-domain launch registers gains it, in a patch of the ECO's own copy
  of the SDC.
- The existing ``pa_mute`` synchronizer (``u_mute_sync``, two ``reg_clk``
  stages) takes ``mute_request`` in place of the trip.
  Its second stage keeps driving the ``pa_mute`` pins, so the output path
  and its cells and wires stay.
- A new two-stage synchronizer, ``u_trip_sync``, takes the trips, and
  ``alarm`` is the OR of its outputs.
  It sits beside the old one, fed from the trip wires that reach the west
  strip today.
- ``ID`` bits 1:0 change from 01 to 10.

Netlist difference, from synthesis of both revisions at the same settings:
24 new flip-flops (8 ``mute_request`` on ``clk``, 16 in ``u_trip_sync`` on
``reg_clk``), the next-state logic of each ``mute_request`` (three gates
in the patched synthesis, one 4-input OR of the four flip-flop outputs
that it reads in the ECO), an inverter that drives each ``mute_request``
to its synchronizer, one inverter between the stages of each new
synchronizer, and gates that correct ``response_rdata[1:0]`` while ``ID``
is read.
ABC maps much of the rest of the patched netlist differently, so only the
new registers' names are taken from it; equivalence with it is proved at
sign-off.
Rewired pins: the first stages of ``u_mute_sync``, the inputs of the
``alarm`` gates, and the data inputs of ``response_rdata[1:0]``.
No cell is left without a load.

ECO plan, as a scripted stage on revision 1's final routed database, the
one that revision 1's sign-off judges:

- Start: ``9_final.odb`` of the top, with the netlist of the patched
  synthesis for the new cells' names.
- Cells: each new cell is created by query on the start database, named as
  the patched synthesis names its register, and joined to the nets that
  the netlist difference names.
- Placement: in free sites (filler cells under them removed) next to the
  cells they connect to.
  The ``mute_request`` flip-flop, its gate and its driver stand beside the
  channel's ``state`` flip-flops in the south strip (x 75 to 131 um), which
  the trip and reset wires of every channel already pass.
  Its inputs are taken from those wires there, and its crossing to the
  west strip is about 110 um long, like the trip wires' last hop today.
  Beside the trip flip-flop, the crossing would have run up to 324 um with
  no repeater.
  The new synchronizer stands beside the old one, and the ``ID`` gates
  beside ``response_rdata[1:0]``.
  Each new cell takes the free span of a row nearest its target, within
  12 um, on which no kept M2 wire or M1 via lies, so that its pins keep
  their access; no start cell moves.
  The fill is placed again by the filler placer, which names each filler
  by its row and site, so every gap that no new cell reaches gets back
  exactly the fill that it had.
- Clock: each new flip-flop hangs on the nearest leaf net of the top's own
  tree of its clock, never behind a clock gate.
  The clock slew at TT on each leaf that gains a sink is reported against
  the 60-ps limit.
- Scan: each new flip-flop joins chain 16 (``clk``) or 17 (``reg_clk``)
  between the two neighbours where it adds the least wire, never at a
  chain's end.
  Chain 16 grows from 2,090 to 2,098 flip-flops and chain 17 from 104 to
  120.
- Routing: only the changed nets, those that are new or gained or lost a
  pin, lose their wires and are routed again on the top's layers (M2 to
  M7); every other net keeps its wires, and nothing inside a partition
  changes.
  A detailed route of the routed top takes every net again from its
  guides (top-probe-5), so the changed nets are routed in a scratch copy
  read from the DEF, in which every other net is a special net with its
  exact shapes, and their wiring is then added to the ECO database.
  The held shapes are special boxes of shape type COREWIRE: the router
  reads a box of type NONE as a path whose ends reach half a width past
  the rectangle, and then kept its line ends clear of ends that are not
  there (eco1-probe-1: 43 corner-spacing and end-of-line faults after
  the first round).
  The router's rule check then runs around the routed nets on the
  spliced layout, and the nets of each fault that touches a routed net
  or a new cell are routed again the same way, in rounds.
  The router in the scratch copy does not see those faults, so each
  fault's window on M4 or above, and on M3 the box of a net's fault with
  itself, is an obstruction there in every later round, and from the
  third round the kept nets beside a fault go round too.
- Timing: the Vt swaps of the base top's ECO stage, with the ECO's
  constraints, on the routed ECO database (no cell moves and no wire
  changes), then extraction and both corners in both modes.
- The ``[frozen]`` table of the ECO's sign-off keeps ports, pins, pin
  order, outline and placement, and the clock tree except the new
  flip-flops.
