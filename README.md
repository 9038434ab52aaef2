# hist_top: sliding-window histogram engine

`hist_top` is the histogram engine of a 512-zone SPAD direct time-of-flight
receiver, in sky130hd at 75 MHz. Four lanes each take one TDC timestamp per
cycle, scale it to a bin, and count it into an eight-bin window of its zone or
into the zone's ambient count. At every subframe boundary each window moves
toward its densest three-bin run, and at every frame end each zone is read out
as five words (ambient count, centroid peak position, peak sum, entry
subframes and tracker) on one 32-bit AXI4-Stream.

The lanes are four copies of one hardened partition, `hist_lane`. The eight
SRAMs with their March C- BIST collars, the APB register file, the subframe
sequencer with a start register block for each lane, and the readout merger
are placed at the top. Scan is full, with clock gating.

![hist_top after detailed routing](runs/hist_top_route_2.0.png)

The routed top of release 2.0 (3.09 x 1.94 mm) has the bin banks in the south
row, the partitions in the middle row and the state memories in the north row.
Release 2.1, a metal-only change of release 2.0, is not made: its repair of a
held frame end does not fit on the spare cells, and release 2.0 stays the
hand-off.

## Targets and results

Every figure comes from release 2.0 (commit 2f17c45, one `make signoff` from
an empty build folder) unless its row names another run. Timing is sign-off
timing on extracted parasitics with 5% OCV. SRAM timing rests on
typical-only views and is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| `clk` setup at ss 1.60 V 100 C | 13.333 ns | `hist_lane` +0.101 ns; `hist_top` +0.491 ns (`ts3_zone[1]` into `u_lane3`); flat timing +0.457 ns (`u_lane3/ts_zone[1]`), every path class met | `signoff`, `make flat-timing` |
| hold | met at every corner | `hist_lane` +0.072 ns at ff; `hist_top` +0.031 ns at ff, +0.084 ns at tt | `signoff` |
| test modes (shift 20 MHz, capture) | met | `hist_lane` setup +12.99 ns, hold +0.072 ns; `hist_top` setup +14.12 ns, hold +0.031 ns at ff; flat timing across both levels met in both modes | `signoff`, `make flat-timing` |
| partition budgets | each side of every pin keeps 0.05 ns of setup at ss and 0.02 ns of hold at ff, in every mode | met; least top side +0.056 ns (`u_lane3/ts_zone[0]`), least partition side +0.137 ns (`u_lane1/ts_code[1]`) at ss | `make partition-budgets` |
| slew, capacitance | 1.5 ns, Liberty limits | none over at either level; every SRAM input at most 0.270 ns at ss | `signoff`, `make targets` |
| clock pin slew, port register skew | 150 ps at tt; 0.3 ns (partition), 0.5 ns (top) | `hist_lane` 112 ps, 0.210 ns; `hist_top` 119 ps, 0.318 ns (`clk`), 0.092 ns (`pclk`), at ss | `signoff` |
| antenna, DRC, LVS | clean | clean at both levels (the top's LVS takes partitions and SRAMs as black boxes) | `signoff` |
| throughput | 4 timestamps per cycle | 4.000 (goal at least 3.99) | bench `test=workload` |
| count latency | at most 6 cycles | 6 | bench, every run |
| rebase at half load | at most 1,280 cycles | 962; 1,040 with one busy zone | bench `test=rebase`, `test=directed` |
| readout | at most 2,800 cycles | 2,587 | bench `test=readout` |
| BIST, eight macros | at most 12,000 cycles | 10,264 on RTL and on the final netlists; one port 0 and one port 1 fault per macro found at its word and port | bench `test=bist`, `make bist-netlist` |
| collars | at most one 2:1 mux on a functional SRAM input, nothing before the capture register | 960 of 960 pins pass | `make collar-check` |
| readout FIFO | 8 to 32 words | 16, absorbs 16 cycles of output stall in every case, 17 with the lanes in step | bench `test=readout` |
| scan | at most 20 chains of 1,100 flops | 20 chains of at most 462 flops, every flop on a chain; shift and the reset pin rule pass on the final netlists | `make scan-shift`, `make targets` |
| size | estimates of 15,000, 11,000 and 71,000 cells, replaced by the measured size (specification, Size) | partition 19,415 synthesized, 20,763 placed; top 5,624 and 11,544; 94,596 placed in all | `signoff` |
| utilization | 40 to 45% flat | 44.934%, 3,918 um2 under the bound | `make targets` |
| outline | about 1.6:1 | die 3,093.96 x 1,939.36 um (6.00 mm2, goal at most 6,000,310 um2, core 1.60:1); partition 720 x 361.76 um | `signoff` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.005%; top 0.46% (VDD), 0.43% (VSS) at 127.2 mW, an estimate | `signoff` |
| coverage | 90% of lines and branches | `hist_top` 99.8% and 99.0%; `hist_lane` 100% and 99.7% | `signoff` |
| mutants | 26 of 30, 14 of 20 in control (85% at the partition) | `hist_top` 29 of 30, 17 of 20; `hist_lane` 28 of 30, 19 of 20 | `signoff` |
| metal-only change (release 2.1) | no cell added, removed, moved or resized; via3, met4, via4 and met5 unchanged; rerouted nets counted against the nets whose connections change | 0, 0, 0, 0; unchanged; 6 rerouted, the 6 changed (candidate build, run eco-2.1-candidate; the release build is open) | `signoff` `[frozen]` |
| pipeline model | exactly once, no undefined data, wait at most one cycle, walk completes | passes (3,767,137 states); each of 8 broken variants fails | `make model` at commit 0d791e4 |

## State

Release 2.0 (commit 2f17c45) is signed off and stays the hand-off. Its
partition budgets describe its layout. One `make signoff` from an empty build
folder gave SIGNOFF PASS for `hist_lane` (27 checks) and `hist_top` (31
checks), every own script passed, and `signoff run --release` passed at both
levels. `signoff/pending` is empty.

Release 2.1 is not made. It was to be one metal-only change of release 2.0
with two repairs: `BIST_STATUS.DONE` cleared by an accepted start with
`REVISION` 0x21, and the lanes' inputs kept closed after a frame end that is
held during a readout (a known fault of every release so far, listed below).
The reach of the spares, measured first on the rebuilt release 2.0 top (runs
hold-reach and hold-chain, commit 287b815), does not close the second repair:
every net of the `ENABLE` tree above the last buffer before each lane reaches
met4 or met5, so the gate would have to drive the four lane pins 2.25 mm
apart, 753 to 892 fF on a `buf_2` against 199 fF from every island. Spread
over eleven spares of several islands the hold would reach `u_lane3` 8.0 ns
after its clock against the partition's 5.2 ns input budget. The repair is
written as a patch (`eco/held_frame.patch`) and needs a new run of the top.

The `DONE` change is on `main`. One `make signoff` from an empty build folder
at commit a7b5dce on this machine (run record "Release 2.1", Builds) gave
SIGNOFF PASS for `hist_lane` (27 checks), the rebuilt release 2.0 top (31)
and the changed top (32), and every own script passed on it, the BIST
netlist bench's fault target after the fix of commit b5a7062. That rebuilt top
is not release 2.0's layout (cell area 107,362 against 107,604 um2, setup
+0.484 against +0.491 ns), although the partition is, so a metal-only change
of release 2.0 has to start from release 2.0's handed-off database, which
this repository does not hold. The run records
([Runs, Releases](runs/runs.rst)) list every release, and release 2.1's
record ([run record "Release 2.1"](runs/release-2.1.rst)) the change, the
reach of the repair and the builds.

