Release build 3: the top's pre-route fixes, partly run
======================================================

Release build 3 takes the top's misses of release build 2 at their causes
before detailed routing, and puts the repair round into the chain to fill.
The partition is release build 2's, signed off, with byte-identical views.
The top was built with the scripts of commit a053e43 (two antenna rounds
after detailed routing) by ``make THREADS=8 hist_top-final``. The build had
not reached fill when the session's work was landed, so it has no sign-off
run. Its figures below come from the flow's own reports and from a probe on
the first detailed route.

Changes to the top flow
-----------------------

- Placement buffers every net for length (``repair_design -max_wire_length
  800``): 443 buffers on 224 nets, 132 of them long wires. In release build
  2 the routed wire of ``ctl_readout`` into ``u_lane3`` reached the pin with
  1.04 ns of slew, and the partition's setup time grew to 2.45 ns with it.
- The tree stage splits every register leaf whose sinks span over 200 um,
  whatever its estimate (40 nets split). In release build 2 such a leaf
  crossed a macro row and reached 377 ps at tt.
- A new stage, ``6_1_balance``, delays each partition clock pin on
  global-route parasitics until its registers see the clock with the mean of
  the top's registers. Run inside the global-route stage, the repair after
  these edits stopped twice on an inconsistent parasitics state (EST-0104),
  once after an incremental and once after a full new global route, so it is
  a stage of its own.
- Global-route repair takes 0.2 ns of setup margin (was 0.05) and keeps the
  length buffers (``-skip_buffer_removal``).
- The repair after the global-route antenna pass is left out. With the
  jumpers that this OpenROAD inserts, its incremental route reported 65,534
  overflow on met5 (demand 68,084 against 62,602), where the route before it
  had none. Electrical repair of the diodes' load waits for the repair round.
- The repair round (``eco.tcl`` and ``eco_route.tcl``) is in the chain to
  fill. Its detailed route runs in sessions of its own, and one that stops
  on DRT-1231 starts again with the named pins' nets released, up to three
  times. It shares its snapshot, locked legalization and rerouting with the
  partition's two rounds (``flow/common/eco_steps.tcl``).

.. list-table::
   :header-rows: 1

   * - stage
     - release build 2
     - release build 3
   * - partition registers against top registers, global route, ss
     - 4.24 against 4.85 ns (mean)
     - 4.96 to 5.07 against 5.05 ns, after one clkbuf_2 ahead of each
       partition feeder
   * - setup at ss, global route (estimated)
     - +0.565 ns
     - +0.216 ns (0.2 ns margin)
   * - slew at ``u_lane3/ctl_readout``, global route
     - 0.47 ns
     - 0.18 ns
   * - antenna nets after the global-route repair
     - 1
     - 6
   * - first detailed route
     - 0 markers
     - 0 markers in 34 minutes, 63 antenna nets (release build 2: 39)

Probe of the first detailed route
---------------------------------

``8_route_clean.odb`` (before any antenna round) was extracted at ss and ff
with the flow's ``extract.tcl`` and timed in OpenSTA with the SDC of the
functional mode. This is the flow's view, not sign-off's.

- setup at ss: -0.208 ns on the same path as release build 2, from
  ``u_clk_reset_sync.stage2`` through the bridge, the register file and the
  sequencer to ``u_lane3/ctl_readout`` (-0.123 ns into ``u_lane2``); TNS
  -0.331 ns
- hold at ff: +0.001 ns
- slew over 1.5 ns at ss: 127 report lines, the worst 2.35 ns on
  ``u_bin_collar2`` nets that carry eight antenna diodes each
- register clock pins over 0.20 ns at ss: 1 (release build 2: 12 pins over
  150 ps at tt in sign-off)
- antenna nets: 63

The failing path reaches the partition pin at 12.907 ns against 12.653 ns
at global route, and the partition's clock pin arrives at 1.980 ns against
2.150 ns, so the path lost 0.42 ns between the estimate and extraction. The
logic alone, from the synchronizer's output through the bridge's
``reg_valid = fresh && clk_rst_n`` term, the command decode and the
sequencer's start decode, takes 7.4 ns at ss. The two fixes left are the
repair round on extracted parasitics (release build 1's round reached
+0.236 ns on its estimate) or a register on the command decode, which is an
RTL change after freeze with this report as its reason.

Partition input diodes, tried and left out
------------------------------------------

A diode on every input pin of the partition (placement stage) would have
given the partition's abstract a diffusion area on each pin, so that the
top's long nets into it pass the antenna rule. The partition was rebuilt
from placement with it (``lane-diode-1``, scripts of this record's commit
with the diode code, 156 diodes). Its repair round extracted -0.173 ns of
setup at ss and its final database -0.221 ns, on ``ts_zone[1]`` into
``u_ingress.head_zone[1]``, where hold repair had put a 1.31 ns
``dlygate4sd3_1`` ahead of the input buffer. Release build 2's partition had
+0.159 ns. The change was taken out and the signed-off partition kept; its
databases and views were restored from release build 2 and are byte-identical
to them, including after the move to the shared repair steps (a rerun from
the routed partition at 6 threads gave identical ``8_1_eco.odb``,
``10_final.odb``, GDS, LEF and Liberty).

Not run
-------

The antenna rounds, the repair round, fill, GDS, extraction and the whole
``signoff`` run of the top; flat timing, scan shift and targets on this
build.
