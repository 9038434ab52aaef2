Release 1.1
===========

Release 1.1 is commit 7ac053b (tag ``v1.1``). It prepares the base layers
for metal-only changes and fixes the review findings on the signed-off
layout of release 1.0.1. One ``make signoff`` from an empty build folder on a
clean clone of that commit gave SIGNOFF PASS for ``hist_lane`` (27 checks)
and ``hist_top`` (31 checks), and every own script passed, each fault target
seeing its check fail. The make ran from 07:25 to 09:26 UTC (2 h 01 min) and
exited with status 0, and ``signoff/pending`` is empty. ``make handoff`` then
wrote 43 views, the spare-cell list among them, and ``signoff run
--release`` passed at both levels (28 and 32 checks). ``signoff`` was
version 1.6d. The partition was built at 8 threads (6 in its repair rounds)
and the top at 8. CI passed 13 of 13 steps in about 10 minutes, in an
emulation with an empty ``HOME`` on a clean clone of commit 7ac053b.

The routed top is ``runs/hist_top_route_1.1.png`` (written by the final
stage, with supplies, met5 and physical cells hidden).

Changes from release 1.0.1
--------------------------

- The bench's reset-edge cases, and the late-``live`` bridge as a sign-off
  fault (review row P5).
- ``REVISION`` at 0x02C from eight kept tie cells (review row R20).
- Spare islands with their list in the hand-off, and a fence for each
  ``lane_start`` beside its lane's command pins, where release 1.0.1 had no
  region for them (review rows P1, P3 and R19).
- Antenna prevention at the top's global route (1,890 repair diodes against
  5,045).
- SRAM inputs held to 0.5 ns, and the collar capture clock gates copied
  across the SRAMs (review row P2).
- The partition's clock rounds repair setup under 0.05 ns and strengthen a
  leaf driver whose clock pins are slow. The top's SDC derates the partition
  view's setup checks, as flat timing sees those paths.
- The top's routed stages keep the wires of the nets that they do not
  change, give the nets that they route again their old guides, and end with
  a setup repair on the routed database's own extraction.

Release build
-------------

Wall clock on this machine. The build folder began empty at 07:24:51 UTC.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - time
     - result
   * - ``hist_lane`` to GDS and views, and the top's synthesis
     - 8 (6 in the repair rounds)
     - 53 min (07:25 to 08:17)
     - flow's final report setup +0.170 ns at ss, hold +0.041 ns at ff
   * - ``hist_top`` floorplan to global route
     - 8
     - 8 min (08:17 to 08:25)
     -
   * - ``hist_top`` detailed route and extraction
     - 8
     - 16 min (08:25 to 08:41)
     - 119 antenna nets
   * - ``hist_top`` repair round, its route and antenna rounds
     - 8
     - 21 min (08:41 to 09:02)
     - 18 antenna nets after its route, then 3, 1 and 0
   * - ``hist_top`` last antenna stage, extraction and last setup repair
     - 8
     - 3 min (09:02 to 09:05)
     - no antenna net; setup at ss from -0.213 ns to +0.139 ns on its own
       extraction, three buffers enlarged, no antenna net after its route
   * - ``hist_top`` fill, final, GDS and extraction
     - 8
     - 1 min (09:05 to 09:06)
     -
   * - ``signoff run signoff/hist_lane.toml -j 6 --record``
     - 6 jobs
     - 16 min (08:17 to 08:33), beside the top's build
     - SIGNOFF PASS, 27 checks
   * - ``signoff run signoff/hist_lane.toml -j 4 --release`` to a folder of
       its own
     - 4 jobs
     - 16 min (08:33 to 08:49)
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/hist_top.toml -j 6 --record``
     - 6 jobs
     - 20 min (09:06 to 09:26), beside the own scripts
     - SIGNOFF PASS, 31 checks
   * - own scripts
     - 4
     - beside the top's whole run
     - all pass; each fault target sees its check fail
   * - ``make handoff``
     - 8
     - 1 min (09:28 to 09:29)
     - 43 views
   * - ``signoff run signoff/hist_top.toml -j 6 --release`` to a folder of
       its own
     - 6 jobs
     - 17 min (09:28 to 09:45)
     - SIGNOFF PASS, 32 checks

The top's stages took 48 minutes at 8 threads, against 69 in the candidate
build and 2 h 24 min at 4 threads in release 1.0.1. The repair round with
its route and antenna rounds took 21 minutes, against 40 in the candidate
build and 1 h 32 min in release 1.0.1, because its route now keeps the
wires of the nets that it does not change (see Routes of the routed
stages).

