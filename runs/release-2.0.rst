Release 2.0
===========

Release 2.0 is a new base (``REVISION`` 0x20) whose partition budgets
describe the layout. It is not released yet: release 1.1 (commit 7ac053b)
stays the hand-off. This record gives the measurement of release 1.1 that the
first budgets came from, the changes, and four candidate builds. None of them
met every budget with a signed-off top.

Measurement of release 1.1
--------------------------

``make partition-budgets`` times both sides of every partition pin per lane
and per edge (specification, Partition budgets). On release 1.1's final
databases with release 1.1's budgets it failed: 868 pin sides in the
functional mode missed their margin, all but one on the top side. The sum of
the two sides of a pin equalled the flat slack through it within 20 ps on
1,762 of 2,424 functional pin figures. The rest were traced to three causes:

- Flat timing refers the top's port budgets to the register nearest the mean
  clock of all registers, lanes included (``u_lane1/u_readout/ambient_q[11]``,
  4.769 ns at ss), and the top's own timing to that of the top's registers
  (``u_bin_collar0/dout0_q[20]``, 5.035 ns). The timestamp and scan rows
  differ by that 0.266 ns.
- A path from one lane port to another (``st_rd_data`` through the lane to
  ``bin_rd_en``) takes the lane's clock pin early on one side and late on the
  other (0.214 ns apart), and flat timing credits 0.058 ns of common clock.
- The check hangs each output's load on the pin as one capacitor, which is
  0.14 ns pessimistic at ss and up to 0.061 ns optimistic at ff on the 2.5 mm
  readout nets.

Release 1.1's own figure script had timed the partition's clock pin from a
``buf_4``, which put 0.485 ns (ss) and 0.149 ns (ff) into the partition's
insertion delay. Its top sides of inputs were that much too good and those
of outputs that much too bad (timestamp inputs +0.127 ns there, -0.358 ns
measured per pin).

One path of each failing group was traced in flat timing of release 1.1
(setup at ss, hold at ff; rows that end at an SRAM are estimates):

.. list-table::
   :header-rows: 1

   * - group, side
     - pin
     - launch clock
     - in the partition
     - at the top
     - capture clock
     - flat slack
     - cause
   * - timestamp in, top
     - ``u_lane0/ts_zone[1]``
     - 4.769 + 8.7 (port)
     - 0.522
     - 1.155
     - 4.205 (lane)
     - +1.706
     - the 8.7 ns count from the top's mean clock, 0.50 ns after the lane's,
       and the input ``buf_4`` drives 726 um and 22 diodes (0.61 ns of slew)
   * - read data, top
     - ``u_lane0/st_rd_data[15]``
     - 4.857 (collar, clock gate)
     - 5.049
     - 1.498
     - 4.411 (lane)
     - +5.552
     - the collar's read register is clocked 0.32 ns after the lane's mean and
       drives 1,010 um (1.02 ns of slew at the pin)
   * - read enables, top
     - ``u_lane0/st_rd_en``
     - 4.613 (lane)
     - 6.804
     - 1.030
     - 4.411 (collar)
     - +4.194
     - the enable ends at the collar's ``read1_taken`` (``sdfrtp_1``, 0.70 ns
       of setup) behind an ``a21oi_1``, clocked 0.34 ns early
   * - read enables, partition
     - ``u_lane3/bin_rd_en``
     - 4.590 (lane)
     - 11.061
     - 0.888
     - 4.697 (collar)
     - +0.615
     - the lane's chain of small gates from ``u_ambient``, which its 0.7 ns
       budget never pressed
   * - configuration, top
     - ``u_lane3/cfg_ambient_shift[2]``
     - 4.965 (register file)
     - 3.593
     - 5.363
     - 4.283 (lane)
     - +2.514
     - the register file 2.1 mm away, its ``sdfrtp_4`` driving 0.20 pF, then
       four buffers over 2.8 mm
   * - status out, top
     - ``u_lane3/sts_rebase_busy``
     - 4.669 (lane)
     - 1.743
     - 8.724
     - 4.498 (``u_start3``)
     - +1.505
     - 2.4 mm west into the sequencer and 2.4 mm back to ``u_start3``, 20
       cells
   * - readout out, top
     - ``u_lane3/ro_valid``
     - 4.591 (lane)
     - 2.893
     - 5.529
     - 4.508 (merger)
     - +4.022
     - the merger's arbitration, 1.3 mm west, 5.62 ns
   * - readout out, partition
     - ``u_lane2/ro_data[7]``
     - 4.676 (lane)
     - 7.699
     - 1.433
     - 4.658 (merger)
     - +3.412
     - the FIFO read pointer fans out through ``buf_2`` cells with 1.0 ns of
       slew, and the output ``buf_4`` drives 0.20 pF
   * - reset, top
     - ``u_lane3/rst_n``
     - 5.016 (synchronizer)
     - 5.098
     - 4.715
     - 4.140 (lane, recovery)
     - +2.285
     - the synchronizer at the west edge, 2.5 mm away
   * - ``ro_ready``, top
     - ``u_lane3/ro_ready``
     - 5.012 (merger)
     - 2.443
     - 4.733
     - 4.153 (lane)
     - +4.171
     - the merger's lane select 1.4 mm away, six cells
   * - read enables, top, hold at ff
     - ``u_lane3/bin_rd_en``
     - 1.572 (lane)
     - 0.633
     - 0.142
     - 2.167 (SRAM ``clk1``)
     - +0.188
     - the bank's ``clk1`` 0.56 ns after the lane's mean, 0.14 ns of top path
   * - write, top, hold at ff
     - ``u_lane3/bin_wr_en``
     - 1.573 (lane)
     - 0.724
     - 0.304
     - 2.228 (SRAM ``clk0``)
     - +0.381
     - the bank's ``clk0`` 0.62 ns after the lane's mean