Closed:

- [Specification](doc/plan.rst), [interface](doc/interface.rst),
  [integration notes](doc/integration.rst) and the
  [review table](doc/design_review.rst) (R1 to R20, P1 to P5, Q1 to Q5, E1
  to E4).
- Release 2.1's `DONE` change as a patch of the RTL and bench (`eco/`),
  proved on the changed tops of the candidate and of run eco-2.1-rebuild by
  sign-off's equivalence and RTL comparison with the patched copy, and
  tested by the patched bench on the RTL and on the changed top's netlist,
  whose new checks fail on release 2.0.
- The reach of the spares for the held frame end's repair (runs hold-reach
  and hold-chain), which shows that it needs a new run of the top.
- RTL of both levels, frozen at commit 7b73f6e with five later top changes
  (Runs, RTL freeze) and `REVISION` 0x20, and locked at release 2.0. The
  bench passes all twelve runs, on release 2.0's RTL and, patched, on
  release 2.1's.
- Both levels to GDS from one build folder, with the top's repair round,
  antenna rounds and a last setup repair on the routed database.
- Partition budgets derived from a routed 2.0 top, with the top's flow
  working to them and a per-pin check on both sides in every mode.
- The configuration registers fenced in a bank in the middle of the
  partition row, and the partitions clocked 0.28 ns after the top's
  registers.
