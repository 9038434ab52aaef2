# hist_top: sliding-window histogram engine

Release 1.1 is commit 7ac053b (tag `v1.1`): one `make signoff` from an empty build folder on a clean clone gave SIGNOFF PASS for `hist_lane` (27 checks) and `hist_top` (31 checks), every own script passed with each fault target seeing its check fail, `make handoff` wrote every view with the spare-cell list and the generated integration figures, and `signoff run --release` passed at both levels (run record "Release 1.1"). It is the hand-off to chip integration, and `doc/integration.rst` gives its figures. Release 1.0.1 (commit 2e465c8, tag `v1.0.1`) stays buildable from its commit. `signoff/pending` is empty. Release 1.0 (commit 88af2c2) missed flat utilization (45.01%).

`hist_top` is the histogram engine of a 512-zone SPAD direct time-of-flight
receiver, in sky130hd at 75 MHz. Four lanes each take one TDC timestamp per
cycle, scale it to a bin, and count it into an eight-bin window of its zone or
into the zone's ambient count. At every subframe boundary, frame ends
included, each window moves toward its densest three-bin run. At every frame
end each zone is read out as five words (ambient count, peak position by
three-bin centroid with the ambient estimate scaled by how long each bin
counted, peak sum, entry subframes and tracker) on one 32-bit AXI4-Stream.
The lanes are four copies of one hardened partition, `hist_lane`; the eight
SRAMs, their March C- BIST collars, the APB register file, the subframe
sequencer with a start register block for each lane, and the readout
merger sit at the top. Scan is full, with clock gating.

![hist_top after detailed routing](runs/hist_top_route_1.1.png)

The picture shows the routed top of release 1.1 (3.09 x 1.94 mm): bin banks
in the south row, the four partitions in the middle row, state memories in
the north row, and the top's own cells in the bands between them.

## Release 1.1

