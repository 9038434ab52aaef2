hist_top antennas before detailed routing
=========================================

The closure top carries 5,045 ``diode_2`` cells (12,625 um2, 8% of its
cell area). 2,970 come from the global-route repair, 1,506 from the repair
round and 569 from its three antenna rounds, and the antenna nets after
each detailed route went 103, 30, 5, 1 and 0. Release 1.1 needs that area
for its spare islands under the specification's 45% bound, so this record
finds where the diodes sit and why, and moves most of the work ahead of the first
detailed route.

Where the diodes are
--------------------

The figures come from ``10_final.def`` of the closure build. A diode counts
against the sink nearest to it, its stage comes from its name (``ANTENNA_1``
to ``ANTENNA_2970`` at global route, up to ``ANTENNA_4447`` and
``eco_diode_*`` in the repair round, the rest in the antenna rounds), and the
lengths are the routed wire of its net.

.. list-table::
   :header-rows: 1

   * - destination
     - nets
     - global route
     - repair round
     - antenna rounds
     - diodes
   * - top standard cells
     - 654
     - 1,592
     - 720
     - 205
     - 2,517
   * - partition pins (``u_laneN``), met2 and met3
     - 118
     - 1,022
     - 356
     - 29
     - 1,407
   * - SRAM inputs, met3 and met4
     - 37
     - 252
     - 187
     - 19
     - 458
   * - pin buffers of the repair round (SRAM behind)
     - 14
     - 22
     - 154
     - 169
     - 345
   * - pin buffers of the repair round (partition behind)
     - 13
     - 82
     - 89
     - 147
     - 318

- 4,419 diodes sit on 561 nets with a single sink. 215 nets carry 11 or
  more diodes each, 3,648 in all, and 58 of them more than 20
  (``net2954`` into ``u_lane3/ts_code[11]`` has 44).
- 4,490 diodes sit on nets of 500 um or more of routed wire, 149 on nets
  under 250 um.
- The longest run of a diode net is on met2 for 1,837 diodes, met1 for
  1,422, met3 for 1,193, met4 for 463 and met5 for 130.
- The partition pins are mostly the timestamp inputs (``ts_code`` 684,
  ``ts_zone`` 181) and the configuration inputs from the register file.
  Among top cells, ``u_merger`` takes 752 on the readout data from the
  lanes, the four bin collars 656.

Cause
-----

The sky130 metal rule is a side-area ratio per layer, without a cumulative
term. A wire that reaches a gate without any diffusion is allowed 400. Once
the net's diffusion is joined at that layer (the driver, as a rule) the
limit rises to 2,609 and then by 400 for every um2 of diffusion, so a
``diode_2`` (0.4347 um2) adds only about 174. The side area is 0.70 um2 per
um of wire on met1 and met2 (0.35 um thick), 1.60 on met3 and met4 and 2.40
on met5. With a ``buf_2`` driver, the longest run that one gate can take on
its own layer is then:

.. list-table::
   :header-rows: 1

   * - gate
     - gate area
     - met1, met2
     - met3, met4
     - met5
   * - SRAM input (run-time LEF copy)
     - 0.06 um2
     - 238 um
     - 104 um
     - 69 um
   * - partition timestamp input
     - 0.126 um2
     - 500 um
     - 219 um
     - 146 um
   * - ``u_merger`` gate, most partition inputs
     - 0.2475 um2
     - 982 um
     - 430 um
     - 286 um

The channel nets of this floorplan (timestamps up beside the bin banks,
readout data into the north band, configuration from the west band, collar
nets along the macros) run 500 to 1,000 um to one small gate. They fail with
the driver already joined, at ratios of 3,000 to 13,000, where each diode
moves the limit by only 174. The partition pins are not the cause through
large gate areas: their abstract gives 0.126 um2 on ``ts_code`` and
``ts_zone`` and 0.2475 um2 on most others, which is small, and the top
wire into them is simply long. Before any repair, the global route of the
closure placement had 517 violating nets: 395 ending at top cells (342 of
them without diffusion at the violating layer), 102 at partition pins (84
with the driver joined) and 20 at SRAM inputs.

