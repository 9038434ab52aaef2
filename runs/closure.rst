Closure run
===========

One ``make signoff`` at commit 0f317ad on a clean clone with an empty build
folder: both levels from synthesis to GDS, the whole ``signoff`` run of each
with ``--record``, and every own script. It is the first run that passes all
of them at one commit: both levels say SIGNOFF PASS, every own script passes,
each fault target sees its check fail, and ``make signoff`` exits with
status 0. ``signoff`` was version 1.6d.

Commit 0f317ad is the flow of commit d35e353 (the top's global-route antenna
margin at 10%, as in top-9 of the release 1.0 record) with one change to the
``make signoff`` recipe: the partition's whole run goes beside the top's
build, and the top's whole run beside the own scripts.

Times
-----

Wall clock on this machine, from 08:22:42 to 13:30:17 UTC (5 h 08 min). A
CI emulation, a whole ``signoff`` run of each level of release 1.0 with
``signoff`` 1.6d (both SIGNOFF PASS) and the partition's ``--release`` run
shared the machine for part of it.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - time
     - result
   * - ``hist_lane`` to GDS and views
     - 8 (6 in the repair rounds)
     - 1 h 26 min
     - ``10_final.odb`` byte-identical to release 1.0's; setup +0.159 ns,
       hold +0.040 ns
   * - ``hist_top`` to GDS and SPEF, repair round included
     - 4
     - 2 h 59 min
     - first detailed route 43 min; repair round and three antenna rounds
       1 h 56 min; antenna nets 103 after the first route, then 30, 5, 1, 0
   * - ``signoff run signoff/hist_lane.toml -j 6 --record``, beside the top's
       build
     - 6 jobs
     - 20 min
     - SIGNOFF PASS, 27 checks (``record`` not applicable, as it writes the
       table)
   * - ``signoff run signoff/hist_top.toml -j 6 --record``, beside the own
       scripts
     - 6 jobs
     - 42 min
     - SIGNOFF PASS, 30 checks (``record`` not applicable)
   * - own scripts
     - 4
     - about 34 min
     - all pass, each fault target sees its check fail

The global route inserted the same diodes as top-9 (1,936, 518, 260 and 176
in its iterations), the antenna nets after each route were the same (103, 30,
5, 1, 0), and the top's cells came to the same 157,018 um2: the top repeats
top-9 at 4 threads.

Sign-off figures
----------------

``hist_lane`` (``build/signoff/hist_lane/report.json``): setup +0.159 ns,
hold +0.040 ns, power 5.84 mW, 19,415 cells from synthesis; the same as
release 1.0.

``hist_top`` (``build/signoff/hist_top/report.json``)::

    setup/func/ss_100C_1v60    0.33612 ns  ts0_code[3] to u_lane0/ts_code[3]
    hold/func/tt_025C_1v80     0.015571 ns u_bin_collar2/rd_data[22] to u_bin_collar2/dout0_q[22] (SCD)
    hold/func/ff_n40C_1v95     0.02832 ns  u_bin_collar2/u_test.test_clear to u_bin_collar2/u_test.fail
    setup/shift/ss_100C_1v60   12.38 ns    rst_n to u_lane3/rst_n
    slew/func/ss_100C_1v60     0 pins over; worst u_bin_collar3/u_ram/u_macro/addr0[4] 1.047 ns
    slew/func/tt_025C_1v80     126.52 ps (at most 150), u_merger/skid_data[8]/CLK
    port_skew/func/ss/clk      0.28802 ns (at most 0.5)
    drop/VDD                   0.46072 % (at most 2)
    drop/VSS                   0.42617 % (at most 2)
    power                      125.9 mW (test=workload, tt)
    antenna                    0 nets
    drc, lvs                   clean (partitions and SRAMs as black boxes)
    mutants                    29 of 30, 17 of 20 in control
    coverage                   99.841 % of lines, 98.996 % of branches

Own scripts
-----------

- ``make scan-shift``: 20 of 20 chains (4 x 461 to 462 in each partition;
  418, 419, 417 and 69 at the top), and the reset pin rule (6 strobes,
  0 early). The fault runs caught a chain one flop short and four early
  strobes.
- ``make flat-timing`` on extracted parasitics: every path class met, the
  worst +0.188 ns on ``partition_edge`` of ``u_lane3``
  (``u_lane3/u_readout/peak_onehot[3]`` to ``scan_out[14]``); the timestamp
  paths +0.354 ns (``ts3_valid`` into ``u_lane3``). The fault case took
  ``ts2_ready`` from +2.192 to -0.424 ns.
- ``make targets``: all met::

      flat utilization   40.0 to 45.0%   45.0% (157018 + 4 x 153904 + 1901004 um2 over 5945350 um2)   ok

  That is 44.970%. The fault case missed its channel row.
- ``make reset-x``, ``make apb-checks``, ``make collar-equiv``,
  ``make bist-netlist`` (12 of 12 faults found) and ``make collar-check``
  (960 of 960 pins) pass, and each fault target saw its check fail.

Release bars
------------

``signoff run signoff/hist_lane.toml -j 4 --release`` in the same clone, to
a folder of its own, said SIGNOFF PASS with 28 checks (lock and record
included) in 27 min 49 s. The top's (``-j 6``), started once the top's whole
run of ``make signoff`` had written the run table at 13:30 UTC, said SIGNOFF
PASS with 31 checks (lock, levels, goals and record included) in 38 min
16 s.

Hand-off
--------

``make handoff`` in the same clone and build folder wrote the same 41 views
as release 1.0 in 1 min 53 s (``build/handoff/listing.txt``); the
partition's views have the same sizes as release 1.0's.

``signoff`` 1.6d on release 1.0
-------------------------------

``signoff`` was 1.6d in this session. Its whole runs on release 1.0's
build folder, each to a folder of its own, said SIGNOFF PASS for
``hist_lane`` (28 checks, ``-j 4``) and ``hist_top`` (31 checks, ``-j 4``),
so the new version judges nothing that release 1.0 fails. The partition's
timing views are written one corner per session from an SDC without a
driving cell on ``clk``, as that version's notes ask.