Release 1.1 prepares the base layers for metal-only changes and fixes the
review items of the signed-off layout. One `make signoff` at commit 7ac053b
on a clean clone with an empty build folder ran from 07:25 to 09:26 UTC
(2 h 01 min): the partition at 8 threads (6 in its repair rounds) in 53
minutes, the top at 8 threads in 48 minutes (2 h 24 min at 4 threads in
release 1.0.1), the partition's whole run beside the top's build, and the
top's whole run beside the own scripts. `make handoff` and `signoff run
--release` at each level followed (`runs/release-1.1.rst`).

| item | release 1.1 |
|---|---|
| `hist_lane` | SIGNOFF PASS (27 checks), setup +0.170 ns, hold +0.041 ns; `--release` PASS (28 checks) |
| `hist_top` | SIGNOFF PASS (31 checks), setup +0.171 ns (`cfg_rebase_min[6]` into `u_lane3`), hold +0.036 ns at ff, +0.091 ns at tt; `--release` PASS (32 checks) |
| own scripts | all pass, flat timing +0.171 ns in its worst class |
| flat utilization, with spares | 44.889% (target at most 45.0%) |
| repair diodes at the top | 1,890 (target at most 2,522; closure 5,045) |
| antenna rounds after the first detailed route | 3 after the repair round's route (target at most 1; not met) |
| spare islands | 16 at the top, 8 in the partition; every partition register within 124.7 um of one (176.3 um along the axes) |
| SRAM input slew at ss | worst 0.279 ns, 0 of 464 pins over 0.5 ns (1.047 ns in release 1.0.1) |
| collar capture registers against the top's mean `clk` arrival at ss | every collar's capture registers within 0.3 ns: collar means -0.004 to +0.228 ns, latest +0.274 ns (release 1.0.1: up to +1.495 ns mean, +1.987 ns latest) |

To build it: check out commit 7ac053b (or tag `v1.1`), point `build/` at an
empty folder, and run `make signoff` and then `make handoff`.

The candidate build before it (commit 37b9afb) failed at the top on the
configuration nets into the partitions. The cause was in the top's routed
stages: their incremental global routes destroyed the wires of untouched
nets and gave the rerouted nets detours through the channel under the north
SRAM row, and the repair round judged its changes on placement estimates.
Those stages now keep untouched wires, give rerouted nets their old guides,
and end with a setup repair on the routed database's own extraction (run
record "Release 1.1", Routes of the routed stages).

## Release 1.0.1

Release 1.0.1 is the flow of the closure run (commit 0f317ad) with the
hand-off's figure generator (`scripts/integration_figures.py` and `.tcl`,
run by `make handoff`). One `make signoff` at commit 2e465c8 on a clean clone
with an empty build folder ran from 17:06 to 21:26 UTC (4 h 20 min): the partition at
8 threads (6 in its repair rounds) in 1 h 25 min, the top at 4 threads in
2 h 24 min, the partition's whole run beside the top's build, and the top's
whole run beside the own scripts. Both final databases are byte-identical to
the closure run's, and every figure of the two whole runs equals the closure
run's apart from the RTL simulation time.
`make handoff` then wrote 42 views, and `signoff run --release` passed at
both levels. The record is `runs/release-1.0.1.rst`.

To build it: check out commit 2e465c8 (or tag `v1.0.1`), point `build/` at an
empty folder, and run `make signoff` and then `make handoff`.

The closure run (`runs/closure.rst`) was the first `make signoff` that passed
everything, at commit 0f317ad.

## Release 1.0

Release 1.0 is commit 88af2c2 (tag `v1.0`), built the same way; it missed
flat utilization (45.01%, over the specification's 45%). Its record is `runs/release-1.0.rst`: one
`make signoff` in a build folder that began empty, then `make handoff` and
`signoff run --release` at each level. A first `make signoff` at commit f8194e9 was stopped after the partition's first repair stage, and `make signoff` at 88af2c2, whose only changes are to the APB bridge checker and the sign-off recipe, went on in the same folder (4 h 01 min: the partition at 8 threads, 6 in its repair rounds, the top at 4, the whole runs at `-j 6`). Both whole runs say SIGNOFF PASS, as do the `--release` runs, and every own script passes except the utilization row of `make targets`.

## Targets and results

Every figure below comes from release 1.1 (commit 7ac053b) unless its row
names another run. Timing is sign-off timing from `signoff` on extracted
parasitics with 5% OCV. SRAM timing rests on typical-only views and is an
estimate.

| target | specification | measured | source |
|---|---|---|---|
| `clk` at ss 1.60 V 100 C, 5% OCV | 13.333 ns | `hist_lane` setup +0.170 ns; `hist_top` +0.171 ns (`cfg_rebase_min[6]` into `u_lane3`, with the 5% derate on the partition view's checks); flat timing of both levels +0.171 ns, every path class met | whole `signoff` runs, `make flat-timing` |
| hold | met at every corner | `hist_lane` +0.041 ns at ff; `hist_top` +0.091 ns at tt, +0.036 ns at ff | whole runs |
| test modes (shift 20 MHz, capture) | met | `hist_lane` setup +16.45 ns, hold +0.041 ns; `hist_top` setup +12.44 ns, hold +0.036 ns at ff | whole runs |
| slew, capacitance | 1.5 ns, Liberty limits | none over at either level (every `hist_top` SRAM input at most 0.279 ns at ss, `make targets`; sign-off ranks pins by slack against their own Liberty limits) | whole runs |
| clock pin slew, port register skew | 150 ps at tt, 0.3 ns (partition), 0.5 ns (top) | `hist_lane` 110 ps and 0.245 ns; `hist_top` 113 ps and 0.179 ns (`clk`), 0.061 ns (`pclk`) | whole runs |
| antenna, DRC, LVS | clean | clean at both levels (0 antenna nets, 0 DRC markers in the KLayout deck, LVS clean; the top's LVS takes the partitions and SRAMs as black boxes) | whole runs |
| throughput | 4 timestamps per cycle | 4.000 (goal at least 3.99) | bench `test=workload` |
| count latency | at most 6 cycles | 6 | bench, every run |
| rebase at half load | at most 1,280 cycles | 962; 1,040 with one busy zone at one timestamp every two cycles | bench `test=rebase`, `test=directed` |
| readout | at most 2,800 cycles | 2,587 | bench `test=readout` |
| BIST, eight macros | at most 12,000 cycles | 10,264; one port 0 and one port 1 fault per macro each found at its word and port, on RTL and on the final netlists (10,264 cycles there too) | bench `test=bist`, `make bist-netlist` |
| collars | at most one 2:1 mux on a functional SRAM input, nothing before the capture register | 960 of 960 pins pass on the final netlist | `make collar-check` |
| readout FIFO | 8 to 32 words | 16, absorbs 17 cycles of output stall | bench `test=readout` |
| scan | at most 20 chains of 1,100 flops | 20 chains: 4 x 461 to 462 in each partition, 418, 419 and 417 (`clk`) and 69 (`pclk`) at the top; every flop on a chain; the shift simulation passes through all 20 on the final netlists, and the reset pin rule holds | `make scan-shift`, `make targets` |
| size | the requirements' estimates (partition about 15,000 cells, top about 11,000, 71,000 placed), corrected to the measured size in `doc/plan.rst` (Size) | partition 19,415 synthesized, 20,790 placed; top 5,624 synthesized, 10,681 placed; 93,841 placed in all | whole runs; cells of each unit from `scripts/unit_sizes.sh` |
| utilization | 40 to 45% flat | 44.889% (top cells 150,322 um2 with 1,890 repair diodes, 160 spare cells and 430 SRAM pin buffers + 4 x 154,371 um2 + SRAMs 1,901,004 um2 over 5,945,350 um2); release 1.0.1 was 44.97% with 5,045 diodes, release 1.0 45.01% with 5,978 | `make targets` |
| outline | about 1.6:1 | die 3,093.96 x 1,939.36 um (6.00 mm2, core 1.60:1, goal at most 6,000,310 um2); partition 720 x 361.76 um | whole runs |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.006%; top 0.46% (VDD) and 0.43% (VSS), total 126.2 mW, an estimate (SRAM power from the specification's figures) | whole runs |
| coverage | 90% of lines and branches | `hist_top` 99.8% of lines and 99.0% of branches; `hist_lane` 100% and 99.7% | whole runs |
| mutants | 26 of 30, 14 of 20 in control (85% at the partition) | `hist_top` 29 of 30, 17 of 20; `hist_lane` 28 of 30, 19 of 20 | whole runs |
| pipeline model | exactly once, no undefined data, wait at most one cycle, walk completes | good model passes (3,767,137 states); each of 8 broken variants stops on its own error | `make model` at commit 0d791e4 |

## RTL freeze

The RTL was frozen at commit 7b73f6e. A later RTL change needs a reason
from a report, a review finding or a failing test. Five top-level changes
have been made since, and the partition's RTL is unchanged:

- The APB bridge presents a request under `live`, a flop cleared by
  `clk_rst_n`, instead of under `clk_rst_n` itself. The reset net had put
  2.1 ns at the head of the top's longest path (release build 3, review row
  R17). No command takes a cycle more, and the bridge checker reports any
  request that the change would refuse.
- The two collars take their March C- sequencing from one module,
  `sram_collar_test`. `make collar-equiv` proves each collar equal to its
  version before the change.
- A subframe or frame sync pulse wins over an APB command that reaches the
  `clk` domain on the same edge, and the command is refused with
  `apb_pslverr` (review row R18). A command in the idle state had held back
  the start pulses, so the lanes' `ctl_readout` waited for the command
  decode (release build 4, -0.352 ns). Bench run `test=collisions` checks
  every offset from -3 to +3 edges.
- Each lane takes its start pulses from its own `lane_start` block beside
  it, with copies of the sync pin registers, the idle and rebase flags and
  the readout restart, loaded from the sequencer's next state (review row
  R19). The sequencer's decode had to drive 2.2 mm to the far lane (top-6,
  -0.085 ns). No cycle is added.
- For release 1.1 the register file has `REVISION` (0x02C, 0x11 for 1.1),
  each of whose eight bits comes from its own tie cell, so that a
  metal-only change can give itself a new number (review row R20). The
  floorplan marks the cells do-not-touch and stops unless it finds all
  eight.

At freeze the design measures:

| figure | value |
|---|---|
| standard-cell area, flat | 761,077 um2 (top 145,461 um2 and 4 x 153,904 um2 in the partitions) |
| SRAM area | 1,901,004 um2 (four 512x32 and four 256x32 macros) |
| placed utilization, flat | 44.8% of the 5,945,350 um2 core |
| outline at that utilization | die 3,093.96 x 1,939.36 um, 6,000,278 um2 (core aspect ratio 1.60) |
| partition outline | 720 x 361.76 um, 260,467 um2, 61.9% placed |

The figures are from `make targets` on the final databases of release build
2.

## State

Release 1.1 (commit 7ac053b) is signed off by `signoff` 1.6d: one `make
signoff` from an empty build folder gave SIGNOFF PASS for `hist_lane` (27
checks) and `hist_top` (31 checks) in its whole runs, every own script of
that make passed (scan shift, flat timing, targets, the four-state reset
simulation, the bridge checker, the collar proof, BIST and the collar check
on the final netlists), each fault target saw its check fail, and the make
exited 0. `signoff run --release` passed at both levels (28 and 32
checks), and `signoff/pending` is empty. CI passed 13 of 13 steps in an
emulation with an empty HOME on a clean clone of commit 7ac053b (about 10
minutes); later commits change only documents and run records.

Release 1.1 over release 1.0.1:

- the bench's reset-edge cases and the late-`live` bridge as a sign-off
  fault (review row P5);
- `REVISION` at 0x02C from eight kept tie cells (review row R20);
- spare islands with their list in the hand-off, and a fence for each
  `lane_start` beside its lane (review rows P1, P3 and R19);
- antenna prevention at the top's global route (1,890 repair diodes against
  5,045);
- SRAM inputs held to 0.5 ns and the collar capture clock gates copied
  across the SRAMs (review row P2);
- the partition's clock rounds repair setup under 0.05 ns and strengthen a
  leaf driver whose clock pins are slow; the top's SDC derates the
  partition view's setup checks, as flat timing sees those paths;
- the top's routed stages keep the wires of nets that they do not change,
  give the nets that they route again their old guides, and end with a
  setup repair on the routed database's own extraction.

Closed:

- Specification (`doc/plan.rst`, with a size section that gives each unit's
  synthesized cells and the placed totals), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`, with release 1.1's figures; see
  Open for the tables not yet moved to them) and the review
  table (`doc/design_review.rst`, R1 to R20 and P1 to P5, with two further
  cases found already handled).