A layer range does not help on its own. Upper layers are thicker, so a run
moved from met2 to met4 fails at a third of the length, and this OpenROAD
has no layer range for one net. On a fresh global route of the repaired
database, reserving 60% of met5 (``set_global_routing_layer_adjustment met5
0.6``) ended with 1,631 diodes after jumpers, against 1,307 with the flow's
10%. What works is to reach the gate from the layer above the long run:
the run is then joined to the gate only at the upper layer, where the
jumper is short. ``repair_antennas -jumper_only`` does that at no cell
area.

Changes
-------

- ``flow/hist_top/grt.tcl``: the antenna step checks the global route
  (``grt_antennas_global.rpt``), inserts jumpers (two iterations, 10%
  margin, ``grt_antennas_jumpers.rpt``), puts a ``buf_2`` beside each SRAM
  or partition input that still fails and has 0.5 ns of setup slack (the
  wire into the buffer then gets its own jumper,
  ``grt_antennas_buffers.rpt``), and places diodes for what is left as
  before (five iterations, 10% margin).
- ``flow/hist_top/antenna.tcl``: ``block_pin_nets`` picks those pins,
  ``diode_count`` gives the diodes beside one pin from the kit's ratio
  steps, ``heavy_nets`` finds the nets that need more than the ten diodes
  that ``repair_antennas`` places beside a gate in one round, and
  ``antenna_violations`` keeps each pin's required ratio.
- ``flow/hist_top/eco.tcl``: the repair round buffers failing SRAM and
  partition inputs with 0.5 ns of slack, gives the heavy nets their diodes
  itself, and repairs the rest with a 10% margin instead of 30%.
- ``flow/hist_top/eco_route.tcl``: the antenna rounds do the same with a
  10% margin.
- ``flow/hist_top/level.mk``: the global route's stamp includes
  ``antenna.tcl`` and ``eco_steps.tcl``, which it now reads.

On the closure's routed database, the repair round's ``repair_antennas``
put 1,477 diodes on 355 nets at a 30% margin, 547 on 131 nets at 10% and
485 on 112 nets at 0%, while ``check_antennas`` found 100 violating nets.
Of the 30 nets left after that round's route, 10 had been clean and lost
their wires to the extra diodes.

Runs
----

Run top-antenna-1 was made in a build folder of its own, from the
closure's ``6_1_balance.odb`` and stamps (copied, so make reran the top from
global route) and the closure partition's views. The global route ran at 3
threads (7 min), the detailed route, the repair round and ``make
hist_top-final`` at 4. The version with jumpers alone gave the same
jumpers, diodes and slack at 1 and 2 threads. The repair round was run
three times, the last two after changes to ``antenna.tcl``, ``eco.tcl`` and
``eco_route.tcl`` only, with ``make -o build/hist_top/grt.inputs
hist_top-eco``, because the global route reads ``antenna.tcl`` but calls
none of the changed procedures. The table gives the third.

.. list-table::
   :header-rows: 1

   * - figure
     - closure (top-closure)
     - top-antenna-1
   * - violating nets at global route before repair
     - 517
     - 517
   * - jumpers at global route
     - none
     - 558 (519 and 10 before the pin buffers, 29 after)
   * - pin buffers (``buf_2``) at global route
     - none
     - 39 (21 partition, 18 SRAM inputs)
   * - diodes at global route
     - 2,970
     - 905
   * - antenna nets after the first detailed route
     - 103
     - 128
   * - repair round: pin buffers, diodes
     - 7, 1,506
     - 48, 363
   * - antenna nets after each later detailed route
     - 30, 5, 1, 0
     - 24, 4, 1, 0
   * - antenna rounds after the repair round
     - 3, 569 diodes
     - 3, 265 diodes
   * - pin buffers in all
     - 27
     - 90 (450 um2)
   * - diodes in all
     - 5,045 (12,625 um2)
     - 1,533 (3,836 um2)
   * - top cell area (``make targets``)
     - 157,018 um2
     - 148,375 um2
   * - flat utilization (``make targets``)
     - 44.97%
     - 44.8% (44.83%)
   * - first detailed route, 4 threads
     - 42 min, 0 markers
     - 26 min, 0 markers
   * - repair round and antenna rounds, 4 threads
     - 1 h 58 min
     - 27 min

