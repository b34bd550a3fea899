partition-probe-1: the partition's input edge and its clock-tree hold repair
============================================================================

The partition's data inputs were given a 150-ps late edge
(``set_input_transition -max``) so that its timing views could set that
edge as the inputs' slew limit for the top.
The first partition build with it (pass13, commit "Partition inputs:
timed with a 150-ps late edge ...", 8 threads) stopped in the clock-tree
stage: hold repair ran out of buffers.

::

   [INFO RSZ-0046] Found 1564 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2181 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

We then ran the clock-tree stage alone on that build's placed database
with three variants of the boundary constraints (4 threads each).
The slack before repair is the same in every case (setup -73.35 ps,
hold -85.88 ps at SS, partition-route-8 alike).

.. list-table::
   :header-rows: 1

   * - late edge at the inputs
     - hold buffers
     - result
   * - port driver everywhere (partition-route-8)
     - 239
     - stage passed, hold -16.77 ps left for later stages
   * - 150 ps on every input but the clock
     - 2,181
     - RSZ-0060
   * - 150 ps, scan enable on the port driver
     - 2,181
     - RSZ-0060
   * - 150 ps on data inputs, 60 ps on ``rst_n``, ``chan_enable``, ``chan_id``
     - 2,181
     - RSZ-0060
   * - 150 ps on data inputs, controls on the port driver
     - 12
     - stage passed, hold -25.55 ps left for later stages

The controls fan out to most of the partition's flip-flops.
With a slower late edge their setup room near the root is gone, so hold
repair can no longer delay them there and buffers each endpoint instead.
The controls therefore keep the port driver's edge for late paths, and the
views give them a 60-ps limit, which the top meets with copies beside the
pins.
Up to that limit the views read the controls' setup up to 15 ps
optimistically (``chan_enable`` into the output registers: +18.7 ps at
the driver's 16-ps edge, +4.2 ps at 60 ps, on partition-route-8's
database), which flat timing covers.

The 150-ps edge on the data inputs moves their setup values in the SS
view by about 40 ps (partition-route-8's database):

::

   input          setup at the driver's edge   setup at 150 ps
   in_i[0]        -98.4 / -90.8                -60.1 / -51.4
   in_page[0]     -80.5 / -61.6                -41.8 / -21.9
   link_in[0]     -76.8 / -55.6                -38.2 / -15.9
   scan_in[1]     -97.7 / -89.5                -59.1 / -49.8
   rst_n          108.3 / 118.4                (driver kept)

Sign-off's constraint check then refused the late edge in any form: it
wants a driving cell on every input for both edges, no stronger than the
specification's (a continuous-integration run stopped on "no
set_driving_cell for both edges, min and max" for 113 inputs).
A weak driver that gives about 150 ps (INVxp33 behind a 550-ps edge) adds
its own delay, and cost the link hop 78 ps inside the partition (+40.9 to
-36.9 ps on partition-route-8's database).
The partition's own timing therefore keeps the port driver on every input,
and only its timing views are written at 150 ps on the data inputs and
60 ps on the controls, with those as the inputs' limits. The partition's
layout is then that of partition-route-8's flow.

Not run: the rest of the partition flow on the variants.
