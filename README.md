# Sungazer-DPD

Sungazer-DPD is the eight-channel digital predistortion actuator of an 8T8R
transmitter, in ASAP7 at 1228.8 MHz.
Each channel takes one complex 16-bit sample a cycle, picks one of 32
magnitude regions against programmable thresholds, blends the region's
coefficient set toward the next one near the region's top, and applies a
complex two-tap filter with offset, 20 cycles from pin to pin.
The top level `dpd_top` holds eight copies of the hardened partition
`dpd_channel` (four 64x64 register files each, 32 in all), the register port
on its own clock, the coefficient write link, the page-swap sequencer, the
peak monitors with PA mute, and the pipeline stations on the south edge.

<img src="runs/images/dpd_top_place.png" width="360" alt="dpd_top after placement">

The design is **not signed off**.
Both levels are placed at full size; clock trees, routing, GDS and the
sign-off runs of timing, layout and decks are still to come.

## Targets

Figures come from commit `HEAD` of this branch and the runs named.
"Placed" figures are at SS with ideal clocks and estimated wires.

| target | limit | measured | run |
|---|---|---|---|
| latency, pin to pin, equal on every channel | at most 26 cycles | 20 cycles | bench `workload` |
| throughput | 1 sample a cycle a channel | 1.0 | bench `workload` |
| partition placed WNS at SS (step toward setup) | at most 41 ps short | -40.5 ps, TNS -194.9 ps | partition-place-2 |
| top placed WNS at SS, own paths | at most 41 ps short | +81.2 ps | top-place-1 |
| partition utilization | 52% | 51.85% at floorplan, 55.67% after repair | partition-place-2 |
| partition cells | about 30,000 | 32,203 after synthesis (TAPS 2) | partition-place-2 |
| top cells | about 12,000 | 11,793 after repair | top-place-1 |
| SLVT share | at most 35% | 18.6% partition, 15.3% top | partition-place-2, top-place-1 |
| die outline | 1.25:1 | 385.992 x 309.960 um (1.245:1) | top-place-1 |
| channels between partitions | at most 12 um | columns 12 um or less; rows abut | floorplan check |
| setup and hold, SS and FF, 5% OCV | slack 0 | not run | |
| H-tree tap spread | 15 ps | not built | |
| insertion / skew | 590 ps / 100 ps | not built | |
| hold buffers | under 8% of cell area | not run | |
| static IR drop | 2% top, 1% partition | not run | |
| DRC, LVS | clean | not run | |

## Build and test

The project needs the installed `signoff` command (the sign-off tool of this
machine), Yosys with `read_slang`, OpenROAD, Verilator and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` holds every result and is made afresh by make.

| command | what it does |
|---|---|
| `make -j 3 ci` | the test command: function checks and mutants of both levels, the partition through global placement with its early sign-off, the top's netlist with its early sign-off, and the floorplan check with its bad case |
| `make channel` | the partition through placement, with its abstract and timing views |
| `make top` | the top through placement (needs the partition's views) |
| `make check-floorplan` | both levels held to the floorplan and scan targets |
| `signoff run signoff/dpd_top.toml` | sign-off of a level; `--only` for groups |

`.ci/run` installs what is missing and calls `make ci`.

## Open items

Misses stand in `signoff/pending` with their figures.
The testbench, the reference model and the specification are in `tb/`,
`model/` and `doc/`; the runs and their records are in `runs/`.
