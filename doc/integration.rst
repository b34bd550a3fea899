Sungazer-DPD integration notes
==============================

Sungazer-DPD is the eight-channel predistortion actuator that sits beside
the digital front-end tile.
Every sample bus, its valid, the frame strobe and the main clock cross
the block's south edge, which faces the tile.
The register port, the resets, ``pa_mute``, ``alarm`` and the scan ports
are on the west edge.
The block is ``dpd_top`` with eight placed copies of the hardened
partition ``dpd_channel``, on ASAP7 at 1228.8 MHz.

Hand-over
---------

Make is to build every item below from a clean checkout.
Today ``make signoff`` builds both levels to GDS with their netlists and
parasitics, the partition's abstract and timing views, the H-tree's tap
report and the flat timing report. No target writes the top's own
abstract and timing model yet.

.. list-table::
   :header-rows: 1

   * - item
     - content
   * - block GDS
     - ``dpd_top`` with the eight partitions in place
   * - abstract and timing model
     - LEF of ``dpd_top``, and Liberty at SS and at FF, each written
       with one corner loaded
   * - netlist, parasitics, constraints
     - gate netlist, SPEF for each corner, SDC for the ``func`` and
       ``shift`` modes
   * - partition GDS
     - ``dpd_channel``, with its port budgets
   * - pin order
     - the south-edge pins, west to east
   * - H-tree
     - the script that builds it, and its tap report with the tap delays
       and the tap-to-tap spread at SS and FF
   * - flat timing report
     - both levels with extracted parasitics, setup at SS and hold at SS
       and FF

South-edge pin order
--------------------

The pins follow the front-end tile's order, west to east, with bit 0
westmost within each bus:
``ch0_in_i``, ``ch0_in_q``, ``ch0_in_valid``, ``ch0_out_i``,
``ch0_out_q``, ``ch0_out_valid``, then channel 1, through channel 7.
``frame_strobe`` and ``clk`` stand between channel 3 and channel 4.
The block holds this order unchanged in every release, and each
channel's pins lie under its own column of partitions.

Clock
-----

The input and output delays of the south edge (325 ps) count from the
mean clock arrival at the block's own ``clk`` registers (the south-edge
station registers and the rest of the top's flip-flops, balanced
together), not from the clock pin.
The front-end tile balances its registers that face the block to that
mean arrival.
From the ``clk`` pin on extracted wires it is 449.7 ps at SS and
264.8 ps at FF in top-route-8 (its final stage's report); a later run
that moves it changes this figure.

``reg_clk`` runs at 250 MHz, asynchronous to ``clk``, and every crossing
between the two is inside the block.

Resets
------

Both resets are low active and may be asserted at any time.
Each is synchronized inside the block in its own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it resets
   * - ``rst_n``
     - 16 ``clk`` cycles
     - channel enables, pages, the link, peak monitors and alarms,
       keeping thresholds and coefficients
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port only

A reset of one domain alone leaves the other running.
Its effect on a request in progress is given in the specification,
section Resets.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it sees ``reg_ack`` at a rising edge
of ``reg_clk``.
``reg_ack`` is high for one cycle per request, with ``reg_rdata`` and
``reg_error`` valid in that cycle.
Requests may follow back to back and are carried out in order.
The whole handshake, including requests cut by a reset, is in the
interface specification, section Register handshake.
The port, ``pa_mute`` and ``alarm`` have 1.8 ns of input and output
delay on ``reg_clk``.

Scan
----

The block has 18 full-scan chains, shifted at 200 MHz on both clocks
with ``scan_enable`` high.
The clock gates' test enables are on ``scan_enable``.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
   * - 2n and 2n+1 (n = 0 to 7)
     - partition of channel n
   * - 16
     - top, ``clk`` domain
   * - 17
     - top, ``reg_clk`` domain

Power feed
----------

The block has one supply and one ground.
They enter from a bump array on the top's M8 and M9 grid, and via stacks
carry them down to the partitions' M5 straps.
The static drop is within 3%, shared as 2% in the top and 1% in each
partition.
The bump positions are those of the block GDS and its abstract.

Status
------

The design is not signed off.
Every figure in the hand-off comes from a run listed in runs/, and each
target still missed stands in the sign-off pending list with its figure.