Every group's launch and capture clocks leave the ``clk`` port on separate
trees, so flat timing credits no common clock on these paths. The lanes'
registers saw the clock at 4.680 to 4.741 ns (late, ss) and the top's at
5.035 ns: the partitions were clocked 0.29 to 0.36 ns early, although the
top's balance stage had put them within 0.1 ns of the top's mean on
global-route parasitics.

Changes
-------

- The top's balance stage aims the partitions 0.28 ns after the mean of the
  top's registers.
- The 47 configuration registers and their clock gates are fenced halfway
  between the ``cfg_*`` pins of ``u_lane0`` and ``u_lane3`` (no cell added).
- New budgets in the partition's SDC and its sign-off configuration
  (specification, Partition budgets), with the loads that the top hangs on
  each group. The status flags already leave the partition from registers,
  so they are not registered again at the top, and no cycle count moves.
- The partition's hold repair leaves out the three slowest delay cells.
- Flat timing in the shift and capture modes, and the budget check with its
  fault case, both run by ``make signoff``; the hand-off carries the per-pin
  budget table.
- The top's functional-mode budget on the ``clk`` scan ports falls from half
  a period to a quarter (second candidate).
- The top's repair round patches every pin of a net that gets its old guides
  back (second candidate).
- The budgets are split again from the second candidate's routed top, with
  output loads from it (third candidate, Budget derivation).
- The top's tree, global-route and repair stages time the partition pins
  against their budgets, partition inputs over 0.6 ns of slew get a buffer
  beside the pin, ``bin_rd_data`` and ``st_rd_data`` get budgets of their
  own, and the last setup repair stage repairs nets over a slew limit
  (fourth candidate).
- ``REVISION`` reads 0x20. No other RTL changes, so the bench's cycle counts
  stay: throughput 4 timestamps a cycle, latency 6, rebase 962 and 1,040,
  readout 2,587 and BIST 10,264 cycles.

First candidate, commit 62f2ad1
-------------------------------

One ``make signoff`` on a clean clone with an empty build folder, 8 threads
at both levels, from 11:44:49 to 13:31:45 UTC, exit status 2.

