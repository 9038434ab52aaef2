Release 1.0.1
=============

Release 1.0.1 is one ``make signoff`` at commit 2e465c8 (tag ``v1.0.1``) on a
clean clone with an empty build folder, then ``make handoff`` and ``signoff
run --release`` at each level, each run to a folder of its own. Commit
2e465c8 is the flow of the closure run (commit 0f317ad) with the generator of
the integration figure tables (``scripts/integration_figures.py`` and
``scripts/integration_figures.tcl``), which only ``make handoff`` runs.
``signoff`` was version 1.6d. The commit builds the top at 4 threads, as the
closure run did, because the detailed router's result depends on the thread
count.

Times
-----

Wall clock on this machine, from 17:06:03 to 21:25:41 UTC (4 h 20 min) for ``make signoff``. Trial runs of
other work for release 1.1 shared the machine for all of it, mostly at two to
four threads each, and a partition build at 8 threads ran at lower priority
from 19:35.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - time
     - result
   * - ``hist_lane`` to GDS and views
     - 8 (6 in the repair rounds)
     - 1 h 25 min (17:06 to 18:32)
     - ``10_final.odb`` byte-identical to the closure run's (and release
       1.0's)
   * - ``hist_top`` to GDS and SPEF, repair round included
     - 4
     - 2 h 24 min (18:32 to 20:56)
     - ``10_final.odb`` byte-identical to the closure run's; global route
       done at 18:49, first detailed route at 19:24, repair round and three
       antenna rounds 1 h 32 min; antenna nets 103 after the first route,
       then 30, 5, 1, 0
   * - ``signoff run signoff/hist_lane.toml -j 6 --record``, beside the top's
       build
     - 6 jobs
     - 18 min (18:32 to 18:51)
     - SIGNOFF PASS, 27 checks
   * - ``signoff run signoff/hist_top.toml -j 6 --record``, beside the own
       scripts
     - 6 jobs
     - 29 min (20:56 to 21:25)
     - SIGNOFF PASS, 30 checks
   * - own scripts
     - 4
     - about 28 min, beside the top's whole run
     - all pass, each fault target sees its check fail

The global route inserted 1,936, 518, 260, 176 and 80 diodes in its iterations,
as in the closure run, and the antenna reports of every route are the same
as the closure run's (``build/hist_top/reports/grt_antennas_final.rpt``,
``route_antennas.rpt``, ``eco_antennas_*.rpt``).

Sign-off figures
----------------

Every figure of both ``report.json`` files equals the closure run's, apart
from the RTL simulation time (24.2 s for the partition's bench and 22.7 s for
the top's, against 31.1 and 33.4 s on a busier machine).

``hist_lane`` (``build/signoff/hist_lane/report.json``): setup +0.159 ns,
hold +0.040 ns, power 5.84 mW, 19,415 cells from synthesis, 20,756 placed.

``hist_top`` (``build/signoff/hist_top/report.json``)::

    setup/func/ss_100C_1v60    0.33612 ns  ts0_code[3] to u_lane0/ts_code[3]
    hold/func/tt_025C_1v80     0.015571 ns u_bin_collar2/rd_data[22] to u_bin_collar2/dout0_q[22]
    hold/func/ff_n40C_1v95     0.02832 ns
    setup/shift/ss_100C_1v60   12.380 ns   rst_n to u_lane3/rst_n
    slew/func/ss_100C_1v60     0 pins over; worst u_bin_collar3/u_ram/u_macro/addr0[4] 1.047 ns
    drop                       8.29 mV (0.461%) VDD, 7.67 mV (0.426%) VSS (at most 2%)
    power                      125.91 mW (test=workload, tt), 115.61 mW of it in the SRAMs
    antenna                    0 nets
    drc, lvs                   clean (partitions and SRAMs as black boxes)
    mutants                    29 of 30, 17 of 20 in control
    coverage                   99.841 % of lines, 98.996 % of branches
    cells                      5,618 from synthesis, 13,421 placed

Own scripts
-----------

- ``make scan-shift``: 20 of 20 chains (4 x 461 to 462 in each partition;
  418, 419, 417 and 69 at the top), and the reset pin rule (6 strobes,
  0 early). The fault runs caught a chain one flop short and four early
  strobes.
- ``make flat-timing`` on extracted parasitics: every path class met,
  ``setup.txt`` and ``hold.txt`` byte-identical to the closure run's (worst
  +0.188 ns on ``u_lane3`` chain 2 to ``scan_out[14]``). The fault case
  (lane 2 clocked 2.5 ns late) failed as it must.
