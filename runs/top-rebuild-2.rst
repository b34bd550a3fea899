top-rebuild-2: a second build of release 1.1's stages
======================================================

The release run of 1.1 (3d4dcf3) built the top once. The ECO of revision
2 starts from the base top's final database that make rebuilds, so we
built both levels a second time, at f18ed3b with 10 threads as the
release run did, in a fresh clone whose build folder held only release
1.1's partition folder and platform copies.

Between the two commits the flow changed in comments (``flow/channel/cts.tcl``,
``flow/top/settings.tcl``, ``flow/top/corners.tcl``, ``flow/top/global_route.tcl``,
so make ran those stages again) and in one function: the top's ECO may
swap the flavour of held cells (commit 5aca6c7).
The partition ran again from its clock tree stage and the top from
synthesis.

Results, md5 of each stage's database against release 1.1's:

::

   level      stage            release 1.1     second build    same
   dpd_channel 7_cts           e4087185bcd9    e4087185bcd9    yes
   dpd_channel 8_global_route  77ce8f63b46d    77ce8f63b46d    yes
   dpd_channel 9_route         d007861cbcbb    d007861cbcbb    yes
   dpd_channel 10_final        cd1363804d58    cd1363804d58    yes
   dpd_channel views           LEF, SS and FF Liberty           yes
   dpd_top    1_synth.v        db76e1bdd660    db76e1bdd660    yes
   dpd_top    5_place          2428b40c96d0    2428b40c96d0    yes
   dpd_top    6_cts            12ec32b27ace    12ec32b27ace    yes
   dpd_top    7_global_route   bd0df96d727f    bd0df96d727f    yes
   dpd_top    8_route          4ec316d60a12    4ec316d60a12    yes
   dpd_top    8_eco            c1c70f943802    4a658d5c32e0    no: the swaps on held cells
   dpd_top    9_final          182e2086fdc2    81c7e8cb3f5c    no: follows 8_eco

The partition's GDS differs only in the time stamps that the writer puts
in each library and cell record; with those left out, all 4,869,149
records are equal.

So a build of the same stage inputs at the same thread count repeats the
top through detailed routing, and the first stage that differs is the one
whose script changed. The release run of 1.2 is to be compared with this
build's ``9_final.odb``, if the base's stage inputs do not change before it.