- Spare islands (16 at the top, 8 in the partition) and `REVISION` (0x02C)
  from eight tie cells, for metal-only changes (integration notes,
  Metal-only changes). Each `lane_start` is fenced beside its lane.
- SRAM inputs at most 0.5 ns at ss, and the collars' capture registers at
  most 0.265 ns after the top's mean `clk` arrival on average at ss (the
  latest +0.324 ns, in `u_bin_collar2`).
- `make handoff` writes the hand-off views, and every own check is seen
  failing on a bad input.

Open:

- A frame end held during a readout does not close the lanes' inputs: each
  lane accepts timestamps from the end of its walk until the held readout
  starts, and they count in the held frame ("Interface of hist_top",
  Subframe sequencing; integration notes, Known faults). The repair does not
  fit in a metal-only change (above). Its test (`test=held`) passes on the
  repaired RTL and fails on release 2.0's (verification notes, Held frame
  end), and it has run on no netlist.
- Release 2.1 is not made, and the `DONE` change is not released. Its
  sign-off passed on a rebuilt top that differs from release 2.0's layout.
- The top's flow does not repeat across machines: the rebuild of release
  2.0's top at its commit and thread count came out different on this
  machine, while the partition's did not, and a second rebuild here repeated
  the first byte for byte (run record "Release 2.1", Rebuilt start). A
  metal-only change of release 2.0 has to start from its handed-off
  database, which this repository does not hold.
- Two of release 2.1's new bench checks, a refused start and a reset in
  mid-run, pass on release 2.0's RTL too, since release 2.0 never clears
  `DONE` on a start. They were seen to fail on a variant that clears it on
  any start write.
- The change's scratch route needs eight access points a pin, because held
  wires cross the spare mux's pins, and it is pinned at 4 threads: at 8 the
  router stayed at 38 violations. It also works around a tool fault:
  `pin_access` crashed (signal 11 in `dbITerm::setAccessPoint`) with most
  nets special, so it runs before they are held.
- The change script does not connect the island's diodes itself: an
  antenna violation on a changed net stops the final stage. Release 2.1's
  six nets had none.
- `eco/design.json` names the patched copy under `build/metal_eco/src`, so
  the change's sign-off configuration works only with `build/` as the build
  folder.
- The least top side of the timestamp inputs is +0.056 ns against a margin
  of 0.05 ns, so a change of the top's layout can break it.
- The antenna rounds can put a buffer beside a partition pin after the
  repair round has set that pin's top side (release 2.0 needed four antenna
  rounds after the repair round's route).
- The repair rounds give rerouted signal nets their old guides, but not
  clock nets: with their old guides, patched or not, the detailed router
  stopped with DRT-0222 on a clock buffer's output. The router's cause was
  not traced.
- The top flow works around four tool faults. It passes a wrapped usage
  counter (65,534 on met5) after the jumpers, resizes clock drivers before the
  placement estimate (EST-0104), unmarks congested guides (DRT-0352), and
  takes idle hold cells out in the database because `remove_buffers` stopped
  inside the incremental global route (GRT-0703).
- Flat timing refers the top's port budgets to the mean clock of all
  registers, lanes included, and the top's two-corner flow sessions to
  another register, so the three views of a port path differ by up to
  0.27 ns.
- Fifteen top registers in `u_bin_collar2` and `u_bin_collar3` see `clk`
  more than 0.5 ns after the mean at ss, up to +0.969 ns
  (`u_test.fail_addr`, BIST registers). None of them is a capture register.
- Four mutant survivors at the top and three in the partition, argued in
  the [verification notes](doc/verification.rst) (Mutants).