- ``hist_lane``: SIGNOFF PASS (27 checks), setup +0.153 ns and hold
  +0.143 ns at ss, hold +0.095 ns at ff, 20,735 cells placed, 61.5%. The
  lane finished at 12:32 (47 min). The trial lane before it, with a -0.04 ns
  timestamp hold budget and every delay cell allowed, missed setup by
  0.045 ns on ``ts_code[5]`` behind a ``dlygate4sd3_1`` (1.17 ns at ss).
- ``hist_top``: the repair round's detailed route stopped:

  ::

    [ERROR DRT-0222] Pin clkbuf_1_1__f_u_bin_collar2\/u_test.result_clk/X is not visited by any guide

  The net got its old guides back, which held one gcell (1,145.4 to
  1,152.3 um) at the pin's centre, while the ``clkbuf_16`` pin reaches from
  1,142.6 um. Patches were made only for pins whose centre lay outside the
  old guides. Before the repair, the routed top read -0.176 ns at ss on
  ``scan_out[14]`` in the functional mode, the path from the last flop of a
  ``u_lane3`` chain across the die to the port's half-period budget, which the
  later partition clock made 0.28 ns longer.
- The own scripts that need the top's final database could not run and
  failed (scan shift, flat timing, partition budgets, targets, hand-off
  figures), as they must.

Second candidate
----------------

The second candidate takes the first candidate's partition, whose files are
the same at the later commits, and builds the top in a build folder of its
own at commit e5e8dc1 (the functional-mode scan port budget). Its repair
round stopped on the same DRT-0222 with the whole-shape pin patches of commit
14927f1, and ran again from the routed database with commit a549ab5's
``antenna.tcl``, which leaves clock nets their new guides. The global-route
stamp was brought to that file's content by hand, since the global route uses
none of the changed procedures.

- Balance stage: top registers at 4.876 ns at ss on global-route parasitics,
  the partitions at 5.044 to 5.170 ns, against the target of 5.156 ns.
- Global route: setup +0.531 ns at ss, hold +0.049 ns at ff.
- First detailed route: 0 violations. On its extraction, setup +0.659 ns at
  ss and hold +0.033 ns at ff (the repair round's own figures), against
  -0.176 ns in the first candidate, whose functional scan port budget was
  twice as large.
- The repair round's detailed route passed the clock net of the DRT-0222 and
  went on to its antenna rounds: 20 nets over the rule after the first, 5
  after the second and 2 after the third (15:27 UTC). The top's later stages, its sign-off run and
  the own scripts had not run when this record was written.

Budget derivation
-----------------

The budget check ran first on a 2.0 layout outside ``make signoff``: the
second candidate's top after its first detailed route (before the repair
round, final stage and fill run on that database in a scratch folder) with
the first candidate's partition, at commit 7829650. It failed on 513 pin
sides, every one on the top side:

::

    MISS func ss_100C_1v60 setup u_lane1/st_wr_data[16] top -0.218 ns, margin 0.050 ns
    MISS func ss_100C_1v60 setup u_lane3/bin_rd_en top -0.076 ns, margin 0.050 ns
    MISS func ff_n40C_1v95 hold u_lane2/ts_code[7] top -0.064 ns, margin 0.020 ns
    MISS shift ss_100C_1v60 setup u_lane3/rst_n top -0.592 ns, margin 0.050 ns
    FAIL 513 pin sides under the margin

On the worst pins of each class the path through the two sides differed
from the flat slack by at most 12 ps, apart from three kinds of row. The
rows that count from a top port (timestamp, scan and, in the test modes,
``rst_n``) carry the flat run's clock reference, 0.07 to 0.31 ns. The path
of ``u_lane3/st_rd_data[1]`` runs through the partition to ``bin_rd_en``
(0.441 ns). The most heavily loaded outputs (``u_lane1/sts_rebase_busy``,
``u_lane2/ro_data[21]``, ``u_lane3/ro_valid``) read 26 to 65 ps worse than
flat, because the check hangs each load on the pin as one capacitor.
Every class's worst top side plus its worst partition side was at least 2m,
the least being the read enables (+0.120 ns, both sides on
``u_lane3/bin_rd_en``), scan-in hold (+0.120 ns) and timestamp hold
(+0.146 ns). The top's flow times the partitions through their views and
never sees a budget, so the misses are where the top left less than the
budgets from release 1.1 had counted on, above all where the later partition
clock shortened the top's hold paths into the partitions.

