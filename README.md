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

Figures come from commit `FIGURES_COMMIT` unless a row says otherwise. Timing
is after placement with ideal clocks, so it is not sign-off timing. SRAM
timing rests on typical-only views and is an estimate.

RESULTS_TABLE

## State

The design is **not signed off**. It is at the placed trial netlist: RTL,
testbench, pipeline model, constraints and the flow through placement exist
for both levels. Nothing has been routed, so no whole `signoff` run has been
made.

Closed:

CLOSED_LIST

Open:

OPEN_LIST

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