- ``make targets``: all met, flat utilization 44.970% (157,018 + 4 x
  153,904 + 1,901,004 um2 over 5,945,350 um2). The fault case missed its
  channel row.
- ``make reset-x``, ``make apb-checks``, ``make collar-equiv``,
  ``make bist-netlist`` (12 of 12 faults found at their word and port) and
  ``make collar-check`` (960 of 960 pins) pass, and each fault target saw
  its check fail.

Hand-off
--------

``make handoff`` (8 sessions at a time) on the release build folder wrote 42
views in 90 s (``build/handoff/listing.txt``), the 41 of the closure run and
the generated ``hist_top_integration_figures.txt``. That file equals the one
that the generator wrote on the closure build apart from its first line,
which names the build folder, and the integration notes take their tables
from it. The GDS and SPEF files differ from the closure run's only in the
time fields that KLayout and OpenRCX write::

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
    hist_top.gds 104492302
    hist_top.lef 80475
    hist_top_ss_100C_1v60.lib 180608
    hist_top_tt_025C_1v80.lib 180550
    hist_top_ff_n40C_1v95.lib 180551
    hist_top.v 1824912
    hist_top_pg.v 39898677
    hist_top_ss_100C_1v60.spef 23413093
    hist_top_tt_025C_1v80.spef 23126683
    hist_top_ff_n40C_1v95.spef 22864033
    hist_top_func_ss_100C_1v60.sdc 115769
    hist_top_func_tt_025C_1v80.sdc 117109
    hist_top_func_ff_n40C_1v95.sdc 113592
    hist_top_shift_ss_100C_1v60.sdc 118649
    hist_top_shift_tt_025C_1v80.sdc 119993
    hist_top_shift_ff_n40C_1v95.sdc 116465
    hist_top_capture_ss_100C_1v60.sdc 118649
    hist_top_capture_tt_025C_1v80.sdc 119993
    hist_top_capture_ff_n40C_1v95.sdc 116465
    hist_top_scan_chains.txt 415412
    hist_top_bist_registers.csv 5054
    hist_top_integration_figures.txt 63137


Release bars
------------

``signoff run signoff/hist_lane.toml -j 4 --release`` in the same clone, to
a folder of its own, started once the partition's whole run had ended
(18:51) and said SIGNOFF PASS with 28 checks (lock and record included) in
22 min 47 s, beside the top's build.

The top's (``-j 6``) started at 21:36, after ``make signoff`` had ended and
``make handoff`` had written the hand-off, and said SIGNOFF PASS with 31
checks (lock, levels, goals and record included) in 25 min 45 s.

One final-stage script on the release databases
-----------------------------------------------

Commit a8b5c34 (after the release) replaces the fill and final-stage scripts
of the two levels with one each in ``flow/common``. A copy of the release
build folder had every output of the fill, final, GDS and extraction stages
deleted and rebuilt by make with the new scripts at 2 threads (165 s for
both levels; the top with the partition's abstract held, since the new SPEF
dates would otherwise restart its views). Against the release build's own
files, compared by SHA-256:

- byte-identical: ``9_fill.odb``, ``10_final.odb``, ``10_final.def`` and
  both netlists of each level, the top's picture, the partition's 18 final
  timing reports, and every stage log;
- identical once the time fields are set aside: the GDS of both levels (the
  modification and access times of BGNLIB and BGNSTR), all six SPEF files
  (the ``*DATE`` line) and the partition's picture (the PNG time chunks that
  ImageMagick adds).
