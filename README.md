# hist_top: sliding-window histogram engine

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
sequencer and the readout merger sit at the top. Scan is full, with clock
gating.

![hist_top after detailed routing](runs/hist_top_route.png)

The picture shows the routed top (3.09 x 1.94 mm): bin banks in the south
row, the four partitions in the middle row, state memories in the north row,
and the top's own cells in the bands between them.

## Targets and results

Figures of `hist_top` come from release build 4 (`runs/release-4.rst`): the
RTL of commit 3c89eb7 and the top scripts of commit 8bedc79, on the
partition of release build 2 (partition scripts of commit c03e261), whose
whole run was repeated at this RTL. Rows marked "release 2" are older.
Timing is sign-off timing from `signoff` on extracted parasitics with 5%
OCV. SRAM timing rests on typical-only views and is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| `clk` at ss 1.60 V 100 C, 5% OCV | 13.333 ns | `hist_lane` setup +0.159 ns; `hist_top` **-0.352 ns** on 1 of 3,689 endpoints (the APB command path into `u_lane3/ctl_readout`), everything else met; flat timing of both levels **-0.707 ns** on the same path | whole `signoff` runs, `make flat-timing` |
| hold | met at every corner | `hist_lane` +0.040 ns at ff; `hist_top` **-0.137 ns** at tt and -0.088 ns at ff on 2 scan paths in `u_bin_collar1` | whole runs |
| test modes (shift 20 MHz, capture) | met | `hist_lane` setup +13.79 ns, hold +0.040 ns; `hist_top` setup +12.52 ns, hold misses on the same 2 scan paths as the functional mode | whole runs |
| slew, capacitance | 1.5 ns, Liberty limits | none over at either level (`hist_top` worst 0.99 ns at ss) | whole runs |
| clock pin slew, port register skew | 150 ps at tt, 0.3 ns (partition), 0.5 ns (top) | `hist_lane` 146 ps and 0.277 ns; `hist_top` 126 ps and 0.339 ns | whole runs |
| antenna, DRC, LVS | clean | `hist_lane` clean; `hist_top` DRC and LVS clean, **1 net** over the antenna rule (ratio 476 against 400) | whole runs |
| throughput | 4 timestamps per cycle | 4.000 (goal at least 3.99) | bench `test=workload` |
| count latency | at most 6 cycles | 6 | bench, every run |
| rebase at half load | at most 1,280 cycles | 962; 1,040 with one busy zone at one timestamp every two cycles | bench `test=rebase`, `test=directed` |
| readout | at most 2,800 cycles | 2,587 | bench `test=readout` |
| BIST, eight macros | at most 12,000 cycles | 10,264; one port 0 and one port 1 fault per macro each found at its word and port, on RTL and on the final netlists of release build 4 | bench `test=bist`, `make bist-netlist` |
| collars | at most one 2:1 mux on a functional SRAM input, nothing before the capture register | 960 of 960 pins pass on release build 4 | `make collar-check` |
| readout FIFO | 8 to 32 words | 16, absorbs 17 cycles of output stall | bench `test=readout` |
| scan | at most 20 chains of 1,100 flops | 20 chains: 4 x 461 to 462 in each partition, 411, 412 and 410 (`clk`) and 69 (`pclk`) at the top; every flop on a chain; the shift simulation passes through all 20 on the final netlists | `make scan-shift`, `make targets` |
| size | the requirements' estimates (partition about 15,000 cells, top about 11,000, 71,000 placed), corrected to the measured size in `doc/plan.rst` (Size) | partition 19,415 synthesized, 20,756 placed; top 5,574 synthesized, 12,348 placed; 95,372 placed in all | release 2 whole runs (release build 4: top 5,583 synthesized); cells of each unit from `scripts/unit_sizes.sh` |
| utilization | 40 to 45% flat | **45.0%**, just over (top cells 159,796 um2 with 5,500 antenna diodes + 4 x 153,904 um2 + SRAMs 1,901,004 um2 over 5,945,350 um2); 44.8% in release 2 | `make targets` |
| outline | about 1.6:1 | die 3,093.96 x 1,939.36 um (6.00 mm2, core 1.60:1); partition 720 x 361.76 um | release 2 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.006%; top 0.46% (VDD) and 0.43% (VSS), total 125.8 mW, an estimate (SRAM power from the specification's figures) | whole runs |
| coverage | 90% of lines and branches | `hist_top` 99.8% of lines and 99.0% of branches; `hist_lane` 100% and 99.7% | whole runs, CI |
| mutants | 26 of 30, 14 of 20 in control (85% at the partition) | `hist_top` 29 of 30, 18 of 20; `hist_lane` 28 of 30, 19 of 20 | `signoff run --only mutants` at commit 2dc7e31, CI |
| pipeline model | exactly once, no undefined data, wait at most one cycle, walk completes | good model passes (3,767,137 states); each of 8 broken variants stops on its own error | `make model` at commit 0d791e4 |

## RTL freeze

The RTL was frozen at commit 7b73f6e. A later RTL change needs a reason
from a report, a review finding or a failing test. Two top-level changes
have been made since, and the partition's RTL is unchanged:

- The APB bridge presents a request under `live`, a flop cleared by
  `clk_rst_n`, instead of under `clk_rst_n` itself. The reset net had put
  2.1 ns at the head of the top's longest path (release build 3, review row
  R17). No command takes a cycle more, and the bridge checker reports any
  request that the change would refuse.
