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

<img src="runs/images/full-traffic-1.png" width="360" alt="dpd_top after routing, full-traffic-1 run">

**Release 1.1 is commit 3d4dcf3, and it is signed off** with power and IR
drop averaged over the whole workload run.
`make signoff` in a fresh clone with an empty build folder gave SIGNOFF
PASS for `dpd_channel` and for `dpd_top`, and every own check passed, the
port budget check among them (0 of 88 rows over), and `signoff run
--release` passed on both levels (`runs/release-1.1.rst`).
Release 1.0 (commit 8591f91, `runs/release-1.0.rst`) was the one before.

At full traffic, release 1.1's power grid misses both shares of the drop.
The workload run carries samples for about 37% of its length, and over
its full-traffic window a partition draws 27.76 mW rather than 14.13 mW.
With the top's via stacks landing every 21.6 um along the partition's
straps, as in release 1.1, the partition then drops 1.111% on VSS against
its 1% share and the top 2.338% on VDD against its 2% (run full-traffic-1, on
the layout of commit b351eb2).
The head lands them every 10.8 um, and every sign-off configuration takes
power and drop over that window: the partition drops 0.937% and the top
1.690%, at 27.76 mW and 236.3 mW.
`make signoff` on the head's layout gave SIGNOFF PASS for `dpd_channel`
and `dpd_top`, and every own check of revision 1 passed.
Its ECO stage failed there, and was mended in its routing rounds and by a
Vt-swap stage after them; in a copy of that build, revision 2 then gave
SIGNOFF PASS for `dpd_top_eco1`, with its goals met (56 cells added,
none moved or removed, 148 nets routed again of at most 150), and every
own check of revision 2 passed (`runs/full-traffic-1.rst`).
No release run of the head has been made.

Revision 2 (ECO 1) mutes each channel's power amplifier while the channel
is not running as well as while it has tripped, keeps `alarm` on the trips
alone, and reads `ID` 0x53440002 (`doc/interface.rst`, section PA mute and
alarm; the specification, section Revisions).
Its RTL, model and bench changes are patches in `eco/` that make applies
to a copy, and `make top-eco1` builds it as a scripted ECO on the base
top's routed database, with its own sign-off configuration
(`signoff/dpd_top_eco1.toml`).
Its sign-off passed on the head's layout, outside a release run.