- RTL of both levels; four top changes after freeze in release 1.0.1 and a
  fifth, `REVISION`, in release 1.1 (see RTL freeze). The testbench and reference model pass all
  twelve runs, and the bridge checker passes (`make apb-checks`, in CI).
- Both levels to GDS from one build folder, with the top's repair round in
  the chain: long-net buffers beside the driver, delay cells behind new
  clock leaves, antenna rounds after its route, a last antenna stage and a
  last setup repair on the routed database (release 1.1: 119 antenna nets
  after the first route, 18 after the repair route, then 3, 1 and 0; setup
  at ss from -0.213 ns to +0.139 ns on the stage's own extraction, three
  buffers enlarged).
- Flat utilization: 44.889% in release 1.1 with the spares, SRAM pin
  buffers and `REVISION` cells in (44.970% in release 1.0.1).
- Spare cells and a metal-programmable revision (release 1.1): 16 spare
  islands of ten cells at the top and 8 in the partition, every partition
  register within 124.7 um of an island (176.3 um along the axes), their list
  and the `REVISION` bit cells in the hand-off
  (`hist_top_spare_cells.txt`, by `scripts/write_spare_list.tcl`), and how a
  metal-only change uses them in the integration notes (Metal-only changes).
- SRAM input slew (release 1.1): every SRAM input pin at most 0.5 ns at ss,
  held by the flow and measured by `make targets` (worst 0.279 ns).
