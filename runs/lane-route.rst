hist_lane detailed route, repair round and views
=================================================

The lane now runs from its global route to GDS. Detailed routing is followed
by a repair round on the extracted ss and ff parasitics, fill cells, the final
database with its DEF, netlists and GDS, SPEF for each corner, the timing of
each mode, and the views for the top. The runs below from lane-grt-5 on are
on the lane RTL with ``ctl_subframe``, ``ctl_load`` and ``ctl_load_zone``
(19,523 cells and 1,814 flops synthesized), which gives a die of 720 by
361.76 um (129 rows).

First detailed route
--------------------

The first detailed route (lane-route-1) ran on the lane-grt-4 database. The
first pass left 15,363 markers, most of them met1 shorts::

  Viol/Layer         li1   mcon   met1    via   met2   met3   via3   met4
  Metal Spacing        0      0   2539      0    739    509      0     13
  Short                0      5   7170     12    952    971      2    128

It came down to one met1 spacing marker by the fifteenth pass and then held
it for more than ten passes of up to two minutes each, so it was stopped
after 40 minutes without a database. That placement had overflowed at the
readout FIFO in its first global route (nine extra iterations). The new RTL
did not get as far as detailed routing with the same placement, see below.

Pins outside the die
--------------------

Global route warned about 67 pins partly outside the die (``GRT-0036``).
``place_pin`` centres a pin on the location it is given, so the pins placed
on the die edge over the memories' read ports stuck out by half their length
(``bin_rd_addr[0]`` was ``617.02 -0.245 617.16 0.245``). The floorplan now
places them with ``-force_to_die_boundary``, which moves each one inside
(``617.02 0 617.16 0.49``), and the warning is gone. The abstract changes
with it.

Global route on the new RTL
---------------------------

With the new RTL the path from ``u_readout/step`` to ``u_readout/count[1]``
missed by 0.311 ns at placement. Global route then failed twice.

The first run stopped in the incremental route after setup repair::

  [ERROR GRT-0183] Net clknet_0_u_collect\/g_word\[3\].u_gate.gated_clk: heap underflow during 3D maze routing.

The clock tree's non-default rules were on those nets, and the router had
already dropped them on two others (``GRT-0273``). The tree is now built with
``-apply_ndr none``.

