Integration notes for hist_top
==============================

``hist_top`` is a hard block of 3,093.96 by 1,939.36 um in sky130hd. Four
copies of the partition ``hist_lane`` sit in a row across its middle, with
the four 512x32 bin banks below them, the four 256x32 state memories above
them, and the top's own logic in the bands between the rows and along the
west edge. The block routes on met1 to met5 and has met5 supply straps over
its whole area, so no chip route can cross it. It runs on ``clk`` (75 MHz)
and ``pclk`` (25 MHz, asynchronous to ``clk``). In the test modes both clocks
come from the tester at 20 MHz.

The behaviour at the ports and the register map are in "Interface of
hist_top", and the floorplan and budgets are derived in "Histogram engine:
specification", in their copies at release 2.1.1's tag ``v2.1.1``, which is
the hand-off. Releases 2.1, 2.0, 1.1 and 1.0.1 have their own copies at
their own commits (release 1.0.1 has no ``REVISION`` register and no spare
cells).

Every figure here comes from release 2.1 (run record "Release 2.1") unless
the text names another release; the section Release 2.1.1 gives the figures
that release 2.1.1 changed, and its hand-off's figure file gives all of its
own. Release 2.1 was built by ``make signoff`` in a build folder that began
empty, which built both levels from synthesis to GDS, ran the whole
``signoff`` run of each level (SIGNOFF PASS at both) and then the project's
own scripts, and ``make handoff`` on the same folder; so was release 2.1.1
(run record "Release 2.1.1"). Paths under ``build/``
are those of that folder. Most tables are copied from the
hand-off's generated figure file ``hist_top_integration_figures.txt``, which
``scripts/integration_figures.py`` writes from one-corner OpenROAD sessions
of ``scripts/integration_figures.tcl`` on the final databases and extracted
SPEF of both levels, and from the reports of the two whole runs. Each table
names its source.

Release 2.1.1
-------------

