Release 2.1
===========

Release 2.1 is a metal-only change of release 2.0. ``BIST_STATUS.DONE`` now
belongs to the run started last: an accepted ``BIST_CTRL.START`` clears it in
the cycle in which it is taken, so software that polls it after a second start
no longer reads the first run's ``DONE`` with cleared results. ``REVISION``
reads 0x21. The partition, the base layers of the top and via3 to met5 are
release 2.0's. The change is on ``main`` from commit 774b6fe. Release 2.1 is
not yet signed off: its release build from an empty folder at that commit
had not ended when this record was written, so release 2.0 (commit 2f17c45)
stays the hand-off and ``v2.1`` is not tagged. The figures below come from
the candidate build (run eco-2.1-candidate), a scratch folder with copies of
release 2.0's rebuilt partition and top, in which the change ran with the
scripts of commit 774b6fe.

The change
----------

The RTL change is a patch (``eco/rtl.patch``) applied with the bench patch
to a copy under ``build/metal_eco/src``. The copy is synthesised with release
2.0's synthesis settings, and sign-off compares the changed top with that
netlist and with the patched RTL (``eco/design.json``). In release 2.0's
netlist the next state of ``u_bist_ctrl/done`` is ``u_bist_ctrl/_025_``
(an ``or2_2`` of ``done`` and the end of the run), and the next state of
``u_bist_ctrl/bist_clear`` is ``u_bist_ctrl/_004_``, the output of an
``inv_1`` whose input ``u_bist_ctrl/_233_`` is the ``nand2_1`` of
``state[0]`` (idle) and ``start``.

``eco/metal_eco.tcl`` finds these objects by query on release 2.0's final top
and makes these connections, lifting do-not-touch on the two edited cells
only (``make eco-report`` on the candidate):

.. list-table::
   :header-rows: 1

   * - cell
     - origin (um)
     - connections in release 2.1
   * - ``spare_bist_ctrl_mux`` (``mux2_1``)
     - 806.38, 1,068.96
     - S on ``u_bist_ctrl/_233_``, A1 on ``u_bist_ctrl/_025_``, A0 on
       ``spare_bist_ctrl_tied`` (0), X on the new net ``eco_done_next`` to
       the D pin of ``u_bist_ctrl/done``
   * - ``u_reg_file/u_revision_bit0.u_cell`` (``conb_1``)
     - 597.08, 1,017.28
     - the load of ``LO`` (``u_reg_file/_860_/B``) moved to ``HI``

The plan put the select on ``u_bist_ctrl/_004_`` with A1 on the tie. That net
reaches met4 in release 2.0, and a changed net is rerouted on met1 to met3
only, so the script takes the inverter's input, which is 0 exactly when a
start is accepted in the idle state, and swaps the mux inputs. The function
is the same: ``done`` takes 0 in that cycle and its old next state
otherwise. The spare flop stays unused, and the flop ``done``, its clock,
scan connections and chain position do not change.

.. figure:: hist_top_route_2.1_candidate.png

   The changed top of the release build, byte-identical in its DEF to the
   candidate's, after the change.

Reach of the spares
-------------------

``make eco-reach`` priced every new leg on release 2.0's final top before the
change, at the worst signal layer's 0.215 fF/um over 1.5 times the Manhattan
length, on top of the driver's present load, against its Liberty limit at ss:

.. code-block:: text

   island     leg                  driver                               um present_fF    leg_fF  total_fF  limit_fF result
   bist_ctrl  old D to A0 or A1    u_bist_ctrl/_511_/X                70.2      2.83     24.14     26.97    190.44 closes
   bist_ctrl  select to S          u_bist_ctrl/_502_/Y                61.0      7.72     22.94     30.66    115.37 closes
   bist_ctrl  X to done D          spare_bist_ctrl_mux/X              69.6      0.00     23.98     23.98    108.04 closes
   bist_ctrl  inverse select to S  u_bist_ctrl/_501_/Y                64.8      9.79     24.15     33.94     93.39 closes
   reg_file   old D to A0 or A1    u_bist_ctrl/_511_/X               126.2      2.83     42.19     45.02    190.44 closes
   reg_file   select to S          u_bist_ctrl/_502_/Y               129.0      7.72     44.88     52.60    115.37 closes
   reg_file   X to done D          spare_reg_file_mux/X              121.1      0.00     40.58     40.58    108.04 closes
   reg_file   inverse select to S  u_bist_ctrl/_501_/Y               125.3      9.79     43.66     53.45     93.39 closes
   chosen island: bist_ctrl

Both islands close. The script takes the island that the measurement chose.

Route of the changed nets
-------------------------

Six nets change their connections: ``u_bist_ctrl/_025_``,
``u_bist_ctrl/_233_``, ``eco_done_next``, ``spare_bist_ctrl_tied`` (two mux
inputs leave it), ``u_reg_file/u_revision_bit0.value`` (left with its
driver alone) and ``u_reg_file/u_revision_bit0.high``. None of them had a
shape on via3 or above in release 2.0. Their old wires are removed, and
``eco/route.tcl`` routes them in a scratch database of the patched top in
which every other net is special, with its wires copied shape for shape, on
met1 to met3 only. ``eco/splice.py`` puts their wiring into the patched DEF,
and ``eco/final.tcl`` reads that wiring back into the patched database, as
the DEF reader would, so that the database keeps release 2.0's module
hierarchy. The DEF written from the final database equals the spliced DEF
byte for byte, which the build checks. The antenna check of the six nets
found no violation, so no diode was connected.

