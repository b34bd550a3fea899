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

<img src="runs/images/make-signoff-2.png" width="360" alt="dpd_top after routing, make-signoff-2">

The design is **not signed off**.
The RTL is frozen (see the specification, section RTL freeze), with two
later changes: a flip-flop of its own for every partition's reset and page
pins, and the output stations cleared with the trip in reset.
`make signoff` built both levels from a clean checkout (make-signoff-2).
The partition signs off (SIGNOFF PASS, 29 checks).
The top routes clean and passes every sign-off check but one: setup in the
functional mode on the scan inputs into the far partitions, -45.9 ps at
sign-off and -39.8 ps flat, which stands in `signoff/pending`.
Flat timing meets every other class, and hold everywhere.
The flat clock check misses skew at SS (113.1 ps against 100) on the back
row's control copies; the placement that caused it is changed but not yet
routed.
Every miss stands in `signoff/pending` with its figure, and the figures
that pass through the register files rest on their typical-only view, so
they are estimates.
The south-edge pin order has been unchanged since commit 018663d ("Add the
flow through placement at both levels, the constraints and CI"); its
acceptance by the front-end tile's owner is outstanding.

## Targets

Figures come from the runs named in `runs/`, each built from the commit
that its record names; make-signoff-2 is the latest build of both levels,
with a whole sign-off run of each. Sign-off and flat figures are on
extracted wires.

| target | limit | measured | run |
|---|---|---|---|
| latency, pin to pin, equal on every channel | at most 26 cycles | 20 cycles | bench `workload`, `make check-latency` |
| throughput | 1 sample a cycle a channel | 1.0 | bench `workload` |
| RTL coverage | 90% of lines and branches | 99.5% lines, 99.4% branches, one line excluded with its reason; partition 100% with its own bench, no exclusion | `signoff --only coverage` (in CI), function-1 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (28 and 18 with `--seed 2`); partition 30 and 20 in both draws | `signoff --only mutants`, function-1 |
| setup at SS, flat | slack 0 | -39.8 ps on 8 scan inputs into the far partitions in the functional mode (`u_channel4/valid[10]` SI worst); +2.2 ps inside each partition, +4.0 ps on the link hops, +56.3 ps station to partition, +8.6 ps on the top outputs; shift mode +327.5 ps | make-signoff-2 |
| hold at SS and FF, flat | slack 0 | met: +11.7 ps at SS; +3.4 ps at FF inside each partition, +4.7 ps in the top, +21.1 ps station to partition | make-signoff-2 |
| partition setup / hold, sign-off | slack 0 | +0.81 ps / +3.4 ps, SIGNOFF PASS (29 checks) | make-signoff-2 |
| top setup / hold, sign-off on the partition's views | slack 0 | -45.9 ps on the scan inputs (pending), every other path met | make-signoff-2 |
| H-tree tap spread | 15 ps at SS and FF | 4.2 ps at SS, 3.0 ps at FF | make-signoff-2, `make check-htree` |
| insertion / skew, flat | 590 ps / 100 ps | 526.9 / 113.1 ps at SS (skew missed, back-row control copies), 342.9 / 93.4 ps at FF | make-signoff-2, `make check-clock-tree` |
| hold buffers | under 8% of cell area | partition 3.42%, top 5.31% | make-signoff-2, `make check-cells` |
| SLVT share | at most 35% | partition 18.31%, top 7.57% | make-signoff-2, `make check-cells` |
| static IR drop | 2% top, 1% partition | partition 0.644% (4.5 mV); top 1.52% (10.6 mV) | make-signoff-2 |
| power at the workload | | partition 14.15 mW, 5.7 mW of it in the register files; top 120.75 mW | make-signoff-2 |
| partition outline, frozen | 52% utilization | 87.048 x 129.600 um, 51.67% at floorplan, 56.26% routed | partition-cts-1, partition-route-7 |
| die outline, frozen | 1.25:1 | 391.176 x 314.280 um (1.245:1) | top-cts-1 |
| channels between partitions | at most 12 um | 11.88 um between columns; rows abut | floorplan check on both routed levels |
| scan chains | 18 at the die, every flop on a chain | 2,691 and 2,690 flops in each partition, 2,060 and 104 in the top, all shifting | `make check-scan` on the routed netlists |
| control outputs after reset | never unknown | none unknown, every channel disabled and enabled | `make check-four-state` |
| routing, DRC, LVS | clean | both levels: 0 router violations, routing, DRC and LVS pass (top DRC on 256 of 1,280 windows, partition on 36 of 117) | make-signoff-2 |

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

`.ci/run` installs each Debian package that it uses when its command is missing (Verilator and Icarus among them), stops with a message when one of the machine's own builds is missing (`signoff`, OpenROAD, or Yosys with `read_slang`), and calls `make -j 3 ci`, which took 13 minutes on a clean checkout alone (commit "Record top-route-6") and 17 minutes beside layout runs (commit "Revert the 100-ps slew limit ...").

## Open items

Misses stand in `signoff/pending` with their figures.
Weaknesses that the checks show or that we found by reasoning:

- The partition's second write guard (a write to a page that a sample is
  still reading) and the clearing of its valid pipeline when its clock
  restarts are never reached from the top's pins. The partition's own bench
  (`tb/dpd_channel_tb.sv`) tests both at the partition's pins, in the
  partition's coverage and mutants only, and the top's coverage still
  excludes the guard's line with that reason (function-1).
