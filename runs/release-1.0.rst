Release 1.0
===========

Release 1.0 is one ``make signoff`` at commit 88af2c2 (tag ``v1.0``) in a
build folder that began empty: both levels from synthesis to GDS, the whole
``signoff`` run of each, and the project's own scripts, followed by ``make
handoff`` and ``signoff run --release`` at each level. Both whole runs and
both ``--release`` runs say SIGNOFF PASS, but flat utilization came out at
45.010%, over the specification's 45%. Three preview builds of the top on
release build 4's partition, top-6 to top-8, decided the changes that went
into it.

Command path
------------

Release build 4 missed setup by 0.352 ns on ``u_apb_bridge/taken`` through
the register file's command decode and ``u_sequencer`` into
``u_lane3/ctl_readout``, because a command in the idle state suppressed the
start pulses. A sync pulse now wins over a command on the same edge, and the
command is refused (review row R18). Top-6 took that change::

    5.952  u_sequencer/frame_q$_DFF_PN0_/Q (sdfrtp_2)
    8.816  u_sequencer/_0935_/Y (nand2_8)              decode done
   12.515  u_lane3/ctl_readout                         2.2 mm later
   -2.450  library setup time (partition view)
   -0.085  slack (VIOLATED)

The APB decode had left the path, but the sequencer sits above ``u_lane0``
and ``u_lane1``, 0.7 mm from the sync pin register at the die's north
centre, and 2.2 mm from the far lane's pin. Flat timing read -0.465 ns on the
same path into ``u_lane3/u_rebase/full_zone[6]``, with the partition's clock
0.49 ns ahead of the top's registers. Each lane now takes its pulses from its
own ``lane_start`` beside it (review row R19): copies of the two sync pin
registers, of the idle and rebase flags, loaded from the sequencer's next
state, and of the readout restart. No cycle is added, and the bench passes
all twelve runs on the change.

Hold behind new clock leaves
----------------------------

The repair round moves the far loads of a slow clock leaf behind a new feed
and leaf buffer, a stage more than before, whose routed wire the estimate
undercounts. Release build 4 missed hold by 0.137 ns at tt on two such scan
inputs in ``u_bin_collar1``. Data pins of moved registers with less than
0.25 ns of estimated hold slack now get a ``dlygate4sd3_1`` beside the pin
where setup has 1.5 ns to spare. Top-6 added 16 and met hold at every corner
and mode (+0.042 ns).

Antennas
--------

A third antenna round follows the repair route. On top-6 the antenna nets
went from 117 after the first detailed route to 28 after the repair route,
then 6, 1 and 0 after the three rounds, and sign-off found none.

Flat timing fault case
----------------------

The fault target of ``make flat-timing`` missed its fault on release build 4
because the port budgets are referred to the register nearest the mean clock
arrival, which lay in lane 2. The late lane clock moved that reference, and
``ts2_ready`` kept its slack (+2.228 ns). The case now refers the budgets to
the nearest register outside lane 2 first, and the fault run fails when
another lane's ready slack moves. On release build 4 the case then takes
``ts2_ready`` to -0.388 ns, and the target passes.

Top-6 sign-off
--------------

``signoff run signoff/hist_top.toml -j 5`` on top-6 (21 minutes), on release
build 4's partition without that partition's own run in the same folder:

- setup -0.085 ns on the path above, 1 of 3,689 endpoints; hold met;
- 13 pins over the 1.5 ns slew limit, all on ``lane_rebase_busy[1]``, which
  the partition drives over a route that turns north of the state memories,
  with 12 antenna diodes on it (1.574 ns);
- antenna, DRC, equivalence, structure, crossings, IR drop, clocks,
  gate-level bench, coverage and mutants passed;
- ``levels`` and LVS inside the partition failed because the partition had
  no run of its own in that folder, as expected of a preview.

Lane start registers (top-7)
----------------------------

Top-7 took the lane start registers of review row R19 (commit 1a88acf) on
the same partition. Setup at ss met by +0.292 ns (``ts2_code[2]`` into
``u_lane2``) and hold by +0.029 ns, and flat timing of both levels met every
path class (+0.287 ns). Antennas, DRC, equivalence, crossings, clock pin
slew (130 ps at tt), port skew (0.296 ns), IR drop (0.45% and 0.42%),
power (102.6 mW), mutants, coverage and the gate-level bench passed. The
electrical check did not::

    long_net_repeater3969/A            slew 2.204 ns   limit 1.500
    u_sequencer/ctl_load_zone[5] (Q)   cap 417 fF      limit 365 fF

