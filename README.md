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

![hist_top after detailed routing](runs/hist_top_route_2.1.1.png)

The routed top of release 2.1.1 (3.09 x 1.94 mm) has the bin banks in the south
row, the partitions in the middle row and the state memories in the north row.

## Targets and results

Every figure comes from release 2.1.1 (tag `v2.1.1`; design files of commit
453da94, built by `make signoff` in a build folder that began empty, run
record "Release 2.1.1") unless its row names another run. The partition's
layout is release 2.0's, rebuilt byte for byte; its abstract now gives its
pins gate area only. Timing is sign-off timing on extracted
parasitics with 5% OCV. SRAM timing rests on typical-only views and is an
estimate.

| target | specification | measured | source |
|---|---|---|---|
| `clk` setup at ss 1.60 V 100 C | 13.333 ns | `hist_lane` +0.101 ns; `hist_top` +0.589 ns (`ts2_zone[1]` into `u_lane2`); flat timing +0.612 ns (`u_lane2/ts_code[8]`), every path class met | `signoff`, `make flat-timing` |
| hold | met at every corner | `hist_lane` +0.072 ns at ff; `hist_top` +0.031 ns at ff, +0.054 ns at tt | `signoff` |
| test modes (shift 20 MHz, capture) | met | `hist_lane` setup +12.99 ns, hold +0.072 ns; `hist_top` setup +13.95 ns, hold +0.031 ns at ff; flat timing across both levels met in both modes | `signoff`, `make flat-timing` |
| partition budgets | each side of every pin keeps 0.05 ns of setup at ss and 0.02 ns of hold at ff, in every mode | met; least top side +0.105 ns (`u_lane3/cfg_enable`), of the timestamp inputs +0.141 ns (`u_lane2/ts_zone[3]`), least partition side +0.147 ns (`u_lane1/ts_code[8]`) at ss | `make partition-budgets` |
| slew, capacitance | 1.5 ns, Liberty limits | none over at either level; every SRAM input at most 0.323 ns at ss | `signoff`, `make targets` |
| clock pin slew, port register skew | 150 ps at tt; 0.3 ns (partition), 0.5 ns (top) | `hist_lane` 112 ps, 0.210 ns; `hist_top` 121 ps, 0.339 ns (`clk`), 0.070 ns (`pclk`), at ss | `signoff` |
| antenna, DRC, LVS | clean | clean at both levels by `signoff` (the top's LVS takes partitions and SRAMs as black boxes); the top's GDS checked flat with the partitions' and SRAMs' own layout has no gate over the antenna rule (2,298,184 gate regions), where a rebuild of release 2.1's top had 37 (run record "GDS antenna check"); `signoff`'s own antenna check cannot see inside a macro (`signoff/pending`) | `signoff`, `make gds-antenna` |
| throughput | 4 timestamps per cycle | 4.000 (goal at least 3.99) | bench `test=workload` |
| count latency | at most 6 cycles | 6 | bench, every run |
| rebase at half load | at most 1,280 cycles | 962; 1,040 with one busy zone | bench `test=rebase`, `test=directed` |
| readout | at most 2,800 cycles | 2,587 | bench `test=readout` |
| held frame end | inputs closed from the second edge after the sample until the held readout has moved the lane's last zone | met in six placements, on RTL and on the synthesis and final netlists; fails on release 2.0's RTL with 196 errors | bench `test=held`, `signoff` gatesim |
| BIST, eight macros | at most 12,000 cycles | 10,264 on RTL and on the final netlists; one port 0 and one port 1 fault per macro found at its word and port, and a decoder coupling from word 1 to word 0 that only a descending element finds; `DONE` 0 from an accepted start to the end of its run | bench `test=bist`, `make bist-netlist` |
| collars | at most one 2:1 mux on a functional SRAM input, nothing before the capture register | 960 of 960 pins pass | `make collar-check` |
| readout FIFO | 8 to 32 words | 16, absorbs 16 cycles of output stall in every case, 17 with the lanes in step | bench `test=readout` |
| scan | at most 20 chains of 1,100 flops | 20 chains of at most 462 flops, every flop on a chain; shift and the reset pin rule pass on the final netlists | `make scan-shift`, `make targets` |
| size | estimates of 15,000, 11,000 and 71,000 cells, replaced by the measured size (specification, Size) | partition 19,415 synthesized, 20,763 placed; top 5,624 and 12,074; 95,126 placed in all | `signoff` |
| utilization | 40 to 45% flat | 44.937%, 3,759 um2 under the bound | `make targets` |
| outline | about 1.6:1 | die 3,093.96 x 1,939.36 um (6.00 mm2, goal at most 6,000,310 um2, core 1.60:1); partition 720 x 361.76 um | `signoff` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.005%; top 0.46% (VDD), 0.43% (VSS) at 127.4 mW, an estimate | `signoff` |
| coverage | 90% of lines and branches | `hist_top` 99.8% and 99.0%; `hist_lane` 100% and 99.7% | `signoff` |
| mutants | 26 of 30, 14 of 20 in control (85% at the partition) | `hist_top` 29 of 30, 17 of 20; `hist_lane` 28 of 30, 19 of 20 | `signoff` |
| pipeline model | exactly once, no undefined data, wait at most one cycle, walk completes | passes (3,767,137 states); each of 8 broken variants fails | `make model` at commit 0d791e4 |

## State

Release 2.1.1 (tag `v2.1.1`) is signed off and is the hand-off. It repairs
the antenna faults of release 2.1's layout, which `signoff` passes because
it sees the partitions and SRAMs only through their LEFs: a rebuild of
release 2.1's top had 37 gate pins over the side-area rule in its GDS
checked flat (run record "GDS antenna check"). The partition's abstract now
gives its pins gate area only, the top puts a diode beside each of the 596
partition output pins, and the top's last setup repair reads the extracted
wiring before the SDC, takes out redundant buffers and repairs hold. The RTL
is release 2.1's (`REVISION` 0x21), and so is the partition's layout. `make
signoff` in a build folder that began empty, at commit 453da94, gave SIGNOFF
PASS for `hist_lane` (27 checks) and `hist_top` (31 checks), and every own
script passed, `make gds-antenna` (no gate over the rule) among them. `make
handoff` wrote the views, and `signoff run --release` passed at both levels
(28 and 32 checks, at commit a796b22). Every release, with its build and figures, is listed in
the run records ([Runs, Releases](runs/runs.rst)), and release 2.1.1's in
its own ([run record "Release 2.1.1"](runs/release-2.1.1.rst)). Releases 2.1
(tag `v2.1`) and 2.0 (tag `v2.0`) stay buildable from their tags; release
2.1's layout keeps the antenna faults.

The bench's BIST run also has decoder couplings from word 1 to word 0,
which catch a sequencer whose descending elements stop at word 1 (fault
`bist_down_end`, caught in the sign-off faults run, 4 of 4; release 2.1's
bench passes it). No RTL changed.

Closed:

- [Specification](doc/plan.rst), [interface](doc/interface.rst),
  [integration notes](doc/integration.rst) with release 2.1's figures and
  release 2.1.1's changes to them, and
  the [review table](doc/design_review.rst) (R1 to R20, P1 to P5, Q1 to Q5,
  E1 to E4).
- The held frame end's repair (`input_hold` from the sequencer on the
  lanes' `cfg_enable`) and the `DONE` clear, tested by `test=held` and the
  `DONE` checks of `test=bist`, `test=resets` and the BIST netlist bench,
  which fail on release 2.0's RTL, and caught as the faults `held_frame_open`
  and `bist_done_kept`.
- RTL of the partition unchanged since the freeze at commit 7b73f6e, and of
  the top with seven later changes (Runs, RTL freeze), two of them in
  release 2.1.
- Both levels to GDS from one build folder, with the top's repair round,
  antenna rounds and a last setup repair on the routed database.
- Antennas in the layout: diodes beside the partition output pins, the
  partition's abstract with gate area only, and `make gds-antenna`, which
  checks the top's GDS flat and found no gate over the rule in release
  2.1.1 (run record "Release 2.1.1").
- Partition budgets of release 2.0, which release 2.1.1's layout meets on
  every pin, with the top's flow working to them and a per-pin check on
  both sides in every mode.
- The configuration registers fenced in a bank in the middle of the
  partition row, and the partitions clocked 0.28 ns after the top's
  registers.
- Spare islands (16 at the top, 8 in the partition) and `REVISION` (0x02C)
  from eight tie cells, for metal-only changes (integration notes,
  Metal-only changes). Each `lane_start` is fenced beside its lane.
- SRAM inputs at most 0.5 ns at ss, and the collars' BIST capture
  registers at most 0.303 ns after the top's mean `clk` arrival on average
  at ss (the latest +0.556 ns, in `u_bin_collar2`; release 2.1.1's figure
  file).
- `make handoff` writes the hand-off views, and every own check is seen
  failing on a bad input.

Open:

- `signoff`'s antenna check sees the partitions and SRAMs only through
  their LEFs and so cannot judge nets across their edges: a `tool:` row in
  `signoff/pending`, with `make gds-antenna` standing in. That check does
  not check vias.
- The top's flow does not repeat itself. `flow/hist_top/scan.tcl` removes
  the tie nets of `scan_out[16]` to `scan_out[19]` in the order of their
  object handles, whose text is a memory address, so two runs at the same
  inputs and thread count on one machine gave the same scan DEF but
  different net ids, and different layouts from placement on (run record
  "Release 2.1", Repeatability). This is a likely cause of the rebuild of
  release 2.0 that came out different on another machine. A rebuild of
  release 2.1 may not give its layout. Release 2.1.1's build did repeat, byte
  for byte from the routed database on, an earlier run of the same files in
  another folder (run record "Release 2.1.1", Repeatability).
- The least top side of the partition budgets is +0.105 ns
  (`u_lane3/cfg_enable`) and of the timestamp inputs +0.141 ns, against a
  margin of 0.05 ns. Both rest on the last setup repair's removal of
  redundant buffers: without the buffer pairs (commit 8e06ec7), a build
  missed the margin on 4 pin sides (run record "GDS antenna check", Second run).
- Release 2.1.1's build began at commit 8e06ec7 and its worktree was moved
  to commit 453da94 before the top reached the only stage that differs.
- The buffer removals of the last setup repair repeat the shape of
  `remove_hold_cell` in the repair round (`flow/hist_top/eco.tcl`), which
  was left in place so that the repair round's stage did not change.
- The antenna rounds can put a buffer beside a partition pin after the
  repair round has set that pin's top side.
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
  0.27 ns. The top's placement, global route and repair round stages read
  the SDC before their parasitics, so their port register is picked from
  arrivals without wires; one such pick lay 0.7 ns from the mean (run record
  "GDS antenna check", The reference register). The last setup repair
  reads the wiring first.
- In release 2.1.1, 29 top registers in `u_bin_collar1`, `u_bin_collar2`
  and `u_state_collar1` see `clk` more than 0.5 ns after the mean at ss, up
  to +0.792 ns, all of them BIST registers; BIST capture registers of
  `u_bin_collar2` are among them (up to +0.556 ns). Release 2.1 had 13, up
  to +0.777 ns, none of them a capture register. Timing is met.
- `test=held` covers a frame end held one to three edges after the last lane
  has opened, of the five edges in which it is held, and combines no output
  stall, stopped rebase or traffic outside zones 0 to 2 with it. The other
  runs judge timestamps after a held readout has started by a looser rule
  (verification notes, Held frame end).
- Release 2.1 and its hand-off are unchanged: their layout keeps the antenna
  faults, repaired in release 2.1.1.
- Two of the `DONE` checks, a refused start and a reset in mid-run, pass on
  release 2.0's RTL too, since release 2.0 never clears `DONE` on a start.
  They were seen to fail on a variant that clears it on any start write.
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
  floorplan helpers, slack lines) and among the top's stages (net renaming,
  buffer removal).