.. list-table::
   :header-rows: 1

   * - net
     - wire (um)
     - layers
   * - ``u_bist_ctrl/_025_``
     - 113.2
     - met1, met2, met3
   * - ``u_bist_ctrl/_233_``
     - 109.1
     - met1, met2, met3
   * - ``eco_done_next``
     - 155.9
     - met1, met2, met3
   * - ``spare_bist_ctrl_tied``
     - 83.2
     - met1, met2, met3
   * - ``u_reg_file/u_revision_bit0.high``
     - 9.5
     - met1, met2
   * - ``u_reg_file/u_revision_bit0.value``
     - none
     -

Against release 2.0, sign-off counts 149 um more met1, 152 um more met2 and
87 um more met3, and the same met4 and met5.

``[frozen]`` in ``signoff/hist_top_metal_eco.toml``, started from release
2.0's final top as ``make`` rebuilt it, passed 11 of 11 items on the
candidate: base layers,
placement, ports, pins, pin order, outline and clock tree without a change,
and via3, met4, via4 and met5 without a change. Its figures: 0 cells added,
removed, resized or moved, and 6 nets rerouted, the 6 whose connections
change. The change therefore needs new masks for mcon, met1, via, met2, via2
and met3 only.

What failed on the way
----------------------

- With the select on ``u_bist_ctrl/_004_`` the script stopped on its met4
  shape, which gave the inverse select above.
- ``pin_access`` crashed (signal 11 in ``dbITerm::setAccessPoint``) when it
  ran after most nets had been made special, in ``detailed_route`` and alone.
  It now runs first, while every net is regular, and ``detailed_route`` takes
  its access points (``-no_pin_access``).
- Release 2.0's guides of the held nets reach met4 and met5, and the router
  refused them (DRT-0155). The scratch route clears every guide first.
- Held met1 and met2 wires cross pins of the spare muxes: the controller
  island's mux output lay under ``u_bist_ctrl/element[2]`` (3 violations
  left), and the register file island's mux select under ``st_rd_addr[4]``
  (1 short left). With eight access points a pin, both islands routed clean
  at 4 threads. At 8 threads the controller island's route stayed at 38
  violations for several iterations and was stopped, so the change's stages
  run at 4 threads.
- The first read-back read the spliced DEF into a new design with the
  flow's LEF files. Sign-off passed on it, but the design had lost release
  2.0's module hierarchy, so the own scripts that read the database with the
  extracted SPEF could not match its hierarchical names (STA-1648 and
  STA-1650, over 1,000 nets unannotated in ``make targets``), and ``make
  partition-budgets`` failed on 426 pin sides, hold in the capture mode at ff
  on the top side of ``bin_wr_*`` pins. The wiring is now read into the
  patched database instead.
- A first whole sign-off of the change, in a scratch folder without the
  partition's sign-off report, failed ``lvs`` and ``levels`` on that missing
  report and ``record`` on the missing row of ``runs/signoff.csv``. Every
  other check passed.

Timing
------

The change adds a ``mux2_1`` between ``u_bist_ctrl/_025_`` and ``done`` and
a leg to ``u_bist_ctrl/_233_``, away from the worst paths, so sign-off's
worst slack of every mode and corner on the candidate equals release 2.0's
to the printed picosecond:

.. Generated by scripts/release_timing_table.py from the sign-off reports of
   hist_top and hist_top_metal_eco.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, hist_top
     - setup, hist_top_metal_eco
     - hold, hist_top
     - hold, hist_top_metal_eco
   * - func
     - ss_100C_1v60
     - +0.491 ns
     - +0.491 ns
     - +0.268 ns
     - +0.268 ns
   * - func
     - tt_025C_1v80
     - +2.260 ns
     - +2.260 ns
     - +0.084 ns
     - +0.084 ns
   * - func
     - ff_n40C_1v95
     - +3.006 ns
     - +3.006 ns
     - +0.031 ns
     - +0.031 ns
   * - shift
     - ss_100C_1v60
     - +14.121 ns
     - +14.121 ns
     - +0.268 ns
     - +0.268 ns
   * - shift
     - tt_025C_1v80
     - +18.452 ns
     - +18.452 ns
     - +0.084 ns
     - +0.084 ns
   * - shift
     - ff_n40C_1v95
     - +20.235 ns
     - +20.235 ns
     - +0.031 ns
     - +0.031 ns
   * - capture
     - ss_100C_1v60
     - +14.121 ns
     - +14.121 ns
     - +0.268 ns
     - +0.268 ns
   * - capture
     - tt_025C_1v80
     - +18.452 ns
     - +18.452 ns
     - +0.084 ns
     - +0.084 ns
   * - capture
     - ff_n40C_1v95
     - +20.235 ns
     - +20.235 ns
     - +0.031 ns
     - +0.031 ns