- Mutant survivors of the second draw (`--seed 2`) at the top, each judged
  equivalent or out of the top's reach in function-1: stage-1 zeroing of
  invalid samples (zeroed again downstream), beat fields reloaded with valid
  low, the command capture condition of the register logic (the request
  fields hold still while it differs), and the partition's write guard,
  which the partition's bench kills.
- The partition's macro-grid vias now land on M4 three minimum widths tall
  (0.072 um; four, 0.096 um, broke M4.W.3 700 times at the top in
  top-route-2), and the H-tree takes three widths on M6 (double width broke
  M6.W.3 at its jogs). The top's DRC passes on 256 of its 1,280 windows (top-route-6).
- The partitions' timing views give one clock-to-output arc, the late one,
  for early paths too, because `write_timing_model` takes late arrivals
  only, so the top's own timing and sign-off read hold from a partition
  output 32 to 51 ps better than flat timing (flat-timing-2). The top's
  hold repair therefore derates the partitions' arcs to 0.80 for early
  paths, and gives 10 ps more hold uncertainty to the 265 flip-flops
  behind the south inputs (top-route-3); neither is in the sign-off
  constraints. Flat timing is the check of both (the specification,
  section Clock tree; the integration notes, section Partition timing
  views).
- The top's clock tree is balanced at SS only, where setup binds; at FF
  the top's flip-flops stand about 27 ps before the partitions' mean, and
  flat skew was 72.0 ps at FF with station-to-partition hold met by
  8.5 ps (flat-timing-5). The specification, section Clock tree, gives the
  reasons and margins.
- Partition output pins of a link hop can lie on the far sides of both
  partitions of a mirrored column: `link_channel2[4]` runs 186 um from
  `u_channel2` to `u_channel4` over both partitions, where no repeater may
  stand. The 50% slew margin buffers such nets in the channel between them
  (no slew miss in top-route-6), but the pin sides were not chosen for it.
- The partitions' timing views are written at the slowest input edge that
  the top may deliver (150 ps on data and control inputs) and give
  it as each input's slew limit, while the partition's own timing keeps
  the port driver's 16-ps edge, as sign-off's constraint check requires a
  driving cell on both edges (partition-probe-1). The views' setup values
  are then about 40 ps slower than the partition's own on every data input.
- The scan ports' nets run up to 400 um from the west edge to the
  partitions' south pins in the functional mode's 325-ps budget. They get
  fixed repeater chains (top-probe-2), and still miss setup by 45.9 ps at
  sign-off and 39.8 ps flat on 8 inputs (make-signoff-2). The partition
  itself puts about 120 ps of hold buffers between its scan input pin and
  the chain's first flip-flop, which the views count into the inputs'
  setup; a minimum input delay on the partition's scan inputs that matches
  the top's chains is the next attempt.
- The back row's reset and page copies stood in the side channels, far
  from the top's south tree, and the latest came 73 ps after the top's
  mean, so flat skew at SS is 113.1 ps against 100 (make-signoff-2).
  Placement now keeps every copy in the south strip below its pins; that
  placement is checked but not yet routed.
- The ECO changes Vt flavours only, so it moves no cell and routes nothing
  again; it cannot size a cell or add a buffer. Until now it also skipped
  every cell with a bracket in its name (bus flip-flops among them),
  since it looked the timer's names up in the database, which escapes
  them; top-route-8's hold miss of 0.4 ps found no candidate for that
  reason. With the fix the ECO swapped 14 partition cells and 4 top cells
  (partition-route-8, top-route-9), and the hold miss is gone. OpenROAD's resizer stopped
  on the routed database when it could (RSZ-0074, then a crash in its
  unbuffer move, partition-route-3).
- The ECO session's own timing after many swaps is not trusted: one test
  read -437.8 ps where a fresh session read -2.5 ps on the written
  database, so the final stage times the result afresh.
- Flat timing read the top's parasitics alone last until flat-timing-3,
  and checked the annotation before that read, so the 1,203 top nets that
  enter a partition lacked their wire inside it, and a large slew at the
  partition pin went unseen. It now reads each copy's file after the
  top's and checks afterwards. The 384 drivers it reports without
  parasitics are the register files' unused read-data outputs (12 bits of
  each of the 32), which have no load.
- The four-state simulation's clock-gate model passes an unknown enable as
  a clock edge, so it is weaker for an unknown gate enable than for a
  closed gate, and the top's scan shift runs in two-state Verilator with two
  random start states instead of from all-X.
The testbench, the reference model and the specification are in `tb/`,
`model/` and `doc/`; the runs and their records are in `runs/`.
