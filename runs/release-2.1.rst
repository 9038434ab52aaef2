Release 2.1
===========

Release 2.1 is a new run of the top, from synthesis to GDS, on release 2.0's
partition. It makes two repairs in the top's RTL. ``BIST_STATUS.DONE``
belongs to the run started last, and ``REVISION`` reads 0x21. A frame end
held during a readout keeps every lane's input closed until the held
readout has moved the lane's last zone. A metal-only change of release 2.0
was tried first and could not carry the second repair (Metal-only attempt).

One ``make signoff`` in a build folder that began empty gave SIGNOFF PASS
for ``hist_lane`` (27 checks, the partition of release 2.0 byte for byte)
and for the new top (31 checks), and every own script passed, after the last
setup repair had been given a step that takes out redundant pin buffers
(Budget margin). ``make handoff`` wrote the 44 views, and ``signoff run
--release`` passed at both levels (28 and 32 checks, at commit ce0ed35, which adds
the recorded figures). Release 2.1 is tagged ``v2.1`` and
is the hand-off.

Repairs
-------

The sequencer keeps a held frame end to itself: it sets ``frame_held`` and
starts the held readout with ``readout_restart`` once every lane's
``sts_readout_busy`` has fallen and the guard count has run out. Each lane
opens its input when its own walk is done, so before the repair the
timestamps that a lane accepted between the end of its walk and the
restarted ``ctl_readout`` counted in the held frame. The same happened after
a frame end sampled once the lanes had opened again but before the sequencer
had left its readout state.

The sequencer now gives ``input_hold``, which is ``held_next`` (``frame_held
|| frame_end``) in the readout state, and the top drives every lane's
``cfg_enable`` with ``CTRL.ENABLE && !input_hold``. The lanes close from the
second edge after the sample, as for a frame end from idle, and the
restarted ``ctl_readout`` then keeps them closed. The BIST controller clears
``done`` on an accepted start, written after its case statement, and
``REVISION`` reads 0x21. These are the patches ``eco/held_frame.patch`` and
``eco/rtl.patch`` of the metal-only attempt, made in the RTL itself (commit
1b46567); nothing else in the RTL changed.

The bench takes ``+test=held`` in place of the origins run, whose zone
loads now open ``+test=collisions``, and the ``DONE`` checks of the
attempt, in the RTL bench and in the BIST netlist bench (verification notes,
BIST status after a start and Held frame end). The top's sign-off
configuration gains the faults ``bist_done_kept`` and ``held_frame_open``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - bench-2.1: ``signoff run signoff/hist_top.toml --only
       lock,design,bench,mutants,coverage,faults -j 4`` at commit 1b46567
     - 16 of 16 bench items, coverage 3 of 3, mutants 29 of 30 and 17 of
       20 (the survivors of release 2.0), faults 3 of 3
   * - bench-2.1-on-2.0: the same bench with release 2.0's top RTL
     - ``+test=held`` fails with 196 errors (each lane accepts 7 timestamps
       between its R1 walk and R2), ``+test=bist`` with 11 (``DONE`` read 1
       while busy) and both ``+test=resets`` runs with 2 (``REVISION`` 0x20);
       the other eight runs pass

New run of the top
------------------

The top was laid out with the team's flow from synthesis to GDS, at 8
threads, on release 2.0's partition and budgets. Its floorplan and pins are
release 2.0's. The sequencer's new gates and the AND into the lanes'
``cfg_enable`` are placed by the placer, and the enable crosses the
partition row from the sequencer to all four lanes, as ``CTRL.ENABLE`` does
from the register file. Compared with release 2.0 (run top-2.0-release) the
release build's top came out as follows (run top-2.1-run):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - cells after synthesis
     - 5,624
     - 5,624
   * - placed cells, cell area
     - 11,544, 107,604 um2
     - 11,594, 106,667 um2
   * - wire length
     - 1,518,420 um
     - 1,544,055 um
   * - nets changed by the repair round
     - 347
     - 325
   * - antenna rounds after the repair round's route
     - 4
     - 4 (15, 1, 1 and 1 nets over the rule), none left for the antenna
       stage
   * - setup at ss, hold at ff and tt (sign-off)
     - +0.491, +0.031, +0.084 ns
     - +0.449, +0.045, +0.110 ns
   * - worst setup path
     - ``ts3_zone[1]`` into ``u_lane3``
     - ``ts2_code[8]`` into ``u_lane2``
   * - power (workload, tt), IR drop
     - 127.17 mW, 0.462% and 0.427%
     - 127.41 mW, 0.462% and 0.427%

