# hist_top: sliding-window histogram engine

`hist_top` is the histogram engine of a 512-zone SPAD direct time-of-flight
receiver, in sky130hd at 75 MHz. Four lanes each take one TDC timestamp per
cycle, scale it to a bin, and count it into an eight-bin window of its zone or
into the zone's ambient count. At every subframe boundary each window moves
toward its densest three-bin run. At every frame end each zone is read out as
five words (ambient count, peak position by three-bin centroid, peak sum,
tracker) on one 32-bit AXI4-Stream. The lanes are four copies of one hardened
partition, `hist_lane`; the eight SRAMs, their March C- BIST collars, the APB
register file, the subframe sequencer and the readout merger sit at the top.
Scan is full, with clock gating.

![hist_top after placement](runs/hist_top_place.png)

The picture shows the placed top (3.09 x 1.94 mm): bin banks in the south row,
the four partitions in the middle row, state memories in the north row, and
the top's own cells in the bands between them.

## Targets and results

Figures come from commit 56272e2 (the RTL is unchanged since 9903597) unless a row says otherwise. Timing
is after placement with ideal clocks, so it is not sign-off timing. SRAM
timing rests on typical-only views and is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| `clk` at ss 1.60 V 100 C, 5% OCV | 13.333 ns | setup met after placement with ideal clocks: `hist_lane` +0.100 ns, `hist_top` +1.268 ns | runs lane-place-3, top-place-2 |
| hold | met at ss and ff | top +0.059 ns at ff after placement; partition +0.018 ns at ff after its tree and global route | top-place-2, lane-grt-4 |
| partition after clock tree and global route | setup met at ss | +0.053 ns at ss, TNS 0, no overflow, no antenna violations, 151,792 um2 (61%), estimated RC from the platform | lane-grt-4 |
| throughput | 4 timestamps per cycle | 4.000 (`FIGURE timestamps_per_cycle`, goal at least 3.99) | bench `test=workload` |
| count latency | at most 6 cycles | 6 | bench, every run |
| rebase at half load | at most 1,280 cycles | 962 | bench `test=rebase` |
| readout | at most 2,800 cycles | 2,584 | bench `test=readout` |
| BIST, eight macros | at most 12,000 cycles | 10,264 | bench `test=bist` |
| readout FIFO | 8 to 32 words | 16, absorbs 20 cycles of output stall | bench `test=readout` |
| scan | at most 20 chains of 1,100 flops | 20 chains: 4 x 438 to 439 in each partition, 406, 408 and 406 (clk) and 67 (pclk) at the top | lane-place-3, top-place-2 |
| size | partition about 15,000 cells, top about 11,000, 71,000 placed | partition 20,401 synthesized, 24,033 placed (3,366 taps); top 5,504 synthesized, 45,269 placed (38,266 taps); flat 89,671 placed without taps | synthesis and placement reports |
| utilization | 45% flat | 43.5% flat; partition 56.7% | top-place-2 |
| outline | about 1.6:1 | die 3,093.96 x 1,939.36 um (6.00 mm2, 1.60:1); partition 720 x 364.48 um | top-place-2 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | CI |
| pipeline model | exactly once, no undefined data, wait at most one cycle, walk completes | good model passes (3.77 million states, 186 s); each of 8 broken variants stops on its own error | `make model` |
| coverage | 90% of lines and branches | not measured yet | |
| static IR drop | 3% per rail (1% partition, 2% top) | not run yet | |

## State

The design is **not signed off**. It is at the placed trial netlist: RTL,
testbench, pipeline model, constraints and the flow through placement exist
for both levels. Nothing has been routed, so no whole `signoff` run has been
made.

Closed:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and
  the review table (`doc/design_review.rst`, findings R1 to R12, each with its
  test or run).
- RTL of both levels at full size; the testbench and reference model pass all
  nine runs, and the locked goals pass.
- The Murphi model of the lane pipeline on the rule as built.
- Constraints by mode for both levels, with the partition's port budgets; the
  early sign-off runs (lock, sdc, constrained, exceptions, taps) pass at both
  levels.
- The flow through placement at both levels, the floorplan and scan checks of
  both levels, the four-state reset simulation (Icarus, on the kit's OpenRAM
  models, because Icarus cannot read the bench's SRAM models), and CI
  (`make ci`).

Open:

- Detailed routing, GDS and the whole `signoff` run at either level; the
  clock tree and global route exist for the partition only (`make
  hist_lane-grt`, outside CI), with hold at ff only 0.018 ns above zero and a
  register clock spread of 0.86 ns that the port-register skew check may not
  pass. `signoff/pending` lists every check that waits for them.
- Flat timing across both levels, the scan shift simulation through every
  chain and the IR-drop run.
- The placed SRAMs sit 0.29 to 0.67 um above the rows that the floorplan
  stage computes, so their top edges miss the planned offset from the
  6.9 um grid.
- Coverage and gate-level simulation. `[[crossing]]` entries for the APB
  bridge and the resets are not written yet.
- The cell estimates of the requirements are not met: the partition is
  20,401 cells against about 15,000, and the design places 89,671 cells
  (without taps) against about 71,000. No depth of the readout FIFO closes
  that gap (plan, "Output stall absorbed by the FIFO").
- Flat utilization is 43.5% against 45%, because the macro row sets the width.
- Mutant survivors that no test catches yet: the rebase clear mask for slot 2
  in one run, and the clear-collision stage-A read in `hist_lane`; four more
  reach no output (doc/verification.rst).
- SRAM timing rests on typical-only views (an estimate), and the one SRAM
  Liberty file is read into both corners of the top (STA-1140), so fast-corner
  SRAM paths are not trusted. pdngen left 8 met4 to met5 vias out at the bin
  banks' south edge (PDN-0110).
- The pipeline model leaves out readout, initialization, BIST, a commit that
  shares a slot with a bin read, and clears across three words (plan,
  "Pipeline model").
- Repeated logic: the two collar modules share their BIST sequencing code.

## Use

The project needs the installed tools of this machine: the `signoff` command
(the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), Verilator 5, Icarus,
KLayout, the sky130A PDK in `$PDK_ROOT`, and `rumur` (Debian package) for the
pipeline model.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, partition flow through placement, floorplan check, early sign-off runs of both levels |
| `make bench` | `signoff run signoff/hist_top.toml --only lock,design,bench` |
| `make reset-x` | the four-state reset simulation, and `make reset-x-fault` its bad input |
| `make model` | the Murphi models of the lane pipeline, good and broken variants (outside CI, about 5 minutes) |
| `make hist_lane-place` | synthesis, floorplan, power grid, scan and placement of the partition |
| `make hist_lane-abstract` | LEF and Liberty views of the placed partition, one corner per session |
| `make hist_top-place` | the same stages for the top, on the partition's views |

Every stage saves a database under `build/` and reruns only when the content
of its inputs changes. `THREADS` sets the thread count (default 4).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/` (partition), `top/`, `lib/` (wrappers for SRAMs, clock gates, synchronizers) |
| `tb/` | top-level testbench, reference model, SRAM models with fault injection and a write log |
| `model/` | Murphi model of the lane pipeline |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `capture`) |
| `flow/` | ORFS synthesis settings and the own Tcl stages of each level |
| `scripts/` | CI steps and the floorplan and scan check |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's limits |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, verification |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written by the project |