- Collar capture clocking (release 1.1): every collar's BIST capture registers
  lie within 0.3 ns of the top's mean `clk` arrival at ss (latest +0.274 ns;
  release 1.0.1 up to +1.987 ns), from the
  clock gates that the tree stage copies across the SRAMs.
- `make handoff` writes every view of both levels for chip integration
  (GDS, LEF with pin antenna areas, Liberty at ss, tt and ff written one
  corner per session, netlists, SPEF, SDC by mode and corner, the scan chain
  list, the BIST register map and the integration figure tables) and fails
  on a missing or empty view, a missing figure session or a missing report
  section. On release 1.1 it wrote 43 views, the spare-cell list among
  them.
- Own checks, each seen failing on a bad input: scan shift through every
  chain, the test program's reset pin rule, flat timing across both levels,
  targets that `signoff` does not measure, floorplan and scan checks, the
  four-state reset simulation, the APB bridge checker, the collar
  equivalence, BIST and collars on the final netlists, the hand-off views
  and its figure tables. Coverage, mutants, the sign-off faults, scan shift,
  targets, the bridge checker and the four-state reset simulation run in
  CI, in two lines side by side. The goals are judged only by whole runs,
  because the outline goal needs the layout.

Open:

- At most one antenna round after the first detailed route (a target
  of release 1.1): not met, and release 1.1 goes out without it. It needed
  three after the repair round's route (18, then 3, 1 and 0 nets over the
  rule), against seven in the candidate build. What limits it: the global
  route after jumpers and diodes leaves a few nets over the rule, while the
  first detailed route finds 119, and each round's diodes move cells aside,
  whose nets are routed again and can fail anew (run record "Release 1.1",
  Antennas).
