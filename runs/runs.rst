Runs
====

Releases
--------

Each release is one ``make signoff`` from an empty build folder, then ``make
handoff`` and ``signoff run --release`` at each level. Times are wall clock
on this machine, and the slack is the top's sign-off setup slack at ss.

.. list-table::
   :header-rows: 1

   * - release
     - commit and tag
     - build date
     - result
     - top setup slack
     - flat utilization
     - build time
     - run record
   * - 1.0
     - 88af2c2, ``v1.0``
     - 2026-12-25
     - ``hist_lane`` SIGNOFF PASS (27 checks), ``--release`` PASS (28);
       ``hist_top`` SIGNOFF PASS (30), ``--release`` PASS (31); every own
       script passes except the utilization row of ``make targets``
     - +0.241 ns
     - 45.010% (over the bound)
     - 4 h 01 min, after 1 h 19 min at f8194e9 in the same folder
     - "Release 1.0"
   * - 1.0.1
     - 2e465c8, ``v1.0.1``
     - 2026-12-25
     - ``hist_lane`` SIGNOFF PASS (27), ``--release`` PASS (28);
       ``hist_top`` SIGNOFF PASS (30), ``--release`` PASS (31); every own
       script passes
     - +0.336 ns
     - 44.970%
     - 4 h 20 min
     - "Release 1.0.1"
   * - 1.1
     - 7ac053b, ``v1.1``
     - 2026-12-26
     - ``hist_lane`` SIGNOFF PASS (27), ``--release`` PASS (28);
       ``hist_top`` SIGNOFF PASS (31), ``--release`` PASS (32); every own
       script passes
     - +0.171 ns
     - 44.889%
     - 2 h 01 min
     - "Release 1.1"
   * - 2.0
     - 2f17c45, ``v2.0``
     - 2026-12-27
     - ``hist_lane`` SIGNOFF PASS (27), ``--release`` PASS (28);
       ``hist_top`` SIGNOFF PASS (31), ``--release`` PASS (32); every own
       script passes, the per-pin budget check included
     - +0.491 ns
     - 44.934%
     - 3 h 34 min, beside other runs, after four candidate builds
     - "Release 2.0"
   * - 2.1
     - ``v2.1`` (design files of 50b6d63)
     - 2026-12-28
     - ``hist_lane`` SIGNOFF PASS (27), ``--release`` PASS (28);
       ``hist_top`` SIGNOFF PASS (31), ``--release`` PASS (32); every own
       script passes, the per-pin budget check included
     - +0.449 ns
     - 44.918%
     - 2 h 44 min at 693fd3a, then 34 min at 50b6d63 in the same folder
     - "Release 2.1"
   * - 2.1.1
     - ``v2.1.1`` (design files of 453da94)
     - 2026-12-28
     - ``hist_lane`` SIGNOFF PASS (27), ``--release`` PASS (28);
       ``hist_top`` SIGNOFF PASS (31), ``--release`` PASS (32); every own
       script passes, ``make gds-antenna`` (no gate over the antenna rule)
       and the per-pin budget check included
     - +0.589 ns
     - 44.937%
     - 3 h 38 min, beside other runs (started at 8e06ec7, which differs
       only in a stage that had not yet run)
     - "Release 2.1.1"

A release is rebuilt by checking out its tag, pointing ``build/`` at an empty
folder, and running ``make signoff`` and then ``make handoff``. The detailed
router's result depends on the thread count, so each commit keeps the counts
that its release was built with. The partition is built at 8 threads (6 in
its repair rounds) in every release. The top is built at 4 threads in
releases 1.0 and 1.0.1 and at 8 from release 1.1. Release 2.1 is a new run
of the top on release 2.0's partition, which its build repeated byte for
byte. A rebuild of the top repeats a release only where the flow repeats
itself: two runs of release 2.1's top at the same inputs and thread count on
one machine (top-2.1-preview and top-2.1-run) differed from the scan
stage on (run record "Release 2.1", Repeatability).

Release 1.0 is the only one that misses a target of the specification, flat
utilization. The closure run at commit 0f317ad (run record "Closure run")
was the first ``make signoff`` to pass everything, and release 1.0.1 is its
flow with the generator of the integration figure tables.

RTL freeze
----------

The RTL was frozen at commit 7b73f6e, the RTL of release builds 1 and 2.
After the freeze an RTL change needs a reason from a report, a review
finding or a failing test. The partition's RTL has not changed since. The
top has seven changes, each of them in the specification and, apart from the
collar split and the two of release 2.1, in a row of the design review:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - review row
     - first release
   * - The APB bridge presents a request under ``live``, a flop cleared by
       ``clk_rst_n``, instead of under ``clk_rst_n`` itself.
     - The reset net put 2.1 ns at the head of the top's longest path
       (release build 3).
     - R17
     - 1.0 (commit 3c89eb7)
   * - Both collars take their March C- sequencing from one module,
       ``sram_collar_test``. ``make collar-equiv`` proves each collar equal
       to its version before the change.
     - The two collars held the same sequencing logic.
     - none
     - 1.0 (commit 3c89eb7)
   * - A subframe or frame sync pulse wins over an APB command that reaches
       the ``clk`` domain on the same edge, and the command is refused with
       ``apb_pslverr``.
     - A command in the idle state held back the start pulses, so the lanes'
       ``ctl_readout`` waited for the command decode (release build 4,
       -0.352 ns).
     - R18
     - 1.0 (commit bbb08a4)
   * - Each lane takes its start pulses from its own ``lane_start`` beside
       it, loaded from the sequencer's next state.
     - The sequencer's decode drove 2.2 mm to the far lane (top-6,
       -0.085 ns).
     - R19
     - 1.0 (commit 1a88acf)
   * - ``REVISION`` (0x02C, 0x11 for 1.1, 0x20 for 2.0 and 0x21 for 2.1) reads eight tie cells, which the
       floorplan marks do-not-touch, and the floorplan stops unless it finds
       all eight.
     - A metal-only change must be able to give itself a new number.
     - R20
     - 1.1 (commit b5933b7)
   * - An accepted ``BIST_CTRL.START`` clears ``BIST_STATUS.DONE``.
     - ``DONE`` read 1 during every run after the first since reset.
     - none (E1 to E4 review the metal-only attempt)
     - 2.1 (commit 1b46567)
   * - The top drives the lanes' ``cfg_enable`` low while the sequencer
       holds a frame end during a readout (``input_hold``).
     - Each lane accepted timestamps between the end of its walk and a held
       readout, and they counted in the held frame (run bench-2.1-on-2.0).
     - R5
     - 2.1 (commit 1b46567)