- The two collars take their March C- sequencing from one module,
  `sram_collar_test`. `make collar-equiv` proves each collar equal to its
  version before the change.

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

The design is **not signed off**, and release 1.0 has not been made.
`hist_lane` is signed off: release build 2's partition, SIGNOFF PASS with 27
checks, run again at the RTL of commit 3c89eb7. `hist_top` was last judged
by the whole run of release build 4 (`runs/release-4.rst`, top scripts of
commit 8bedc79): SIGNOFF FAIL on setup and hold, with one antenna net open.
Electrical limits, clock pin slew, port skew, DRC, LVS, equivalence, the
gate-level bench, crossings, IR drop, mutants, coverage, levels and goals
pass. The misses stand in `signoff/pending` with their figures and causes.
The clean `make signoff` from an empty build folder has not been run to
its end at any commit.

Closed:

- Specification (`doc/plan.rst`, with a size section that gives each unit's
  synthesized cells and the placed totals), interface (`doc/interface.rst`),
  integration notes (`doc/integration.rst`, release build 2 figures) and the
  review table (`doc/design_review.rst`, R1 to R17, with two further cases
  found already handled).
- RTL of both levels; two top changes after freeze (see RTL freeze). The
  testbench and reference model pass all eleven runs, and the bridge checker
  passes with its new check (`make apb-checks`, in CI).
- `hist_lane` to GDS with its views (LEF, Liberty one corner per session,
  SPEF, netlists), signed off.
- `hist_top` to GDS through the repair round, which now takes the antennas
  left after detailed routing as well (diodes, pin buffers on SRAM and
  partition inputs, two rounds): 108 antenna nets after the first route, 1
  after the round. The first detailed route took 10 to 14 minutes at 5
  to 8 threads on top-4a and top-4b, against 34 minutes with the
  global-route jumpers of release build 3.
- Electrical limits and clock pin slew of the top, open since release
  build 1, pass.
- `make handoff` writes every view of both levels for chip integration
  (GDS, LEF with pin antenna areas, Liberty at ss, tt and ff, netlists, SPEF,
  SDC by mode and corner, the scan chain list and the BIST register map) and
  fails on a missing or empty view. It was last run on release build 2.
- Own checks, each seen failing on a bad input: scan shift through every
  chain, the test program's reset pin rule, flat timing across both levels
  (its fault target failed on release build 4, see Open), targets that
  `signoff` does not measure, floorplan and scan checks, the four-state reset
  simulation, the APB bridge checker (`make apb-checks-fault`), the collar
  equivalence (`make collar-equiv-fault`), BIST and collars on the final
  netlists and the hand-off views. Coverage, mutants, scan shift and targets
  run in CI. The goals are judged only by whole runs, because the outline
  goal needs the layout.

Open:

- `hist_top` setup at ss: -0.352 ns on one endpoint in release build 4, the
  command path from the bridge through the register file's decode and the
  sequencer into `u_lane3/ctl_readout`, 2.5 mm away. Flat timing reads
  -0.707 ns on it into `u_lane3/u_rebase/full_zone[6]`. Three fixes have been
  tried: long-wire buffers and repair (release build 2), length buffering,
  partition clock balance and a setup margin (release build 3), and the
  `live` flop that took the reset net out of the path together with slew
  buffering of the command inputs (release build 4). The fix left is a
  registered command boundary beside each partition, which adds a cycle to
  every command and so needs a review of the architecture first.
- `hist_top` hold: -0.137 ns at tt on two scan paths into
  `u_bin_collar1/dout0_q`, after the repair round moved part of that leaf
  behind a new buffer. The round repairs hold on estimated wires and not at
  tt; a hold round on the routed wires, or leaving register leaves of the
  collars unsplit, is next.
- `hist_top` antennas: one net (ratio 476 against 400) after the round.
- Flat utilization is 45.0%, just over the 45% bound, because of the antenna
  diodes and repair buffers.
- Release 1.0: the clean `make signoff`, `make handoff` and `signoff run
  --release` have not been run on a closed design.
- The top's clock tree is 4.6 ns deep at ss, set by the far partition's pin
  3 mm from the `clk` pin plus the partition's 2.58 ns insertion delay.
- The cell estimates of the requirements are not met; the specification's
  size section now gives the measured size and its reasons.
- Six mutant survivors (`doc/verification.rst`, Mutants): a `ts_ready`
  pattern and a readout end up to four cycles early, which the specification
  leaves free and no test judges, and three argued equivalent (two of them
  because signoff's proofs timed out), one of which differs only inside the
  partition.
- The bench accepts `apb_pslverr` on transfers near a reset, so a bridge that
  refused requests for 63 cycles after the `clk` reset passed it; only the
  bridge checker caught that copy.
- The lane's `test_mode` input is read by nothing inside the partition and
  is listed as allowed, with its reason, in `signoff/hist_lane.toml`.
- The pipeline model leaves out readout, initialization, BIST, origin loads,
  a commit that shares a slot with a bin read, and clears across three words
  (plan, "Pipeline model").
- Repeated code: the two levels' final-database scripts are near copies, and
  the hand-off chain generator repeats 20 lines of chain tracing from the
  top's floorplan check.

## Use

The project needs the installed tools of this machine: the `signoff` command
(the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), Verilator 5, Icarus,
KLayout, the sky130A PDK in `$PDK_ROOT`, and `rumur` (Debian package) for the
pipeline model.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage (the goals, which include the outline, are judged by the whole runs of `make signoff`), the bridge checker, the four-state reset simulation, both levels through placement with their floorplan and early sign-off checks, scan shift and targets |
| `make signoff` | both levels from synthesis to GDS, the whole `signoff` run of each, and the own scripts (hours, outside CI) |
| `make bench` | `signoff run signoff/hist_top.toml --only lock,design,bench` |
| `make hist_lane-final hist_lane-views` | the partition to GDS, SPEF and its views for the top |
| `make hist_top-final` | the top to GDS and SPEF on the partition's views |
| `make hist_top-eco` | the top to its repair round on extracted parasitics (`runs/top-eco.rst`), which fill reads |
| `make scan-shift`, `make flat-timing`, `make targets`, `make apb-checks`, `make reset-x`, `make bist-netlist`, `make collar-check`, `make collar-equiv` | the own scripts, each with a `-fault` target that must fail (`scan-shift-strobe-fault` for the reset pin rule) |
| `make handoff` | GDS, LEF, Liberty (ss, tt, ff), netlists, SPEF, SDC by mode and corner, scan chain list and BIST register map of both levels, read from their final results into `build/handoff/` with `listing.txt`; `make handoff-fault` must fail on a copy with one view removed and one emptied |
| `make model` | the Murphi models of the lane pipeline, good and broken variants (outside CI) |

Every stage saves a database under `build/` and reruns only when the content
of its inputs changes. `THREADS` sets the thread count (default 4). The
detailed router's result depends on it, so `make signoff` builds the
partition at 8 threads with its repair rounds at 6 (`LANE_ECO_THREADS`), as
the signed-off partition was built, and the top at 4 (`TOP_THREADS`).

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