The room under the 45.0% bound grows from 1,770 um2 to 10,412 um2.

The figures come from the build's ``hist_top/logs/grt.log`` and
``reports/grt_antennas_*.rpt`` (global route), ``reports/route_antennas.rpt``
(first detailed route), ``logs/eco.log``, ``logs/eco_route_1.log`` and
``reports/eco_antennas_round<n>.rpt`` (repair round), and ``make targets``.

Timing at global route is the stage's own estimate (``grt_summary.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - closure
     - top-antenna-1
   * - setup at ss (WNS, TNS)
     - +0.534 ns, 0
     - +0.572 ns, 0
   * - hold at ss
     - +0.268 ns
     - +0.330 ns
   * - setup at ff
     - +3.054 ns
     - +3.044 ns
   * - hold at ff
     - +0.043 ns
     - +0.014 ns (``u_bin_collar1/rd_data[9]`` to ``dout0_q[9]``)
   * - setup and hold at ss in the repair round (extracted, after repair)
     - +0.331 ns, +0.193 ns
     - +0.473 ns, +0.153 ns
   * - hold at ff in the repair round
     - +0.031 ns
     - +0.033 ns
   * - setup at ss, hold at ff on the final SPEF (OpenSTA, functional mode)
     - +0.441 ns, +0.028 ns
     - +0.487 ns, +0.022 ns

The pin buffers come after the global route's hold repair, which left hold
at ff 29 ps lower than with jumpers alone (+0.065 ns). The repair round
repairs hold again on extracted parasitics.

What failed or was not checked
------------------------------

- The target of at most one antenna round after the first detailed route
  is missed. The repair round's route left 24 nets, and the rounds went 24,
  4, 1 and 0, where the closure went 30, 5, 1 and 0. 20 of the 24 had
  violated before the repair round and got diodes or a pin buffer there,
  and the new route of the whole net (a net that gets a cell loses all its
  wires) undid them. Of the 4 nets after the first round, 2 were new, on
  nets that the router moved while it cleared its markers. Two other
  versions of the rounds were run on the same routed database. With the
  closure's diode count for nets that carry diodes (two for each time over
  the limit, and one more, up to ten), the rounds went 24, 3, 1 and 0 with
  1,525 diodes. With one diode where no diffusion was joined, they went 24,
  6, 1 and still 1 after the third round: the router had joined the lone
  diode above the violating met1 piece, so that count was dropped.
- The antenna rounds still buffer a partition input without a slack check,
  as before (``u_lane3/ctl_readout``, ``u_lane1/cfg_init_origin[0]`` and
  ``u_lane0/cfg_enable`` in this run), because ``eco_route.tcl`` loads no
  timing.
- No ``signoff`` run was made on this build, so sign-off timing and slew,
  the KLayout antenna deck, DRC and LVS are not checked. The figures above
  are the flow's own.
- The detailed route still finds violations on nets that the global route
  called clean (104 of the 128 nets, and 93 of 103 in the closure), most of
  them a met1 to met3 stub that the router reaches from above, and long met4
  runs into SRAM data inputs. The global-route check cannot see them.
- Two pin buffers sit on partition timestamp inputs (``u_lane2/ts_code[2]``
  and ``[11]``), the top's critical interface. They were placed with at
  least 0.5 ns of slack at global route, and sign-off has not timed them.
- Release build 3 met 65,534 overflow on met5 in the incremental route
  after jumpers. This placement showed no overflow in any route of the run.
