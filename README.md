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

<img src="runs/images/top-route-6.png" width="360" alt="dpd_top after routing">

The design is **not signed off**.
The RTL is frozen (see the specification, section RTL freeze).
Both levels are routed to GDS with their ECO stage.
The partition routes clean and its whole sign-off run gives SIGNOFF PASS
(partition-route-7, built by `make signoff` from a clean checkout).
The top, built on that partition's views, routes clean and meets setup,
hold and slew in sign-off (top-route-6); its whole sign-off run passes 26 checks,
DRC and LVS among them, and fails on one clock pin's slew at TT and on the
static drop of one supply rail in the south strip. The next top
(top-route-7) mends the drop (1.16%) but not the clock slew, which moved
to another far leaf, and its sink change broke hold at two flip-flops.
Flat timing across both levels meets every path class but one scan output
budget, -4.6 ps (flat-timing-3).
Every miss stands in `signoff/pending` with its figure.

## Targets

Figures come from the runs named in `runs/`, each built from the commit
that its record names; top-route-6 is the last top with a whole sign-off
run, and top-route-7 the last routed top, with the strip straps' fix. Sign-off and flat figures are on extracted wires.

| target | limit | measured | run |
|---|---|---|---|
| latency, pin to pin, equal on every channel | at most 26 cycles | 20 cycles | bench `workload`, `make check-latency` |
| throughput | 1 sample a cycle a channel | 1.0 | bench `workload` |
| RTL coverage | 90% of lines and branches | 99.5% lines, 99.4% branches, one line excluded with its reason | `signoff --only coverage` (in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (28 and 18 with `--seed 2`) | `signoff --only mutants` |
| setup at SS, flat | slack 0 | -4.6 ps on the `scan_out[15]` output budget in the functional mode; every other class met (+2.2 ps inside each partition, +24.0 ps station to partition) | flat-timing-3 |
| hold at SS and FF, flat | slack 0 | met: +1.5 ps at SS (a south input), +0.2 ps at FF (a scan input in the top) | flat-timing-3 |
| partition setup / hold, sign-off | slack 0 | +0.82 ps / +1.6 ps | partition-route-7 |
| top setup / hold, sign-off on the partition's views | slack 0 | +14.5 ps / +0.2 ps | top-route-6 |
| H-tree tap spread | 15 ps at SS and FF | 1.4 ps at SS, 1.0 ps at FF | top-route-6, `make check-htree` |
| insertion / skew, flat | 590 ps / 100 ps | 505.7 / 94.4 ps at SS, 311.8 / 54.2 ps at FF | flat-timing-3, `make check-clock-tree` |
| hold buffers | under 8% of cell area | partition 3.42%, top 6.08% | `make check-cells` on partition-route-7 and top-route-6 |
| SLVT share | at most 35% | partition 18.31%, top 9.64% | `make check-cells` on the same |
| static IR drop | 2% top, 1% partition | partition 0.644% (4.5 mV); top VDD 1.40%, VSS 6.12% on one rail of the south strip (top-route-6), then 1.29% and 1.16% (top-route-7) | partition-route-7, top-route-6, top-route-7 |
| partition power at the workload | | 14.15 mW, 5.7 mW of it in the register files | partition-route-7 |
| partition outline, frozen | 52% utilization | 87.048 x 129.600 um, 51.67% at floorplan, 56.26% routed | partition-cts-1, partition-route-7 |
| die outline, frozen | 1.25:1 | 391.176 x 314.280 um (1.245:1) | top-cts-1 |
| channels between partitions | at most 12 um | 11.88 um between columns; rows abut | floorplan check on both routed levels |
| scan chains | 18 at the die, every flop on a chain | 2,691 and 2,690 flops in each partition, 2,060 and 104 in the top, all shifting | `make check-scan` on the routed netlists |
| control outputs after reset | never unknown | none unknown, every channel disabled and enabled | `make check-four-state` |
| routing, DRC, LVS | clean | partition clean (0 router violations, DRC and LVS pass); top: 0 router violations, LVS pass, DRC pass (256 of 1,280 windows) | partition-route-7, top-route-6 |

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

`.ci/run` installs what is missing and calls `make -j 3 ci`, which took 13 minutes on a clean checkout alone and 21 minutes beside layout runs (commit "Record top-route-6").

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
- The partition's macro-grid vias now land on M4 three minimum widths tall
  (0.072 um; four, 0.096 um, broke M4.W.3 700 times at the top in
  top-route-2), and the H-tree takes three widths on M6 (double width broke
  M6.W.3 at its jogs). The top's DRC passes on 256 of its 1,280 windows (top-route-6).
- The partitions' timing views give one clock-to-output arc, the late one,
  for early paths too, so the top's own timing and sign-off read hold from
  a partition output 32 to 51 ps better than flat timing (flat-timing-2).
  The top's hold repair therefore derates the partitions' arcs to 0.80 for
  early paths, and gives 10 ps more hold uncertainty to the 265 flip-flops
  behind the south inputs, whose hold the routed wires cut by about 15 ps
  (top-route-3); neither is in the sign-off constraints. Flat timing is
  the check of both (flat-timing-3 meets hold everywhere).
- The top's south strip had one supply rail, VSS at y = 52.92 um, that met
  the strip straps only in the channels: sign-off read 6.12% of drop at
  its east end once repair had filled that row (top-route-6). The straps
  now stop 0.81 um from a partition instead of 1.08, and the drop is 1.16%
  on VSS and 1.29% on VDD (top-route-7, sign-off's ir check alone).
- The top's clock tree builder now and then hangs one flip-flop on a leaf
  far away: `response_rdata[15]` 69 um away with 65.9 ps of slew at TT
  against 60 (top-route-6), then `g_channel[3].u_peak_monitor.threshold[0]`
  104 um away with 75.8 ps (top-route-7); the first was the latest
  flip-flop of the flat tree (skew 94.4 ps at SS against 100). Moving the
  halo band's flip-flops to the west tree mended the first but moved two
  channel flip-flops that then missed hold by 13 ps; the flow now moves
  only those west of the partitions (not yet routed). Leaf wires are not
  yet bounded: on the clock-tree stage run alone with that rule, the far
  south-tree sink is gone but the west tree's own leaf 6 reaches 64.8 um
  to `link_source[31]`.
- Partition output pins of a link hop can lie on the far sides of both
  partitions of a mirrored column: `link_channel2[4]` runs 186 um from
  `u_channel2` to `u_channel4` over both partitions, where no repeater may
  stand. The 50% slew margin buffers such nets in the channel between them
  (no slew miss in top-route-6), but the pin sides were not chosen for it.
- Flat setup misses by 4.6 ps on the functional mode's output budget of
  `scan_out[15]`, which `u_channel7`'s last chain flip-flop drives across
  the die to the west edge (flat-timing-3); the top's sign-off on the views
  meets it.
- The ECO changes Vt flavours only, so it moves no cell and routes nothing
  again; it cannot size a cell or add a buffer. OpenROAD's resizer stopped
  on the routed database when it could (RSZ-0074, then a crash in its
  unbuffer move, partition-route-3).
- The ECO session's own timing after many swaps is not trusted: one test
  read -437.8 ps where a fresh session read -2.5 ps on the written
  database, so the final stage times the result afresh.
- The flat runs leave 384 drivers without parasitics, which we have not
  examined.
- The four-state simulation's clock-gate model passes an unknown enable as
  a clock edge, so it is weaker for an unknown gate enable than for a
  closed gate, and the top's scan shift runs in two-state Verilator with two
  random start states instead of from all-X.
- `make signoff` has not yet run end to end. From a clean checkout it built
  the partition and its views, signed the partition off (SIGNOFF PASS,
  partition-route-7) and built the top; then the top's clock-tree stamp,
  which found the partition's insertion report by wildcard when make
  started, had changed, and the top was being built again when we stopped
  the run. The report is now a named prerequisite. The top of that build
  matched top-route-3 figure for figure; top-route-6 was built with
  `make top-gds` on a copy of that partition.
- A sample already in the output stations when `rst_n` falls can leave
  unmuted in the reset's first cycles, because the trip clears before the
  stations flush. The specification does not order the two yet.
The testbench, the reference model and the specification are in `tb/`,
`model/` and `doc/`; the runs and their records are in `runs/`.