The second run got through repair, which needed 954 resized cells and 108
buffers (3.0% of area) to bring setup from -4.168 to -0.330 ns, but the
incremental route after it failed::

  [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The initial route of that run listed 95 congested tiles, spread over the
readout and rebase logic. Global placement now runs routability driven.
Repair then needed 416 resized cells and 34 buffers (1.1%), the route ended
at 57.7% usage against 61.9% before, and every incremental route had no
overflow:

.. list-table::
   :header-rows: 1

   * - layer
     - usage, timing-driven placement (lane-grt-6)
     - usage, routability-driven placement (lane-grt-7)
   * - met1
     - 70.8%
     - 73.2%
   * - met2
     - 72.1%
     - 69.3%
   * - met3
     - 54.8%
     - 47.2%
   * - met4
     - 46.5%
     - 37.3%

The detailed route of lane-grt-7 (lane-route-2) took 16 minutes and
converged to no marker in nine passes (12,475, 7,641, 7,033, 1,895, 393,
45, 7, 7, 0). Its antenna check found 8 nets, which took 29 diodes and
another route of eight passes to clear.

Wire RC before extraction
-------------------------

Placement, tree and global route used the platform's ``setRC.tcl`` at both
corners, although sign-off extracts ss with the maximum rules and ff with
the minimum ones. Its via3 and via4 values are also far below the PDK's
ohms per cut. ``flow/hist_lane/rc.tcl`` now scales each layer for each
corner by the ratio of the rules (capacitance +2 to +7% and resistance +33
to +36% at ss, -6 to -9% and -24 to -26% at ff) and sets the PDK's via
resistances. For setup this estimate came out pessimistic: the global route
read -0.409 ns at ss after its last antenna pass (at ``count[1][42]``), and
the extracted routed lane read -0.004 ns.

Repair round
------------

The routed lane extracted with the sign-off rules read -0.004 ns of setup at
ss and +0.080 ns of hold at ff, and 38 slew and capacitance misses at ss,
27 of them in the readout::

  u_readout/_12704_/Y                     1.47    1.67   -0.19 (VIOLATED)
  u_rebase/u_calc/run_sum[5][4]$_DFF_P_/Q    0.10    0.11   -0.01 (VIOLATED)

The repair round reads those parasitics and runs electrical repair with a
10% margin, then setup and hold repair. Only new and resized cells move, and
the nets of those cells lose their wires and are routed again. The first
version of the round left the electrical repair out. It fixed setup
(+0.237 ns at ss after extraction) but kept all 38 misses. With it, the round
resized 40 cells and added 2 buffers and 1 hold buffer, and the misses were
gone. The 170 nets that it rerouted cost 40 minutes of detailed routing
(5,976 markers in the first pass against 12,475 for the whole lane, and most
passes ran on one thread), where the timing-only round had rerouted 12 nets
in about a minute.

KLayout reads every LEF file beside the DEF as well as those of its
technology file. Once the abstracts of the routed lane were written there,
the stream-out stopped on them::

  ERROR: RuntimeError: Duplicate MACRO name: hist_lane (inside MACRO) (line=8, cell=, file=hist_lane.lef) in Layout.read

The generated technology file now turns that option off.

Sign-off of the repaired lane
-----------------------------

The whole sign-off run of lane-final-2 took 8.5 minutes. Timing, DRC, LVS,
routing, grid, power and IR passed, and two checks failed on the layout:

- ``antenna``: three nets rerouted by the repair round broke the rule on
  met3, the worst ``u_readout/u_count_gate.enable`` at a ratio of 916.68
  against 400. The round had checked antennas but not repaired them.
- ``clocks``: ``port_skew/func/ss_100C_1v60/clk: 0.31079 ns (at most 0.3),
  u_readout/peak_onehot[0]$_DFF_P_/CLK at 2.81, mean 2.5``. Two port
  registers sit on ``clknet_leaf_69_clk_regs``, whose ``clkbuf_8`` takes
  0.576 ns for four sinks behind a ``clkbuf_8`` that drives nine leaves.

The clock slew at tt passed with little room (145 ps against 150 ps).

A second, small round (``eco_clock.tcl``) makes the leaf buffer of every
port register that arrives more than 0.25 ns after the mean at ss one size
stronger, then routes the touched nets and repairs antennas with another
route. Here it changed one buffer to ``clkbuf_16``, which moved
``peak_onehot[0]`` 51 ps earlier in a trial on the extracted lane. Its
antenna repair needed 13 diodes for 4 nets, and the route after them took
25 passes and 37 minutes (1,047 markers in the first, then 389, 258, 173,
69, 11, 8, 1 and 0). The whole sign-off run of the result (lane-final-3)
passed antenna and clocks, with the port register skew at 0.287 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global route, earlier RTL (lane-grt-4)
     - sign-off, lane-final-2
     - sign-off, lane-final-3
   * - setup WNS at ss, func
     - +0.053 ns (estimated)
     - +0.154 ns
     - +0.135 ns
   * - setup WNS at ss, shift and capture
     - not timed
     - +14.453 ns
     - +14.455 ns
   * - hold WNS at ff, every mode
     - +0.018 ns (estimated, func only)
     - +0.070 ns
     - +0.070 ns (``ts_zone[4]`` to ``u_ingress.head_zone[4]``)
   * - hold WNS at tt and ss
     - not read, +0.318 ns
     - +0.158 ns, +0.389 ns
     - +0.157 ns, +0.355 ns
   * - port register skew at ss (at most 0.3 ns)
     - not read
     - 0.311 ns
     - 0.287 ns
   * - register clock skew, mean arrivals
     - 0.863 ns (earliest early to latest late)
     - 0.439 ns
     - 0.414 ns
   * - clock slew at tt (at most 150 ps)
     - not read
     - 145 ps
     - 145 ps
   * - pins outside the die
     - 67
     - 0
     - 0
   * - overflow, router markers
     - 0, not run
     - 0, 0
     - 0, 0
   * - DRC, LVS
     - not run
     - clean
     - clean
   * - antenna nets
     - 0 at global route
     - 3
     - 0
   * - slew, capacitance and fanout misses
     - 1
     - 0
     - 0
   * - placed cells, cell area, utilization
     - 151,792 um2 design area (61%)
     - 20,868, 149,453 um2, 61.8%
     - 20,881, 149,497 um2, 61.8%
   * - power, IR drop
     - not run
     - 5.53 mW, 0.005%
     - 5.54 mW, 0.005%

The IR figure feeds both supplies over all 78 met4 pin shapes, as sign-off
does for a block with no sources given.

Stage times for ``make THREADS=8 hist_lane-final hist_lane-views`` from the
synthesized netlist, on 8 threads beside other jobs: floorplan 31 s, power
grid 1 s, scan 5 s, placement 43 s, tree 21 s, global route 6.5 min,
detailed route 16.7 min, extraction for the repair round 1 min, repair round
40 min, leaf clock and antenna round 37.5 min, fill 2 s, final database
5 s, GDS 3 s, extraction 15 s, timing of the three modes 26 s, views 20 s.
Synthesis takes 26 s. The whole sign-off run took 11 minutes with 6 jobs.

Not checked
-----------

- The two repair rounds took 77 of the 105 minutes, nearly all of it in
  detailed routing after changes to a few nets. Electrical margin at
  global route would leave the first round with less to do. This was not
  tried.
- The layout was synthesized before the latest change to
  ``lane_readout.sv``, so the check ``rtl`` fails on it (630 of 1,687
  registers differ) and the chain must be rebuilt. On the RTL as it now
  stands, five bench runs miss the readout bound by one cycle (2,587
  against 2,586), and coverage cannot run.
- Hold at ff is +0.070 ns on the timestamp inputs, which are budgeted
  against a ``-min`` of 0.0 ns. The top's flat timing, which usually reads a
  few picoseconds worse, was not run on these views.
- Gate-level simulation fails every run from one random start, on the
  synthesized netlist as well, and mutants at the partition level catch 25
  of 30. Both are listed in the pending list with their figures, and
  neither depends on the layout.
- The path from ``u_readout/step`` to ``u_readout/count[1]`` keeps the
  lane's setup margin small, and repair at global route spent most of its
  buffers there.
- Estimated RC was compared with extraction only by the worst slack. The
  per-layer factors come from the rule tables and were not fitted to the
  extracted lane.
- ``test_mode`` reaches nothing inside the lane, which the structure check
  lists.