Both sat on nets into a partition that the repair round had buffered at the
far end only. A register drove 417 fF of wire up to the first repeater, and
the repeaters after it inherited the slow edge.

Long nets (top-8)
-----------------

The repair round now puts a ``buf_8`` beside the driver of every long net
into a partition before it places the repeaters (commit ebf051b). Top-8 ran
that round on top-7's routed database. Its sign-off run passed slack,
electrical limits, antennas, the power grid, clocks, the gate-level bench and
IR drop, and flat timing met every path class (+0.258 ns). Its ``levels``
check and LVS inside the partition failed only because the partition had no
run of its own in that folder, and its DRC and mutants checks had not
finished when the machine was stopped, so they are not counted. The top's
cells grew to 159,375 um2, and flat utilization stayed at 45.0%.

The release run
---------------

``make signoff`` was started on a clean clone of commit f8194e9 with an
empty build folder. After the partition's first repair stage (1 h 19 min)
it was stopped, the clone was moved to commit 88af2c2, whose only changes
are the APB bridge checker's compile options and fault verdict and ``-k`` on
the own script lines of ``make signoff``, and ``make signoff`` was run again
in the same folder. No flow input differs between the two commits, so the
second make kept the stages that the first had built and ran everything
else in 4 h 01 min. Times are wall clock on this machine, with a preview
build of the top (top-9) sharing it from the top's placement on.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - time
     - result
   * - ``hist_lane`` to GDS and views
     - 8 (6 in the repair rounds)
     - 1 h 43 min
     - setup +0.159 ns, hold +0.040 ns, 0 DRC markers; the same figures as
       release build 2's partition
   * - ``hist_top`` to GDS and SPEF, repair round included
     - 4
     - 2 h 30 min
     - first detailed route 49 min, repair round and three antenna rounds
       78 min; antenna nets 107, 18, 5, 4, 0
   * - ``signoff run signoff/hist_lane.toml -j 6 --record``
     - 6 jobs
     - 18 min
     - SIGNOFF PASS, 27 checks
   * - ``signoff run signoff/hist_top.toml -j 6 --record``
     - 6 jobs
     - 31 min
     - SIGNOFF PASS, 30 checks
   * - own scripts
     - 4
     - 22 min
     - all pass, each fault target sees its check fail, except the utilization row of ``make targets``; ``make signoff`` exits with status 2
   * - ``make handoff``
     - 4
     - 2 min
     - every view written, listing below
   * - ``signoff run signoff/hist_lane.toml -j 4 --release``
     - 4 jobs
     - 27 min
     - SIGNOFF PASS, 28 checks (lock included)
   * - ``signoff run signoff/hist_top.toml -j 4 --release``
     - 4 jobs
     - 36 min
     - SIGNOFF PASS, 31 checks (lock, levels, goals and record included)

The two ``--release`` runs wrote to folders of their own. The partition's
ran while the top was being built, and the top's once the partition's whole
run of ``make signoff`` had finished, because the top's ``levels`` check
reads that run.

Sign-off figures of the top::

    setup/func/ss_100C_1v60   0.24131 ns  ts2_code[2] to u_lane2/ts_code[2]
    hold/func/ff_n40C_1v95    0.044792 ns u_lane0/bin_rd_addr[3] to u_bin_collar0/u_ram/u_macro/addr1[3]
    hold/shift/ff_n40C_1v95   0.033194 ns u_apb_bridge/reg_wdata[15] to u_reg_file/cfg_rebase_min[15]
    slew/func/ss_100C_1v60    0 pins over; worst u_bin_collar3/u_ram/u_macro/addr0[4] 1.035 ns
    slew/func/tt_025C_1v80    126.61 ps (at most 150), u_merger/skid_data[8]/CLK
    port_skew/func/ss/clk     0.2926 ns (at most 0.5)
    drop/VDD                  0.46072 % (at most 2), 8.29 mV at u_bin_collar1/u_ram/u_macro
    drop/VSS                  0.42617 % (at most 2), 7.67 mV