Commits 3f1371b, b5d5ae6 and 7f137fa split each such class again between
the sides (specification, Partition budgets, Derivation on a routed 2.0 top)
and raise the output loads of the status flags to 0.34 pF, of the readout
pins to 0.25 pF and of the bin bank's write port to 30 fF, the largest that
this top hangs on them. The partition is built again against them, so its
side of each pin moves.

Third candidate, commit 7f137fa
-------------------------------

One ``make signoff`` on a clean clone with an empty build folder, 8 threads
at both levels, from 15:49 to 17:59 UTC, exit
status 2.

- ``hist_lane``: SIGNOFF PASS (27 checks), setup +0.183 ns and hold
  +0.081 ns at ff, the partition built against the split budgets.
- ``hist_top``: 30 of 31 checks passed, setup +0.530 ns and hold +0.043 ns.
  The electrical check failed on one net:

  ::

    fail slew/func/ss_100C_1v60: 15 pins over; worst ANTENNA_1414/DIODE 1.796 ns (at most 1.5)

  It is the write data net from the register file into the configuration
  bank's fence, driven by the ``buf_8`` that the repair round put at its
  driver, after the antenna rounds hung eleven diodes on it.
- Flat timing passed in every mode, the scan chains shifted, and ``make
  targets`` met every target, with 44.8% flat utilization.

.. figure:: hist_top_route_2.0_candidate3.png

   The third candidate's routed top, from its final stage (the picture
   leaves out supplies, met5 and physical cells).

- The budget check failed on 24 pin sides:

  ::

    MISS func ss_100C_1v60 setup u_lane0/cfg_rebase_min[3] partition -0.010 ns, margin 0.050 ns
    MISS func ss_100C_1v60 setup u_lane1/ts_valid top -0.025 ns, margin 0.050 ns
    MISS func ss_100C_1v60 setup u_lane1/bin_rd_data[1] top -0.236 ns, margin 0.050 ns
    MISS func ss_100C_1v60 setup u_lane3/rst_n top -0.383 ns, margin 0.050 ns
    MISS shift ss_100C_1v60 setup u_lane3/rst_n top -0.880 ns, margin 0.050 ns
    FAIL 24 pin sides under the margin

  Every hold side met. The top side had moved by up to 0.7 ns from the
  second candidate's on the same pins, with a partition of new timing views
  under it. The bin read data of ``u_lane1`` start at collar registers on
  the gated read clock, 0.7 ns after the partition's registers. The reset
  pins lost 0.5 ns in the repair round, where an antenna buffer beside
  ``u_lane3/rst_n`` (``eco_diode_buffer_119``, 0.474 ns) and a
  fanout-35 ``buf_6`` sit on the path. ``u_lane0/cfg_rebase_min[3]`` came
  with 0.94 ns of slew.