Budget margin
-------------

The first pass of the build (commit 693fd3a) gave SIGNOFF PASS for the top
(31 checks, setup +0.392 ns, hold +0.045 ns), but ``make partition-budgets``
failed with 11 pin sides under the 0.05 ns margin:

.. code-block:: text

   MISS func ss_100C_1v60 setup u_lane2/ts_code[13] top -0.014 ns, margin 0.050 ns
   MISS func ss_100C_1v60 setup u_lane2/ts_zone[1] top -0.012 ns, margin 0.050 ns
   MISS func ss_100C_1v60 setup u_lane3/cfg_enable top +0.015 ns, margin 0.050 ns
   FAIL 11 pin sides under the margin

The enable is the held frame end's repair: ``input_hold`` starts at the
sequencer's pin registers and reaches ``u_lane3`` 5.19 ns after the mean
partition clock, against the 5.2 ns of the command group. The timestamp
pins are not touched by the repair, and their top side was already the
least in release 2.0 (+0.056 ns). Every one of the eleven pins sat behind a
pair of buffers: a ``lane_pin`` buffer of global route beside the pin, and
a ``long_net_driver`` of the repair round beside that buffer, so the first
drove the second alone and added 0.2 to 0.45 ns at ss:

.. code-block:: text

   0.048  0.001  14.736 v  u_lane2/ts_zone[1] (hist_lane)
   0.048  0.213  14.736 v  long_net_driver4426/X (sky130_fd_sc_hd__buf_8)
   0.040  0.299  14.522 v  lane_pin3953/X (sky130_fd_sc_hd__buf_6)
   0.239  0.264  14.114 v  input2881/X (sky130_fd_sc_hd__buf_16)

The last setup repair (``flow/hist_top/eco_timing.tcl``, commit 50b6d63)
now takes out such a first buffer where the pin is short of the stage's
0.1 ns setup margin and keeps 0.2 ns of hold at ff, and routes its input net
to the long net driver. A re-split of the budgets was not needed: the
partition stays as it is. The stage was tried on a copy of the build folder
(run top-2.1-pin-buffers), then run in the build folder itself, and both
gave the same final database byte for byte:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (693fd3a)
     - with the removal (50b6d63)
   * - pin buffers taken out
     - 0
     - 23: before 17 ``ts_*`` pins, ``cfg_enable`` of lanes 0, 1 and 3,
       ``u_lane2/st_rd_data[31]`` and ``u_lane3/ctl_load_zone[2]`` and
       ``[3]``
   * - the stage's own worst setup after resizing
     - -0.158 ns
     - -0.093 ns
   * - pin sides under the margin (``make partition-budgets``)
     - 11
     - 0
   * - least top side at ss
     - -0.014 ns (``u_lane2/ts_code[13]``)
     - +0.057 ns (``u_lane2/ts_zone[5]``)
   * - top side of ``u_lane3/cfg_enable``
     - +0.015 ns
     - +0.184 ns
   * - sign-off setup, hold
     - +0.392 ns, +0.045 ns
     - +0.449 ns, +0.045 ns

Build
-----

