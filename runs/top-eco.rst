hist_top repair round after detailed routing
============================================

The routed top of release build 1 missed setup at ss by 0.303 ns, had 19
pins over the slew limit and 3 over capacitance, 26 clock pins over 150 ps
at tt and 21 nets over the antenna rule. A repair stage (``eco.tcl``,
``8_1_eco.odb``, built by ``make hist_top-eco``) was written to sit between
detailed routing and fill. Fill still reads the routed database, because the
stage has not yet produced a layout that sign-off has judged. It reads the
routed top with SPEF extracted at ss and ff by the rules of ``extract.tcl``,
repairs clock leaves, long nets into the partitions, electrical limits,
setup and hold, legalizes the new and resized cells with every other cell
locked, and routes the changed nets again. The first run made the top
worse. The second run kept the repair to 161 nets, but its detailed route
had not finished when it was stopped, so it has no sign-off figures yet.

First run
---------

What the run did
~~~~~~~~~~~~~~~~

- Nets named like an instance (``clock_split_54``) are renamed before
  extraction, as the final stage does. Without that, OpenSTA read their SPEF
  nodes as pins and the partition clock arrived 0.8 ns early.
- The placement estimate is made before the SPEF is read, so that nets that
  repair changes are estimated from placement and not from wire load models
  (EST-0027).
- Eight clock nets with a pin over 0.22 ns at ss had their far loads moved
  to a ``clkbuf_16`` at the loads' centre.
- ``repair_design`` at a slew margin of 50% resized 664 cells and added 220
  buffers. Setup repair to 0.7 ns stopped at +0.49 ns on the timestamp
  inputs (estimated). Hold repair added 19 buffers.
- 1,952 nets lost their wires. The incremental global route of those nets
  spent over half an hour in the maze router, so a plain global route with
  ``-allow_congestion`` routed them (overflow 76). Detailed routing took
  about 19 minutes and ended clean.
- The first antenna round added 1,478 diodes, and the detailed router then
  stopped on congested guides (DRT-0352). The routed database from before
  that round went to fill.

Results
~~~~~~~

Sign-off groups slack, electrical, clocks, antenna, routing, placement,
parasitics and corners, before on release build 1 and after on this run:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, func, ss
     - -0.303 ns (3 endpoints)
     - -0.463 ns (5 endpoints)
   * - hold, func, ss / tt / ff
     - +0.223 / +0.039 / +0.037 ns
     - +0.008 / -0.062 / -0.053 ns
   * - pins over slew, func, ss
     - 19 (worst 2.856 ns)
     - 181 (worst 3.924 ns)
   * - pins over capacitance, func, ss
     - 3
     - 10
   * - clock pin slew at tt
     - 407 ps, 26 pins over
     - 190 ps, 4 pins over
   * - nets over the antenna rule
     - 21
     - 215
   * - flat timing, partition edge, u_lane1 / u_lane2 / u_lane3
     - -0.34 to -0.97 ns
     - +0.272 / -0.359 / -0.876 ns

The worst setup path now runs from ``u_reg_file/cfg_rebase_min[13]``
through ``wire3608`` (``buf_16``, 541 fF) to ``place2343`` (``buf_2``),
which takes 2.36 ns::

       25  541.4900    0.2837    0.2951    7.2339 ^ wire3608/X (sky130_fd_sc_hd__buf_16)
        2   77.3913    0.5956    2.3604    9.5943 ^ place2343/X (sky130_fd_sc_hd__buf_2)

Causes
~~~~~~

- The 50% slew margin found 897 violations where sign-off saw 19, and the
  cells it changed sent three fifths of the wire length (954 of 1,551 mm)
  back to global routing. Those long nets came out slower than the
  placement estimate that repair had used, and they lost the three antenna
  rounds of the route stage.
- The global route that ended with overflow left guides that the antenna
  round could not route.
- The clock split moved the far loads, but the driver still carries the
  long wire to the new buffer, and ``u_bin_collar2/dout0_q[9]``, one of
  the near registers, is the worst clock pin at 190 ps. The new buffers also move the
  capture clock of ``dout0_q`` late, and the hold misses at tt and ff are
  on ``u_bin_collar2/dout0_q[13]``.

For the next run: repair only the sign-off violators with a small margin,
so that the touched nets stay in the hundreds; put the clock split buffer
beside the driver and a second one at the far loads; and find out why the
incremental global route stalls, since a congested global route stops the
antenna rounds.