The fourth candidate follows from it (specification, Partition budgets, The
top's side in its flow): the top's tree, global-route and repair stages time
each partition pin against its budget, inputs over 0.6 ns of slew get a
buffer beside the pin, ``bin_rd_data`` gets 2.6 ns of its own and ``rst_n``
31.5 ns in the test modes, and the last setup repair stage also repairs nets
over a slew limit. The repair round with the budget values, tried on this
candidate's routed top in a scratch folder, fixed every timestamp path and
left only the bin read data (-0.406 ns in the flow's figure before the split
budget), with 439 nets changed. The last setup repair stage, tried on this
candidate's antenna-clean top, put the loads of the write data net behind a
``buf_4`` at their centre (``slew_repeater4175``). After its route and
antenna round the net read 0.634 ns at ``u_sequencer/_889_/A1``, and no pin
was over a slew limit.

Fourth candidate, commit 64a208e
--------------------------------

One ``make signoff`` on a clean clone with an empty build folder, 8 threads
at both levels, from 18:10 to 19:35 UTC, exit status 2.

- ``hist_lane``: SIGNOFF PASS (27 checks), setup +0.101 ns and hold
  +0.072 ns at ff, 149,510 um2 of cells. ``signoff run --release`` on the
  same folder, started beside the top's build, passed (28 checks, 19:15 to
  19:34 UTC).
- ``hist_top``: the tree stage set 4,712 arcs of the partition pins from
  their budgets and read +0.038 ns of setup at ss on them after its repair
  (+0.906 ns on the partition's own views in the third candidate). 137
  partition inputs got a buffer there and 69 more at global route. The
  global route stage then stopped in its antenna pin buffers:

  ::

    [ERROR DPL-0017] cannot place instance u_reg_file/cfg_scale\[7\]$_DFF_PN1_.
    Error: grt.tcl, 121 DPL-0017

  The configuration bank's fence held its 51 cells at 59.5% before the
  stage, as in the third candidate, and the stage's electrical repair and
  jumpers changed about as much as there (610 cells resized against 635, 554
  jumpers against 565). The same stage, run again on the candidate's
  balanced database in a scratch folder, stopped in the same place, inside
  the diode repair (199 nets over the rule), whose violations include the
  scan inputs of the fenced registers (``cfg_scale[11]`` SCD on the
  ``cfg_scale[7]`` net). With the fence grown by four rows just before the
  diodes it ended, with setup +0.171 ns at ss on the budget arcs, hold
  +0.010 ns at ff and 7 antenna nets left for the route. Commit 09efea8
  makes the fence 15 rows high from placement on.
- The own scripts that need the top's final database failed, as they must.

Left open
---------

- Release 2.0 is not signed off, and release 1.1 stays the hand-off.
- The budgets are not yet met by a whole build. Against the budgets from
  release 1.1, the second candidate's routed top missed on 513 pin sides;
  against the budgets split from it, the third candidate missed on 24 (top
  sides of the timestamp, bin read data and reset pins, one partition side
  at 0.94 ns of slew). The fourth candidate, whose top works to the budgets,
  stopped at global route, so that approach has been measured only by the
  trial repair on the third candidate's routed top.
- The taller configuration bank fence (15 rows) has not run in a whole
  build. A top build at commit 09efea8, continued in the fourth candidate's
  folder (partition stages reused by content), passed global route with it.
  After the first detailed route its budget arcs read -0.936 ns at ss on
  timestamp port paths, and the repair round brought them to -0.122 ns
  (446 nets changed, limit 500). The flow's view counts those ports about
  0.18 ns pessimistic, so this is an estimate and not a check result. The
  round's detailed route then stopped:

  ::

    Error: checkConnectivity break, net ts0_zone[1]
    [ERROR DRT-0206] checkConnectivity error.

  ``ts0_zone[1]`` is an input port net whose buffer the repair resized to a
  ``buf_16``. The retry loop of the repair round handles only DRT-1231, so
  the head of ``main`` does not yet reach GDS.
- The antenna rounds can put a buffer beside a partition pin
  (``eco_diode_buffer_119`` took 0.474 ns beside ``u_lane3/rst_n``), which
  costs the top side of that budget after the repair round has set it.
- The repair rounds' guide restore leaves clock nets out, a work-around for a
  router stop (DRT-0222) whose cause was not traced.
- Flat timing refers the top's port budgets to the mean of all registers,
  lanes included, 0.266 ns earlier at ss than the top's own reference, and
  lists paths between a top port and a top register without judging them.
  The top's two-corner flow sessions refer them to another register again
  (5.188 ns against 5.010 ns at ss on the third candidate).