Flat timing of both levels (``make flat-timing`` on extracted parasitics)
met every path class, the worst +0.258 ns on ``partition_edge`` of
``u_lane3`` (a functional-mode path to ``scan_out[14]``), and the fault
case took ``ts2_ready`` from +2.168 to -0.447 ns. ``make targets`` missed one
row::

    flat utilization   40.0 to 45.0%   45.0% (159375 + 4 x 153904 + 1901004 um2 over 5945350 um2)   MISS

That is 45.010%. The top holds 5,978 antenna diodes (14,959 um2), 4,821 of
them from global route and the rest from the repair round.

Hand-off
--------

``make handoff`` on the release build folder wrote 41 views
(``build/handoff/listing.txt``)::

    hist_lane.gds 24393834
    hist_lane.lef 64367
    hist_lane_ss_100C_1v60.lib 1249313
    hist_lane_tt_025C_1v80.lib 1249127
    hist_lane_ff_n40C_1v95.lib 1249121
    hist_lane.v 3681329
    hist_lane_pg.v 7329488
    hist_lane_ss_100C_1v60.spef 23563297
    hist_lane_tt_025C_1v80.spef 23360692
    hist_lane_ff_n40C_1v95.spef 23220868
    hist_lane_func_ss_100C_1v60.sdc 132623
    hist_lane_func_tt_025C_1v80.sdc 127169
    hist_lane_func_ff_n40C_1v95.sdc 127169
    hist_lane_shift_ss_100C_1v60.sdc 132632
    hist_lane_shift_tt_025C_1v80.sdc 127178
    hist_lane_shift_ff_n40C_1v95.sdc 127178
    hist_lane_capture_ss_100C_1v60.sdc 132632
    hist_lane_capture_tt_025C_1v80.sdc 127178
    hist_lane_capture_ff_n40C_1v95.sdc 127178
    hist_lane_scan_chains.txt 75817
    hist_top.gds 104433022
    hist_top.lef 80475
    hist_top_ss_100C_1v60.lib 180608
    hist_top_tt_025C_1v80.lib 180550
    hist_top_ff_n40C_1v95.lib 180551
    hist_top.v 1887395
    hist_top_pg.v 40003864
    hist_top_ss_100C_1v60.spef 23457331
    hist_top_tt_025C_1v80.spef 23187453
    hist_top_ff_n40C_1v95.spef 22934089
    hist_top_func_ss_100C_1v60.sdc 117109
    hist_top_func_tt_025C_1v80.sdc 118114
    hist_top_func_ff_n40C_1v95.sdc 115099
    hist_top_shift_ss_100C_1v60.sdc 119993
    hist_top_shift_tt_025C_1v80.sdc 121001
    hist_top_shift_ff_n40C_1v95.sdc 117977
    hist_top_capture_ss_100C_1v60.sdc 119993
    hist_top_capture_tt_025C_1v80.sdc 121001
    hist_top_capture_ff_n40C_1v95.sdc 117977
    hist_top_scan_chains.txt 415412
    hist_top_bist_registers.csv 5054

Utilization (top-9)
-------------------

The global-route antenna repair runs with a ratio margin of 30%, and its five
iterations inserted 2,895, 1,044, 422, 299 and 161 diodes in the release
build. Top-9 took the release build's partition and the release commit with
that margin at 10% and ran to GDS at 4 threads beside the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (margin 30%)
     - top-9 (margin 10%)
   * - diodes at global route
     - 4,821
     - 2,970
   * - antenna nets left at global route
     - 8
     - 7
   * - antenna nets after the first detailed route
     - 107
     - 103
   * - antenna nets after the repair route and rounds
     - 18, 5, 4, 0
     - 30, 5, 1, 0
   * - diodes in the final database
     - 5,978 (14,959 um2)
     - 5,045 (12,625 um2)
   * - top cells, flat utilization
     - 159,375 um2, 45.010%
     - 157,018 um2, 44.970%
   * - global route setup and hold (ss, ff)
     - +0.615 ns, +0.014 ns
     - +0.534 ns, +0.043 ns

Top-9's whole sign-off run (``-j 3``) passed 29 checks, among them slack
(setup +0.336 ns at ss, hold +0.016 ns at tt and +0.028 ns at ff), electrical
limits, clocks, antennas, DRC, LVS, levels and goals. It failed only
``record``, because the run table of its checkout still held release build
4's figures (setup -0.352 ns, for example). The flow after release 1.0 takes
the margin of 10%. A clean ``make signoff`` with it has not been run, so the
utilization row stays in ``signoff/pending`` until one is.
