Release 1.1 candidate build
===========================

Release 1.1 was not made. One ``make signoff`` from an empty build folder
on a clean clone (begun at commit 2ea4951, see Times) gave SIGNOFF PASS for
``hist_lane``, whose ``signoff run --release`` passed too, and SIGNOFF FAIL
for ``hist_top``: one setup path at -0.156 ns and two pins at 2.234 ns of
slew, all on the ``cfg_rebase_min`` nets from the register file into the
partitions. The project's flat timing failed on the same kind of path
(-0.062 ns). Every other check of both whole runs and every other own script
passed. ``make handoff`` was run on the build for its spare list and figure
tables; ``signoff run --release`` was not run at the top. Release 1.0.1
stays the hand-off. ``signoff`` was version 1.6d. The partition was built at
8 threads (6 in its repair rounds) and the top at 8, the thread counts that
``make signoff`` pins from release 1.1 on.

The candidate build's routed top is ``runs/hist_top_route_1.1_candidate.png``
(written by the final stage, with supplies, met5 and physical cells hidden).

Attempts before the candidate build
-----------------------------------

Five starts of ``make signoff`` came before the candidate build, each in a
build folder of its own under ``/var/cache``, and each stopped or ended on a
fault that the commits after it fix. A sixth folder built the top ahead of
the candidate build, on a partition built from the same partition files, to
find the top's faults before the candidate build reached them.

.. list-table::
   :header-rows: 1

   * - commit
     - how it ended
     - fault and fix
   * - a2ea48d, then 9ce5bac in the same folder
     - stopped once the partition was built, and restarted at 9ce5bac, which
       reused every partition stage; ran to its end
     - CI at a2ea48d failed the scan shift check on the placed top: the SRAM
       pin buffers and their nets had the same names (232 clashes), so the
       netlist did not compile. Fixed by naming the nets apart (9ce5bac).
       The partition's whole run then failed ``clocks``: 154.01 ps at tt on
       ``u_readout/peak_onehot[4]`` and two more pins of one leaf that the
       tree stage had stretched over 156 um (limit 150 ps; every other clock
       pin under 110 ps). Fixed by the clock round making such a leaf's
       driver stronger (cb3932d). The top's whole run failed ``grid`` and
       ``ir``: the eight ``REVISION`` tie cells, do-not-touch from the
       floorplan, had been passed over by ``global_connect``, so their 32
       supply pins were on no net (fixed in 05beb12); ``levels`` failed on
       the partition. Its other 28 checks passed. ``make flat-timing`` found
       -0.070 ns on ``u_reg_file/cfg_rebase_min[5]`` into ``u_lane3``, where
       the top read +0.193 ns through the partition's view (see Timing of
       the partition inputs).
   * - cb3932d, from empty
     - the partition passed its whole run; the top stopped in its repair
       round, and the make was stopped in the own scripts
     - The repair round resized two clock drivers with the database's
       ``swapMaster``, which left the timer's parasitics behind the netlist,
       and the electrical repair stopped with EST-0104. Fixed by
       ``replace_cell`` (7577d03).
   * - 05beb12 and e01e2d6, from empty
     - stopped in the partition's first stages
     - each stopped for the next fix (e01e2d6: the partition view's setup
       checks derated; 7577d03: the EST-0104 fix)
   * - 7577d03, from empty
     - stopped in the partition's stages
     - The top built ahead of it on the same partition stopped at global
       route: after the jumpers, the incremental route reported 65,534
       overflow on met5 in one gcell, a wrapped usage counter (met5 was 6%
       used and had no overflow in the route before). Release build 3 had
       met the same. The last route after the jumpers now passes such a
       wrap, and only that (2ea4951).

Timing of the partition inputs
------------------------------

