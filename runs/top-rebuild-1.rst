top-rebuild-1: where two builds of the same top part
=====================================================

A clean ``make signoff`` at 2316f62 gave a top different from
release-1.0's, on the same flow and a partition that came out the same:
top sign-off setup +25.2 ps against +39.2 ps on the same path
(``g_channel[3].u_control.state[1]`` to ``u_channel3/chan_enable``), and
the flat station-to-partition setup 32.2 ps against 40.9 ps.

We rebuilt the top's stages from release-1.0's own databases, each with
the flow of 2316f62, and compared each stage's written database with
release-1.0's: the DEF written from it (``write_def``), the guides that
global route stores in it, and the order of its nets (``getNets`` and
their ids).

Runs
----

- Stages 1 to 4 (synthesis to grid) in a clone with release-1.0's
  partition folder copied in, 10 threads.
- Placement, clock tree and global route from release-1.0's
  ``4_pdn.odb``, twice side by side with 6 threads (``a`` and ``b``).
- Detailed route from ``a``'s ``7_global_route.odb``, 10 threads.
- Detailed route from release-1.0's own ``7_global_route.odb``,
  10 threads (``r``).
- After the fix below, placement twice from release-1.0's ``4_pdn.odb``,
  4 threads each (``q1`` and ``q2``).

Results
-------

::

   stage            DEF            database and net order
   1_synth .. 4_pdn identical      4_pdn.odb byte-identical (also in an earlier probe build)
   5_place          identical      nets in another order: id 2477 is net6044 in a, net6043 in release-1.0
   6_cts            identical      same net order difference
   7_global_route   identical      guides identical net by net, net order differs
   8_route (a)      differs        first at line 138968 of the DEF, 264,518 lines differ
   8_route (r)      identical      from release-1.0's own 7_global_route.odb
   5_place (q1, q2) identical      byte-identical databases (md5 43ac747f...)

Two placements from one database differed in their databases, though
not in their DEF (``a`` and ``b``: md5 ea9b5502... and 3e81c567...).

Cause
-----

The placement stage takes the buffers that placement and the port
buffers left on each scan net off and destroys the nets between them.
It destroyed those nets in the order of ``lsort -unique`` over their
handles, which OpenROAD's Tcl gives as strings of their addresses, so
the order changed with the memory layout of each run. The database
hands a freed net's id to the next net created, so every net that the
stage and the later stages created took ids in another order. The
layout is the same up to global route, but the detailed router's result
follows the nets' order, and it routed them differently: the first differing
checkpoint is ``5_place.odb``, and the first differing layout is
``8_route``.

Detailed routing itself repeats: from the same database at the same
thread count (``r``), it gave release-1.0's routed layout exactly.

Fix
---

The placement stage destroys those nets in the order it found them
(commit "Top placement: nets freed by the scan chains are destroyed in
the order found ..."). Two placements from one database then came out
byte-identical (``q1``, ``q2``). No other step of the top's flow sorts
handles or walks a Tcl array.

What was not checked
--------------------

Two whole clean builds of the fixed flow were not compared; the release
run of 1.1 is one. The partition's flow was not studied; its builds
came out the same in both clean runs. Runs at different thread counts
were not compared beyond global route, where 6 and 10 threads gave the
same DEF.