Release 2.1.1 (run record "Release 2.1.1") is the hand-off. It repairs
antenna faults in release 2.1's layout: a rebuild of release 2.1's top had
37 gate pins over the side-area rule in its GDS checked flat, 36 on nets
from partition outputs, which ``signoff`` passed because it sees the
partitions and SRAMs only through their LEFs (run record "GDS antenna
check"). Its RTL, ``REVISION`` (0x21), pins, outline, supply pins, partition
budgets and the partition's layout and timing views are release 2.1's. What
changes for an integrator:

- ``hist_lane.lef`` and ``hist_top.lef`` give each signal pin its gate area
  only (0.06 um2 on an input with no gate behind it) and no diffusion area.
  A chip-level antenna check so takes the chip's wire to a ``hist_top``
  output as unprotected unless the chip protects it; the block's own wiring
  is checked in its GDS.
- The top is a new layout. A ``diode_2`` stands beside each of the 596
  partition output pins that drive the top.
- The port buffer of 28 timestamp inputs of lanes 2 and 3 was taken out by
  the last setup repair, so each such port drives a long net driver
  (``buf_8`` to ``buf_16``) within 50 um of the port; the figure file's pin
  table gives each port's load.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.1.1
   * - top cell area, placed cells of the top
     - 106,667 um2, 11,594
     - 107,765 um2, 12,074
   * - flat utilization
     - 44.918%
     - 44.937%
   * - antenna diodes at the top (spare islands' aside)
     - 2,629
     - 3,101 (596 of them beside the partition output pins)
   * - gate pins over the antenna rule in the top's GDS checked flat
       (``make gds-antenna``)
     - 37 on a rebuild of release 2.1's flow (not release 2.1's own layout)
     - 0
   * - worst SRAM input slew at ss
     - 0.322 ns
     - 0.323 ns
   * - partition budgets, least top side
     - +0.057 ns (``u_lane2/ts_zone[5]``)
     - +0.105 ns (``u_lane3/cfg_enable``), +0.141 ns on the timestamp inputs
   * - top setup and hold (sign-off)
     - +0.449 ns, +0.045 ns (ff)
     - +0.589 ns, +0.031 ns (ff)
   * - collar BIST capture registers against the top's mean ``clk``
       arrival at ss
     - -0.060 to +0.236 ns mean, +0.468 ns latest (``u_bin_collar2``)
     - -0.025 to +0.303 ns mean, +0.556 ns latest (``u_bin_collar2``)
   * - top registers more than 0.5 ns after the mean at ss
     - 13, up to +0.777 ns
     - 29, up to +0.792 ns (BIST registers of ``u_bin_collar1``,
       ``u_bin_collar2`` and ``u_state_collar1``)

Release 2.1
-----------

Release 2.1 (run record "Release 2.1") was the hand-off before release
2.1.1. It is a new layout
of the top on release 2.0's partition, which is unchanged. Its changes of
function are two. ``BIST_STATUS.DONE`` is cleared by an accepted start and
belongs to the run started last, and a frame end held during a readout keeps
every lane's input closed until the held readout has moved the lane's last
zone ("Interface of hist_top", Memory BIST and Subframe sequencing).
``REVISION`` reads 0x21. The top's pins, outline, supply pins and partition
budgets are those of release 2.0, and the partition's views and layout are
release 2.0's, so only the top's own views change. It compares with release
2.0 as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - ``REVISION`` (0x02C)
     - reads 0x20
     - reads 0x21
   * - top cell area, placed cells of the top
     - 107,604 um2, 11,544
     - 106,667 um2, 11,594
   * - flat utilization
     - 44.934%
     - 44.918%
   * - antenna diodes of repair at the top
     - 2,453
     - 2,629
   * - worst SRAM input slew at ss
     - 0.270 ns
     - 0.322 ns
   * - collar capture registers against the top's mean ``clk`` arrival at
       ss
     - -0.066 to +0.265 ns mean, +0.324 ns latest (``u_bin_collar2``)
     - -0.060 to +0.236 ns mean, +0.468 ns latest (``u_bin_collar2``)
   * - partition budgets (``make partition-budgets``)
     - every pin met on both sides in every mode, least top side +0.056 ns
     - every pin met on both sides in every mode, least top side +0.057 ns
   * - top setup and hold (sign-off)
     - +0.491 ns, +0.031 ns (ff)
     - +0.449 ns, +0.045 ns (ff)

The partition's timing view is written as before. The top's SDC
(``constraints/hist_top/common.sdc``) puts a 5% late derate on the partition
view's setup checks, as it has since release 1.1, because the view gives them
without the partition's own derates and flat timing found a path 0.26 ns
worse than the top read through the view. An integrator who times the block
with these views should keep that derate.

Hand-off files
--------------

``make handoff`` reads the final results of both levels in the build folder
and writes every view into ``build/handoff/``, with a ``listing.txt`` of
file, size and contents. It fails when a view is missing or empty, or when a
figure session or a report that the figure file needs is missing. ``make
signoff`` does not run it. On release 2.1 it wrote all 44 views listed below
in 50 seconds at 8 threads.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``handoff/``
   * - layout
     - ``hist_top.gds`` (partition and SRAM layouts merged), ``hist_lane.gds``
   * - abstracts
     - ``hist_top.lef``, ``hist_lane.lef``, with the antenna gate area of
       every signal pin (0.06 um2 on an input with no gate behind it) and,
       since release 2.1.1, no diffusion area (Release 2.1.1)
   * - timing views
     - ``hist_top_<corner>.lib`` and ``hist_lane_<corner>.lib`` for ss, tt and
       ff, func mode, each written in a session with only its corner loaded;
       arcs through the SRAMs rest on their typical-only views
   * - netlists
     - ``hist_top.v``, ``hist_lane.v`` for simulation, ``hist_top_pg.v``,
       ``hist_lane_pg.v`` with supply pins for layout and LVS
   * - parasitics
     - ``hist_top_<corner>.spef``, ``hist_lane_<corner>.spef`` for
       ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - constraints
     - ``hist_top_<mode>_<corner>.sdc`` and ``hist_lane_<mode>_<corner>.sdc``
       for func, shift and capture, resolved on the final database from
       ``constraints/``
   * - scan chains
     - ``hist_top_scan_chains.txt``, ``hist_lane_scan_chains.txt``
       (generated, with chain, clock, ports, length and flop order)
   * - BIST registers
     - ``hist_top_bist_registers.csv`` (generated from the interface
       document's register tables)
   * - figures
     - ``hist_top_integration_figures.txt`` (generated): pins of both levels
       in order with layer and centre, clock insertion delays, collar
       registers, port and partition budget slack in every mode, the test
       modes' clock crossings, clock tree and repair cells, IR drop and power
   * - spare cells
     - ``hist_top_spare_cells.txt`` (generated, see Metal-only changes)
   * - partition budgets
     - ``hist_lane_partition_budgets.txt`` (generated, both sides of every
       partition pin per lane, mode and corner, see Partition budgets)

Pins of hist_top
----------------

The 256 signal pins are on met2 (0.14 by 0.485 um, 0.92 um apart) on the
south and north edges and on met3 (0.8 by 0.3 um, 1.36 um apart) on the west
edge, with the shapes of ``hist_top.lef``. The east edge carries supply pins
only. Positions are pin centres from the die's lower-left corner, from the
figure file's table "Signal pins of hist_top", which lists every pin in
order. The floorplan script gives each interface its edge and span
(``flow/hist_top/floorplan.tcl``, section PINS), ``place_pins`` chose the
order inside each span, and the table gives it as placed.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - pins, in order
   * - south
     - x 773.95 to 794.19 (lane 0), 1,524.67 to 1,544.91 (lane 1),
       2,275.39 to 2,295.63 (lane 2), 3,026.11 to 3,046.35 (lane 3)
     - ``tsN_*`` of lane N, in the gap east of bin bank N, each group in the
       same order from west to east: ``code[11]``, ``code[12]``, ``zone[4]``,
       ``zone[2]``, ``code[2]``, ``code[7]``, ``zone[6]``, ``valid``,
       ``zone[1]``, ``code[8]``, ``zone[5]``, ``ready``, ``code[13]``,
       ``code[3]``, ``code[6]``, ``code[9]``, ``zone[0]``, ``zone[3]``,
       ``code[10]``, ``code[1]``, ``code[5]``, ``code[4]``, ``code[0]``. The
       partition's own timestamp pins have the same order.
   * - north
     - x 1,530.19 to 1,563.31
     - from west to east: ``m_axis_tdata[0]``, ``m_axis_tready``,
       ``m_axis_tvalid``, ``m_axis_tdata`` bits 24, 11, 6, 21, 1, 15, 10, 30,
       7, 3, 29, 25, ``sync_subframe``, bits 18, 14, 4, 27, 12, 13,
       ``sync_frame``, bits 16, 17, 19, 28, 20, 22, 23, 26, 5, 2, 31, 8, 9,
       ``m_axis_tlast``
   * - west, top corner
     - y 1,918.62 down to 1,895.50
     - ``apb_paddr[0]``, ``apb_paddr[1]``, ``apb_pwdata[16]`` to
       ``apb_pwdata[31]``, none of which the design reads
   * - west, above the partitions
     - y 1,091.74 down to 1,007.42
     - ``apb_paddr[10]``, ``apb_pwrite``, ``apb_pwdata`` bits 9 to 1, 15 to
       10 and 0, ``apb_pslverr``, ``apb_psel``, ``apb_pready``,
       ``apb_prdata`` bits 9 to 3, 31, 30, 2, 29 to 20, 1, 19 to 10 and 0,
       ``apb_penable``, ``apb_paddr`` bits 9 to 2, ``apb_paddr[11]``
   * - west, level with the partitions
     - y 1,006.06 down to 954.38
     - ``clk``, ``scan_in`` bits 16 to 19, ``pclk`` (976.14),
       ``scan_out`` bits 19, 18, 16, ``rst_n``, ``scan_out[17]``,
       ``presetn``, ``scan_in`` bits 15, 11, 7, 3, ``scan_en``,
       ``test_mode``, ``scan_out`` bits 3, 15, 7, 11
   * -
     - y 878.22 down to 864.62
     - ``scan_in`` bits 10, 2, 14, 6, ``scan_out`` bits 2, 14, 6, 10
   * -
     - y 789.82 down to 780.30
     - ``scan_out`` bits 9, 5, 1, 13, ``scan_in`` bits 9, 1, 5, 13
   * -
     - y 698.70 down to 689.18
     - ``scan_out`` bits 8, 4, 12, 0, ``scan_in`` bits 12, 8, 4, 0

The partition chains' pins are grouped by chain number inside the lanes, each
group level with that chain's ports on the partitions' west edge.

Pins of hist_lane
-----------------

The partition is only seen inside ``hist_top``, but its abstract
(``build/hist_lane/hist_lane.lef``, 720 by 361.76 um) sets the channels
around it. It obstructs li1 to met4 over its whole area, so only met5 crosses
it. Signal pins are on met2 (0.14 by 0.485 or 0.49 um) on the south and
north edges and on met3 (0.8 by 0.3 um) on the west edge. Positions are from
the partition's lower-left corner, from the figure file's table "Signal pins
of hist_lane".

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - pins, west to east or south to north
   * - south
     - x 108.33 to 149.73
     - ``bin_wr_addr``, ``bin_wr_mask``, ``bin_wr_en`` and ``bin_wr_data``,
       towards the bin bank's port 0
   * -
     - x 162.15 to 549.01
     - ``bin_rd_data[0]`` to ``bin_rd_data[31]``, each over its bin bank
       ``dout1`` pin
   * -
     - x 611.11 to 617.09
     - ``bin_rd_addr[1]``, ``bin_rd_addr[0]``
   * -
     - x 625.37 to 645.61
     - ``ts_*``, in the order of the top's timestamp pins
   * -
     - x 677.35
     - ``clk``
   * -
     - x 682.41 to 688.85
     - ``bin_rd_addr`` bits 8, 5, 3, ``bin_rd_en``, bits 4, 6, 7, 2
   * - north
     - x 77.97 to 114.77
     - ``st_wr_addr``, ``st_wr_data`` and ``st_wr_en``
   * -
     - x 212.29 to 254.61
     - ``cfg_*``
   * -
     - x 261.05 to 454.71
     - ``st_rd_data[0]`` to ``st_rd_data[31]``, each under its state memory
       ``dout1`` pin
   * -
     - x 517.27 and 605.13 to 611.57
     - ``st_rd_addr[0]``, then ``st_rd_addr`` bits 2 to 7, ``st_rd_en``,
       ``st_rd_addr[1]``
   * -
     - x 645.61 to 694.37
     - ``ctl_init``, ``ctl_load``, ``ctl_load_zone`` bits 0 to 6,
       ``ctl_readout``, ``ctl_rebase``, ``ctl_subframe`` bits 0 to 2,
       ``ro_data`` bits 0, 10 to 19, 1, 20 to 29, 2, 30, 31 and 3 to 9,
       ``ro_last``, ``ro_ready``, ``ro_valid``, ``sts_init_busy``,
       ``sts_readout_busy``, ``sts_rebase_busy``, ``sts_ro_paused``,
       ``ctl_hold``
   * - west
     - y 48.62 to 321.98
     - ``scan_in[0]``, ``scan_out[0]`` (48.62, 49.98), ``scan_in[1]``,
       ``scan_out[1]`` (139.74, 141.10), ``scan_en``, ``rst_n``,
       ``test_mode`` (180.54 to 184.62), ``scan_out[2]``, ``scan_in[2]``
       (221.34, 230.86), ``scan_out[3]``, ``scan_in[3]`` (311.10, 321.98)
   * - south to north
     - full height
     - ``VDD`` and ``VSS``: 26 met4 straps each, 1.6 um wide every 27.14 um,
       from x 31.86 um (``VDD``) and 18.29 um (``VSS``)

Within a group the figure file gives the order of the bits that the table
does not list one by one. The supply straps are those of
``flow/hist_lane/pdn.tcl``, as ``hist_lane.lef`` gives them.

Supplies
--------

The block has one supply pair, ``VDD`` at 1.8 V and ``VSS``. Inside it, met1
rails, met4 straps (1.6 um every 27.14 um) in the top's own areas and met5
straps (1.6 um every 27.2 um) across the whole block are joined by macro grids
to the SRAMs' met4 ``vccd1`` and ``vssd1`` pins and to the partitions' met4
straps. The block pins are the ends of the met5 straps on the west and east
die edges (``flow/hist_top/pdn.tcl``, section FEED POINTS):

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - feed points
     - strap centres
   * - ``VDD``
     - met5
     - 140 strap ends, 70 on each of the west and east edges, each pin 5 by
       1.6 um
     - y = 32.64 + 27.2 k um, k = 0 to 69
   * - ``VSS``
     - met5
     - 142 strap ends, 71 on each edge
     - y = 19.04 + 27.2 k um, k = 0 to 70

The top's sign-off feeds each net at exactly these pins as ideal sources, as
the chip grid will (the ``ir`` check feeds a net over its block pins on their
highest layer). A chip grid must reach every strap end on both edges. One
that feeds fewer ends changes the drop, which must then be computed again.

The specification shares the 3% limit per rail out as 1% inside a partition
and 2% at the top. Each level's static drop is judged by the ``ir`` check of
its whole sign-off run, at tt and the power of the bench's workload. The
figure file's table "Static IR drop and power of each level" takes the worst
rows of ``build/signoff/<level>/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``
and the power figures of ``build/signoff/<level>/report.json``.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
     - power
   * - ``hist_lane``, fed over its met4 pin shapes
     - 1% (18 mV)
     - 0.09 mV (0.005%)
     - 0.09 mV (0.005%)
     - 6.02 mW
   * - ``hist_top``, each partition and SRAM as a load on its pins
     - 2% (36 mV)
     - 8.31 mV (0.462%)
     - 7.68 mV (0.427%)
     - 127.41 mW, 116.32 mW of it in the SRAMs (an estimate)

The top's worst drop is at ``u_bin_collar1``'s SRAM on both nets. The drops
of the two levels add at a partition register: the top's drop at the
partition's straps (table "Top's drop at each partition's supply pins",
worst 2.66 mV on ``VDD`` at ``u_lane1``) plus the partition's own worst
drop (0.09 mV), 2.75 mV or 0.15% of the rail against its 3%.

Clocks
------

Both clock pins are on the west edge, level with the partitions. The top's
``clk`` tree is built in parts at the clock tree stage
(``flow/hist_top/cts.tcl``), the partition pins are balanced once more on
global-route parasitics (``flow/hist_top/balance.tcl``), and the repair round
on extracted parasitics (``flow/hist_top/eco.tcl``) can add buffers behind
slow leaves. The final database holds:

- a spine along the state read band, with a ``clkbuf_16`` root beside the
  pin and three ``clkinv_16`` stages eastwards (``clk_spine_*``);
- region taps on a grid of columns and the four bands of the macro stack,
  for registers and for the clock gates. Each tap has a feeder on the spine
  and a buffer at the region's centre, below which the tree builder made the
  region's own tree;
- a partition chain from its own ``clkbuf_16`` root at the pin, with a
  feeder below each partition's ``clk`` pin. The clock tree stage drives each
  partition's pin early by the partition's insertion delay (the
  ``max_clock_tree_path`` of its view), and the balance stage puts delay
  cells (``clk_lane_delay_*``) ahead of the feeders on global-route
  parasitics until the partition's registers see the clock 0.28 ns after the
  mean of the top's registers (``build/hist_top/reports/balance.rpt``). On the
  final extraction of release 1.1, balanced to the mean itself, they saw it
  0.28 ns early, which every partition input paid for;
- a ``clkbuf_8`` for each SRAM clock pin, beside the driver of the nearest
  leaf net of ungated flops;
- ``clkbuf_8`` cells (``clock_split_*``) that split leaf nets with too much
  slew or too wide a spread of sinks, and clock gates (``sdlclkp_4``) moved
  to the centre of their registers;
- delay cells of the clock tree stage (``clk_delay_*``) that balance the
  branches, sit on early leaf nets, or delay the ``pclk`` tree to the mean
  ``clk`` arrival at ss. The last ones are needed because the test modes time
  the bridge crossings as ordinary paths between the two clocks;
- from the repair round, for a leaf net whose far loads see too much slew on
  extracted parasitics, a ``clkbuf_4`` (``clk_far_leaf*``) at the centre of
  those loads, fed by a ``clkbuf_8`` (``clk_far_feed*``) beside the leaf
  driver, so the far registers keep their depth in the tree. Release 2.1's
  final database has one of each.

The figure file's table "Clock tree, delay, repair, diode and spare cells
of hist_top" counts them:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - spine (``clk_spine_*``)
     - 1 ``clkbuf_16``, 3 ``clkinv_16``
   * - leaf splits (``clock_split_*``)
     - 68 ``clkbuf_8``
   * - delay cells of the clock tree stage (``clk_delay_*``)
     - 171: 61 ``clkdlybuf4s50_2``, 19 ``clkdlybuf4s25_2``, 11
       ``clkdlybuf4s18_2``, 80 ``clkbuf_2``
   * - partition delay cells of the balance stage (``clk_lane_delay_*``)
     - 5: 2 ``clkdlybuf4s25_2``, 2 ``clkdlybuf4s18_2``, 1 ``clkbuf_2``
   * - far-leaf feeders and leaves of the repair round
     - 1 ``clkbuf_8`` feeder, 1 ``clkbuf_4`` leaf
   * - other cells of clock buffer and inverter masters (the tree
       builder's, and logic and repair cells that use these masters)
     - 241 ``clkbuf_16``, 116 ``clkbuf_8``, 1 ``clkbuf_4``, 66 ``clkbuf_2``,
       4 ``clkinv_16``, 19 ``clkinv_8``, 4 ``clkinv_4``, 8 ``clkinv_1``

Clock nets route on met3 to met5 without non-default rules.

The figure file's table "Clock insertion delay" gives the rise arrival at
every register clock pin, in the functional mode with the derates removed,
one corner a session. A partition's registers are its ``clk`` pin's arrival
at the top plus the arrivals inside the partition from its own ``clk`` port
(its own session at the same corner). Times are in ns from the clock pin.

.. list-table::
   :header-rows: 1

   * - point
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, 1,254 top register pins (earliest, mean, latest)
     - 4.494, 4.836, 5.613
     - 2.498, 2.691, 3.131
     - 1.659, 1.776, 2.048
   * - ``clk``, 16 SRAM clock pins (earliest, mean, latest)
     - 4.769, 5.213, 5.680
     - 2.647, 2.925, 3.197
     - 1.755, 1.938, 2.128
   * - ``clk``, pins of ``u_lane0`` to ``u_lane3``
     - 2.465, 2.420, 2.293, 2.384
     - 1.384, 1.383, 1.336, 1.368
     - 0.917, 0.918, 0.898, 0.917
   * - ``clk``, partition registers (earliest, latest over the four)
     - 4.892, 5.480
     - 2.770, 3.044
     - 1.841, 2.010
   * - ``clk``, mean of each partition's registers
     - 5.275, 5.229, 5.102, 5.194
     - 2.937, 2.936, 2.889, 2.921
     - 1.939, 1.940, 1.919, 1.939
   * - ``pclk``, 69 register pins (earliest, mean, latest)
     - 4.373, 4.413, 4.482
     - 2.443, 2.456, 2.479
     - 1.632, 1.639, 1.649

The SDC's 5% derate moves these by 5% either way. At ss, 13 top register
pins lie more than 0.5 ns from the mean (table "Top registers more than
0.5 ns from the mean arrival of their clock"), all of them late: 3 in
``u_bin_collar0``, up to 0.505 ns late, 4 in ``u_bin_collar1``, up to
0.633 ns late, and 6 in ``u_bin_collar2``, up to 0.777 ns late. At tt and
ff no pin is that far from the mean. The table "Collar registers against
the mean arrival of the top's clk registers" puts the mean of each collar's
BIST capture registers ``dout0_q`` between 0.060 ns before and 0.236 ns
after the top's mean at ss, and the latest of them 0.468 ns after it
(``u_bin_collar2``).

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. To use the budgets as given, the chip
clocks its own registers on these paths that much after the block's clock
pin (4.836 ns for ``clk`` and 4.413 ns for ``pclk`` at ss, 2.691 and
2.456 ns at tt, 1.776 and 1.639 ns at ff), or it adds the difference to the
budgets.

Cells added after routing
-------------------------

The repair round (``flow/hist_top/eco.tcl`` and ``eco_route.tcl``) works on
the routed top with extracted parasitics at ss and ff, and its cells are
part of the final netlist. A change to the block at chip level must keep
them, since each answers a figure that the placement estimate missed. The
counts are from the figure file's table of clock tree and repair cells.

.. list-table::
   :header-rows: 1

   * - cells
     - names
     - count
     - reason
   * - ``clkbuf_8`` and ``clkbuf_4`` on far clock loads
     - ``clk_far_feed*``, ``clk_far_leaf*``
     - 1 and 1
     - clock pin slew (see Clocks)
   * - ``dlygate4sd3_1`` on data and scan inputs of the registers behind a
       new far leaf
     - ``far_leaf_hold*``
     - 3
     - The new clock stage makes those registers later, and its routed wire
       is undercounted by the estimate that repair uses. Each pin with less
       than 0.25 ns of estimated hold slack and 1.5 ns of setup to spare gets
       one.
   * - ``buf_8`` beside the driver of a long net into a partition pin, and
       repeaters on it, some of them resized by the later setup repair
     - ``long_net_driver*``, ``long_net_repeater*``
     - 81 (39 ``buf_8``, 30 ``buf_12``, 12 ``buf_16``), and 34 repeaters
       (4 ``buf_8``, 30 ``buf_12``)
     - partition input slew (see Partition budgets)
   * - none: a global-route buffer beside a partition input pin
       (``lane_pin*``) that drove only a long net driver is taken out by the
       last setup repair (``flow/hist_top/eco_timing.tcl``)
     - ``lane_pin*``
     - 23 taken out
     - the pin's top side short of the setup margin, with 0.2 ns of hold to
       spare at ff
   * - ``buf_2`` beside an SRAM or partition input pin
     - ``eco_diode_buffer_*``, ``eco_route<n>_diode_buffer_*``
     - 2
     - antenna rule on a pin whose long met4 wire diodes could not protect
   * - ``diode_2``
     - ``ANTENNA_*``, ``eco_diode_*``, ``eco_route<n>_diode_*``
     - 2,629 in all, from global route, the repair round and its antenna
       rounds (the 32 open diodes of the spare islands are not counted)
     - antenna rule

The antenna nets after each detailed route of the repair round and its
antenna rounds are in ``build/hist_top/reports/eco_route_round<n>.rpt`` and
``eco_antenna_round<n>.rpt``, with the count of each round in
``eco_route_antenna_summary.txt`` and ``eco_antenna_summary.txt`` (run record
"Release 2.1").

Port budgets of hist_top
------------------------

The outside delays are the specification's, from the top's limits and
``constraints/hist_top/common.sdc``. What is left inside is the period less
the setup uncertainty and the outside delay, before the capture register's
setup and the 5% derate. Every input is driven by a ``buf_4`` and every
output loaded with 10 fF, and every ``-min`` delay is 0.0 ns. The slack is
the worst of the group at ss (setup) and ff (hold), with the derates, from
the figure file's table "Port budgets of hist_top". The shift and capture
modes gave the same worst slack in every group, so one column pair serves
both.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (func)
     - inside (func)
     - func setup
     - func hold
     - test modes setup
     - test modes hold
   * - ``tsN_valid``, ``tsN_zone``, ``tsN_code`` in
     - ``clk``
     - 8.7 ns
     - 4.233 ns
     - +0.449 (``ts2_code[8]``)
     - +0.360
     - +19.716
     - +0.360
   * - ``tsN_ready`` out
     - ``clk``
     - 8.7 ns
     - 4.233 ns
     - +1.823
     - +0.576
     - +21.090
     - +0.576
   * - ``m_axis_tready`` in
     - ``clk``
     - 5.3 ns
     - 7.633 ns
     - +3.085
     - +0.262
     - +18.952
     - +0.262
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` out
     - ``clk``
     - 5.3 ns
     - 7.633 ns
     - +5.002
     - +0.463
     - +20.869
     - +0.463
   * - ``sync_subframe``, ``sync_frame`` in
     - ``clk``
     - 6.7 ns
     - 6.233 ns
     - +2.778
     - +0.245
     - +20.045
     - +0.245
   * - ``apb_*`` in
     - ``pclk``
     - 18.0 ns
     - 20.8 ns
     - +16.706
     - +0.053 (``apb_psel``)
     - +19.406
     - +0.053
   * - ``apb_*`` out
     - ``pclk``
     - 18.0 ns
     - 20.8 ns
     - +18.411
     - +0.245
     - +21.963
     - +0.245
   * - ``scan_in`` in, bits 18 to 0 on ``clk``, bit 19 on ``pclk``
     - ``clk``, ``pclk``
     - 3.3 ns, 20.0 ns
     - 9.633 ns, 18.8 ns
     - +5.041
     - +0.152
     - +18.908
     - +0.152
   * - ``scan_out`` out
     - ``clk``, ``pclk``
     - 3.3 ns, 20.0 ns
     - 9.633 ns, 18.8 ns
     - +3.851 (``scan_out[14]``)
     - +0.243
     - +17.718
     - +0.243
   * - ``rst_n``, ``presetn`` in
     - ``clk``, ``pclk``
     - bounded, see Constraints
     - 13.333 ns
     - +6.143
     - not checked (false path)
     - +13.920
     - +0.140 (``presetn``)

In the test modes every port has 25 ns outside against the 50 ns clocks.
The scan ports carry nothing in the functional mode. The project gives the
``clk`` scan ports a quarter of the period each way there and the ``pclk``
ones half. Half a period on the ``clk`` ports, as in release 1.1, failed on
``scan_out[14]`` after routing a 2.0 candidate, because the last flop of a
``u_lane3`` chain reaches that port across the die and the partitions are
now clocked 0.28 ns after the top.

Partition budgets
-----------------

Each partition pin has a budget on both sides, derived in "Histogram engine:
specification", section "Partition budgets", from the measured layouts of
release 1.1 and of a routed 2.0 top. The outside delay (``-max``) is what the top may spend between its
register and the partition pin (or from the pin to its register), 5% derate
included, and the partition keeps the rest of the period after the 0.40 ns
setup uncertainty. The ``-min`` delay is the earliest that the top's data may
reach an input, or how long after the clock the partition holds an output.
Both count from the mean clock arrival at the partition's registers. Each
side must keep 0.05 ns of setup at ss and 0.02 ns of hold at ff. The table
gives the budgets of the partition's SDC from release 2.0 on. The hand-off of
release 1.1 carries that release's own budgets in its SDC views.

.. list-table::
   :header-rows: 1

   * - partition pins
     - ``-max`` (top side)
     - ``-min``
     - partition side at ss
   * - ``ts_valid``, ``ts_zone``, ``ts_code`` in
     - 10.05 ns
     - -0.11 ns
     - 2.883 ns
   * - ``ts_ready`` out
     - 10.05 ns
     - 0.0 ns
     - 2.883 ns
   * - ``st_rd_data`` in
     - 1.80 ns
     - -0.08 ns
     - 11.133 ns
   * - ``bin_rd_data`` in
     - 2.6 ns
     - -0.08 ns
     - 10.333 ns
   * - ``st_rd_en``, ``bin_rd_en`` out
     - 2.84 ns
     - -0.30 ns
     - 10.093 ns
   * - ``st_rd_addr``, ``bin_rd_addr`` out
     - 2.8 ns
     - -0.26 ns
     - 10.133 ns
   * - ``st_wr_*``, ``bin_wr_*`` out
     - 3.5 ns
     - -0.22 ns
     - 9.433 ns
   * - ``rst_n`` in
     - 5.2 ns
     - 0.0 ns
     - 7.733 ns
   * - ``ctl_*``, ``cfg_enable``, ``cfg_init_origin``, ``cfg_ambient_shift`` in
     - 5.2 ns
     - -0.05 ns
     - 7.733 ns
   * - ``cfg_scale``, ``cfg_rebase_min`` in
     - 4.5 ns
     - -0.05 ns
     - 8.433 ns
   * - ``sts_*`` out
     - 10.6 ns
     - -0.03 ns
     - 2.333 ns
   * - ``ro_ready`` in
     - 5.2 ns
     - 0.0 ns
     - 7.733 ns
   * - ``ro_valid`` out
     - 6.8 ns
     - 0.0 ns
     - 6.133 ns
   * - ``ro_data``, ``ro_last`` out
     - 5.27 ns
     - -0.03 ns
     - 7.663 ns
   * - ``scan_in`` in, ``scan_out`` out
     - 4.5 ns, kept only to constrain the ports (no budget)
     - -0.14 ns (``scan_in``)
     -

In the shift and capture modes the timestamp pins get 26.5 ns outside (the
tester's 25 ns and the top's 1.5 ns), ``scan_in`` and ``scan_out`` 29.5 ns
(25 ns and the top's 4.5 ns), and ``rst_n`` 31.5 ns (25 ns and the top's
6.5 ns), because the top's reset synchronizer passes its pin straight through
in test mode. The other pins
keep their functional budgets. The scan pins' whole paths are timed across
both levels in those modes by flat timing. The SDC loads each output with the
largest load that the top hangs on its group (25 to 340 fF) and drives each
input from a ``buf_4``; the budget check times each pin with its real slew
and load instead.

``make partition-budgets`` measures both sides of every pin per lane and per
edge on the final databases and fails when either side of any pin keeps less
than its margin. Its per-pin table is the hand-off view
``hist_lane_partition_budgets.txt`` (top side, partition side, their sum, the
flat slack through the pin, the real slew and load), and its class summary is
part of the figure file. The rows that end at an SRAM pin rest on the typical
SRAM view and are estimates.

The check passed on release 2.1 (run record "Release 2.1"). Both sides of
every pin of every lane keep their margin in all three modes. That is
14,416 pin sides of the per-pin table, which the check takes without the
scan pins' functional rows, since those carry no budget. The least top side
at ss setup is +0.057 ns (``u_lane2/ts_zone[5]``) and the least partition
side +0.143 ns (``u_lane1/ts_code[8]``). At ff hold they are +0.073 ns
(``u_lane2/bin_wr_mask[1]``) and +0.076 ns (``u_lane0/ctl_readout``).
Release 1.1's layout, with its own budgets, missed on 868 pin sides in the
functional mode.

Flat timing checks both sides together. The table gives the worst of the
four lanes in the functional mode, from ``scripts/flat_timing.sh`` (the
script of ``make flat-timing``), which release 2.1's ``make signoff`` ran on
the final netlists and extracted SPEF of both levels
(``build/flat_timing/setup.txt`` and ``hold.txt``).

.. list-table::
   :header-rows: 1

   * - paths
     - setup at ss
     - hold at ff
   * - timestamp pins to the partition's registers
     - +0.421 ns (``ts2_code[8]``)
     - +0.312 ns
   * - partition's ready register to ``tsN_ready``
     - +2.161 ns
     - +0.492 ns
   * - state read register to the bin bank's ``csb1`` (one-cycle bin-address
       path, estimate)
     - +2.620 ns
     - +1.277 ns
   * - bin read register to the bin bank's port 0 (read-modify-write,
       estimate)
     - +3.349 ns
     - +0.938 ns
   * - every path through a partition pin
     - +0.421 ns (``ts2_code[8]`` to ``u_lane2/u_ingress.head_code[8]``)
     - +0.200 ns (``scan_in[3]`` to the scan input of
       ``u_lane0/u_readout/peak_onehot[4]``)

The same run, with the partition's netlist and SPEF and the derates, puts
the partition registers at 4.664 to 5.281 ns late at ss, against a mean of
5.078 ns for the top's registers. In the shift and capture modes it times
every partition scan pin across both levels
(``build/flat_timing/flat_timing.rpt``). The least slack among them is
+18.131 ns of setup at ss (``u_lane3/scan_out[2]``) and +0.200 ns of hold
at ff (``u_lane0/scan_in[3]``).

Constraints
-----------

Each level has one SDC per mode, which sets the mode and periods and sources
the level's ``common.sdc``. The port delays are set against the mean register
clock arrival by ``at_mean_arrival``, a procedure of the installed
``signoff`` command that the SDC sources. Outside this project that procedure
must be present, or the delays must be given a reference of their own.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``test_mode``, ``scan_en``
     - ports
   * - ``func``
     - ``clk`` 13.333 ns, ``pclk`` 40 ns, setup uncertainty 0.40 and 1.20 ns
     - 0, 0
     - as in the budget tables above
   * - ``shift``
     - ``clk`` and ``pclk`` 50 ns, setup uncertainty 1.50 ns
     - 1, 1
     - every port 25 ns in and out (the partition as given above). ``rst_n``
       and the ``clk`` ports count against ``clk``, ``presetn``, ``apb_*`` and
       ``scan_*[19]`` against ``pclk``
   * - ``capture``
     - as in ``shift``
     - 1, 0
     - as in ``shift``

In every mode the hold uncertainty is 0.05 ns, cells and nets carry a 5%
early and late derate and the SRAMs 10%, because they have a typical view
only. The top's maximum transition is 1.5 ns. The SRAM views limit address and
mask slew to 0.04 ns, which no cell can drive over a channel, so the top's
sign-off configuration holds those pins to the 1.5 ns instead. The flow holds
every SRAM input to 0.5 ns at ss through its run-time copies of the views,
and ``make targets`` measures it. Clocks are propagated once the tree is
built.

The exceptions, each with the reason that its SDC gives (``constraints/`` at
the tag ``v2.1``, unchanged since release 2.0):

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - reason
   * - every mode, both levels
     - ``set_case_analysis`` on ``test_mode`` and ``scan_en`` as in the mode
       table
     - The scan muxes and the reset bypass are timed only in the mode that
       uses them.
   * - ``func``
     - ``set_max_delay -ignore_clock_latency 13.333`` and ``set_false_path
       -hold`` from ``rst_n`` and ``presetn``
     - Both resets are asserted asynchronously and released through
       ``reset_sync``. Each is referred to its own clock only to keep it
       constrained, and the bound replaces the cycle check. Hold is not
       checked on the assertion, because ``reset_sync`` times the release.
   * - ``func``
     - ``set_max_delay -ignore_clock_latency`` of 26.7 ns from ``pclk`` to
       ``clk`` and 80.0 ns from ``clk`` to ``pclk``, ``set_false_path -hold``
       both ways
     - The bridge passes held registers by a four-phase handshake through
       two-flop synchronizers. The holding registers are stable for more
       than two ``clk`` cycles before the ``clk`` side uses them, and the
       response registers for two ``pclk`` cycles. The same bounds cover
       ``clk_rst_n`` into the ``pclk`` side's reset synchronizer. Hold is not
       checked between the unrelated clocks, because the synchronizers absorb
       any arrival.
   * - ``shift``, ``capture``
     - ``set_multicycle_path -setup 2`` and ``-hold 1`` from ``rst_n`` and
       ``presetn`` to ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``
     - ``test_mode`` passes both reset pins straight to the reset of the
       bridge's ``pclk`` side, which forces ``apb_pready`` and
       ``apb_pslverr`` high and clears ``apb_prdata``, so the pins reach
       those outputs through gates alone. The test program changes a reset
       pin at least one cycle before it strobes these outputs (see Scan).

The partition's SDC has no exception besides the case analysis.

Note that the test modes time ``clk`` and ``pclk`` as one clock. The bridge
crossings are then ordinary paths between them, and the clock tree stage
delays the ``pclk`` tree to the mean ``clk`` arrival at ss for that reason.
The worst hold path of the shift and capture modes at ff runs from the
bridge's ``pclk`` holding register ``reg_wdata[4]`` to
``u_sequencer/ctl_load_zone[4]`` on ``clk``, with 0.311 ns of slack, and
the worst one the other way (``acknowledge`` to the first stage of
``u_acknowledge_sync`` in the bridge) has 0.214 ns (figure file, table
"Paths between pclk and clk in the test modes"). In test mode the chip must
therefore bring both pins from one 20 MHz source, with ``pclk`` at most
0.311 ns earlier and at most 0.214 ns later than ``clk`` at the pins.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` side of the
APB bridge. Both are active low, asserted asynchronously and released
through two-flop synchronizers (``reset_sync``), and ``rst_n`` also holds the
bridge's ``pclk`` side in reset. What each does alone is given in "Interface
of hist_top", section "Resets". The chip must keep to these rules:

- Hold each reset low for at least 160 ns, which is 4 ``pclk`` and 12 ``clk``
  cycles. The length covers a transfer in flight and a request raised just
  before ``rst_n``, so both clocks must run while a reset is held.
- The two resets may be asserted and released in either order, alone or
  together.
- Start the first APB transfer at the third rising ``pclk`` edge after the
  later reset release, or later. This is the worst case, over every phase
  of ``clk``, of the rule in "Interface of hist_top", section "First
  transfer after a release", which gives the exact edge for each release.
  That section was written after release 1.0.1, whose bridge and reset
  synchronizers are the same, so it applies to it. A transfer that starts
  earlier can complete with ``apb_pslverr`` high and no effect.
- After ``rst_n`` rises the lanes initialize their memories for 512 ``clk``
  cycles (``STATUS.INIT_BUSY`` reads 1, its reset value). Software then
  writes the configuration registers and sets ``CTRL.ENABLE``, and only then
  are timestamps accepted.

The bridge presents a transfer to the register file only from the first
``clk`` edge after ``clk_rst_n`` is released (the flop ``live``, review row
R17). Under the minimum lengths no request can reach the ``clk`` side in the
cycle between, so the chip sees no difference.

With ``test_mode`` at 1 both synchronizers pass their reset pin straight
through (``rtl/lib/reset_sync.sv``), so the tester drives the flops' resets
directly.

Memory BIST
-----------

All eight SRAMs are tested together by March C- over APB. A run takes
10,264 ``clk`` cycles (137 us at 75 MHz): 16 to drain the lanes, 10,240 for
two passes of ten operations over 512 addresses, and 8 to flush the
pipeline. The first pass reads and writes on port 0, the second writes on
port 0 and reads on port 1. The state memories ignore the upper 256
addresses, so all eight macros run in step. The lanes then initialize again for
512 cycles, which ``BIST_CYCLES`` does not count.

To run it:

#. Read out or discard the frame, since a run destroys every count.
#. Make sure the sequencer is idle (no rebase, readout, held frame end,
   initialization or zone load). Otherwise the start is refused with
   ``apb_pslverr`` and has no effect. A start that reaches the ``clk``
   domain in the cycle of a sync pulse is refused too, because the pulse
   wins (review row R18), so software should write it between sync pulses
   and retry on ``apb_pslverr``.
#. Write 1 to ``BIST_CTRL.START``. Every lane holds ``tsN_ready`` low, and
   sync pulses are counted as overruns until the lanes have initialized
   again.
#. Poll ``BIST_STATUS`` until ``DONE`` is 1 and ``BUSY`` is 0, then wait for
   ``STATUS.INIT_BUSY`` to fall.
#. Read ``BIST_STATUS.FAIL`` and, for each failing macro, its
   ``BIST_FAIL_ADDR`` word. ``BIST_CYCLES`` gives the length of the run.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
   * - 0x040
     - ``BIST_CTRL``
     - 0 ``START`` (write 1, reads 0)
   * - 0x044
     - ``BIST_STATUS``
     - 7:0 ``FAIL``, one bit per macro, 8 ``DONE``, 9 ``BUSY``
   * - 0x048
     - ``BIST_CYCLES``
     - 15:0 cycles of the last run, from the start to ``DONE``
   * - 0x080 + 4m
     - ``BIST_FAIL_ADDR[m]``
     - 8:0 first failing address, 16 port of that failure (0 or 1), 31
       macro m failed
   * - 0x018
     - ``STATUS``
     - 0 ``INIT_BUSY``, 4 ``BIST_BUSY``

Macros 0 to 3 are the bin banks of lanes 0 to 3 (``u_bin_collar<m>``, 512
words) and macros 4 to 7 their state memories (``u_state_collar<m-4>``, 256
words, so bit 8 of their failing address is 0). The port is that of the
read that first saw a wrong word. A new run clears the results, and
``rst_n`` clears them too. Each collar takes its sequencing, compare and
result registers from one module, ``sram_collar_test`` (instance
``u_test``), so in the netlist they are ``u_bin_collar<n>/u_test.*`` and
``u_state_collar<n>/u_test.*``.

The bench's ``test=bist`` run reads ``BIST_CYCLES`` as 10,264 in release
2.1's whole run (``bench_bist_cycles`` in ``build/signoff/hist_top/report.json``,
against the specification's 12,000). On the final netlists of release 2.1
``make collar-check`` passes all 960 SRAM pins, with at most one
2:1 mux on each functional input and nothing but wire and antenna diodes
between ``dout1`` and the read register. ``make bist-netlist`` runs BIST
on the same netlists, where ``BIST_CYCLES`` reads 10,264 in all three of its
runs. Without faults every macro passes, and with one stuck-at read fault
per macro on port 0, then on port 1, every macro reports exactly the word
and port of its fault in ``BIST_FAIL_ADDR`` (for example ``0x800001ff`` for
word 511 of bin bank 1 on port 0, ``0x80010040`` for word 64 of state
memory 2 on port 1).

Scan
----

The design has full scan with clock gating. In the ``shift`` and
``capture`` modes ``test_mode`` is 1 and both clocks run at 20 MHz from one
source (see Constraints). ``scan_en`` is 1 to shift and 0 to capture, and it
is also the test enable of every clock gate. ``test_mode`` is static and 0 in
functional operation. The partitions take ``test_mode`` at their pins but
read nothing from it, since their reset comes already synchronized from the
top.

The chains are listed flop by flop in ``build/hist_top/scan_chains.txt``
(generated by ``flow/hist_top/scan.tcl``, with the partition chains by their
ports) and ``build/hist_lane/scan_chains.txt`` (generated by
``flow/hist_lane/scan.tcl``). The top's ``clk`` flops are cut into three
horizontal slices of equal count, one chain each. No chain mixes clocks or
ends on a synchronizer's first stage, and none inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in``, ``scan_out`` bits
     - clock
     - flops
     - where
   * - 0, 4, 8, 12
     - 4n for lane n
     - ``clk``
     - 461 each
     - chain 0 of ``u_lane<n>``
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - 4n + k for lane n, k = 1 to 3
     - ``clk``
     - 462 each
     - chain k of ``u_lane<n>``
   * - 16
     - 16
     - ``clk``
     - 418
     - top, south slice (the four bin collars)
   * - 17
     - 17
     - ``clk``
     - 419
     - top, middle slice (sequencer, register file, state collars' read
       registers, BIST controller, the bridge's ``clk`` side, the four
       ``lane_start`` blocks, part of the bin collars and merger)
   * - 18
     - 18
     - ``clk``
     - 417
     - top, north slice (state collars, merger, rest of the sequencer and
       BIST controller)
   * - 19
     - 19
     - ``pclk``
     - 69
     - APB bridge, ``pclk`` side

That is 8,711 flops on 20 chains (7,388 in the partitions and 1,323 at the
top), the longest 462 against the specification's 1,100, as release 2.1's
hand-off chain list (``hist_top_scan_chains.txt``) gives them. Release 2.1's
``make signoff`` ran the scan shift simulation
(``scripts/scan_shift.sh``, the script of ``make scan-shift``) on the final
netlists of both levels. It shifts a single one through every chain and sees
it at ``scan_out`` after exactly the listed length on all 20, and the six
strobes of the reset pin rule below come out as expected.

The test program must keep to these rules:

- Both reset pins stay high while shifting, because in test mode they reach
  the flops' resets directly.
- A reset pin changes at least one ``pclk`` cycle before the program strobes
  ``apb_pready``, ``apb_pslverr`` or ``apb_prdata``, because those paths are
  timed over two cycles. While either pin is low ``apb_pready`` and
  ``apb_pslverr`` are 1 and ``apb_prdata`` is zero ("Interface of
  hist_top", section "Scan"). The scan shift bench holds its own tester to
  this rule with a checker that fails on an early strobe.
- The SRAM outputs are not bypassed, so in capture the collar read registers
  take the macros' outputs. A pattern generator that does not model the
  macros must treat those registers as unknown after capture.

Metal-only changes
------------------

From release 1.1 on, a release keeps its base layers for changes of
contacts and metal alone. Release 1.0.1 has neither spares nor ``REVISION``.

Spare islands. Every island is a row of ten cells named
``spare_<island>_<kind>``: a scan flop (``sdfrtp_1``), ``mux2_1``,
``a21oi_1``, ``nand2_1``, ``nor2_1``, ``inv_2``, ``buf_2``, a tie cell
(``conb_1``) and two antenna diodes (``diode_2``). Every input of the island
is on the tie cell's ``LO`` output, the flop's reset among them, so the flop
holds 0; its clock is tied too, so it is on no clock tree and on no scan
chain. Every output and both diodes are open. The top has 16 islands, one
beside each collar and each ``lane_start``, and beside the register file,
sequencer, merger and BIST controller. The partition has eight, spread over
its units, and each of the four instances carries them. All spare cells but
the flops are do-not-touch in the flow, so no repair step uses them.

``make handoff`` writes ``hist_top_spare_cells.txt`` with
``scripts/write_spare_list.tcl``: one line for each spare cell of both
levels (level, instance, cell, island, x and y of its origin in um in that
level's own frame) and one for each ``REVISION`` bit cell. The last column
of a ``REVISION`` line names the output that drives the bit (``HI`` reads 1,
``LO`` reads 0), and the header gives the value that the register reads from
these cells. The list fails when an island lacks a kind or a spare breaks
the spare rule (every input on its island's tie cell, no load on any output,
the diodes' pins open). ``make targets`` also fails on a spare flop whose
clock pin is on a clock net.

A metal-only change lists the cells that it edits in ``spares_used.txt``
beside the changed top's final database. Lines that begin with ``#`` are
comments, and every other line names one edited cell by level, instance and
kind. The kind is the spare kind that ends the instance's name (``mux``,
``flop`` and so on), or ``revision`` for a ``REVISION`` bit cell. The
hand-off passes the file to the spare list, which leaves the listed spares
out and marks a listed ``REVISION`` cell with ``*`` after its output. A used
spare that is not listed still fails the spare rule. The list also fails
when a listed cell is not in its level's database, or when a listed spare
still passes the spare rule. ``make targets`` reads the same file and judges
a listed flop as a functional flop, which must be a scan flop on exactly one
chain, while every unused spare flop keeps the spare rule. Release 2.1 is a
new layout and has no such file.

A metal-only change uses the spares as follows:

- It takes the gates of the island nearest the logic it changes, cuts the
  island's tie from the inputs it uses and wires them in metal. The flop
  needs its clock, scan and reset pins connected as well; once it holds
  state it belongs on a scan chain, and the scan chain files of the
  hand-off change with it. Its clock pin adds a sink to the clock tree, so
  a change that must keep the clock tree as it is cannot use it.
- A change that keeps via3, met4, via4 and met5 as they are reaches only
  nets that run on met1 to met3 near the island. A control signal that fans
  out across the block, such as ``CTRL.ENABLE`` to the four partitions,
  reaches met4 or met5 on its way, so a repair of such a net needs those
  layers or a new layout.
- If the rerouted nets break an antenna ratio, the island's open diodes are
  connected to them, so no new diffusion is needed.
- ``REVISION`` (0x02C) reads 0x21 in release 2.1 (0x20 in release 2.0, 0x11
  in release 1.1).
  Each bit is driven by its own ``conb_1``,
  ``u_reg_file/u_revision_bit<n>.u_cell``, placed and do-not-touch. A bit is
  flipped by moving its net from the cell's ``HI`` output to ``LO`` or back,
  which needs contacts and metal only. A change sets the minor field to its
  own number.
- The change is judged by ``signoff``'s ``[frozen]`` check with
  ``base_layers`` kept, started from the handed-off final database of the
  release that it changes. That check compares the cells and places of both
  databases. A rebuild of a top from its commit repeats the handed-off layout
  only on the machine that built it, so the change must start from the
  database of the hand-off, not from a rebuild.

What was not checked
--------------------

These rest on an estimate or were not checked in release 2.1:

- SRAM timing comes from the typical view alone with a 10% derate, so every
  path that starts or ends at an SRAM pin is an estimate, at every corner.
  The SRAM input pins are also driven beyond the 0.04 ns input slew of their
  view (up to 0.322 ns at ss, on ``u_state_collar3/u_ram/u_macro/din0[16]``,
  by ``make targets`` on the extracted final database), though not beyond
  the 0.5 ns to which the flow holds them.
- At the top the partitions are timed by their Liberty views. Only the
  project's flat timing times both levels together, in the functional, shift
  and capture modes (setup at ss, hold at ff).
- Every partition pin meets its budget on both sides in release 2.1, but
  with little to spare. The least top side is +0.057 ns
  (``u_lane2/ts_zone[5]``) against the 0.05 ns margin.
- DRC and LVS of the top treat the partitions and the SRAMs as black boxes.
  Each partition is held to DRC and LVS by its own sign-off run, and the
  SRAM layouts are the kit's and are not checked. DRC density is not checked
  at either level, since neither sign-off configuration asks for the kit's
  density rules.
- Power and IR drop are estimates. The SRAM power is the typical Liberty's
  plus the specification's 10 and 6 mW per macro, the activity comes from a
  simulation without cell delays, so glitch power is left out, and the drop
  is static only.
- Equivalence is proved with ``scan_en`` and ``test_mode`` at 0, without the
  scan outputs. Scan capture is not simulated and no test patterns or fault
  coverage exist. The crossing check does not search the shift mode, and the
  test-mode reset bypass is listed with its reason but not verified. The
  multicycle path of the reset pins rests on the scan shift bench's checker.
- The hold paths between ``pclk`` and ``clk`` in the test modes have
  0.214 ns of slack at ff and rest on both clocks reaching their pins in
  phase (see Constraints).
- Release 1.0.1 has no spare cells, so any later functional fix of it
  changes every mask layer.

Both levels are SIGNOFF PASS in release 2.1, and every own script of its
``make signoff`` passed. Flat utilization is 44.918% (``make targets``)
against the specification's 45%. The state of the design is given
in the README ("hist_top: sliding-window histogram engine", section
"State").