At the two flops that the change reaches, ``make eco-paths`` on the
candidate gives (functional mode, with the SDC's derates; the lines of release_2.1 are the candidate's changed top):

.. code-block:: text

   release_2.0  ss_100C_1v60  setup u_bist_ctrl/done$_DFFE_PN0P_/D       +9.280
   release_2.0  ss_100C_1v60  setup u_bist_ctrl/bist_clear$_DFF_PN0_/D   +7.156
   release_2.1  ss_100C_1v60  setup u_bist_ctrl/done$_DFFE_PN0P_/D       +5.455
   release_2.1  ss_100C_1v60  setup u_bist_ctrl/bist_clear$_DFF_PN0_/D   +6.743
   release_2.0  ff_n40C_1v95  hold  u_bist_ctrl/done$_DFFE_PN0P_/D       +0.332
   release_2.0  ff_n40C_1v95  hold  u_bist_ctrl/bist_clear$_DFF_PN0_/D   +0.437
   release_2.1  ff_n40C_1v95  hold  u_bist_ctrl/done$_DFFE_PN0P_/D       +0.596
   release_2.1  ff_n40C_1v95  hold  u_bist_ctrl/bist_clear$_DFF_PN0_/D   +0.535

Candidate checks
----------------

On the candidate's final top, with the patched database as read-back:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff`` checks frozen, equiv, rtl, routing, antenna, lvs, slack,
       electrical, parasitics and levels
     - every one passes (the other checks passed on the first candidate,
       run eco-2.1-first, whose record row was missing)
   * - ``make flat-timing`` (extracted)
     - pass, every mode
   * - ``make partition-budgets``
     - pass; least top side +0.056 ns (``u_lane3/ts_zone[0]``), as in
       release 2.0
   * - ``make targets``
     - all met; SRAM input slew at most 0.270 ns at ss
   * - ``make scan-shift``
     - 4 partition chains and 20 top chains shift through, and the reset
       pin rule holds
   * - ``make bist-netlist`` with the patched bench
     - passes with and without faults (24, 25 and 25 checks); ``DONE`` reads
       0 in the first read after the second start and in 0 of 380 reads
       while that run is busy
   * - ``make bist-netlist-eco-fault`` on release 2.0's netlist
     - fails on the two ``DONE`` checks and nothing else, as it must
       (verification notes, Release 2.1 bench)

Release build
-------------

A first ``make signoff`` from an empty folder at commit 810464e was stopped
during the partition's flow when the candidate showed the read-back fault. The
release build then started again from an empty folder at commit 774b6fe at
05:53 UTC, at 8 threads for both levels of release 2.0. By the time this
record was written it had:

- built the partition, whose timing views, abstract, final DEF and netlist
  are byte-identical to release 2.0's, with SIGNOFF PASS (27 checks), and
  passed ``signoff run --release`` for it (28 checks, 07:26 to 07:48 UTC);
- rebuilt release 2.0's top, whose final database, DEF and netlist are
  byte-identical to release 2.0's and whose extractions differ only in
  their date line;
- made the change on it at 4 threads (scratch route with 0 violations left),
  with patched, scratch, spliced and final DEF, netlist and extraction
  byte-identical to the candidate's (the synthesis of the patched copy
  differs only in the source paths of its attributes);
- signed off release 2.0's top (SIGNOFF PASS, 31 checks);
- passed 28 checks of the changed top's whole sign-off run (lock, size,
  design, structure, equiv, crossings, antenna, frozen, grid, routing,
  placement, bench, power, rtl, coverage, parasitics, corners, electrical,
  slack, macros, clocks, constrained, exceptions, sdc, gatesim, ir, lvs and
  mutants), with drc, levels, goals, faults and record still running at
  09:25 UTC;
- passed every own script of ``make eco-checks`` on the changed top: flat
  timing, the per-pin budget check, scan shift (4 and 20 chains), the
  targets and the patched BIST netlist bench (24, 25 and 25 checks), and
  was running the fault targets;
- started the ``--release`` run of the changed top at 09:07 UTC.

It had not ended, and the end of the session stops it. Release 2.1 therefore
still needs one whole build from an empty folder, ``make handoff`` and the
``--release`` run of the changed top, which take about four and a half
hours on this machine.

Left open
---------

- The refused-start check and the reads after a reset in mid-run pass on
  release 2.0's RTL as well, since release 2.0 never clears ``DONE`` on a
  start. They were seen to fail on a variant that clears ``DONE`` on any
  start write (verification notes, Release 2.1 bench).
- The RTL clear is written after the controller's case statement, so that
  it also holds in state codes that no run reaches, as the gate change does
  (specification, BIST).
- The change script does not connect the island's diodes: an antenna
  violation on a changed net stops the final stage, and a change that needs
  a diode would add the connection to ``eco/metal_eco.tcl``. Release 2.1's
  six nets had none.
- ``eco/design.json`` names the patched copy under ``build/metal_eco/src``,
  so the change's sign-off configuration works only with ``build/`` as the
  build folder.
- The items of release 2.0's Left open stand.