Not checked
~~~~~~~~~~~

DRC, LVS and the other sign-off groups were not run on this layout. The
stage's log has no slack summary, because the session stopped at DRT-0352
before writing it.

Second run
----------

The second run starts again from the routed top of release build 1 and
repairs only what sign-off reported there: setup at ss on three endpoints
into ``u_lane2`` and ``u_lane3``, 19 slew and 3 capacitance pins, 26 clock
pins over 150 ps at tt and 21 antenna nets. Every repair is counted in
changed nets, and the stage stops if more than 300 nets change, since past
that point the incremental global route and the antenna rounds lose the
long nets again.

Causes and fixes:

- Setup into the partitions. Each of the three endpoints ends on a long wire
  into a partition pin. ``net1663`` (``ctl_readout``) runs 1.74 mm from a
  ``buf_12`` at x = 1,231 um to ``u_lane1``, ``u_lane2`` and ``u_lane3``,
  and reaches ``u_lane3`` with 1.35 ns of slew. The partition's setup time
  grows with that slew (2.45 ns at 1.35 ns, 2.21 ns at 1.01 ns). On every
  net into a partition pin within 0.2 ns of setup, the loads beyond 600 um
  of the driver now move to a ``buf_8`` halfway to them, repeated until no
  load lies beyond 600 um. ``net1663`` got three repeaters and
  ``net2325`` (``cfg_rebase_min[4]``) one. This was chosen over
  ``repair_design -max_wire_length``, which would buffer every long net on
  the 3 mm die, most of which have nanoseconds of slack. Setup repair then
  runs with a 0.15 ns margin and without buffer removal, so that it keeps
  the repeaters.
- Slew and capacitance. The first run freed ``scan_en`` and ``test_mode``
  and used a 50% margin. Here ``repair_design`` runs once in each mode under
  that mode's case analysis, as sign-off reads them, with a 10% margin. A
  trial with the inputs freed and a 20% margin found 191 pins and changed
  318 nets, which the net count stopped. Three nets stayed over the limit,
  because ``repair_design`` judges a net by its placement estimate and
  their routed wires are much longer (``u_state_collar3/din0[9]``, 136 fF
  over a 550 um span). Each net still over a limit after ``repair_design``
  gets a ``buf_8`` beside its driver.
- Clock pin slew. Ten leaf nets had loads more than 150 um from their
  driver. Their far loads move to a ``clkbuf_4`` at the loads' centre, fed
  by a ``clkbuf_8`` beside the leaf driver, so that the long wire no longer
  loads the driver and slows the near registers. Where the leaf driver is
  a buffer, the feed buffer takes the driver's own input net, so the far
  registers stay at the same depth of the tree.
- Hold is repaired at 0.03 ns in the functional and both test modes.

Changed nets after each step:

.. list-table::
   :header-rows: 1

   * - step
     - nets changed (total)
   * - clock leaves and partition repeaters
     - 35
   * - electrical repair
     - 133
   * - setup and hold repair
     - 161
   * - after legalization, routed again
     - 161

Results
~~~~~~~

The repair and the incremental global route took about a minute together.
``global_route -end_incremental`` routed 100 nets in seconds with no
overflow. Slack after repair, with the changed nets estimated from placement
and the others from the route SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - routed (release build 1)
     - after repair, estimated
   * - setup, func, ss
     - -0.303 ns, TNS -0.759 ns
     - +0.236 ns
   * - hold, func, ss / ff
     - +0.223 / +0.037 ns
     - +0.223 / +0.033 ns
   * - pins over slew or capacitance, func, ss
     - 22
     - 0
   * - register clock pins over 0.20 ns at ss
     - 61
     - 9
   * - nets over the antenna rule
     - 21
     - not checked

Detailed routing did not finish. Unlike the partition's repair round, where
the router kept the untouched wires and started from 930 violations, the top
was routed again in full from its guides::

    [INFO DRT-0199]   Number of violations = 11260.    (0th iteration)
    [INFO DRT-0199]   Number of violations = 1701.     (9th)
    [INFO DRT-0199]   Number of violations = 18.       (22nd to 26th)