``make signoff LANE_THREADS=8 TOP_THREADS=8`` ran in a clone of commit
693fd3a with an empty build folder from 21:45 to 00:29 UTC (the partition to
22:31, the top to 00:10, then both sign-off runs and the own scripts), and
again in the same folder at commit 50b6d63 from 00:39 to 01:13 UTC, where
only the last setup repair and the stages after it ran again at the top.
The partition's results were byte-identical to lane-2.1-rebuild's, apart
from the date in the GDS header and the source paths in the synthesis
netlist.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - result
   * - ``hist_lane``
     - lane-2.1-run
     - SIGNOFF PASS (27 checks), setup +0.101 ns at ss, hold +0.072 ns at
       ff, every figure equal to release 2.0's
   * - ``hist_top``
     - top-2.1-run
     - SIGNOFF PASS (31 checks), setup +0.449 ns at ss, hold +0.045 ns at
       ff; gate simulation of all twelve runs, ``+test=held`` among them, on
       the synthesis and final netlists (24 of 24)
   * - own scripts
     - top-2.1-run
     - scan shift (20 chains) and its two faults, flat timing (+0.421 ns,
       hold +0.200 ns through the partition pins) and its fault, the
       per-pin budgets and their fault, the targets (flat utilization
       44.918%, SRAM inputs at most 0.322 ns) and their three faults, the
       four-state reset, the bridge checker, collar equivalence, the BIST
       netlist bench (25 checks with its second start, and both fault sets)
       and the collar check (960 of 960 pins), each with its fault: all
       passed
   * - ``make handoff``
     - top-2.1-run
     - 44 views in 50 s at 8 threads
   * - ``signoff run --release``
     - lane-2.1-run, top-2.1-run
     - SIGNOFF PASS at both levels, 28 and 32 checks, at commit ce0ed35, 01:16
       to 01:36 UTC in the same folder


Repeatability
-------------

Before the release build, the top was laid out once from the same sources
in a folder of its own on a copy of lane-2.1-rebuild's partition, at 8
threads (run top-2.1-preview, 21:43 to 23:03 UTC). Its whole sign-off run
passed 29 checks with setup +0.440 ns at ss and hold +0.034 ns at ff. Three
checks failed because that folder held no sign-off run of the partition:
``lvs`` and ``levels`` found nothing that judged the partition's GDS, and
``record`` compared a power of 103.35 mW, without the partitions' own
24 mW, with release 2.0's 127.17 mW (and 402 excepted endpoints with 400).

The release build's top (run top-2.1-run) had the same synthesis
netlist (apart from its source paths), floorplan and power grid, but its
scan database differed from the preview's, and so did every later stage.
The DEF written from the two scan databases is the same, and the databases
differ in the order of the ids of four nets. ``flow/hist_top/scan.tcl``
removes the tie nets of ``scan_out[16]`` to ``scan_out[19]`` in the order of
``lsort -unique`` over their object handles, whose text is made from the
object's address, so the order follows the memory layout of the session,
and the ids that later stages give new objects follow it. This is a likely
cause of the rebuild of release 2.0's top that came out different on this
machine (Rebuilt start) as well. The partition's ``scan.tcl`` sorts its tie
nets and dead drivers the same way, and its rebuilds have repeated byte for
byte so far. Release 2.1 keeps release 2.0's flow, so the order is not fixed
here, and a rebuild of release 2.1's top may give another layout.

Metal-only attempt
------------------

Release 2.1 was first planned as one metal-only change of release 2.0 with
both repairs, on the spare islands and ``REVISION`` cells. The ``DONE``
change was made and signed off, but on a rebuilt release 2.0 top that is
not release 2.0's layout (Rebuilt start), and no spare island reaches the
four lane pins for the held frame end's repair (Reach of the held frame
end's repair). Release 2.1 therefore became a new run of the top. The
change's scripts, patches and sign-off configurations (``eco/``,
``signoff/hist_top_metal_eco.toml`` and ``signoff/hist_top_held_frame.toml``)
stay in the tree outside the build and CI, and run at commit bfd37b3. The
sections below describe that attempt at that commit.

Reach of the held frame end's repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame end that arrives during a readout is held (``frame_held`` in the
sequencer), and its readout is started by ``readout_restart`` once every
lane's ``sts_readout_busy`` has fallen and the guard count has run out. The
lanes hear of it only then. Each lane's ``lane_control`` opens its input
when its own walk is done (``readout_lock`` falls on ``readout_reads_done &
~readout_request``), so the timestamps that a lane accepts between the end
of its walk and the restarted ``ctl_readout`` count in the held frame. The
same happens after a frame end that is sampled once the lanes have opened
again but before the sequencer has left its readout state.