- Nine top registers see `clk` more than 0.5 ns after the mean at ss (5
  in `u_bin_collar2`, 4 in `u_bin_collar3`, latest +0.732 ns; the hand-off's
  figure file), none of them a capture register.
- The incremental global route of a routed stage still takes the wires of a
  few nets that no edit touched (up to 8 in a round of run top-1.1-guides);
  the cause was not traced. Those nets get their old guides back and are
  routed again.
- The setup margin of the configuration nets into `u_lane3` (+0.171 ns)
  comes from the last setup repair, which enlarged three buffers on
  `cfg_rebase_min[6]`. The repair round's placement estimates were 0.4 to
  0.5 ns optimistic on these 2.3 mm nets, so a later change of the top's
  placement or repair can bring them back under.
- Work-arounds of tool behaviour in the top flow: the last global route
  after the jumpers passes a wrapped usage counter of one gcell (65,534 on
  met5); the repair round resizes clock drivers before the placement
  estimate because a resize after it stopped the repair with EST-0104; and
  the routed stages write again unmarked the guides that an incremental
  route with `-allow_congestion` marks as congested, which the detailed
  router otherwise refuses (DRT-0352).
- Several top-side partition budgets are not met (the integration notes,
  Partition budgets; in release 1.1 the worst is -5.684 ns on
  `u_lane3/sts_rebase_busy`, -2.596 ns in release 1.0.1); the paths are met
  as a whole by sign-off at the top and by flat timing.
- Four mutant survivors at the top and three in the partition
  (`doc/verification.rst`, Mutants): a `ts_ready` pattern and a readout end
  up to four cycles early, which the specification leaves free and no test
  judges; `op_a` and `wait_count`, argued equivalent, whose proofs by
  `signoff` did not finish; the FIFO clock mutant, which differs only inside
  the partition; and `state_ready` without its reset, new in release 1.0's
  draw, which reads as equivalent from the RTL (its record reloads the
  share registers before any use), while `signoff`'s proof of it did not
  finish.
- In release 1.0.1 no region holds the `lane_start` blocks; release 1.1
  fences each beside its lane's command pins (review row R19).