The figures that pass through the register files rest on their
typical-only view (timing with a 10% derate, power scaled to 2 mW each),
so they are estimates.
The south-edge pin order has been unchanged since commit 018663d ("Add
the flow through placement at both levels, the constraints and CI"); its
acceptance by the front-end tile's owner is outstanding.
The RTL is frozen (see the specification, section RTL freeze), with two
later changes: a flip-flop of its own for every partition's reset and page
pins, and the output stations cleared with the trip in reset.

## Targets

Measured in release-1.1, the `make signoff` run at commit 3d4dcf3, unless
the run column names another. Sign-off and flat figures are on extracted
wires. The first release run of 1.1, at d318515, failed and is recorded
in `runs/release-1.1-run-1.rst`; release 1.0's figures are in
`runs/release-1.0.rst`.

| target | limit | measured | run |
|---|---|---|---|
| latency, pin to pin, equal on every channel | at most 26 cycles | 20 cycles | release-1.1: bench `workload`, `make check-latency` |
| throughput | 1 sample a cycle a channel | 1.0 | release-1.1: bench `workload` |
| RTL coverage | 90% of lines and branches | top 100% of 448 lines and 169 branches, one guard excluded with its reason (2 points); partition 100% of 165 lines and 35 branches with its own bench, no exclusion | release-1.0 (release-1.1: the coverage check passed at both levels on the same RTL and benches) |
| mutants caught | 85% overall, 70% in control (the sign-off's bars) | top 29 of 30 (96.7%), 20 of 20 in control; partition 30 of 30, 20 of 20 in control | release-1.1 |
| setup at SS, flat | slack 0 | met: +12.2 ps inside each partition, +38.3 ps top inputs, +38.7 ps inside the top, +40.2 ps into the register files, +68.0 ps top outputs, +82.0 ps station to partition, +97.9 ps partition to station, +188.3 ps and more on the link hops; shift mode +377.3 ps | release-1.1, `make flat-timing` |
| hold at SS and FF, flat | slack 0 | met: +15.8 ps at SS; at FF +1.8 ps inside the top, +3.0 ps inside each partition, +4.1 ps into the register files, +14.2 ps from the top inputs, +35.2 ps station to partition | release-1.1, `make flat-timing` |
| partition setup / hold, sign-off | slack 0 | +12.1 ps / +2.4 ps | release-1.1 |
| top setup / hold, sign-off on the partition's views | slack 0 | +0.7 ps / +1.8 ps | release-1.1 |
| port budgets of every copy | every row within its budget, both sides | 0 of 88 rows over; the closest: scan inputs 613.7 ps of 630 (`u_channel6`), scan outputs 547.2 of 575, sample inputs 407.3 of 430 | release-1.1, `make check-budgets` |
| H-tree tap spread | 15 ps at SS and FF | 5.0 ps at SS, 5.0 ps at FF | release-1.1, `make check-htree` |
| insertion / skew, flat | 590 ps / 100 ps | 479.0 / 99.4 ps at SS, 310.8 / 66.1 ps at FF | release-1.1, `make check-clock-tree` |
| hold buffers | under 8% of cell area | partition 3.54%, top 6.99% | release-1.1, `make check-cells` |
| SLVT share | at most 35% | partition 16.74%, top 7.87% | release-1.1, `make check-cells` |
| static IR drop at full traffic | 2% top, 1% partition | partition 0.349% VDD, 0.937% VSS (6.56 mV); top 1.652% VDD, 1.690% VSS (11.8 mV), each partition counted at its own run's power | full-traffic-1, landings every 10.8 um |
| power at full traffic, TT | | partition 27.76 mW, 8.06 mW of it in the four register files; top 236.3 mW | full-traffic-1 |
| partition outline, frozen | 52% utilization | 87.048 x 129.600 um, 51.67% at floorplan, 56.10% routed | release-1.1, `make check-floorplan-final` |
| die outline, frozen | 1.25:1 | 391.176 x 314.280 um (1.245:1), 76.39% routed | release-1.1 |
| channels between partitions | at most 12 um | 11.88 um between columns; rows abut | floorplan check on both routed levels |
| scan chains | 18 at the die, every flop on a chain | 2,691 and 2,690 flops in each partition, 2,090 and 104 in the top, all shifting | release-1.1, `make check-scan` on the routed netlists |
| control outputs after reset | never unknown | none unknown, every channel disabled and enabled, and through both resets | release-1.1, `make check-four-state` |
| routing, DRC, LVS | clean | both levels: 0 router violations; routing, DRC and LVS pass (the sign-off's DRC on 256 of the top's 1,280 windows) | release-1.1 |

## Closed and open

Closed in release 1.1:

- The port budgets are split again from measured figures (the
  specification, section Partition port budgets), with a minimum for every
  group, and `make check-budgets` judges every copy on both sides: 19 rows
  over in release-1.0 against the old budgets, none of 88 in release 1.1.
  The worst row of each group before and after is in
  `runs/release-1.1.rst`.
- The hand-off SDC files name every port delay's clock and reference
  register, and `make handoff-check` reads each in STA on the hand-off
  netlist and views (`handoff-check-bad` shows it failing on an SDC that
  sources a script).
- The top's rebuilds parted at its placement stage, whose database put
  its nets in another order from run to run (handles sorted by address);
  detailed routing then routed differently (`runs/top-rebuild-1.rst`).
  That stage now keeps its order, and two placements from one database
  come out byte-identical. The release run's partition came out
  byte-identical to a scratch build of the same inputs through global
  route.
- The first release run of 1.1 failed inside the partition (page register
  to the region comparators, -15.3 ps), at the top's hold against the
  views' budget arcs (-10.8 ps) and on one budget row (3.1 ps over); the
  second passed, with the fixes of partition-probe-3 and top-probe-5.
- Releases are named by their commit.

Open:

- The south-edge pin order awaits the front-end owner's acceptance
  (unchanged since commit 018663d).
- The figures through the register files are estimates, since the kit
  gives them a typical view only.
- The head has had no release run: its grid with landings every 10.8 um,
  power and drop at full traffic, the ECO stage's swaps of held repeaters,
  and revision 2 with its Vt-swap stage and its routing rounds' fault
  windows.
- Release 1.1 misses both shares of the drop at full traffic (1.111% in
  the partition, 2.338% at the top, full-traffic-1); only the head's
  grid meets them.
- The four-state simulation of revision 2's routed netlist fails at the
  first register write after power-up (see Weaknesses); it stays outside
  `make signoff`.
- The weaknesses below, which the checks pass but which we list.

## Build and test

The project needs the installed `signoff` command (the sign-off tool of this
machine), Yosys with `read_slang`, OpenROAD, Verilator and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.
`build/` holds every result and is made afresh by make.

| command | what it does |
|---|---|
| `make -j 3 ci` | the test command: function checks, coverage and mutants of both levels, the partition through global placement with its early sign-off, the top's netlist with its early sign-off, the floorplan check with its bad case, the port budget check on its bad inputs, and for revision 2 the lock, design and bench groups on the patched copy and the early sign-off of its synthesized netlist |
| `make channel-gds channel-abstract` | the partition to GDS through clock tree, routing, the ECO (Vt swaps chosen on extracted wires and made on the routed database) and extraction, with its abstract and one timing view per corner |
| `make top-gds` | the top to GDS with the H-tree and the same ECO (needs the partition's views and GDS) |
| `make signoff` | both levels from a clean checkout to GDS, then revision 2 (ECO 1) on the top's routed database, `signoff run` on each level and on revision 2 (the partition's beside the top's build, the top's beside the ECO's build and the own checks, the ECO's beside its own checks, each on `SIGNOFF_CORES` cores), and the own checks of both revisions; fails at the end if any failed |
| `make check-floorplan-final check-htree check-clock-tree flat-timing check-budgets check-cells check-latency check-scan check-four-state` | the own checks: floorplan and utilization, H-tree tap report, flat insertion and skew, flat timing across both levels at SS and FF in both modes, port budgets of every partition copy (maximum delays at SS, minimum at FF), hold-buffer and SLVT shares, latency, scan shift through all 18 chains, four-state reset simulation |
| `make signoff-checks-eco1` | the own checks on revision 2's routed top with the ECO's constraints (`check-floorplan-eco1 check-htree-eco1 check-clock-tree-eco1 flat-timing-eco1 check-budgets-eco1 check-cells-eco1 check-latency-eco1 check-scan-eco1 check-four-state-eco1 handoff-eco1`); the partition's own checks are not repeated |
| `make check-four-state-routed-eco1` | the four-state reset simulation of `check-four-state-eco1` on revision 2's routed top netlist, with the partitions as RTL; not part of `make signoff`, since it fails at the first register write after power-up (see Weaknesses) |
| `make handoff` | the hand-off folder: revision 1's top files, the partition's files, revision 2's top files in `revision2/` under the same names, and `manifest.txt` with each file's revision, checksum and sources |
| `make check-*-bad` | each own check on its bad input, which must fail; `check-htree-bad-eco1`, `check-clock-tree-bad-eco1` and `handoff-check-bad-eco1` on revision 2's files |
| `signoff run signoff/dpd_top.toml` | sign-off of a level; `--only` for groups, `-D build=DIR` for another build root, `-D channel_report=FILE` for the partition's whole run that the top's decks rely on |

`.ci/run` installs each Debian package that it uses when its command is missing (Verilator and Icarus among them), stops with a message when one of the machine's own builds is missing (`signoff`, OpenROAD, or Yosys with `read_slang`), and calls `make -j 3 ci`, which took 13 minutes on a clean checkout alone (commit "Record top-route-6") and 17 minutes beside layout runs (commit "Revert the 100-ps slew limit ..."). Revision 2's parts (`ci-function-eco1 ci-eco1-early`) took 109 s by themselves on three cores from an empty build folder, beside layout runs: the patched synthesis 38 s, the lock, design and bench groups 98 s, the early check 66 s. The whole of `.ci/run` on a clean clone of commit 84db01f, with an empty home folder, ended with CI PASS after 15 minutes (913 s), and on one of commit cd09c50 after 19 minutes (1,141 s), beside two sign-off runs and the own checks. On a clean clone of commit eced1ca it ended with CI PASS after 13 minutes (760 s), beside the ECO's sign-off and own checks.

## Weaknesses

What the checks pass but show, or what we found by reasoning:

- The four-state reset simulation on revision 2's routed top netlist
  (`make check-four-state-routed-eco1`: the top's cells from the final
  database, the partitions as RTL) fails in two of its three scenarios,
  and so does revision 1's routed netlist: the first register write after
  power-up gets an unknown `reg_ack` and `reg_error`. The main reset ends
  first, and the main domain's recovery state then samples the register
  domain's handshake levels (`reset_seen`, the request) through their
  synchronizers before the register reset has set them. The RTL reads the
  unknown condition as false and waits; the gates carry it into the state
  register, where it stays until the next main reset (a later write in the
  same run, after a main reset, is acknowledged). In silicon those levels
  hold some value before their reset, and either value leads the
  recovery state to its end once the register reset has passed
  (runs/eco1-probe-2.rst gives the reasoning). The check stays as it is,
  outside `make signoff`, and its failure is listed here; the scenario
  without register writes passes.
- The partition's second write guard (a write to a page that a sample is
  still reading) and the clearing of its valid pipeline when its clock
  restarts are never reached from the top's pins. The partition's own bench
  (`tb/dpd_channel_tb.sv`) tests both at the partition's pins, in the
  partition's coverage and mutants only, and the top's coverage still
  excludes the guard's line with that reason (function-1).
- The top's first mutant draw leaves survivor 14: the partition's clear
  of its valid pipeline when its clock restarts, stuck off in
  `u_channel2`. The top drains a channel before it stops the clock, so no
  sequence at the top's pins reaches that clear; the partition's own
  bench tests it at the partition's pins (run `restart`, function-1).
- Mutant survivors of the second draw (`--seed 2`) at the top, each judged
  equivalent or out of the top's reach in function-1: stage-1 zeroing of
  invalid samples (zeroed again downstream), beat fields reloaded with valid
  low, the command capture condition of the register logic (the request
  fields hold still while it differs), and the partition's write guard,
  which the partition's bench kills.
- The partition's macro-grid vias now land on M4 three minimum widths tall
  (0.072 um; four, 0.096 um, broke M4.W.3 700 times at the top in
  top-route-2), and the H-tree takes three widths on M6 (double width broke
  M6.W.3 at its jogs). The sign-off's DRC judges a draw of windows: 256 of
  the top's 1,280 and 36 of the partition's 117 in release-1.0; the other
  windows were not run.
- The partitions' timing views give one clock-to-output arc, the late one,
  for early paths too, because `write_timing_model` takes late arrivals
  only, so the top's own timing and sign-off read hold from a partition
  output 32 to 51 ps better than flat timing (flat-timing-2). The top's
  hold repair therefore derates the partitions' arcs to 0.80 for early
  paths, gives 10 ps more hold uncertainty to the 265 flip-flops
  behind the south inputs (top-route-3) and 20 ps more to the partitions'
  clock pins (top-probe-5); none of these is in the sign-off
  constraints. Flat timing is their check (the specification,
  section Clock tree; the integration notes, section Partition timing
  views).
- The top's clock tree is balanced at SS only, where setup binds; at FF
  the top's flip-flops stand about 17 ps before the partitions' (262.7
  against 278 to 283 ps in release-1.1), flat skew is 66.1 ps at FF, and
  station-to-partition hold at FF is met by 35.2 ps flat. The specification, section Clock tree, gives
  the reasons and margins.
- The link hops between partitions run on repeaters that the placement
  stage puts at fixed places and holds (top-probe-4): halfway down each
  column hop, and on the hop from 2 to 4, whose pins lie on the far sides
  of both partitions of a mirrored column (186 um apart), beside the
  driving pin and in the middle channel. Left to the placer, those
  buffers had spread over the strips (top-probe-3: -31.7 ps on that hop).
  The pin sides were not chosen for the link, and the link source's wire
  into `u_channel0` stays with the resizer.
- The partitions' timing views are written at the slowest input edge that
  the top may deliver (150 ps on data and control inputs) and give
  it as each input's slew limit, while the partition's own timing keeps
  the port driver's 16-ps edge, as sign-off's constraint check requires a
  driving cell on both edges (partition-probe-1). The views' setup values
  are then about 40 ps slower than the partition's own on every data input.
- The scan ports' nets run up to 400 um from the west edge to the
  partitions' south pins in the functional mode's 325-ps budget, on fixed
  LVT repeater chains. The partition takes its scan inputs at least 40 ps
  after the mean clock arrival and has no hold buffers behind them; the
  views hold the top to that minimum, and the top's hold repair pads the
  near chains on their last net. The scan-enable switch between shift and
  capture is not timed in either mode, since both hold `scan_enable`
  constant (DR-20 in the design review).
- The partition's timing views carry the input budgets in their setup and
  hold arcs, so the top's own sign-off judges the inputs against the
  budgets, about 16 ps more strictly than the budget report, since it puts
  the on-chip variation of both ends' clock paths on the path. The
  outputs keep their own arcs, so their budgets are judged in flat timing
  only.
- A flat run that fails writes no summary, so the budget check and the
  hand-off run flat timing again without the failure flag (35 minutes in
  release-1.1-run-1).
- Timing margins are thin. Release 1.1 met the top's setup by 0.7 ps and
  its hold by 1.8 ps at sign-off, flat hold inside the top by 1.8 ps and
  inside each partition by 3.0 ps at FF, and the partition's setup by
  12.1 ps. The top's flow read its setup at -2.3 ps on the path that
  sign-off read at +0.7 ps (`scan_in[12]` into `u_channel6`), a chain of
  held repeaters that release 1.1's ECO could not swap. A change of
  constraints moves the partition's repair by tens of picoseconds: the
  first release run of 1.1 missed setup inside the partition by 15.3 ps on
  a path that had 11.8 ps in release 1.0.
- The partition's page register of stage 3 is clocked about 80 ps before
  its leaf of the tree, on purpose (partition-probe-3), and that shows in
  the flat skew at SS: 99.4 ps of the specification's 100 ps in release
  1.1 (53.6 ps in the first run of 1.1), the partition's own 94.0 ps plus
  the copies' spread. Any later change that moves the free-running branch
  later, or the page register earlier, fails the clock tree check.
- The top's hold buffers are 6.99% of its cell area against the 8% bar,
  and the clock tree stage's hold repair stops at its buffer limit
  (1,861 buffers); global route and the ECO close the rest.
- The flow's ECO and final report read the constraints before the
  extracted wires until commit d1ffbd4, so their port delays counted from
  a register that was not at the mean clock arrival (17.5 ps early in the
  partition), and the partition missed setup at sign-off by 2.7 ps in
  make-signoff-3 while the flow read +4.0 ps. Both levels now read the wires
  first. The placement, clock tree and routing stages still time their
  ports against the register chosen on estimated wires.
- The stage hashes include the thread count, since placement and routing
  depend on it: make's own checks must run with the build's `NUM_THREADS`,
  or make builds the top again from placement (seen once in
  make-signoff-3, and stopped before any database was written).
- The ECO changes Vt flavours only, so it moves no cell and routes nothing
  again; it cannot size a cell or add a buffer. A stage that put hold
  buffers in front of the last failing pins and routed the changed nets
  again was tried and dropped: the router took the whole top again and
  read 117,123 violations early in its first pass (top-probe-5). In
  release 1.1 the ECO also passed over held cells (the scan and link
  repeaters); since commit 5aca6c7, after the release, it may swap them
  too. Until top-route-8 it also skipped every cell with a bracket in its
  name, since it looked the timer's names up in the database, which
  escapes them (partition-route-8, top-route-9). OpenROAD's resizer
  stopped on the routed database when it could (RSZ-0074, then a crash in
  its unbuffer move, partition-route-3).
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
- The partition's drop at full traffic, 0.937% on VSS, leaves 0.063% of
  its 1% share. Its worst point, the clock buffer of a west register file
  (9.7, 60.2 um), is the same at both landing pitches (1.111% at 21.6 um),
  so halving the span took off only 1.2 mV there; the cause beside the
  register files was not traced further.
- The ECO's routing rounds rely on the spliced layout's rule check, since
  the router in the scratch copy does not see some faults that its own
  check finds on the spliced layout. On the head's base top, a clock leaf
  net kept one such fault (an M5 stub between two via landings) through
  five rounds until its window became an obstruction. A 1-um window on M3
  as an obstruction left the router 7 faults on M2 beside a cell, so on M3
  only a net's fault with itself becomes one, as its own box, and faults
  between nets on M1 to M3 can only be cleared by the rounds themselves.
The testbench, the reference model and the specification are in `tb/`,
`model/` and `doc/`; the runs and their records are in `runs/`.