- The requirements' cell estimates are not met. The specification (Size)
  gives the measured size and its reasons.
- The lane's `test_mode` input is read by nothing, and is allowed with its
  reason in `signoff/hist_lane.toml`.
- The pipeline model leaves out readout, initialization, BIST, origin loads,
  a commit in the same slot as a bin read, and clears across three words
  (specification, Pipeline model).
- Flow code is repeated between the levels (extraction, global route,
  floorplan helpers, slack lines) and among the top's stages (net renaming).

## Use

The tools are those installed on this machine: the `signoff` command, Yosys
with read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`
(synthesis only), Verilator 5, Icarus, KLayout, the sky130A PDK in
`$PDK_ROOT`, and `rumur` (Debian package) for the pipeline model.

| command | what it does |
|---|---|
| `make ci` | bench, mutants and coverage, the bridge checker, the four-state reset simulation, both levels through placement with their floorplan and early sign-off checks, scan shift and targets, and release 2.1's bench on the patched copy, and the bench of the held frame end's repair (the goals are judged only by `make signoff`, because the outline goal needs the layout) |
| `make bench` | `signoff run signoff/hist_top.toml --only lock,design,bench` |
| `make signoff` | both levels of release 2.0 from synthesis to GDS, release 2.1's metal-only change on that top, the whole `signoff` run of the partition, the release 2.0 top and the changed top, and the own scripts on the changed top (hours, outside CI) |
| `make eco-src`, `eco-synth`, `eco-bench`, `eco-reach`, `hist_top_metal_eco-final`, `eco-report` | release 2.1: the patched RTL and bench copy under `build/metal_eco/src`, its synthesis, its bench, the reach of the spare islands, the changed top to GDS and SPEF, and its changed nets and used cells |
| `make held-frame-bench`, `eco-hold-chain` | the repair of a held frame end: its bench and fault on release 2.1's patched copy with `eco/held_frame.patch` (`build/held_frame/`), and its input hold over several islands' spares timed on the rebuilt release 2.0 top (`make eco-reach` prices it on each island) |
| `make handoff` | GDS, LEF, Liberty (ss, tt, ff), netlists, SPEF, SDC by mode and corner, scan chains, BIST register map, integration figures, per-pin partition budgets and spare-cell list of release 2.1's changed top, into `build/metal_eco/handoff/` with `listing.txt` (`HANDOFF_BUILD=build` gives release 2.0's in `build/handoff/`) |
| `make eco-checks` | flat timing, per-pin budgets, scan shift, targets and the BIST netlist bench on release 2.1's changed top, with results in `build/metal_eco/` |
| `make hist_lane-final hist_lane-views`, `make hist_top-final` | one level to GDS and SPEF (`make hist_top-eco` stops after the top's repair round) |
| `make scan-shift`, `flat-timing`, `partition-budgets`, `targets`, `apb-checks`, `reset-x`, `bist-netlist`, `collar-check`, `collar-equiv` | the own scripts, each with a `-fault` target that passes only when its check fails; `make spare-reach` gives the largest distance from a partition register to a spare island |
| `make model` | the Murphi models of the lane pipeline (outside CI) |

Every stage saves a database under `build/` and reruns only when its inputs
change. The detailed router's result depends on the thread count, so
`make signoff` builds the partition at 8 threads (6 in its repair rounds) and
the top at 8. A release is rebuilt from its tag in an empty build folder with
`make signoff` and then `make handoff`. The top's rebuild repeats the
release only on the machine that built it (run record "Release 2.1", Rebuilt
start).

## Repository

RTL is in `rtl/` (partition, top and wrappers), the testbench and reference
model in `tb/`, test inputs and the netlist benches in `tests/`, the pipeline
model in `model/`, SDC by mode in `constraints/`, and the flow in `flow/` and
`scripts/`. Release 2.1's change is in `eco/`: the RTL and bench patches, the
change's design file and its layout scripts, and the held frame end's repair
and test as patches of their own (`held_frame.patch`, `held_frame_bench.patch`). `signoff/` holds the sign-off configurations, whose
`*.limits.toml` files are the specification's limits. Documents are in `doc/`,
and run records with `signoff.csv` in `runs/`.
