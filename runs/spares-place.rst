Spare islands and lane_start fences through placement
=====================================================

Both levels were placed again from the closure build's scan databases, with
the spare islands of release 1.1 and, at the top, the ``lane_start`` fences.
The top read the closure partition's views, so its partition area is the
closure's. Both runs used 2 threads (the closure run used 8 for the partition
and 4 for the top). The partition's buffers and timing came out as in the
closure placement.

Fences. A first run made the fences before global placement, and the placer
stopped in its first iteration::

  [INFO GPL-0014] Region name: lane_start0.
  [INFO GPL-0015] Region area:                  1800.000 um^2
  [INFO GPL-0017] Fixed instances area:       107337.946 um^2
  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The same happened with the fence on whole rows and sites, with the default
region type and without timing-driven mode. A second run made the fences after global placement and
moved the cells into them. Legalization kept them there, but the
timing-driven placement had already buffered the nets of ``u_start3`` toward
its old place 1.6 mm away, so its pulse to ``u_lane3/ctl_rebase`` went there
and back through five buffers (+4.810 ns against +6.044 ns in the closure
placement). The stage now stands the cells in rows inside their fences, FIRM,
during global placement, and makes the fences afterwards. Legalization and
the clock tree stage both left every cell within 34.4 um of its lane's
command pins.

Spares. The first run also showed that ``global_connect`` passes over
dont_touch cells (ODB-0383, 144 warnings), so the islands had no supply pins
connected, and that the tie net took the diode pins too. Supplies are now
connected before dont_touch is set, and the diodes stay open. The targets
script and both floorplan checks hold every spare to the rule (inputs on the
island's tie cell, outputs and diodes open, supplies connected).

.. list-table::
   :header-rows: 1

   * - figure
     - closure placement
     - this run
   * - ``hist_lane`` cells and area
     - 19,673, 141,018 um2
     - 19,753 (80 spares), 141,598 um2
   * - ``hist_lane`` setup at ss, TNS
     - -0.080 ns, -0.080 ns
     - -0.080 ns, -0.080 ns (same path)
   * - ``hist_top`` cells and area
     - 7,231, 123,018 um2
     - 7,388 (160 spares, 3 fewer buffers), 124,633 um2
   * - ``hist_top`` setup at ss (``clk``), TNS
     - +0.828 ns, 0
     - +0.745 ns, 0 (same endpoint, ``u_bin_collar3/read1_taken``)
   * - ``hist_top`` hold at ff before repair
     - -0.653 ns
     - -0.653 ns
   * - ``u_start0`` to ``u_start3`` from their ``ctl_*`` pins
     - 61.1, 357.6, 815.7, 1,572.5 um
     - 34.4 um each
   * - ``u_startN`` to ``u_laneN/ctl_rebase``, setup at ss
     - +7.817, +7.952, +7.340, +6.044 ns
     - +7.797, +7.467, +7.269, +7.278 ns
   * - ``sync_frame`` into ``u_startN``, setup at ss
     - +4.434 to +4.481 ns
     - +3.452 ns (``u_start3``) to +4.359 ns
   * - global route estimate
     - 0 overflow, 1,490,248 um
     - 0 overflow, 1,518,345 um
   * - flat utilization after placement
     - 43.5%
     - 43.6%
   * - clock tree trial, ``hist_lane`` ss setup, ff hold
     - +0.006 ns, +0.032 ns
     - +0.005 ns, +0.031 ns
   * - clock tree trial, ``hist_top`` ss setup, ff hold
     - +0.385 ns, +0.051 ns
     - +0.271 ns, +0.047 ns

The top's cells grew by 1,615 um2: 1,161 um2 of spares and 454 um2 of repair,
mostly on the sequencer's nets, which now run to each lane. The sync inputs
reach ``u_start3`` with 1 ns less slack than before, because the wire to the
far lane now lies before the copies' registers, as the plan intended. The
partition's register farthest from an island is 123.4 um from its centre
(174.5 um along the axes), from ``make spare-reach``.

The clock tree trial of both levels gave the same sink counts as the closure
run, so no spare flop became a sink, and no dont_touch error was raised. The
top's worst path after the tree is the partition read path into
``u_bin_collar2/read1_taken`` (+0.271 ns), which the spares do not touch.

Checked on the placed databases: ``make targets``, ``targets-fault`` and
``targets-spare-fault``, ``hist_lane-check``, ``hist_top-check``, ``make
scan-shift`` (20 chains pass with the spare flops in both netlists) and
``signoff run --early`` of the partition (PARTIAL, constrained 26 of 26, so
the tied spare flops are not taken as unclocked). ``make targets`` passed on
the clock tree databases too, and ``make handoff-spares-fault`` saw the
generator refuse a missing database. The shift simulation does not compile
the top's netlist from a clock tree database (``clk_chain_root`` declared
twice), and the closure build's fails the same way, so it was judged on the
placed databases.

The spare list was written from the placed databases, with eight stand-in
``u_reg_file/u_revision_bit*`` tie cells added to a scratch copy of the top,
since the REVISION register is not in this RTL. On the real placed top the
generator fails with ``FAIL 0 instances match *u_revision_bit*``, as it
must.

Not run: global and detailed routing, antenna repair, the repair rounds, the
final databases, ``make handoff``, ``signoff`` beyond the partition's early
run, and flat timing. The SRAM pin buffer figure in the area budget is an
estimate.