The repair drives every lane's ``cfg_enable`` pin with ``CTRL.ENABLE &&
!(held_next && readout)``, where ``held_next`` is ``frame_held ||
frame_end``, so the inputs close from the edge after the sample, as
``ctl_readout`` closes them for a frame end that starts a readout. It is the
patch ``eco/held_frame.patch``, applied after ``eco/rtl.patch``. Release
2.0's netlist has both terms in the sequencer: not ``held_next`` is
``u_sequencer/_136_`` (the ``nor2_1`` ``_512_`` of ``frame_held`` and
``frame_end``), and not readout is ``u_sequencer/_420_`` (the ``inv_1``
``_866_`` of the readout state flop). A spare ``nor2_1`` of the two and a
spare ``mux2_1`` passing ``ENABLE`` or the island's tie would make it.

The reach was measured before any change script, as for ``DONE``, with
``make eco-reach`` on the rebuilt release 2.0 top (run hold-reach, commit
287b815). Every net of the ``ENABLE`` tree above the last buffer before each
lane reaches met4 or met5, so the change may not reroute them, and a gate
can only sit between that buffer and the lane pin:

.. code-block:: text

   cfg_enable         u_reg_file/cfg_enable$_DFFE_PN0P_/Q met4      max_cap4361/A lane_pin3951/A ... place2663/A
   net4337            max_cap4361/X                  met4      lane_pin3998/A place2664/A
   lane_pin_net3974   lane_pin3998/X                 met1-3    u_lane2/cfg_enable
   net2662            place2664/X                    met4,met5 lane_pin4207/A
   lane_pin_net4183   lane_pin4207/X                 met1-3    u_lane3/cfg_enable
   lane_pin_net3927   lane_pin3951/X                 met1-3    u_lane1/cfg_enable
   net2661            place2663/X                    met4      lane_pin4154/A u_reg_file/_755_/A
   lane_pin_net4130   lane_pin4154/X                 met1-3    u_lane0/cfg_enable