At freeze the design measured as follows (``make targets`` on the final
databases of release build 2):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area, flat
     - 761,077 um2 (top 145,461 um2 and 4 x 153,904 um2 in the partitions)
   * - SRAM area
     - 1,901,004 um2 (four 512x32 and four 256x32 macros)
   * - placed utilization, flat
     - 44.8% of the 5,945,350 um2 core
   * - outline at that utilization
     - die 3,093.96 x 1,939.36 um, 6,000,278 um2 (core aspect ratio 1.60)
   * - partition outline
     - 720 x 361.76 um, 260,467 um2, 61.9% placed

Run table
---------

Every run below is at ss 1.60 V 100 C with 5% derates and 0.40 ns setup
uncertainty. Placement runs use ideal clocks and estimated wiring, and their
hold is read before any hold repair. Clock tree and global route runs use the
propagated clock with wiring estimated from placement or from the global
route, and their hold is read at ff after repair. SRAM paths rest on
typical-only views and are estimates. For a routed run the DRC column gives
the router's markers and the antenna check, and the KLayout deck where a GDS
was streamed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - lane-place-1
     - hist_lane
     - placement
     - -2.902
     - -133.640
     - -0.138 (ss, ideal clocks)
     - not run
     - not run
     - 155,737 um2 (59%)
     - lane-place-rebase-depth.rst
   * - lane-place-2
     - hist_lane
     - placement
     - +0.456
     - 0
     - -0.197 (ss, reset removal, ideal clocks)
     - not run
     - not run
     - 143,211 um2 (53%)
     - lane-place-rebase-depth.rst
   * - top-place-1
     - hist_top
     - placement and a global route estimate
     - +1.307
     - 0
     - +0.060 (ff)
     - 0 on every layer
     - not run
     - die 3,093.96 x 1,939.36 um, 43.6% flat
     - top-place-first.rst
   * - lane-place-3
     - hist_lane
     - placement
     - +0.100
     - 0
     - -0.186 (ss, reset removal, ideal clocks)
     - not run
     - not run
     - 141,996 um2 (57%), 720 x 364.48 um
     - this table (outline resized, see below)
   * - top-place-2
     - hist_top
     - placement and a global route estimate
     - +1.268
     - 0
     - +0.059 (ff)
     - 0 on every layer
     - not run
     - die 3,093.96 x 1,939.36 um, 43.5% flat
     - this table
   * - lane-cts-1
     - hist_lane
     - clock tree
     - +0.052
     - 0
     - +0.041 (ff)
     - not run
     - not run
     - 150,094 um2 (60%)
     - lane-cts-grt.rst
   * - lane-cts-2
     - hist_lane
     - clock tree
     - +0.060
     - 0
     - +0.039 (ff)
     - not run
     - not run
     - 150,582 um2 (60%)
     - lane-cts-grt.rst
   * - lane-grt-1
     - hist_lane
     - global route, stopped unfinished
     - not read
     - not read
     - not read
     - not cleared after 50 extra iterations
     - not run
     - 150,094 um2 (60%) from the tree
     - lane-cts-grt.rst
   * - lane-grt-2
     - hist_lane
     - global route and antenna repair
     - -1.681
     - -33.360
     - +0.030 (ff)
     - 0 on every layer
     - not run
     - 151,558 um2 (60%)
     - lane-cts-grt.rst
   * - lane-grt-3
     - hist_lane
     - global route, repair and antenna repair (database not written)
     - -0.366
     - -0.764
     - +0.062 (ff)
     - 0 on every layer
     - not run
     - 151,618 um2 (60%)
     - lane-cts-grt.rst
   * - lane-grt-4
     - hist_lane
     - global route, repair and antenna repair, twice
     - +0.053
     - 0
     - +0.018 (ff)
     - 0 on every layer
     - not run
     - 151,792 um2 (61%)
     - lane-cts-grt.rst
   * - lane-route-1
     - hist_lane
     - detailed route of lane-grt-4, stopped at one marker after 40 minutes
     - not read
     - not read
     - not read
     - 0 on every layer
     - 1 met1 spacing marker, no GDS
     - 151,792 um2 (61%)
     - lane-route.rst
   * - lane-grt-5
     - hist_lane
     - global route on the new RTL, stopped in repair (GRT-0183)
     - -3.218 (before repair)
     - -131.2
     - not read
     - 0 on every layer
     - not run
     - not read
     - lane-route.rst
   * - lane-grt-6
     - hist_lane
     - global route, stopped after setup repair (GRT-0232)
     - -0.330 (repair estimate)
     - -0.9
     - not read
     - stopped on congestion
     - not run
     - +3.0% in repair
     - lane-route.rst
   * - lane-grt-7
     - hist_lane
     - global route with routability-driven placement
     - -0.409
     - -6.745
     - +0.085 (ff)
     - 0 on every layer
     - not run
     - 153,347 um2 (62%)
     - lane-route.rst
   * - lane-route-2
     - hist_lane
     - detailed route and antenna repair
     - -0.004 (extracted)
     - -0.004
     - +0.080 (ff, extracted)
     - 0 on every layer
     - 0 router markers, 0 antenna nets
     - 153,420 um2 (62%)
     - lane-route.rst
   * - lane-final-1
     - hist_lane
     - repair round for timing only, fill, GDS and views
     - +0.237 (extracted)
     - 0
     - +0.068 (ff, extracted)
     - 0 on every layer
     - 0 router markers, 38 slew and capacitance misses
     - not read
     - lane-route.rst
   * - lane-final-2
     - hist_lane
     - repair round with electrical repair, then sign-off
     - +0.154 (sign-off)
     - 0
     - +0.070 (ff, sign-off)
     - 0 on every layer
     - 0 (KLayout deck and router), 3 antenna nets
     - 149,453 um2 of cells, 61.8%
     - lane-route.rst
   * - lane-final-3
     - hist_lane
     - leaf clock and antenna round, then sign-off
     - +0.135 (sign-off)
     - 0
     - +0.070 (ff, sign-off)
     - 0 on every layer
     - 0 (KLayout deck and router), 0 antenna nets, LVS clean
     - 149,497 um2 of cells, 61.8%
     - lane-route.rst
   * - top-route-1
     - hist_top
     - clock tree, global and detailed route, fill, extraction on the placed lane's views
     - -1.471 (sign-off)
     - -22.280
     - +0.028 (ff, sign-off)
     - 0 on every layer
     - 0 router markers, 119 antenna nets, no GDS
     - 145,419 um2 of top cells, 44.0% flat
     - top-route.rst
   * - top-route-2
     - hist_top
     - the same on the routed lane's views
     - +0.262 (global route)
     - 0
     - +0.033 (ff, global route)
     - 0 on every layer
     - see top-route.rst
     - 44.0% flat
     - top-route.rst
   * - top-route-3
     - hist_top
     - clock tree rebuilt in parts, global route; stopped in detailed route
     - +0.184 (global route)
     - 0
     - +0.041 (ff, global route)
     - 0 on every layer
     - 0 antenna nets after global route
     - not read
     - top-route.rst
   * - lane-release-1
     - hist_lane
     - GDS, views and the whole sign-off run, commit 7b73f6e
     - +0.154 (sign-off, func)
     - 0
     - +0.040 (ff, sign-off)
     - 0 on every layer
     - 0 (KLayout deck, router, antenna), LVS clean
     - 149,691 um2 of cells, 61.9%
     - release-1.rst
   * - top-release-1
     - hist_top
     - GDS and the whole sign-off run (DRC unfinished), commit 315286d
     - -0.303 (sign-off, 3 endpoints)
     - -0.759
     - +0.122 (ff, sign-off)
     - 0 on every layer
     - 0 router markers, 21 antenna nets, LVS clean
     - 44.8% flat
     - release-1.rst
   * - lane-release-2
     - hist_lane
     - GDS, views and the whole sign-off run (SIGNOFF PASS), scripts of commit c03e261
     - +0.159 (sign-off, func)
     - 0
     - +0.040 (ff, sign-off)
     - 0 on every layer
     - 0 (KLayout deck, router, antenna), LVS clean
     - 149,725 um2 of cells, 61.9%
     - lane-eco-clock.rst
   * - top-release-2
     - hist_top
     - GDS and the whole sign-off run on lane-release-2's views, scripts of commit 376158f
     - -0.096 (sign-off, 2 endpoints)
     - -0.097
     - +0.041 (ff, sign-off, func); +0.002 (shift, capture)
     - 0 on every layer
     - 0 (KLayout deck, router), 32 antenna nets, LVS clean
     - 44.8% flat
     - release-2.rst
   * - top-eco-1
     - hist_top
     - repair round on top-release-1's routed database, stopped in its first antenna round (DRT-0352)
     - -0.463 (sign-off groups, 5 endpoints)
     - not read
     - -0.062 (tt), -0.053 (ff)
     - 76 (plain global route after the incremental one stalled)
     - 0 router markers, 215 antenna nets
     - 220 buffers and 664 resized cells added
     - top-eco.rst
   * - top-eco-2
     - hist_top
     - repair round on top-release-1's routed database, detailed route stopped at 18 markers after 49 minutes
     - +0.236 (estimated)
     - 0
     - +0.033 (ff, estimated)
     - 0 (incremental)
     - 18 router markers when stopped, antennas not checked
     - 161 nets changed
     - top-eco.rst
   * - top-eco-3
     - hist_top
     - repair round on top-release-2's routed database, detailed route stopped on DRT-1231 (pins without access point)
     - +0.097 (estimated)
     - 0
     - +0.041 (ff, estimated)
     - 0 (incremental)
     - not reached
     - 137 nets changed
     - top-eco.rst
   * - lane-diode-1
     - hist_lane
     - release build 2's partition rebuilt from placement with a diode on every input pin, to the repair rounds and final database
     - -0.221
     - -0.221
     - +0.094 (ff)
     - 0
     - not checked (left out)
     - 156 diodes added
     - release-3.rst
   * - top-grt-3
     - hist_top
     - global route of release build 3 (length buffers, leaf split by span, partition clock balance, 0.2 ns setup margin); three earlier tries stopped on EST-0104 (twice) and on 65,534 met5 overflow after the jumpers
     - +0.216 (estimated)
     - 0
     - +0.036 (ff, estimated)
     - 0
     - 6 antenna nets
     - 52% with taps
     - release-3.rst
   * - top-release-3
     - hist_top
     - first detailed route (0 markers, 34 min at 8 threads), probed on extracted parasitics; antenna rounds running when landed, no sign-off run
     - -0.208 (flow STA, extracted)
     - -0.331
     - +0.001 (ff)
     - 0
     - 63 antenna nets before the rounds
     - 52% with taps
     - release-3.rst
   * - top-4a
     - hist_top
     - first detailed route with the command path fix and diode-only antenna repair at global route, margin 50 (9,743 diodes); 0 markers in 14 min at 8 threads
     - +0.081 (global route, estimated)
     - 0
     - -0.019 (ff, estimated)
     - 0
     - 105 antenna nets
     - 52% with taps
     - release-4.rst
   * - top-4b
     - hist_top
     - as top-4a with margin 30 (5,074 diodes), 0 markers in 10 min at 5 threads; repair round with antennas, whole sign-off run on the scripts before the fixes of release-4.rst; flat timing -0.288
     - +0.067 (sign-off)
     - 0
     - -0.145 (tt, sign-off)
     - 0
     - DRC and LVS clean, 11 antenna nets
     - 111,550 um2 top cells
     - release-4.rst
   * - top-release-4
     - hist_top
     - GDS and whole sign-off run (release build 4, top scripts of commit 8bedc79 at 4 threads); SIGNOFF FAIL on setup, hold and 1 antenna net
     - -0.352 (sign-off, 1 endpoint)
     - -0.352
     - -0.137 (tt, sign-off)
     - 0
     - DRC and LVS clean, 1 antenna net
     - 111,660 um2 top cells, 45.0% flat
     - release-4.rst
   * - lane-release-4
     - hist_lane
     - whole sign-off run again on release build 2's partition, at the RTL of commit 3c89eb7
     - +0.159 (sign-off)
     - 0
     - +0.040 (ff)
     - 0
     - clean
     - 149,725 um2
     - release-4.rst
   * - top-6
     - hist_top
     - GDS and whole sign-off run on release build 4's partition, RTL with the pulse winning over a command (R18), delay cells behind new clock leaves and a third antenna round (scripts of commit 76c381d, 4 threads)
     - -0.085 (sign-off, 1 endpoint)
     - -0.085
     - +0.042 (sign-off)
     - 0
     - DRC clean, 0 antenna nets; 13 slew pins on one net
     - 113,100 um2 top cells
     - release-1.0.rst
   * - top-7
     - hist_top
     - as top-6 with the lane start registers (R19), commit 1a88acf, 4 threads; flat timing +0.287
     - +0.292 (sign-off)
     - 0
     - +0.029 (sign-off)
     - 0
     - DRC clean, 0 antenna nets; 6 slew pins and 1 capacitance pin on repeater chains
     - 111,100 um2 top cells, 45.0% flat
     - release-1.0.rst
   * - top-8
     - hist_top
     - top-7's routed database through the repair round of commit ebf051b (a buf_8 beside the driver of every long net into a partition), 4 threads; flat timing +0.258
     - +0.292 (sign-off)
     - 0
     - met (sign-off; the figure was lost with the machine)
     - 0
     - DRC clean, 0 antenna nets, electrical limits met
     - 159,375 um2 top cells with diodes, 45.0% flat
     - release-1.0.rst
   * - lane-release-1.0
     - hist_lane
     - GDS, views and the whole sign-off run (SIGNOFF PASS, also with --release), commit 88af2c2, 8 threads (6 in the repair rounds)
     - +0.159 (sign-off, func)
     - 0
     - +0.040 (ff, sign-off)
     - 0 on every layer
     - 0 (KLayout deck, router, antenna), LVS clean
     - 149,725 um2 of cells, 61.9%
     - release-1.0.rst
   * - top-release-1.0
     - hist_top
     - GDS and the whole sign-off run on lane-release-1.0's views (SIGNOFF PASS, also with --release), commit 88af2c2, 4 threads; flat timing +0.258
     - +0.241 (sign-off)
     - 0
     - +0.045 (ff, func); +0.033 (ff, shift and capture)
     - 0 on every layer
     - 0 (KLayout deck, router), 0 antenna nets, LVS clean
     - 159,375 um2 top cells with 5,978 diodes, 45.01% flat
     - release-1.0.rst
   * - top-9
     - hist_top
     - as top-release-1.0 with the global-route antenna ratio margin at 10% instead of 30%, on lane-release-1.0's views, 4 threads
     - +0.336 (sign-off)
     - 0
     - +0.016 (tt, sign-off), +0.028 (ff)
     - 0 on every layer
     - 0 (KLayout deck, router), 0 antenna nets, LVS clean (sign-off)
     - 157,018 um2 top cells with 5,045 diodes, 44.97% flat
     - release-1.0.rst
   * - lane-closure
     - hist_lane
     - GDS, views and the whole sign-off run in one make signoff from an empty build folder (SIGNOFF PASS), commit 0f317ad, 8 threads (6 in the repair rounds); database byte-identical to lane-release-1.0
     - +0.159 (sign-off, func)
     - 0
     - +0.040 (ff, sign-off)
     - 0 on every layer
     - 0 (KLayout deck, router, antenna), LVS clean
     - 149,725 um2 of cells, 61.9%
     - closure.rst
   * - top-closure
     - hist_top
     - GDS and the whole sign-off run in the same make signoff on lane-closure's views (SIGNOFF PASS), commit 0f317ad, 4 threads; flat timing +0.188; every own script passes
     - +0.336 (sign-off)
     - 0
     - +0.016 (tt, func and shift), +0.028 (ff)
     - 0 on every layer
     - 0 (KLayout deck, router), 0 antenna nets, LVS clean
     - 157,018 um2 top cells, 44.97% flat
     - closure.rst
   * - lane-release-1.0.1
     - hist_lane
     - GDS, views and the whole sign-off run in one make signoff from an empty build folder (SIGNOFF PASS), commit 2e465c8, 8 threads (6 in the repair rounds); database byte-identical to lane-closure; ``--release`` PASS
     - +0.159 (sign-off, func)
     - 0
     - +0.040 (ff, sign-off)
     - 0 on every layer
     - 0 (KLayout deck, router, antenna), LVS clean
     - 149,725 um2 of cells, 61.9%
     - release-1.0.1.rst
   * - top-release-1.0.1
     - hist_top
     - GDS and the whole sign-off run in the same make signoff on lane-release-1.0.1's views (SIGNOFF PASS), commit 2e465c8, 4 threads; database byte-identical to top-closure; every own script passes
     - +0.336 (sign-off)
     - 0
     - +0.016 (tt, func and shift), +0.028 (ff)
     - 0 on every layer
     - 0 (KLayout deck, router), 0 antenna nets, LVS clean
     - 157,018 um2 top cells, 44.97% flat
     - release-1.0.1.rst
   * - lane-spares-place
     - hist_lane
     - placement from the closure scan database with eight spare islands, 2 threads; clock tree trial
     - -0.080
     - -0.080
     - -0.222 (ss, ideal clocks)
     - not run
     - not run
     - 141,598 um2 (57%)
     - spares-place.rst
   * - top-spares-place
     - hist_top
     - placement and a global route estimate from the closure scan database with 16 spare islands and the lane_start fences, on the closure partition's views, 2 threads; clock tree trial
     - +0.745
     - 0
     - -0.653 (ff)
     - 0 on every layer
     - not run
     - 124,633 um2 top cells, 43.6% flat
     - spares-place.rst
   * - lane-spares-1
     - hist_lane
     - GDS and views of main at commit b5933b7 (eight spare islands) from an empty build folder, 8 threads (6 in the repair rounds), at lower priority beside release 1.0.1; flow reports only, no sign-off run
     - -0.092 (flow's final report, func; ``u_control/mode[1]`` to ``u_rebase/u_calc/run_sum[1][10]``)
     - -0.092
     - +0.044 (ff, same)
     - not read
     - not read
     - spares included, not measured at GDS
     - none; this table
   * - top-antenna-1
     - hist_top
     - final database and SPEF from top-closure's ``6_1_balance.odb``, with jumpers and SRAM and partition pin buffers at global route and a 10% antenna margin in the repair round, on lane-closure's views, 3 threads at global route and 4 after
     - +0.487 (OpenSTA on the final SPEF, func)
     - 0
     - +0.022 (ff, same)
     - 0 on every layer
     - 0 (router), 0 antenna nets; no KLayout deck
     - 148,375 um2 top cells with 1,533 diodes and 90 pin buffers, 44.83% flat
     - top-antenna.rst
   * - top-capture-clock
     - hist_top
     - tree, partition balance and global route from top-closure's placed database, with the capture gates copied across the SRAMs, 2 threads
     - +0.624
     - 0
     - +0.014 (ff)
     - 0 on every layer
     - not run
     - design area 3,092,872 um2, 274 um2 below top-closure at the same stage
     - top-sram-slew-capture-clock.rst
   * - top-sram-slew
     - hist_top
     - GDS from the floorplan with the capture gates copied and the SRAM inputs held to 0.5 ns (pin buffers from the tree stage on; the committed flow adds them after placement), 2 threads to global route and 4 for both detailed routes; only the timing and antenna groups of sign-off run
     - +0.369 (sign-off)
     - 0
     - +0.085 (tt, sign-off), +0.030 (ff)
     - 0 on every layer
     - 0 (router), 1 antenna net (sign-off), KLayout deck not run
     - 157,764 um2 top cells with 5,719 antenna diodes, 44.98% flat
     - top-sram-slew-capture-clock.rst
   * - lane-1.1-try1
     - hist_lane
     - GDS and the whole sign-off run in make signoff at commit 9ce5bac (started at a2ea48d, whose partition stages it reused), 8 threads (6 in the repair rounds); SIGNOFF FAIL on clock pin slew only
     - +0.168 (sign-off)
     - 0
     - +0.041 (ff, sign-off)
     - 0 on every layer
     - 0 (KLayout deck, router, antenna), LVS clean; clock pin slew 154.01 ps at tt on three pins of one leaf (limit 150)
     - 150,178 um2 of cells
     - release-1.1.rst
   * - top-1.1-try1
     - hist_top
     - GDS and the whole sign-off run on lane-1.1-try1's views in the same make signoff, 8 threads at lower priority; SIGNOFF FAIL on grid and IR (the REVISION tie cells' supply pins on no net) and on levels (the partition)
     - +0.193 (sign-off); flat timing -0.070
     - 0
     - +0.025 (sign-off)
     - 0 on every layer
     - 0 (KLayout deck, router), 0 antenna nets, LVS clean; antenna nets 140 after the first route, 31 after the repair route, then 8, 1, 0
     - 150,979 um2 top cells with 2,064 repair diodes, 430 SRAM pin buffers and 160 spare cells, 44.90% flat
     - release-1.1.rst
   * - lane-1.1-candidate
     - hist_lane
     - GDS and views in make signoff from an empty build folder at commit 2ea4951 (the release 1.1 candidate build), 8 threads (6 in the repair rounds); the whole sign-off run at every start of that make, and --release once
     - +0.170 (sign-off)
     - 0
     - +0.041 (ff, sign-off), +0.101 (tt)
     - 0 on every layer
     - 0 (KLayout deck, router, antenna), LVS clean; SIGNOFF PASS, 27 checks; --release PASS, 28 checks
     - 150,192 um2 of cells with 8 spare islands
     - release-1.1.rst
   * - top-1.1-candidate
     - hist_top
     - GDS and the whole sign-off run on lane-1.1-candidate's views, in the same build folder, finished by make signoff at commit 37b9afb (see the record), 8 threads; SIGNOFF FAIL on slack and electrical
     - -0.156 (sign-off, ``cfg_rebase_min[6]`` into ``u_lane3``); flat timing -0.062
     - -0.156
     - +0.040 (sign-off)
     - 0 on every layer
     - 0 (KLayout deck, router), 0 antenna nets, LVS clean; antenna nets 119 after the first route, 25 after the repair route, then 5, 4, 3, 2, 1, 1, 0; slew 2.234 ns on two pins of ``net2636``
     - 150,795 um2 top cells with 2,078 repair diodes, 430 SRAM pin buffers and 160 spare cells, 44.897% flat
     - release-1.1.rst
   * - top-1.1-keep-wires
     - hist_top
     - the candidate build's top taken again from its repair round, in a copy of that build folder, with the
       incremental global routes of the routed stages run with -allow_congestion (commits 65316cd and
       0169874), 8 threads; sign-off's timing, electrical, clock, routing and antenna checks only
     - -1.913 (sign-off, ``cfg_rebase_min[6]`` into ``u_lane3``, 2 endpoints)
     - -3.037
     - +0.040 (ff, sign-off)
     - 10 gcells after the repair round's incremental route (passed to the detailed router)
     - 0 antenna nets; antenna nets 28 after the repair route; slew 2.825 ns on ``place2613/A`` and 1.831 ns on
       ``u_lane2/cfg_init_origin[1]``, 523 fF on ``place2614/X``
     - not counted
     - release-1.1.rst
   * - top-1.1-guides
     - hist_top
     - as top-1.1-keep-wires, with the nets to route given back their guides from before the edits (commit
       9fe2ff2); sign-off's timing, electrical, clock, routing and antenna checks only
     - -0.224 (sign-off, the same path, 1 endpoint)
     - -0.224
     - +0.037 (ff, sign-off)
     - 10 gcells after the repair round's incremental route
     - 0 antenna nets, routing, slew, capacitance and clock checks pass; antenna nets 18 after the repair route,
       then 5, 2, 0
     - not counted
     - release-1.1.rst
   * - top-1.1-eco-timing
     - hist_top
     - the last setup repair (``flow/hist_top/eco_timing.tcl``, commit 7ac053b) on top-1.1-guides' antenna-clean
       database and its extraction, 6 threads
     - -0.224 on its own extraction before, +0.184 after enlarging two buffers (place2615 ``buf_4`` to ``buf_6``,
       place2614 ``buf_6`` to ``buf_12``)
     - 0
     - +0.037 (ff, the stage's own)
     - not reported
     - 0 antenna nets after its route (3 nets routed again)
     - not counted
     - release-1.1.rst
   * - lane-1.1
     - hist_lane
     - GDS and views in make signoff from an empty build folder at commit 7ac053b (release 1.1), 8 threads (6 in the repair rounds); the whole sign-off run, and --release once
     - +0.170 (sign-off)
     - 0
     - +0.041 (ff, sign-off), +0.101 (tt)
     - 0 on every layer
     - 0 (KLayout deck, router, antenna), LVS clean; SIGNOFF PASS, 27 checks; --release PASS, 28 checks
     - 150,192 um2 of cells with 8 spare islands
     - release-1.1.rst
   * - top-1.1
     - hist_top
     - GDS and the whole sign-off run on lane-1.1's views in the same make signoff, 8 threads; SIGNOFF PASS, 31 checks; --release PASS
     - +0.171 (sign-off, ``cfg_rebase_min[6]`` into ``u_lane3``); flat timing +0.171
     - 0
     - +0.036 (ff, sign-off), +0.091 (tt)
     - 0 on every layer
     - 0 (KLayout deck, router), 0 antenna nets, LVS clean; antenna nets 119 after the first route, 18 after the repair route, then 3, 1, 0
     - 150,322 um2 top cells with 1,890 repair diodes, 430 SRAM pin buffers and 160 spare cells, 44.889% flat
     - release-1.1.rst
   * - lane-2.0-try1
     - hist_lane
     - GDS and views with the first 2.0 budgets (timestamp -min -0.04 ns) from synthesis, 8 threads, beside other work
     - -0.045 (final report, ``ts_code[5]`` behind a ``dlygate4sd3_1``)
     - -0.213
     - +0.080 (ff)
     - 0 on every layer
     - sign-off: slack failed, DRC, LVS, antenna and every other check run passed (stopped before mutants)
     - 153,154 um2 at routing, 62%
     - release-2.0.rst
   * - lane-2.0-candidate1
     - hist_lane
     - GDS and views in make signoff from an empty build folder at commit 62f2ad1, 8 threads (6 in the repair rounds); the whole sign-off run
     - +0.153 (sign-off)
     - 0
     - +0.095 (ff, sign-off), +0.143 (ss)
     - 0 on every layer
     - 0 (KLayout deck, router, antenna), LVS clean; SIGNOFF PASS, 27 checks
     - 148,900 um2 of cells, 20,735 placed, 61.5%
     - release-2.0.rst
   * - top-2.0-candidate1
     - hist_top
     - the repair round of make signoff at commit 62f2ad1 on lane-2.0-candidate1's views, 8 threads; stopped in its detailed route with DRT-0222
     - -0.176 after routing (``scan_out[14]`` in the functional mode)
     - -0.176
     - -0.013 (ff, after routing)
     - 0 after the first detailed route
     - not reached
     - not reached
     - release-2.0.rst
   * - top-2.0-candidate2
     - hist_top
     - synthesis to the repair round at commit e5e8dc1 on lane-2.0-candidate1's views in a build folder of its own, 8 threads; the repair round again from the routed database with commit a549ab5's guide restore; its detailed route passed, 2 nets over the antenna rule after its third antenna round at 15:27 UTC
     - +0.659 after routing (+0.531 at global route)
     - 0
     - +0.033 (ff, after routing)
     - 0 at global route
     - 0 after the first detailed route
     - not counted
     - release-2.0.rst
   * - lane-2.0-candidate3
     - hist_lane
     - GDS and views in make signoff from an empty build folder at commit 7f137fa (budgets split from top-2.0-candidate2), 8 threads; the whole sign-off run
     - +0.183 (sign-off)
     - 0
     - +0.081 (ff, sign-off)
     - 0 on every layer
     - 0 (KLayout deck, router, antenna), LVS clean; SIGNOFF PASS, 27 checks
     - 153,570 um2 of cells
     - release-2.0.rst
   * - top-2.0-candidate3
     - hist_top
     - make signoff at commit 7f137fa on lane-2.0-candidate3's views, 8 threads, and the whole sign-off run and own scripts
     - +0.530 (sign-off)
     - 0
     - +0.043 (ff, sign-off)
     - 0 at global route, apart from one wrapped met5 usage counter
     - 0 (KLayout deck, router, antenna), LVS clean; electrical failed (one net at 1.796 ns against 1.5 after antenna diodes); budget check failed on 24 pin sides
     - 150,913 um2 top cells, 44.8% flat
     - release-2.0.rst
   * - lane-2.0-candidate4
     - hist_lane
     - GDS and views in make signoff from an empty build folder at commit 64a208e (bin read data split, budget points written), 8 threads; the whole sign-off run and the --release run
     - +0.101 (sign-off)
     - 0
     - +0.072 (ff, sign-off)
     - 0 on every layer
     - SIGNOFF PASS, 27 checks; --release PASS, 28
     - 149,507 um2 of cells
     - release-2.0.rst
   * - top-2.0-candidate4
     - hist_top
     - make signoff at commit 64a208e on lane-2.0-candidate4's views, repair stages timed against the partition budgets, 8 threads; stopped at global route with DPL-0017 in the configuration bank fence
     - +0.038 after the tree stage (budget arcs)
     - 0
     - +0.034 (ff, after the tree stage)
     - not reached
     - not reached
     - not reached
     - release-2.0.rst
   * - top-2.0-continued
     - hist_top
     - the top from its floorplan at commit 09efea8 on lane-2.0-candidate4's views in that candidate's folder, the repair round again at 480ab9c and at 2f17c45 (stamps of the global-route and repair stages brought to the changed file by hand), 8 threads; a sign-off run without --record and the own scripts
     - +0.352 at 480ab9c, +0.491 at 2f17c45 (sign-off)
     - 0
     - +0.031 (ff, sign-off)
     - 0 at global route
     - every check passed but record; budget check failed on 17 timestamp top sides at 480ab9c and passed at 2f17c45
     - 44.934% flat at 2f17c45
     - release-2.0.rst
   * - lane-2.0-release
     - hist_lane
     - GDS and views in make signoff from an empty build folder at commit 2f17c45, 8 threads; the whole sign-off run and the --release run
     - +0.101 (sign-off)
     - 0
     - +0.072 (ff, sign-off)
     - 0 on every layer
     - SIGNOFF PASS, 27 checks; --release PASS, 28
     - 149,507 um2 of cells, 20,763 placed
     - release-2.0.rst
   * - top-2.0-release
     - hist_top
     - make signoff at commit 2f17c45 on lane-2.0-release's views, 8 threads, the whole sign-off run, the own scripts, make handoff and the --release run
     - +0.491 (sign-off)
     - 0
     - +0.031 (ff, sign-off)
     - 0 at global route
     - SIGNOFF PASS, 31 checks; --release PASS, 32; budget check and flat timing pass
     - 107,604 um2 top cells, 44.934% flat
     - release-2.0.rst
   * - eco-2.1-first
     - hist_top_metal_eco
     - the change at commit 810464e on a copy of release 2.0's final top in a scratch folder, with the register file's island, read back as a new design from the spliced DEF; the whole sign-off run
     - +0.491 (sign-off)
     - 0
     - +0.031 (ff, sign-off)
     - not run
     - 0 router markers, KLayout deck clean; SIGNOFF FAIL: lvs and levels without the partition's sign-off in the folder, record without a row; the other 30 checks pass, [frozen] with 6 nets rerouted
     - 0 cells added, moved or resized
     - release-2.1.rst
   * - eco-2.1-candidate
     - hist_top_metal_eco
     - the change with the controller's island in a scratch folder, read back as a new design and then, at commit 774b6fe, into the patched database; sign-off checks frozen, equiv, rtl, routing, antenna, lvs, slack, electrical, parasitics and levels, and the own scripts
     - +0.491 (sign-off)
     - 0
     - +0.031 (ff, sign-off)
     - not run
     - 0 router markers; the checks run pass; the per-pin budget check failed on 426 pin sides with the new design and passed with the patched database
     - 0 cells added, moved or resized
     - release-2.1.rst
   * - lane-2.1-release
     - hist_lane
     - GDS and views in make signoff from an empty build folder at commit 774b6fe, 8 threads; the whole sign-off run and the --release run
     - +0.101 (sign-off)
     - 0
     - +0.072 (ff, sign-off)
     - 0 on every layer
     - SIGNOFF PASS, 27 checks; --release PASS, 28
     - views byte-identical to lane-2.0-release
     - release-2.1.rst
   * - top-2.1-release
     - hist_top, hist_top_metal_eco
     - release 2.0's top rebuilt in the same make signoff at 8 threads, then the change at 4 threads; stopped by the end of the session during the changed top's whole sign-off run and the own scripts' fault targets
     - not reached
     - not reached
     - not reached
     - 0 at global route
     - hist_top SIGNOFF PASS, 31 checks, byte-identical to top-2.0-release; the changed top byte-identical to eco-2.1-candidate, 0 route violations, 28 sign-off checks passed with drc and four more running at the stop, every own script of make eco-checks passed; no verdict
     - 107,604 um2 top cells, 44.934% flat
     - release-2.1.rst
   * - lane-2.1-rebuild
     - hist_lane
     - make signoff from an empty build folder at commit a7b5dce on a replaced machine, 8 threads; the whole sign-off run
     - +0.101 (sign-off)
     - 0
     - +0.072 (ff, sign-off)
     - 0 on every layer
     - SIGNOFF PASS, 27 checks; every figure of runs/signoff.csv equal to lane-2.0-release's
     - 149,510 um2 of cells
     - release-2.1.rst
   * - top-2.0-rebuild
     - hist_top
     - release 2.0's top in the same make signoff, 8 threads; the whole sign-off run
     - +0.484 (sign-off)
     - 0
     - +0.046 (ff, sign-off)
     - 0 at global route
     - SIGNOFF PASS, 31 checks; differs from top-2.0-release (repair round 355 nets changed against 347)
     - 107,362 um2 top cells
     - release-2.1.rst
   * - eco-2.1-rebuild
     - hist_top_metal_eco
     - the DONE change on top-2.0-rebuild in the same make signoff, 4 threads; the whole sign-off run, the own scripts, then make handoff on the same folder
     - +0.484 (sign-off)
     - 0
     - +0.046 (ff, sign-off)
     - not run
     - SIGNOFF PASS, 32 checks, [frozen] 11 of 11 with the planned select u_bist_ctrl/_004_; every own script passed but make bist-netlist-fault, which passed after commit b5a7062; make handoff and make handoff-spares-used-fault pass
     - 0 cells added, moved or resized
     - release-2.1.rst
   * - hold-reach
     - hist_top
     - make eco-reach at commit 287b815 on top-2.0-rebuild: the held frame end's input hold priced on all 16 top islands
     - not run
     - not run
     - not run
     - not run
     - no island closes: the buf_2 leg to the four lane pins 753 to 892 fF against 199 fF
     - none
     - release-2.1.rst
   * - hold-chain
     - hist_top
     - make eco-hold-chain at commit 287b815 on top-2.0-rebuild: the input hold over eleven spares of several islands, connected in a scratch session and timed on placement estimates at ss
     - not run
     - not run
     - not run
     - not run
     - no slew or capacitance over; the hold reaches u_lane3/cfg_enable 8.043 ns after its clock against the partition's 5.2 ns budget (ENABLE 2.903 ns)
     - none
     - release-2.1.rst
   * - held-bench
     - hist_top_held_frame
     - make held-frame-bench: the bench and faults checks on release 2.1's patched RTL with the repair of a held frame end
     - not run
     - not run
     - not run
     - not run
     - 16 of 16 bench items, held_frame_open caught by test=held; without the repair test=held fails with 196 errors
     - none
     - verification.rst
   * - top-2.0-rebuild-2
     - hist_top
     - make hist_top-final at commit 287b815 in another folder on lane-2.1-rebuild's partition, 8 threads
     - not run
     - not run
     - not run
     - 0 at global route
     - floorplan, placement, tree, global route, route, final DEF and netlist byte-identical to top-2.0-rebuild
     - 107,362 um2 top cells
     - release-2.1.rst
   * - bench-2.1
     - hist_top
     - signoff run --only lock,design,bench,mutants,coverage,faults -j 4 on commit 1b46567's sources
     - not run
     - not run
     - not run
     - not run
     - 16 of 16 bench items, coverage 99.8% and 99.0%, mutants 29 of 30 and 17 of 20, faults 3 of 3
     - none
     - release-2.1.rst
   * - bench-2.1-on-2.0
     - hist_top
     - the bench of commit 1b46567 with release 2.0's top RTL, signoff run --only design,bench
     - not run
     - not run
     - not run
     - not run
     - test=held 196 errors, test=bist 11, both test=resets runs 2, the other eight runs pass
     - none
     - verification.rst
   * - top-2.1-preview
     - hist_top
     - make hist_top-final on commit 1b46567's sources in a folder of its own on a copy of lane-2.1-rebuild's partition, 8 threads, 21:43 to 23:03 UTC; the whole sign-off run, then flat timing and the per-pin budgets
     - +0.440 (sign-off)
     - 0
     - +0.034 (ff, sign-off)
     - 0 on every layer
     - 29 checks passed; lvs, levels and record failed for want of the partition's own sign-off in that folder; the per-pin check missed 5 pin sides (u_lane3/cfg_enable -0.021 ns in three modes)
     - 106,806 um2 top cells
     - release-2.1.rst
   * - lane-2.1-run
     - hist_lane
     - make signoff from an empty build folder at commit 693fd3a, 8 threads; the whole sign-off run and the --release run at commit ce0ed35
     - +0.101 (sign-off)
     - 0
     - +0.072 (ff, sign-off)
     - 0 on every layer
     - SIGNOFF PASS, 27 checks; --release PASS, 28; byte-identical to lane-2.1-rebuild but for the GDS date and source paths
     - 149,507 um2 of cells
     - release-2.1.rst
   * - top-2.1-run
     - hist_top
     - the top in the same make signoff at 693fd3a, 8 threads, then the last setup repair and later stages again at commit 50b6d63 in the same folder; the whole sign-off run, the own scripts, make handoff and the --release run at commit ce0ed35
     - +0.449 (sign-off)
     - 0
     - +0.045 (ff, sign-off)
     - 0 on every layer
     - SIGNOFF PASS, 31 checks (+0.392 ns at 693fd3a, when the per-pin check missed 11 pin sides); every own script passed at 50b6d63; --release PASS, 32
     - 106,667 um2 top cells, 44.918% flat
     - release-2.1.rst
   * - top-2.1-pin-buffers
     - hist_top
     - make hist_top-final with the pin buffer removal on a copy of top-2.1-run's folder at 693fd3a, 8 threads; flat timing and the per-pin budgets
     - not run
     - not run
     - not run
     - 0 at the last setup repair's route
     - 23 pin buffers taken out, the per-pin check passed (+0.057 ns least top side); final database byte-identical to top-2.1-run's
     - none
     - release-2.1.rst

   * - top-2.1-antenna
     - hist_top
     - make hist_top-final at commit 901df62 (release 2.1's flow) from synthesis, 6 threads, on a partition built from release 2.1's files
     - not read
     - not read
     - not read
     - not read
     - flow's antenna rounds: 0 nets; antenna-check-2.1 on its GDS: 37 gate pins over the rule
     - not read
     - top-gds-antenna.rst
   * - antenna-check-2.1
     - hist_top
     - scripts/gds_antenna.sh at commit 4b7bfa1 on top-2.1-antenna's GDS, 4 threads, 715 s
     - none
     - none
     - none
     - none
     - 230 gate regions over the side-area rule (8 met2, 86 met3, 104 met4, 32 met5), 37 pins, worst 3,024 on met4 against 400
     - none
     - top-gds-antenna.rst

   * - top-antenna-repair-1
     - hist_top
     - make hist_top-final at commit 6377695 from synthesis, 8 threads; stopped in the last setup repair (repair_timing crashed, Signal 11)
     - -0.790 (start of the last setup repair)
     - -455.4
     - not read
     - not read
     - antenna rounds: 0 nets; no GDS
     - not read
     - top-gds-antenna.rst
   * - top-antenna-repair-2
     - hist_top
     - make signoff at commit 8e06ec7 in top-antenna-repair-1's folder (the top from the last setup repair on, 8 threads; the partition's whole signoff run)
     - +0.423 (sign-off, ss)
     - 0.000
     - -0.019 at ff (u_state_collar1/u_test.check_value), SIGNOFF FAIL on slack alone
     - 0
     - router 0; signoff drc pass; make gds-antenna 0 gate pins over the rule (585 s); partition budgets 4 pin sides under the margin
     - 44.9% flat
     - top-gds-antenna.rst
   * - top-antenna-repair-3
     - hist_top
     - make hist_top-final, the top's whole signoff run and the own scripts at commit 453da94 in the same folder (8 threads)
     - +0.589 (sign-off, ss)
     - 0.000
     - +0.031 at ff, SIGNOFF PASS (32 checks)
     - 0
     - router 0; signoff drc pass; make gds-antenna 0 gate pins over the rule (686 s); partition budgets met, least top side +0.105 ns
     - 44.9% flat
     - top-gds-antenna.rst
   * - lane-2.1.1-run
     - hist_lane
     - make signoff at commit 453da94 (started at 8e06ec7) in an empty folder, 8 threads; final database and views byte for byte those of release 2.1's partition
     - +0.101 (sign-off, ss)
     - 0.000
     - +0.072 at ff, SIGNOFF PASS (27 checks)
     - 0
     - router 0; signoff drc pass
     - as release 2.1
     - release-2.1.1.rst
   * - top-2.1.1-run
     - hist_top
     - the same make signoff, from synthesis to GDS, 8 threads; routed database to the last setup repair's byte for byte those of top-antenna-repair-3
     - +0.589 (sign-off, ss)
     - 0.000
     - +0.031 at ff, SIGNOFF PASS (31 checks)
     - 0
     - router 0; signoff drc pass; make gds-antenna 0 gate pins over the rule (609 s)
     - 44.937% flat
     - release-2.1.1.rst

Run lane-place-2 and top-place-1 are the state of commit 9903597 (lane RTL) and
aababb6 (top RTL and flow).

Run lane-place-2 placed at 53.4% against the floorplan check's band of 55 to
60%, because the floorplan still allowed 10% of area for repair, which the
3 ns miss of lane-place-1 had needed. With 3% allowed, lane-place-3 came out
at 56.7% with taps on an outline 21.76 um lower (130 rows), and top-place-2
was rerun on its views. Both are the state of the commit that adds this
paragraph.