- The metal-only change's scripts in `eco/` are outside the build and run at
  commit bfd37b3. Their change script does not connect an island's diodes,
  their scratch route is pinned at 4 threads, and `eco/design.json` names
  the patched copy under `build/metal_eco/src`.

## Use

The tools are those installed on this machine: the `signoff` command, Yosys
with read_slang, OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`
(synthesis only), Verilator 5, Icarus, KLayout (also for `make gds-antenna`), the sky130A PDK in
`$PDK_ROOT`, and `rumur` (Debian package) for the pipeline model.

| command | what it does |
|---|---|
| `make ci` | bench, mutants and coverage, the bridge checker, the four-state reset simulation, the GDS antenna check's fault case, both levels through placement with their floorplan and early sign-off checks, scan shift and targets (the goals are judged only by `make signoff`, because the outline goal needs the layout) |
| `make bench` | `signoff run signoff/hist_top.toml --only lock,design,bench` |
| `make signoff` | both levels from synthesis to GDS, the whole `signoff` run of each level, and the own scripts on the final databases (hours, outside CI) |
| `make handoff` | GDS, LEF, Liberty (ss, tt, ff), netlists, SPEF, SDC by mode and corner, scan chains, BIST register map, integration figures, per-pin partition budgets and spare-cell list, into `build/handoff/` with `listing.txt` |
| `make hist_lane-final hist_lane-views`, `make hist_top-final` | one level to GDS and SPEF (`make hist_top-eco` stops after the top's repair round) |
| `make scan-shift`, `flat-timing`, `partition-budgets`, `targets`, `apb-checks`, `reset-x`, `bist-netlist`, `collar-check`, `collar-equiv`, `gds-antenna` | the own scripts, each with a `-fault` target that passes only when its check fails; `make spare-reach` gives the largest distance from a partition register to a spare island |
| `make model` | the Murphi models of the lane pipeline (outside CI) |

Every stage saves a database under `build/` and reruns only when its inputs
change. The detailed router's result depends on the thread count, so
`make signoff` builds the partition at 8 threads (6 in its repair rounds) and
the top at 8. A release is rebuilt from its tag in an empty build folder with
`make signoff` and then `make handoff`. The top's rebuild need not repeat
the release, even on the machine that built it (run record "Release 2.1",
Repeatability).

## Repository

RTL is in `rtl/` (partition, top and wrappers), the testbench and reference
model in `tb/`, test inputs and the netlist benches in `tests/`, the pipeline
model in `model/`, SDC by mode in `constraints/`, and the flow in `flow/` and
`scripts/`. `eco/` holds the scripts, patches and design file of the
metal-only change of release 2.0 that was tried for release 2.1, with the
held frame end's repair and test as patches of their own. They are outside
the build and CI, with their sign-off configurations
(`signoff/hist_top_metal_eco.toml`, `signoff/hist_top_held_frame.toml`), and
run at commit bfd37b3. `signoff/` holds the sign-off configurations, whose
`*.limits.toml` files are the specification's limits. Documents are in `doc/`,
and run records with `signoff.csv` in `runs/`.
