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

Figures come from release build 1 (`runs/release-1.rst`): the RTL of commit
7b73f6e, built from synthesis to GDS at both levels in one folder, the
partition with the scripts of that commit and the top with those of commit
315286d, unless a row says otherwise. The RTL has not changed since. Timing is sign-off timing from `signoff` on extracted parasitics
with 5% OCV. SRAM timing rests on typical-only views and is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| `clk` at ss 1.60 V 100 C, 5% OCV | 13.333 ns | `hist_lane` setup +0.154 ns; `hist_top` -0.303 ns on 3 of 3,688 endpoints (the synchronized reset to `u_lane3`), everything else met | release-1, whole `signoff` runs |
| hold | met at ss and ff | `hist_lane` +0.040 ns at ff; `hist_top` +0.122 ns at ff | release-1 |
| test modes (shift 20 MHz, capture) | met | `hist_lane` setup +13.80 ns, hold +0.040 ns; `hist_top` setup +13.30 ns, hold +0.109 ns at ff | release-1 |
| throughput | 4 timestamps per cycle | 4.000 (goal at least 3.99) | bench `test=workload` |
| count latency | at most 6 cycles | 6 | bench, every run |
| rebase at half load | at most 1,280 cycles | 962; 1,040 with one busy zone at one timestamp every two cycles | bench `test=rebase`, `test=directed` |
| readout | at most 2,800 cycles | 2,587 | bench `test=readout` |
| BIST, eight macros | at most 12,000 cycles | 10,264 | bench `test=bist` |
| readout FIFO | 8 to 32 words | 16, absorbs 17 cycles of output stall | bench `test=readout` |
| scan | at most 20 chains of 1,100 flops | 20 chains: 4 x 461 to 462 in each partition, 411, 412 and 410 (`clk`) and 69 (`pclk`) at the top; every flop on a chain; the shift simulation passes through all 20 on the final netlists | `make scan-shift`, `make targets` |
| size | partition about 15,000 cells, top about 11,000, 71,000 placed | partition 19,415 synthesized, 20,755 placed; top 5,574 synthesized | release-1 |
| utilization | 45% flat | 44.8% flat (top cells 144,280 um2 + 4 x 153,870 um2 + SRAMs 1,901,004 um2 over 5,945,350 um2) | `make targets` |
| outline | about 1.6:1 | die 3,093.96 x 1,939.36 um (6.00 mm2, 1.60:1); partition 720 x 361.76 um | release-1 |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.006%; top 0.46% (VDD) and 0.42% (VSS), total 125 mW, an estimate (SRAM power from the specification's figures) | release-1 |
| coverage | 90% of lines and branches | `hist_top` 99.8% of lines and 99.0% of branches; `hist_lane` 100% and 99.7% | release-1, CI |
| mutants | 26 of 30, 14 of 20 in control (85% at the partition) | `hist_top` 28 of 30, 16 of 20; `hist_lane` 26 of 30, 18 of 20 | release-1, CI |
| pipeline model | exactly once, no undefined data, wait at most one cycle, walk completes | good model passes; each of 8 broken variants stops on its own error | `make model` (last run on the R12 rule) |

## State

The design is **not signed off**. Both levels have been built to GDS from one
commit and judged by a whole `signoff` run each. Every check that misses
stands in `signoff/pending` with its figure and cause. The RTL is not frozen
yet, because the partition's last two misses may still call for a change.

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`, R1 to R16). R13 to R16 came from a
  second reading of the plan: windows now move at frame ends too, the ambient
  estimate of each bin is scaled by the part of the frame in which it counted,
  each zone's starting origin can be loaded over APB (`ORIGIN_LOAD`), and the
  APB bridge uses a four-phase handshake whose crossing registers no reset
  touches. Two further cases (a clear erasing counts after a move, a busy zone
  blocking its commit) were tested and found already handled by the design
  as built.
- RTL of both levels; the testbench and reference model pass all eleven runs.
- `hist_lane` to GDS with its views (LEF, Liberty one corner per session,
  SPEF, netlists). Its whole `signoff` run passes every check except two
  (below).
- `hist_top` clock tree built in parts (`runs/top-route.rst`), routed, filled
  and streamed with the SRAM and partition GDS.
- Own checks, each seen failing on a bad input: scan shift through every
  chain, the test program's reset pin rule behind the two-cycle test-mode
  paths to the APB outputs (in the scan shift bench), flat timing across both
  levels, targets that `signoff` does not measure, floorplan and scan checks,
  the four-state reset simulation and the APB bridge checker. Coverage,
  mutants, scan shift and targets run in CI.

Open:

- `hist_lane`: six pins over the slew limit and one over the capacitance
  limit at ss, and port register skew of 0.348 ns against 0.3 ns
  (`signoff/pending`). Repairing them changes the partition's views, which
  reruns the top from its floorplan.
- `hist_top`: setup -0.303 ns at ss on the synchronized reset's path to
  `u_lane3` (flat timing: -0.34 to -0.97 ns into `u_lane1` to `u_lane3`),
  19 pins over the slew limit and 3 over capacitance, clock pin slew of
  407 ps at tt on 26 of 1,302 pins (limit 150 ps), and 21 nets over the
  antenna rule after three antenna rounds. LVS passes (partitions and SRAMs as
  black boxes); the whole run's DRC and mutant checks had not finished when
  this was written (`runs/release-1.rst`).
- The top's clock tree is 4.6 ns deep at ss, set by the far partition's pin
  3 mm from the `clk` pin plus the partition's 2.28 ns insertion delay.
- The cell estimates of the requirements are not met: the partition is
  19,415 cells against about 15,000 (`doc/plan.rst`, "Output stall absorbed
  by the FIFO").
- Mutant survivors that no test catches (`doc/verification.rst`, Mutants),
  among them a `ts_ready` pattern that the specification leaves free and
  states that reach no output.
- The lane's `test_mode` input is read by nothing inside the partition and
  is listed as allowed, with its reason, in `signoff/hist_lane.toml`.
- The pipeline model leaves out readout, initialization, BIST, origin loads,
  a commit that shares a slot with a bin read, and clears across three words
  (plan, "Pipeline model"). It was not rerun after the frame-end move, which
  adds no pipeline hazard.
- Repeated code: the two collar modules share their BIST sequencing, and the
  two levels' final-database scripts are near copies.

## Use

The project needs the installed tools of this machine: the `signoff` command
(the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis only), Verilator 5, Icarus,
KLayout, the sky130A PDK in `$PDK_ROOT`, and `rumur` (Debian package) for the
pipeline model.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, goals, mutants and coverage, the bridge checker, the four-state reset simulation, both levels through placement with their floorplan and early sign-off checks, scan shift and targets |
| `make signoff` | both levels from synthesis to GDS, the whole `signoff` run of each, and the own scripts (hours, outside CI) |
| `make bench` | `signoff run signoff/hist_top.toml --only lock,design,bench` |
| `make hist_lane-final hist_lane-views` | the partition to GDS, SPEF and its views for the top |
| `make hist_top-final` | the top to GDS and SPEF on the partition's views |
| `make scan-shift`, `make flat-timing`, `make targets`, `make apb-checks`, `make reset-x` | the own scripts, each with a `-fault` target that must fail |
| `make model` | the Murphi models of the lane pipeline, good and broken variants (outside CI) |

Every stage saves a database under `build/` and reruns only when the content
of its inputs changes. `THREADS` sets the thread count (default 4); the
release build used 8.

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
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), review table, verification |
| `runs/` | run table, run records, layout pictures and `signoff.csv` |
| `tests/` | test inputs written by the project (`cases/`), the scan shift bench |
