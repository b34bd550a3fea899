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
| RTL coverage | 90% of lines and branches | 99.5% lines, 99.4% branches, one line excluded with its reason | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (28 and 18 with `--seed 2`) | `signoff --only mutants` |
| partition placed WNS at SS (step toward setup) | at most 41 ps short | -40.5 ps, TNS -194.9 ps | partition-place-2 |
| top placed WNS at SS, own paths | at most 41 ps short | +54.3 ps, TNS 0 | top-place-3 |
| partition utilization | 52% | 51.85% at floorplan, 55.67% after repair | partition-place-2 |
| partition cells | about 30,000 | 32,203 after synthesis (TAPS 2) | partition-place-2 |
| top cells | about 12,000 | 11,800 after repair | top-place-3 |
| SLVT share | at most 35% | 18.6% partition, 15.3% top | partition-place-2, top-place-3 |
| die outline | 1.25:1 | 385.992 x 309.960 um (1.245:1) | top-place-3 |
| channels between partitions | at most 12 um | 11.88 um between columns; rows abut | top-place-3, floorplan check |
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
| `make -j 3 ci` | the test command: function checks, coverage and mutants of both levels, the partition through global placement with its early sign-off, the top's netlist with its early sign-off, and the floorplan check with its bad case |
| `make channel` | the partition through placement, with its abstract and timing views |
| `make top` | the top through placement (needs the partition's views) |
| `make check-floorplan` | both levels held to the floorplan and scan targets |
| `signoff run signoff/dpd_top.toml` | sign-off of a level; `--only` for groups |

`.ci/run` installs what is missing and calls `make -j 3 ci`, which took 13 minutes on a clean checkout.

## Open items

Misses stand in `signoff/pending` with their figures.
Weaknesses that the checks show or that we found by reasoning:

- The partition's second write guard (a write to a page that a sample is
  still reading) is never reached from the top's pins, since the top refuses
  such writes first. It is excluded from coverage with that reason and is untested.
- Clearing the partition's valid pipeline when its clock restarts only shows
  at the pins with a main reset shorter than the specified 16 cycles, so the
  mutant that removes it survives.
- Mutant survivors of the second draw (`--seed 2`): stage-1 zeroing of
  invalid samples (zeroed again downstream), beat fields reloaded with valid
  low, and the command capture condition of the register logic.
- The partition's placed WNS of -40.5 ps sits at the edge of the 5% step;
  its worst path is the filter's sum of products in stage 13.
- A sample already in the output stations when `rst_n` falls can leave
  unmuted in the reset's first cycles, because the trip clears before the
  stations flush. The specification does not order the two yet.
The testbench, the reference model and the specification are in `tb/`,
`model/` and `doc/`; the runs and their records are in `runs/`.