One island's gates would then drive the four lane pins, which lie 2.25 mm
apart. Every leg is priced as the ``DONE`` legs are (0.215 fF/um over 1.5
times the length, here the half perimeter of the leg's pins), with the
island's ``buf_2`` repeating the mux. The sequencer's island, the nearest to
both inputs:

.. code-block:: text

   island         leg                      driver                         um present_fF  leg_fF total_fF limit_fF result
   sequencer      not held_next to nor A   u_sequencer/_512_/Y          89.3    10.54    31.18    41.72    50.36 closes
   sequencer      not readout to nor B     u_sequencer/_866_/Y          84.1    22.85    29.49    52.34   115.37 closes
   sequencer      nor Y to mux S           spare_sequencer_nor/Y        11.9     0.00     7.10     7.10    50.36 closes
   sequencer      ENABLE to mux A0         lane_pin4154/X              334.4     8.77   109.33   118.10   198.68 closes
   sequencer      mux X to buf A           spare_sequencer_mux/X        15.8     0.00     6.80     6.80   108.04 closes
   sequencer      buf X to lane pins       spare_sequencer_buf/X      2291.8     0.00   763.12   763.12   198.68 MISS
   no island closes the input hold

The ``buf_2`` leg misses on all 16 islands, at 753 to 892 fF against 199 fF,
and even without the detour factor it would carry 485 fF. The leg from not
``held_next``, a ``nor2_1`` with a 50 fF limit, closes only from the
sequencer's, the register file's and ``start0``'s islands.

With several islands, a mux in each state collar's island between the
lane's last buffer and its pin, and the hold repeated along the row by the
``buf_2`` cells of six other islands (eleven spares), every leg stays within
its Liberty limit. ``make eco-hold-chain`` makes those connections in a
scratch session of the same top, routes nothing, and times both versions on
placement estimates at ss (run hold-chain, commit 287b815):

.. code-block:: text

   release_2.0  u_lane0/cfg_enable  from u_reg_file/cfg_enable$_DFFE_PN0P_  clock  4.780  arrival  7.161  after the clock  2.381
   release_2.0  u_lane1/cfg_enable  from u_reg_file/cfg_enable$_DFFE_PN0P_  clock  4.780  arrival  6.347  after the clock  1.567
   release_2.0  u_lane2/cfg_enable  from u_reg_file/cfg_enable$_DFFE_PN0P_  clock  4.780  arrival  6.689  after the clock  1.909
   release_2.0  u_lane3/cfg_enable  from u_reg_file/cfg_enable$_DFFE_PN0P_  clock  4.780  arrival  7.683  after the clock  2.903
   hold_chain   u_lane0/cfg_enable  from u_sequencer/subframe_q$_DFF_PN0_   clock  4.685  arrival  8.889  after the clock  4.204
   hold_chain   u_lane1/cfg_enable  from u_sequencer/subframe_q$_DFF_PN0_   clock  4.685  arrival  9.907  after the clock  5.222
   hold_chain   u_lane2/cfg_enable  from u_sequencer/subframe_q$_DFF_PN0_   clock  4.685  arrival 11.944  after the clock  7.259
   hold_chain   u_lane3/cfg_enable  from u_sequencer/subframe_q$_DFF_PN0_   clock  4.685  arrival 12.728  after the clock  8.043
   hold_chain   slew and capacitance violators: none

The partition takes ``cfg_enable`` with the command group's 5.2 ns input
budget (specification, Partition budgets). The hold has to start from the
frame end at the sequencer's pin registers and cross 2 mm in the same
cycle, which is the path that ``lane_start`` was made to avoid
(specification, Top units), and it would reach ``u_lane2`` and ``u_lane3``
2.1 and 2.8 ns beyond that budget. A spare flop beside each lane could hold
a copy, but its clock pin would join the clock tree, which a metal-only
change keeps. The repair therefore needs a new run of the top. In the
partition's timing view the chain still kept +3.0 ns of setup slack at
``u_lane3`` on these estimates, so it is the budget that it misses, not the
partition's path.

The change
~~~~~~~~~~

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
reaches met4 in the candidate's top, and a changed net is rerouted on met1 to
met3 only, so the script takes the inverter's input, which is 0 exactly when a
start is accepted in the idle state, and swaps the mux inputs. The function
is the same: ``done`` takes 0 in that cycle and its old next state
otherwise. The spare flop stays unused, and the flop ``done``, its clock,
scan connections and chain position do not change. On the rebuild of this
record's last build (run eco-2.1-rebuild) ``_004_`` stays on met1 and met2,
so the same script takes the planned select (``make eco-report``):

.. code-block:: text

   # spare_bist_ctrl_mux sky130_fd_sc_hd__mux2_1 at 806.38 1068.96: A0=u_bist_ctrl/_025_ A1=spare_bist_ctrl_tied S=u_bist_ctrl/_004_ X=eco_done_next

.. figure:: hist_top_route_2.1_candidate.png

   The changed top of the release build, byte-identical in its DEF to the
   candidate's, after the change.

Reach of the spares
~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~~~~~~~~~~~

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

Builds of the change
~~~~~~~~~~~~~~~~~~~~

A first ``make signoff`` from an empty folder at commit 810464e was stopped
during the partition's flow when the candidate showed the read-back fault. A
second one, at commit 774b6fe, built the partition and release 2.0's top
byte-identical to release 2.0's and the changed top byte-identical to the
candidate's, signed off the partition (27 checks, ``--release`` 28) and
release 2.0's top (31), and had passed 28 checks of the changed top and every
own script of ``make eco-checks`` when the end of its session stopped it.

The machine was then replaced, and one ``make signoff`` ran from an empty
folder at commit a7b5dce, 8 threads for both levels of release 2.0 and 4 for
the change, from 17:05 to 19:05 UTC (the partition and release 2.0's top to
18:26, then the sign-off runs, the change and the own scripts):

.. list-table::
   :header-rows: 1

   * - level
     - run
     - result
   * - ``hist_lane``
     - lane-2.1-rebuild
     - SIGNOFF PASS (27 checks), setup +0.101 ns at ss, hold +0.072 ns at
       ff, every figure in ``runs/signoff.csv`` equal to release 2.0's
   * - ``hist_top``
     - top-2.0-rebuild
     - SIGNOFF PASS (31 checks), setup +0.484 ns at ss, hold +0.046 ns at ff,
       107,362 um2 of cells (Rebuilt start)
   * - ``hist_top_metal_eco``
     - eco-2.1-rebuild
     - SIGNOFF PASS (32 checks), ``[frozen]`` 11 of 11, setup +0.484 ns,
       hold +0.046 ns; flat timing, the per-pin budget check, scan shift
       (4 and 20 chains), the targets, the BIST netlist bench (24, 25 and 25
       checks), the collar and bridge checks and every fault target passed
       but one
   * - ``hist_top_metal_eco``
     - eco-2.1-rebuild
     - ``make bist-netlist-fault`` failed: the patched netlist bench checks
       the failing addresses after both runs, so each macro reported twice
       and the verdict counted 16 of 8. Commit b5a7062 counts macros, and the
       target then passed on the same netlist.

The change scripts at commit 287b815, in a copy of that folder's partition
and top, gave patched, scratch, spliced and final DEF and netlist
byte-identical to the build's.

Rebuilt start
~~~~~~~~~~~~~

The partition came out with release 2.0's figures, but the top did not:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (top-2.0-release)
     - rebuild (top-2.0-rebuild)
   * - cell area
     - 107,604 um2
     - 107,362 um2
   * - setup at ss
     - +0.491 ns
     - +0.484 ns
   * - hold at ff
     - +0.031 ns
     - +0.046 ns
   * - wire length
     - 1,518,420 um
     - 1,518,800 um
   * - nets changed by the repair round
     - 347
     - 355

The previous machine rebuilt release 2.0's top byte for byte, at the same
commit and thread count, so the top's result follows the machine. The
``[frozen]`` check compares the change with the top that ``make`` rebuilt
(``build/hist_top/10_final.odb``), not with the layout of release 2.0 that
was handed off, and this repository holds no copy of that layout. A
metal-only change of release 2.0 therefore has to start from release 2.0's
handed-off final database, and the figures of this build are those of a
layout that was never released. A second rebuild of the top on this machine,
in another folder from 19:28 to 20:14 UTC (run top-2.0-rebuild-2), gave the
same floorplan, placement, clock tree, global route, route, final DEF and
netlist as the first, byte for byte (the synthesis netlist differs only in
its source paths), so the flow repeats on one machine.

Left open
---------

- The flow does not repeat itself (Repeatability), so a rebuild of release
  2.1 may give another layout, and with the least top side at +0.057 ns it
  may miss the budget margin.
- The release build ran at two commits in one folder (Build). A build of
  commit 50b6d63 from an empty folder has not been run.
- The refused-start check and the reads after a reset in mid-run pass on
  release 2.0's RTL as well, since release 2.0 never clears ``DONE`` on a
  start. They were seen to fail on a variant that clears ``DONE`` on any
  start write (verification notes, BIST status after a start).
- ``+test=held`` covers a frame end held one to three edges after the last
  lane has opened, of the five edges in which it is held (verification
  notes, Held frame end).
- The pin buffer removal repeats the shape of ``remove_hold_cell`` in the
  repair round's script, which was left in place so that the repair round
  did not change.
- The metal-only attempt's scripts are outside the build and run at commit
  bfd37b3. Their change script does not connect an island's diodes, and
  ``eco/design.json`` names the patched copy under ``build/metal_eco/src``,
  so that configuration works only with ``build/`` as the build folder.
- The items of release 2.0's Left open stand, except the held frame end,
  which release 2.1 repairs.