- The top's clock tree is 4.88 ns deep at ss in release 1.0.1 (mean
  register arrival without derates), set by the far partition's pin 3 mm
  from the `clk` pin plus the partition's 2.86 ns insertion delay.
- The cell estimates of the requirements are not met; the specification's
  size section gives the measured size and its reasons.
- The lane's `test_mode` input is read by nothing inside the partition and
  is listed as allowed, with its reason, in `signoff/hist_lane.toml`.
- The pipeline model leaves out readout, initialization, BIST, origin loads,
  a commit that shares a slot with a bin read, and clears across three words
  (plan, "Pipeline model").
- Repeated code between the two levels' flow scripts remains in extraction,
  global route, floorplan helpers, the repair round's slack lines and the
  stage summaries. The top's antenna rounds are one procedure
  (`antenna_rounds` in `flow/hist_top/antenna.tcl`) from release 1.1, but
  the renaming of nets that share an instance's name is written out in the
  top's repair round, its extraction and its last setup repair, and the
  opening lines of the top's stage scripts repeat (`duplicates`).

## Use

The project needs the installed tools of this machine: the `signoff` command
(the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), Verilator 5, Icarus,
KLayout, the sky130A PDK in `$PDK_ROOT`, and `rumur` (Debian package) for the
pipeline model.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage (the goals, which include the outline, are judged by the whole runs of `make signoff`), the bridge checker and its fault case, the four-state reset simulation, both levels through placement with their floorplan and early sign-off checks, scan shift and targets |
| `make signoff` | both levels from synthesis to GDS, the whole `signoff` run of each, and the own scripts (hours, outside CI) |
| `make bench` | `signoff run signoff/hist_top.toml --only lock,design,bench` |
| `make hist_lane-final hist_lane-views` | the partition to GDS, SPEF and its views for the top |
| `make hist_top-final` | the top to GDS and SPEF on the partition's views |
| `make hist_top-eco` | the top to its repair round on extracted parasitics (`runs/top-eco.rst`), which the last antenna stage reads before fill |
| `make scan-shift`, `make flat-timing`, `make targets`, `make apb-checks`, `make reset-x`, `make bist-netlist`, `make collar-check`, `make collar-equiv` | the own scripts, each with a `-fault` target that passes only when its check fails on a bad input (`scan-shift-strobe-fault` for the reset pin rule, `targets-spare-fault` for a spare flop on a clock net); `make spare-reach` gives the largest distance from a partition register to its nearest spare island |
| `make handoff` | GDS, LEF, Liberty (ss, tt, ff), netlists, SPEF, SDC by mode and corner, scan chain list, BIST register map, integration figure tables and (on main) the spare-cell list of both levels, read from their final results and whole runs into `build/handoff/` with `listing.txt`; `make handoff-fault`, `make handoff-figures-fault` and `make handoff-spares-fault` check that the script fails on a copy with one view removed and one emptied, on a missing figure session and an empty drop report, and on a missing database for the spare list |
| `make model` | the Murphi models of the lane pipeline, good and broken variants (outside CI) |

Every stage saves a database under `build/` and reruns only when the content
of its inputs changes. `THREADS` sets the thread count (default 4). The
detailed router's result depends on it, so `make signoff` builds the
partition at 8 threads with its repair rounds at 6 (`LANE_ECO_THREADS`), as
the signed-off partition was built, and the top at 8 (`TOP_THREADS`; release
1.0.1 was built with 4, so its commit keeps 4).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/` (partition), `top/`, `lib/` (wrappers for SRAMs, clock gates, synchronizers) |
| `tb/` | top-level testbench, reference model, SRAM models with fault injection and a write log, the bridge checker |
| `model/` | Murphi model of the lane pipeline |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `capture`) |
| `flow/` | ORFS synthesis settings and the own Tcl stages of each level |
| `scripts/` | CI, floorplan and scan checks, scan shift, flat timing, targets |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes (`integration.rst`), review table, verification |
| `runs/` | run table, run records, layout pictures and `signoff.csv` |
| `tests/` | test inputs written by the project (`cases/`), the scan shift and netlist BIST benches |