Area budget against its outcome
-------------------------------

The budget is the specification's (Spare cells). The outcome comes from
``make targets`` on the release build (flat utilization 44.889%: 150,322 + 4 x 154,371 + 1,901,004
um2 of cells over 5,945,350 um2) and from counts of the final databases by
instance name (``spare_*``, ``*sram_pin*``, ``u_revision_bit*``, diode
cells).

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
     - 7,895 (3,155 fewer: 1,890 at the top)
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
     - +2,598 (fewer other cells at the top and in each partition than in the closure)
   * - left below 45%
     - 2,856 (835 and the quarter of 2,021 kept)
     - 6,598 (flat utilization 44.889%)

The budget closed with 6,598 um2 left, more than the planned 2,856,
mostly because the top needed fewer diodes and less other repair than
planned. The SRAM pin buffers took 891 um2 more than their estimate.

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
  each with cell, island and place. The hand-off has 43 views (the candidate
  build's record counted 44 on the same listing, one line too many).

Antennas
--------

.. list-table::
   :header-rows: 1

   * - figure
     - closure (release 1.0.1)
     - candidate build
     - release 1.1
   * - repair diodes at the top (spare diodes apart)
     - 5,045
     - 2,078
     - 1,890 (target at most 2,522)
   * - antenna nets after the first detailed route
     - 103
     - 119
     - 119
   * - antenna nets after the repair round's route
     - 30
     - 25
     - 18
   * - antenna rounds after the repair round's route, and nets after each
     - 3 (5, 1, 0)
     - 7 (5, 4, 3, 2, 1 in the repair route's five rounds, then 1 and 0 in
       the last antenna stage)
     - 3 (3, 1, 0), none in the last antenna stage or after the last setup
       repair
   * - sign-off's antenna check
     - pass
     - pass
     - pass

The round target (at most one after the first detailed route) is missed,
and release 1.1 goes out without it. The global route ends with a few nets
over the rule after the jumpers, pin buffers and diodes, while the first
detailed route finds 119. A likely cause, not checked, is that the detailed
router does not keep the layer choice of the global route that the jumpers
rely on. The repair round then repairs them, and each round's diodes move
cells aside whose nets are routed again. With the guides of the routed
database kept for those nets (see Routes of the routed stages), the rounds
after the repair route fell from seven to three.

SRAM inputs and collar capture clocks
-------------------------------------

- SRAM input slew at ss on the extracted parasitics (``make targets``):
  0 of 464 pins over 0.5 ns, worst 0.279 ns on
  ``u_state_collar1/u_ram/u_macro/csb1`` (1.047 ns in release 1.0.1). The
  fault case (1.2 ns on the driver of ``u_bin_collar2/u_ram/u_macro/addr0[3]``)
  missed the row as it must.
- Collar registers against the mean arrival of the top's ``clk`` registers
  at ss (the hand-off's figure file): the BIST capture registers' means lie
  from -0.004 ns (``u_state_collar1``) to +0.228 ns (``u_bin_collar3``), the
  latest at +0.274 ns (``u_bin_collar3``), so every capture register is within
  0.3 ns (release 1.0.1: ``u_bin_collar2`` at +1.495 ns mean and +1.987 ns
  latest). Nine other registers of ``u_bin_collar2`` (5) and
  ``u_bin_collar3`` (4) are more than 0.5 ns late, the latest +0.732 ns.

Sign-off figures
----------------

``hist_lane`` (``build/signoff/hist_lane/report.json``): SIGNOFF PASS, 27
checks; setup +0.170 ns (func, ss), hold +0.041 ns (ff), +0.101 ns (tt),
clock pin slew at most 150 ps at tt, 19,415 cells from synthesis, 150,192 um2
of cells, 5.85 mW. No partition file changed after the candidate build,
and these figures equal its.

``hist_top`` (``build/signoff/hist_top/report.json``): SIGNOFF PASS,
31 checks::

    setup/func/ss_100C_1v60    +0.171 ns u_reg_file/cfg_rebase_min[6] to u_lane3/cfg_rebase_min[6]
    hold/func/ff_n40C_1v95     +0.036 ns
    hold/func/tt_025C_1v80     +0.091 ns (+0.016 in release 1.0.1)
    setup shift and capture    +12.44 ns at ss
    slew, capacitance          0 pins over at every corner (its worst by slack against the pin's own Liberty limit:
                               0.139 ns at ss on u_state_collar2/u_ram/u_macro/addr1[7], limit 0.04 ns in
                               the view; the largest SRAM input slew is make targets' 0.279 ns)
    clock pin slew             113.4 ps at tt; port skew 0.179 ns (clk), 0.061 ns (pclk) at ss
    drop                       8.30 mV (0.461%) VDD, 7.67 mV (0.426%) VSS
    power                      126.24 mW (test=workload, tt)
    antenna, routing, drc, lvs pass (0 nets, 0 opens, 0 router markers, 236 KLayout rules clean; partitions
                               and SRAMs as black boxes in LVS)
    coverage                   99.8% of lines, 99.0% of branches
    mutants                    29 of 30, 17 of 20 in control
    cells                      5,624 from synthesis, 10,681 placed at the top, 80,569 in all levels

Own scripts
-----------

Every own script of ``make signoff`` ran on the release build's final
databases and extractions:

- ``make scan-shift``: 20 of 20 chains (4 x 461 to 462 in each partition;
  418, 419, 417 and 69 at the top), and the reset pin rule (6 strobes,
  0 early). The fault runs caught a chain one flop short and the early
  strobes.
- ``make flat-timing`` on extracted parasitics: every path class met, the
  worst +0.171 ns (class ``partition_edge`` of ``u_lane3``, from
  ``u_lane3/u_readout/peak_onehot[3]`` to ``scan_out[14]``, which the report
  marks as an estimate), hold at least +0.072 ns at ff. The fault case
  (lane 2 clocked 2.5 ns late) failed as it must.
- ``make targets``: all met, flat utilization 44.889%, 20 chains of at most
  462 flops, every functional flop on a chain, 16 and 8 spare flops tied,
  open and unchained, SRAM input slew at most 0.279 ns. Both fault cases
  missed their rows, and the spare fault case named the clocked spare flop.
- ``make reset-x`` (15 checks), ``make apb-checks`` (the late-``live``
  bridge: 122 failures), ``make collar-equiv`` (2 of 2 collars proven),
  ``make bist-netlist`` (10,264 cycles, every fault set found) and ``make
  collar-check`` (960 of 960 pins) pass, and each fault target saw its check
  fail.

Routes of the routed stages
---------------------------

The candidate build at commit 37b9afb failed at the top on the
configuration nets into the partitions (run top-1.1-candidate). Its
databases were read net by net (wire length by layer, guides, and which
nets had lost their wires after each step of the repair round):

- ``net2636`` (``place2639``, ``buf_6``, to ``place2638`` and
  ``u_lane2/cfg_rebase_min[12]``) was routed over 963 um after the first
  detailed route, 641 um of it on met3. None of its cells changed in the
  repair round, yet it had no wires in the repair round's unrouted
  database, new guides (20 on met1, 16 on met2, against 3 and 12), and after
  the repair route 2,477 um of wire, 1,421 um on met1 and 1,015 um on met2.
  That gave the 426 fF and the 2.23 ns of slew that sign-off found.
- The repair round's incremental global route, run without
  ``-allow_congestion``, takes every net through a gcell that the changed
  nets overflow, routes it again and destroys its detailed wires: the 113
  nets that the repair had released became 210 without wires after that
  route and 351 after the antenna step, 79 of them nets whose cells had not
  changed. A probe session on the candidate's routed database showed the
  same with the released nets alone, and with ``-allow_congestion`` the
  route left 114.

Four faults of the flow came out of that, and each is fixed in the
routed stages (repair round, its route, the last antenna stage and the new
last setup repair):

- The incremental routes on a routed database pass
  ``-allow_congestion``, so that only changed nets lose their wires
  (65316cd). The gcells over capacity that this leaves (10 after the
  repair round's route) go to the detailed router.
- That route marks the guides of every net that it routes as congested
  while any gcell is over, and the detailed router then refused the
  database (DRT-0352, 2,896 guides of 139 nets). The guides are written
  again unmarked before each detailed route (0169874).
- The guides that the incremental route gives to the nets it routes are
  poor where the channel between the partition row and the north SRAM row
  is full: the detailed wires there use up to 74% of the met3 tracks
  across the middle of the die (8_route of the candidate build), and the
  incremental route counts them as more. With the wires kept
  (run top-1.1-keep-wires), ``net2611`` (a ``buf_4`` that the repair had
  resized to ``buf_6``, 724 um from its load ``place2613``) got 3,664 um of
  guides through the SRAM row and 2,977 um of wire, mostly met1 and met2;
  sign-off read 2.83 ns of slew at ``place2613/A`` and -1.913 ns on
  ``cfg_rebase_min[6]`` into ``u_lane3``. A full global route on the same
  database gave it a detour over the SRAM row as well. The nets to route
  now get back the guides of the routed database: their own, or for a net
  that an inserted buffer drives, those of the net that it was cut from,
  where every pin lies in them or within two gcells, with patch guides up
  to the nearest old guide for moved pins (9fe2ff2). In run top-1.1-guides
  the repair round's route restored the guides of 224 of the 263 nets to
  route, the slew, capacitance and routing checks passed, and one setup
  path was left at -0.224 ns, the same one as in the candidate build.
- The antenna rounds cleared only the wires of nets on changed cells, so
  nets that the incremental route had left without wires kept the wires
  that ``repair_antennas`` makes from the global route; the repair round
  already cleared those (9685c82).

The path left is the longest of the configuration fan-out: from the
register file, 2.3 mm and six buffers to ``u_lane3``, whose view gives its
``cfg_rebase_min`` inputs a setup time of 5.60 ns with the 5% derate. The
repair round judges the nets that it changes on placement estimates, and
on these nets that came out 0.4 to 0.5 ns short: its report gave +0.260 ns
at ss in the candidate build. A last setup repair (``eco_timing.tcl``,
7ac053b) therefore runs on the antenna-clean routed database with its own
extraction, and enlarges cells only, so that every net keeps its extracted
wiring in the session and its guides in the route after it. On
top-1.1-guides it read -0.224 ns, as sign-off did, enlarged ``place2615``
(``buf_4`` to ``buf_6``) and ``place2614`` (``buf_6`` to ``buf_12``), and
reached +0.184 ns; its route left no net over the antenna rule (run
top-1.1-eco-timing). In the release build it read -0.213 ns, enlarged
``place2615`` (``buf_4`` to ``buf_6``), ``place2614`` (``buf_6`` to ``buf_8``)
and ``long_net_repeater4447`` (``buf_8`` to ``buf_12``) and reached +0.139 ns,
and sign-off then read +0.171 ns on the same path.

Candidate build
---------------

The candidate build (``make signoff`` from an empty folder begun at commit
2ea4951 and finished at 37b9afb, with two restarts in the same folder after
fixes to top flow files) gave SIGNOFF PASS for ``hist_lane``, whose
``--release`` run passed too, and SIGNOFF FAIL for ``hist_top`` on one setup
path (-0.156 ns from ``u_reg_file/cfg_rebase_min[6]`` into ``u_lane3``) and
two pins of ``net2636`` at 2.234 ns of slew. ``make flat-timing`` failed on
the same kind of path (-0.062 ns), and every other check and own script
passed (runs lane-1.1-candidate and top-1.1-candidate). Its routed top is
``runs/hist_top_route_1.1_candidate.png``.

Starts of make signoff after the candidate build
------------------------------------------------

Four starts from an empty folder came between the candidate build and the
release build. Each was stopped by hand once a fix of the top's routed
stages had been committed, before it reached those stages, and the next
start began again from an empty folder: at 65316cd (in the partition's
stages), at 0169874 (in the top's global route), at 9fe2ff2 and at 9685c82
(both in the partition's stages). The fixes were tried on a copy of the
candidate build's folder, taken again from the repair round (runs
top-1.1-keep-wires, top-1.1-guides and top-1.1-eco-timing).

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

Left open
---------

- At most one antenna round after the first detailed route: three were
  needed (see Antennas).
- Several top-side partition budgets of the integration notes are not met
  (worst -5.684 ns on ``u_lane3/sts_rebase_busy``, -2.596 ns in release
  1.0.1); the paths are met as a whole by sign-off and flat timing.
- Nine top registers see ``clk`` more than 0.5 ns after the mean at ss
  (5 in ``u_bin_collar2``, 4 in ``u_bin_collar3``, latest +0.732 ns; the
  hand-off's figure file), none of them a capture register.
- The incremental global route of a routed stage still leaves a few nets
  without wires that no edit touched (a round of the repair route took 3 to
  9 and 2 to 10 in run top-1.1-guides), and the cause was not traced. Those
  nets get their old guides back and are routed again.
- The margin of the configuration nets into ``u_lane3`` (+0.171 ns at
  sign-off) rests on the last setup repair, which enlarged three buffers on
  ``cfg_rebase_min[6]``. The repair round's placement estimates were 0.4 to
  0.5 ns optimistic on these 2.3 mm nets, so a later change of the top's
  placement or repair can bring them under again.
