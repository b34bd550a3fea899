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

<img src="runs/images/top-route-2.png" width="360" alt="dpd_top after routing">

The design is **not signed off**.
The RTL is frozen (see the specification, section RTL freeze).
Both levels are routed to GDS with their ECO stage.
The partition routes clean, and its whole sign-off run is OPEN on setup
alone: -12.6 ps at SS on three accumulator endpoints (partition-route-5).
The top was placed, routed and repaired on that partition's views; it
routes to three violations, and its misses are station slews across the
front row and -1.4 ps of hold at FF (top-route-2). Its LVS short came from
the GDS merge and passes on the GDS streamed again; its DRC ran on the GDS
with that fault and has not yet run on the new one.
Every miss stands in `signoff/pending` with its figure.

## Targets

Figures come from commit `HEAD` of this branch and the runs named in
`runs/`. Sign-off and flat figures are on extracted wires.

| target | limit | measured | run |
|---|---|---|---|
| latency, pin to pin, equal on every channel | at most 26 cycles | 20 cycles | bench `workload`, `make check-latency` |
| throughput | 1 sample a cycle a channel | 1.0 | bench `workload` |
| RTL coverage | 90% of lines and branches | 99.5% lines, 99.4% branches, one line excluded with its reason | `signoff --only coverage` (in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (28 and 18 with `--seed 2`) | `signoff --only mutants` |
| setup at SS, flat | slack 0 | -1.6 ps station to partition, -12.6 ps inside each partition | flat-timing-2 |
| hold at SS and FF, flat | slack 0 | -10.2 ps at SS (partition output into the peak monitor), -1.4 ps at FF (a scan input in the top) | flat-timing-2 |
| partition setup / hold, sign-off | slack 0 | -12.6 ps / +2.0 ps | partition-route-5 |
| top setup / hold, sign-off on the partition's views | slack 0 | met / -1.4 ps at FF | top-route-2 |
| H-tree tap spread | 15 ps at SS and FF | 7.0 ps at SS and at FF | top-route-2, `make check-htree` |
| insertion / skew, flat | 590 ps / 100 ps | 492.7 / 79.5 ps at SS, 320.4 / 61.4 ps at FF | flat-timing-2, `make check-clock-tree` |
| hold buffers | under 8% of cell area | partition 3.38%, top 4.31% | `make check-cells` on both routed levels |
| SLVT share | at most 35% | partition 17.27%, top 10.30% | `make check-cells` |
| static IR drop | 2% top, 1% partition | partition 0.644% (4.5 mV), top 1.36% (9.5 mV) | partition-route-5, top-route-2 |
| partition power at the workload | | 14.1 mW, 5.7 mW of it in the register files | partition-route-5 |
| partition outline, frozen | 52% utilization | 87.048 x 129.600 um, 51.67% at floorplan, 56.1% routed | partition-cts-1, partition-route-5 |
| die outline, frozen | 1.25:1 | 391.176 x 314.280 um (1.245:1) | top-cts-1 |
| channels between partitions | at most 12 um | 11.88 um between columns; rows abut | floorplan check on both routed levels |
| scan chains | 18 at the die, every flop on a chain | 2,691 and 2,690 flops in each partition, 2,060 and 104 in the top, all shifting | `make check-scan` on the routed netlists |
| control outputs after reset | never unknown | none unknown, every channel disabled and enabled | `make check-four-state` |
| routing, DRC, LVS | clean | partition clean (0 router violations, DRC and LVS pass); top: 3 router violations, LVS pass, DRC open | partition-route-5, top-route-2 |

## Build and test

The project needs the installed `signoff` command (the sign-off tool of this
machine), Yosys with `read_slang`, OpenROAD, Verilator and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` holds every result and is made afresh by make.

| command | what it does |
|---|---|
| `make -j 3 ci` | the test command: function checks, coverage and mutants of both levels, the partition through global placement with its early sign-off, the top's netlist with its early sign-off, and the floorplan check with its bad case |
| `make channel-gds channel-abstract` | the partition to GDS through clock tree, routing, the ECO (Vt swaps chosen on extracted wires and made on the routed database) and extraction, with its abstract and one timing view per corner |
| `make top-gds` | the top to GDS with the H-tree and the same ECO (needs the partition's views and GDS) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each level, then the own checks below; fails at the end if any failed |
| `make check-floorplan-final check-htree check-clock-tree flat-timing check-cells check-latency check-scan check-four-state` | the own checks: floorplan and utilization, H-tree tap report, flat insertion and skew, flat timing across both levels at SS and FF in both modes, hold-buffer and SLVT shares, latency, scan shift through all 18 chains, four-state reset simulation |
| `make check-*-bad` | each own check on its bad input, which must fail |
| `signoff run signoff/dpd_top.toml` | sign-off of a level; `--only` for groups, `-D build=DIR` for another build root, `-D channel_report=FILE` for the partition's whole run that the top's decks rely on |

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
- The partition's setup misses by 12.6 ps on an accumulator carry chain that
  is SLVT throughout; setup read -0.35 ps after the clock tree and -42.8 ps
  at global route, where the flow repairs hold only (partition-route-5). The
  clock tree stage now repairs to 20 ps above zero: routed with it, the
  partition met setup (+2.21 ps at SS) and hold (+1.60 ps at FF) in the
  flow's final stage after two Vt swaps, and its whole sign-off run gives
  SIGNOFF PASS (partition-route-6). No top is built on it yet.
- The top's placement and global route now size drivers with a 30% slew
  margin for the station outputs into the back row; no run has that change
  yet.
- The top's DRC finds the partition's macro-grid vias (0.096-um M4 landings,
  an even multiple of the minimum width) and the H-tree's double-width M6
  jogs (M4.W.3, M6.W.3); the partition's own run drew windows that missed
  the first (top-route-2). The partition's power-grid stage now replaces
  those vias with ones whose M4 is 0.072 um tall (220 of them), and the
  H-tree takes three widths on M6; no routed run has either change yet.
- The ECO changes Vt flavours only, so it moves no cell and routes nothing
  again; it cannot size a cell or add a buffer. OpenROAD's resizer stopped
  on the routed database when it could (RSZ-0074, then a crash in its
  unbuffer move, partition-route-3).
- The ECO session's own timing after many swaps is not trusted: one test
  read -437.8 ps where a fresh session read -2.5 ps on the written
  database, so the final stage times the result afresh.
- Station outputs into the back-row partitions cross the front row with no
  repeater (none may stand on a partition) and break the 320-ps slew limit
  at 50 inverters (top-route-2).
- The top's router leaves three M5 spacing violations where its wires reach
  back-row pins at the edge that the rows share, against the front-row
  partition's obstruction (top-route-2).
- Flat hold at SS misses by 10.2 ps on a partition output into the peak
  monitor, which the top's own sign-off on the partition's views does not
  see (flat-timing-2).
- The flat runs leave 384 drivers without parasitics, which we have not
  examined.
- The four-state simulation's clock-gate model passes an unknown enable as
  a clock edge, so it is weaker for an unknown gate enable than for a
  closed gate, and the top's scan shift runs in two-state Verilator with two
  random start states instead of from all-X.
- `make signoff` has not run end to end; the routed results come from the
  make targets of each stage, run stage by stage (partition-route-5,
  top-route-2).
- A sample already in the output stations when `rst_n` falls can leave
  unmuted in the reset's first cycles, because the trip clears before the
  stations flush. The specification does not order the two yet.
The testbench, the reference model and the specification are in `tb/`,
`model/` and `doc/`; the runs and their records are in `runs/`.