The route stage's own calls behave alike (13,967 and 14,768 violations at
the 0th iteration of its first two calls, 12 to 32 minutes each). With
another eight-thread route on the machine, this call ran 49 minutes and
stood at 18 violations in its 27th iteration when the run was stopped, so
the antenna round, fill, the final database and sign-off did not run. The
antenna rounds were cut from three to one for the same reason.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No sign-off figures exist for this run. ``8_1_eco.odb``, ``9_fill.odb``
  and the final views in the build folder are those of the first run.
- The router's 18 remaining markers were not read, since the DRC report is
  written only at the end of the call.
- Why the router does not keep the top's existing wires is open. Until that
  is known, every repair round at the top costs a full detailed route, and
  each antenna round another one.
- The clock leaves moved arrivals far more than intended. On the placed but
  unrouted repair (changed nets estimated), the far registers arrive
  earlier by 0.19 ns (``u_bin_collar2/dout0_q[12]`` to ``[15]``) up to
  0.66 ns (``u_bin_collar1/dout0_q[9]`` to ``[12]``) at ss, and 0.10 to
  0.25 ns at ff, because the feed buffer skips both the loaded leaf
  driver and its slow wire. Some registers on the same trees arrive
  0.12 ns later at ss. Hold repair held ff at +0.033 ns on that estimate,
  but the hold paths of these registers were not read on extracted wires.
  The next run should feed the far buffer from the leaf net itself, or
  size it, and compare arrivals before routing.

Third run
---------

The third run applied the second run's script unchanged to the routed top
of release build 2 (``make THREADS=8 hist_top-eco`` in a build folder of its
own). The session's routed slack matched sign-off's (-0.096 ns at ss), and
repair touched fewer nets than on release build 1:

.. list-table::
   :header-rows: 1

   * - figure
     - routed (release build 2)
     - after repair, estimated
   * - setup, func, ss
     - -0.096 ns, TNS -0.097 ns
     - +0.097 ns
   * - hold, func, ss / ff
     - +0.190 / +0.041 ns
     - +0.220 / +0.041 ns
   * - register clock pins over 0.20 ns at ss
     - 17
     - 4
   * - nets changed (clock and repeaters, electrical, timing)
     - 
     - 17, 120, 137

Detailed routing stopped in its 0th iteration on pins that the repair had
not touched::

    [ERROR DRT-1231] Pin u_state_collar2/rd_data\[0\]$_DFF_PN0_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_state_collar3/rd_data\[3\]$_DFF_PN0_/RESET_B does not have access point

The known remedy is to destroy the wires of the nets on such pins as well and
route again. It was not tried, because a further detailed route and antenna
round could not finish before this release was written, so the run has no
sign-off figures and the stage stays outside the chain to fill.

Run 4: on release build 3's first detailed route
------------------------------------------------

The round is now a stage of the chain to fill. It ran by hand (scripts of
commit 09429ea, 8 threads) on a copy of release build 3's first detailed
route (``8_route_clean.odb``, before any antenna round), with that route's
ss and ff extraction. Its first try stopped in legalization, where a new
cell had been put on the padding of a locked ``conb_1``::

    [WARNING DPL-0011] Padding check failed (1).
     u_state_collar0/_502_
    [ERROR DPL-0033] detailed placement checks failed.

``conb_1`` cells now stay movable in the round's legalization. The second
try:

.. list-table::
   :header-rows: 1

   * - figure
     - routed (release build 3, flow timing on extraction)
     - after repair, estimated
   * - setup, func, ss
     - -0.208 ns, TNS -0.331 ns
     - +0.247 ns
   * - hold, ff
     - +0.001 ns
     - +0.051 ns
   * - register clock pins over 0.20 ns at ss
     - 1
     - 0
   * - nets changed (clock and repeaters, electrical, timing)
     -
     - 7, 126, 150; 151 routed again

Its detailed route (``eco_route.tcl``) did not stop on DRT-1231 this time,
so the restart was not needed. It again routed the whole top from its
guides: the 0th iteration passed 3,743 violations at 90%.
It was down to 17 markers after the 10th iteration and to 5 by the 41st,
about 45 minutes in, and was still in its stubborn-tile iterations when the
session's work was landed, so neither its antenna round nor the extraction
that would judge the repair has run. The route stage's own second antenna
round on release build 3 stalled the same way (6 markers over several
20-minute iterations) and was stopped. Both routers leave a handful of
markers that take most of the time, which is the next thing to read in the
maze logs.