The top times each partition through its Liberty view. On the top of the
first attempt, ``make flat-timing`` (both levels' netlists and SPEF) found
-0.070 ns from ``u_reg_file/cfg_rebase_min[5]`` into
``u_lane3/u_rebase/result_tracker[2]``, where the top read +0.193 ns at the
pin ``u_lane3/cfg_rebase_min[5]``, whose setup check in the view is
5.240 ns. Flat timing applies the 5% late derate to the 7.2 ns of the path
inside the partition, and the view's check does not carry it. An OpenSTA
session on that top with ``set_timing_derate -late 1.05 -cell_check`` on the
partition's cell read -0.069 ns there and +0.113 ns on
``u_lane2/cfg_rebase_min[6]``, against -0.070 and +0.132 ns in flat timing.
The top's SDC now sets that derate, so the flow repairs these paths and
``signoff`` judges them as flat timing does; ``signoff``'s whole timing
group on the old top then failed on the same pin at -0.069 ns.

Times
-----

Wall clock on this machine. The build folder began empty at 02:19:28 UTC
with ``make signoff`` at commit 2ea4951. Twice a fault found on the way was
fixed in a commit of top flow files only, the make was stopped, the clone
moved to that commit, and ``make signoff`` started again in the same folder,
where make reused every stage whose inputs were unchanged (content stamps):
at 03:13:36 at commit 0954c78 (the top's tree stage had begun; EST-0104, see
above), and at 04:17:27 at commit 37b9afb (the top's final database had
one antenna net left; see Antennas). No partition file changed, so the
partition was built once. Each start ran the partition's whole run again.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - time
     - result
   * - ``hist_lane`` to GDS and views
     - 8 (6 in the repair rounds)
     - 50 min (02:19 to 03:10)
     - flow's final report setup +0.170 ns at ss, hold +0.041 ns at ff
   * - ``hist_top`` floorplan to placement
     - 8
     - 3 min (03:10 to 03:13)
     -
   * - ``hist_top`` tree, balance and global route
     - 8
     - 6 min (03:13 to 03:20)
     - global route setup +0.336 ns, hold -0.075 ns at ff (one endpoint,
       repaired in the repair round)
   * - ``hist_top`` detailed route and extraction
     - 8
     - 14 min (03:20 to 03:34)
     - 119 antenna nets
   * - ``hist_top`` repair round and its route with five antenna rounds
     - 8
     - 40 min (03:34 to 04:14)
     - 25, 5, 4, 3, 2 antenna nets after each route, 1 left
   * - ``hist_top`` last antenna stage, fill, final, GDS, extraction
     - 8
     - 5 min (04:17 to 04:23)
     - 1, 1, 0 antenna nets
   * - ``signoff run signoff/hist_lane.toml -j 6 --record``
     - 6 jobs
     - about 12 min at each start
     - SIGNOFF PASS, 27 checks, at every start
   * - ``signoff run signoff/hist_lane.toml -j 4 --release`` to a folder of
       its own
     - 4 jobs
     - 17 min (03:50 to 04:07)
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/hist_top.toml -j 6 --record``
     - 6 jobs
     - 22 min (04:31 to 04:53)
     - SIGNOFF FAIL: electrical, slack
   * - own scripts
     - 4
     - beside the top's whole run
     - all pass but flat timing (-0.062 ns); each fault target sees its
       check fail

The top's stages took about 69 minutes at 8 threads, against 2 h 24 min at
4 threads in release 1.0.1 (first detailed route 14 min against 35, the
repair round with its route and antenna rounds 45 min against 1 h 32 min).
The machine was shared with the top built ahead of this one and a CI
emulation for part of the time.

Area budget against its outcome
-------------------------------

The budget is the specification's (Spare cells). The outcome comes from
``make targets`` on the candidate build (flat utilization 44.897%:
150,795 + 4 x 154,371 + 1,901,004 um2 of cells over 5,945,350 um2) and from
counts of the final databases by instance name (``spare_*``, ``*sram_pin*``,
``u_revision_bit*``, diode cells).

.. list-table::
   :header-rows: 1

   * - item
     - budget (um2)
     - outcome (um2)
   * - room below 45% in the closure design
     - 1,770
     - 1,770
   * - repair diodes fewer than the closure's 5,045
     - 6,314 (2,523 fewer)
     - 7,425 (2,967 fewer: 2,078 at the top)
   * - spare islands at the top, 16 x 72.57
     - -1,161
     - -1,161 (160 cells)
   * - spare islands in the partitions, 4 x 8 x 72.57
     - -2,322
     - -2,322 (80 cells a partition)
   * - ``REVISION`` bits, 8 ``conb_1``
     - -30
     - -30
   * - SRAM input pin buffers
     - -1,261 (168 ``buf_4``, estimate)
     - -2,152 (430 ``buf_2``)
   * - other changes of the top and the partitions against the closure
     - -454 (more top repair)
     - +2,595 (top -2,141 um2 of other cells, each partition -114)
   * - left below 45%
     - 2,856 (835 and the quarter of 2,021 kept)
     - 6,125 (flat utilization 44.897%)

The budget closed with 6,125 um2 left, more than the planned 2,856, mostly
because the top needed fewer diodes and less other repair than planned. The
SRAM pin buffers took 891 um2 more than their estimate.

Spare cells and REVISION
------------------------

- 16 islands of ten cells at the top and 8 in the partition, each island
  a scan flop, ``mux2_1``, ``a21oi_1``, ``nand2_1``, ``nor2_1``, ``inv_2``,
  ``buf_2``, ``conb_1`` and two open ``diode_2``. ``make targets``: 16 spare
  flops at the top and 8 in the partition, tied, open and on no chain; every
  functional flop on a chain (1,323 at the top, 1,847 in the partition).
- Largest distance from a partition register to its nearest island
  (``make spare-reach``): 123.4 um (174.5 um along the axes) on the placed
  partition, and 124.7 um (176.3 um along the axes, ``u_pipe.op_i2[15]``
  to island r0c2) on the final database (``LEVEL_DB=build/hist_lane/10_final.odb``).
- The eight ``REVISION`` tie cells are placed, do-not-touch and on the
  supplies (sign-off's ``grid`` and ``ir`` pass); the bench reads 0x11.
- ``make handoff`` wrote ``hist_top_spare_cells.txt`` with
  ``scripts/write_spare_list.tcl``: 80 partition spare cells (each in all
  four instances), 160 top spare cells and the 8 ``REVISION`` bit cells,
  each with cell, island and place. The hand-off has 44 views.

Antennas
--------

.. list-table::
   :header-rows: 1

   * - figure
     - closure (release 1.0.1)
     - candidate build
   * - repair diodes at the top (spare diodes apart)
     - 5,045
     - 2,078 (target at most 2,522)
   * - antenna nets after the first detailed route
     - 103
     - 119
   * - antenna rounds after the first detailed route, and nets after each
     - 3 (30, 5, 1, 0, after the repair round's route)
     - 7 (25 after the repair round's route, then 5, 4, 3, 2, 1 in its five
       rounds, then 1 and 0 in the last antenna stage)
   * - sign-off's antenna check
     - pass
     - pass

The round target (at most one after the first detailed route) was missed
in all three builds with the antenna prevention at global route
(top-antenna-1 and the first attempt needed three, the candidate build
seven), and release 1.1 leaves it out. The global route ends with a few nets
over the rule after the jumpers, pin buffers and diodes (four in the first
attempt), while the first detailed route finds over a hundred. A likely
cause, not checked, is that the detailed router does not keep the layer
choice of the global route that the jumpers rely on. After that, each round's diodes move cells aside, their nets are routed
again, and some of them fail anew, about one net a round at the end.

The last antenna rounds are not timing-aware. In the candidate build the
two slew failures and the setup failure of sign-off are all on
``cfg_rebase_min`` nets into the partitions, which the repair round had left
with margin (its report after repair: setup +0.260 ns at ss with the derate
on the partition's checks, no pin over the slew limit on its estimate).
``net2636`` (``place2639``, ``buf_6``, to ``place2638`` 775 um east and to
``u_lane2/cfg_rebase_min[12]``) has no diode, and its capacitance in the ss
extraction went from 237 fF after the first detailed route to 426 fF in the
final one, so a later detailed route gave it a much longer path. Which
route did so (the repair round's or one of the antenna rounds') has not been
traced.

SRAM inputs and collar capture clocks
-------------------------------------

- SRAM input slew at ss on the extracted parasitics (``make targets``): 0 of
  464 pins over 0.5 ns, worst 0.274 ns on
  ``u_state_collar1/u_ram/u_macro/csb1`` (1.047 ns in release 1.0.1). The
  fault case (1.2 ns on the driver of
  ``u_bin_collar2/u_ram/u_macro/addr0[3]``) missed the row as it must.
- Collar registers against the mean arrival of the top's ``clk`` registers
  at ss (the hand-off's figure file): the BIST capture registers' means lie
  from -0.003 ns (``u_state_collar1``) to +0.210 ns (``u_bin_collar1``), the
  latest at +0.229 ns, so every capture register is within 0.3 ns (release
  1.0.1: ``u_bin_collar2`` at +1.495 ns mean and +1.987 ns latest). Nine
  other registers of ``u_bin_collar2`` (5) and ``u_bin_collar3`` (4) are more
  than 0.5 ns late, the latest +0.724 ns.

Sign-off figures
----------------

``hist_lane`` (``build/signoff/hist_lane/report.json``): SIGNOFF PASS, 27
checks; setup +0.170 ns (func, ss), hold +0.041 ns (ff), +0.101 ns (tt),
clock pin slew at most 150 ps at tt (the leaf that reached 154 ps in the
first attempt has a ``clkbuf_16``), 19,415 cells from synthesis, 150,192 um2
of cells, 5.85 mW.

``hist_top`` (``build/signoff/hist_top/report.json``): SIGNOFF FAIL, 29 checks passed,
``slack`` and ``electrical`` failed::

    setup/func/ss_100C_1v60    -0.155651 ns u_reg_file/cfg_rebase_min[6] to u_lane3/cfg_rebase_min[6]
                               (1 of 3733 endpoints)
    hold/func/ff_n40C_1v95     +0.040191 ns
    hold/func/tt_025C_1v80     +0.097744 ns (+0.016 in release 1.0.1)
    slew/func/ss_100C_1v60     2 pins over: u_lane2/cfg_rebase_min[12] 2.234 ns and place2638/A
                               2.228 ns (at most 1.5), the same in shift and capture
    clock pin slew             109.5 ps at tt
    drop                       8.30 mV (0.461%)
    power                      126.22 mW (test=workload, tt), 115.65 mW of it in the SRAMs
    antenna                    0 nets
    grid, drc, lvs             pass (partitions and SRAMs as black boxes in LVS)
    mutants                    29 of 30, 17 of 20 in control
    cells                      5,624 from synthesis, 10,872 placed at the top, 80,569 in all levels

The setup miss is the kind of path that flat timing found in the first
attempt (a ``cfg_rebase_min`` bit into ``u_lane3``), now seen by ``signoff`` through the derate on the partition's checks.

Own scripts
-----------

Every own script of ``make signoff`` ran on the candidate build's final
databases and extractions:

- ``make scan-shift``: 20 of 20 chains (4 x 461 to 462 in each partition;
  418, 419, 417 and 69 at the top), and the reset pin rule (6 strobes,
  0 early). The fault runs caught a chain one flop short and the early
  strobes.
- ``make flat-timing`` on extracted parasitics: FAIL, one path class,
  -0.062 ns from ``u_reg_file/cfg_rebase_min[6]`` into
  ``u_lane3/u_rebase/result_tracker[2]``; every other class met. The fault
  case (lane 2 clocked 2.5 ns late) failed as it must.
- ``make targets``: all met, flat utilization 44.897%, 20 chains of at most
  462 flops, every functional flop on a chain, 16 and 8 spare flops tied,
  open and unchained, SRAM input slew at most 0.274 ns. Both fault cases
  missed their rows, and the spare fault case named the clocked spare flop.
- ``make reset-x``, ``make apb-checks`` (the late-``live`` bridge: 122
  failures), ``make collar-equiv``, ``make bist-netlist`` and ``make
  collar-check`` (960 of 960 pins) pass, and each fault target saw its check
  fail.

Left open
---------

- The top's sign-off: setup -0.156 ns from ``u_reg_file/cfg_rebase_min[6]``
  into ``u_lane3``, and 2.234 ns of slew on ``net2636`` into
  ``u_lane2/cfg_rebase_min[12]`` and ``place2638/A``. The next step is to
  trace what the antenna rounds did to these nets, and to repair slew and
  setup after the last antenna round on the routed database, or to keep the
  rounds off nets within the repair margin.
- Flat timing, -0.062 ns on the same kind of path; the derate on the
  partition's setup checks reproduced flat timing within 0.02 ns on the
  first attempt's top, and is not a proof that the two agree elsewhere.
- At most one antenna round after the first detailed route (see Antennas).
- ``signoff run --release`` at the top, and the integration notes' tables
  for release 1.1.
