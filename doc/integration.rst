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
specification".

Every figure here was measured on release 1.0 (run record "Release 1.0"):
``make signoff`` at commit 88af2c2 in a build folder that began empty,
which built both levels from synthesis to GDS, ran the whole ``signoff`` run
of each level (SIGNOFF PASS at both) and then the project's own scripts.
Each table names the report or session that gave its figures, and paths
under ``build/`` are those of that folder. Figures that ``signoff`` does not
report come from the final databases of both levels, read in our own
OpenROAD sessions or by the project's own scripts, which we ran on the
build folder with their outputs elsewhere.

Hand-off files
--------------

``make handoff`` reads the final results of both levels and writes every
view into ``build/handoff/``, with a ``listing.txt`` of file, size and
contents. It fails when a view is missing or empty. ``make signoff`` does not
run it. On release 1.0 it wrote all 41 views listed below in 2 minutes.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``build/handoff/``
   * - layout
     - ``hist_top.gds`` (partition and SRAM layouts merged), ``hist_lane.gds``
   * - abstracts
     - ``hist_top.lef``, ``hist_lane.lef``, with antenna gate and diffusion
       areas on every pin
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

Pins of hist_top
----------------

The 256 signal pins are on met2 (0.14 by 0.485 um, 0.92 um apart) on the
south and north edges and on met3 (0.8 by 0.3 um, 1.36 um apart) on the west
edge. The east edge carries supply pins only. Positions are pin centres from
the die's lower-left corner, read from ``build/hist_top/10_final.odb``. The
floorplan script gives each interface its edge and span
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
the partition's lower-left corner, read from release 1.0's abstract.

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

Within a group the LEF gives the order of the bits that the table does not
list one by one.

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
its whole sign-off run, at tt and the power of the bench's workload.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - ``VDD``
     - ``VSS``
     - power
   * - ``hist_lane``, fed over its 78 met4 pin shapes per net
     - 1% (18 mV)
     - 0.109 mV (0.006%)
     - 0.093 mV (0.005%)
     - 5.84 mW
   * - ``hist_top``, each partition and SRAM as a load on its pins
     - 2% (36 mV)
     - 8.29 mV (0.46%)
     - 7.67 mV (0.43%)
     - 125.9 mW (an estimate, 92.2 mW of it in the SRAMs)

The figures are the worst rows of ``build/signoff/<level>/ir/VDD.voltage.csv``
and ``VSS.voltage.csv`` and the power of each level's ``power`` check. The
top's worst drop is at ``u_bin_collar1``'s ``vccd1``. The drops of the two
levels add at a partition register: the top's drop at the partition's straps
(row ``u_laneN`` of the top's file, worst 2.61 mV at ``u_lane1``) plus the
partition's own worst drop (0.11 mV), 2.72 mV or 0.15% of the rail against
its 3%.

Clocks
------

Both clock pins are on the west edge, level with the partitions. The top's
``clk`` tree is built in parts at the clock tree stage
(``flow/hist_top/cts.tcl``), the partition pins are balanced once more on
global-route parasitics (``flow/hist_top/balance.tcl``), and the repair round
on extracted parasitics (``flow/hist_top/eco.tcl``) adds buffers behind slow
leaves. The final database holds:

- a spine along the state read band at y of about 1,047 um, with a
  ``clkbuf_16`` root beside the pin and three ``clkinv_16`` stages every
  750 um eastwards (``clk_spine_*``);
- 25 region taps, on a grid of eight columns and the four bands of the
  macro stack, 10 for registers and 15 for the clock gates. Each tap has a
  feeder on the spine (``clkbuf_16``, or ``clkinv_8`` where the spine has
  inverted an odd number of times) and a ``clkbuf_8`` at the region's
  centre, below which the tree builder made the region's own tree (221
  buffers on ``clk`` and 7 on ``pclk``);
- a partition chain from its own ``clkbuf_16`` root at the pin, with a
  ``clkinv_16`` stage and a feeder 12 um below each partition's ``clk`` pin,
  lanes 0 to 3 from west to east. The clock tree stage drives each
  partition's pin early by the partition's insertion delay (2.578 ns at ss,
  the ``max_clock_tree_path`` of its view) on placement estimates. The
  balance stage then puts delay cells ahead of the feeders on global-route
  parasitics until the partition's registers see the clock with the mean of
  the top's registers, five ``clkbuf_2`` (``clk_lane_delay_*``) in release
  1.0, which took the partitions from 4.725 to 4.836 ns to 4.968 to
  5.074 ns against a top mean of 5.073 ns at ss
  (``build/hist_top/reports/balance.rpt``);
- one ``clkbuf_8`` for each of the 16 SRAM clock pins, beside the driver of
  the nearest leaf net of ungated flops;
- 132 ``clkbuf_8`` (``clock_split_*``) that split 31 leaf nets with over
  0.19 ns of slew at ss or with sinks spread over more than 200 um, and 36
  clock gates (``sdlclkp_4``), of which the 24 that stood more than 50 um
  from their registers were moved to the registers' centre;
- 174 delay cells of the clock tree stage (``clk_delay_*``: 44
  ``clkdlybuf4s50_2``, 13 ``clkdlybuf4s25_2``, 16 ``clkdlybuf4s18_2`` and
  101 ``clkbuf_2``), of which 91 balance the branches, 79 sit on early leaf
  nets and 4 at the ``pclk`` pin. The last ones delay the ``pclk`` tree to
  the mean ``clk`` arrival at ss, because the test modes time the bridge
  crossings as ordinary paths between the two clocks;
- from the repair round, five leaf nets whose far loads (more than 150 um
  from the driver) saw over 0.20 ns of clock slew at ss on extracted
  parasitics, 34 clock pins in all. Their far loads hang on a ``clkbuf_4``
  (``clk_far_leaf*``) at their centre, fed by a ``clkbuf_8``
  (``clk_far_feed*``) beside the leaf driver, from the driver's own input
  where that is a buffer, so the far registers keep their depth in the tree.
  Four of the five are leaves of the collars' ``read0`` clock gates.

At the clock tree stage the branches came out at 4.709 to 4.869 ns at ss on
placement parasitics, with the ``pclk`` registers at 4.858 ns against
4.847 ns for ``clk`` (``build/hist_top/logs/cts.log``).

Clock nets route on met3 to met5 without non-default rules.

We measured the insertion delay of ``clk`` and ``pclk`` on the final
database, in one OpenROAD session per corner. Each session read the
corner's standard-cell Liberty, the SRAMs' typical views and the partition's
view of that corner, then ``build/hist_top/10_final.odb``,
``build/hist_top/hist_top_<corner>.spef`` and ``constraints/hist_top/func.sdc``
with the tree marked built, and took the rise arrival at every register
clock pin with the derates removed (``unset_timing_derate``). Times are in
ns from the clock pin.

.. list-table::
   :header-rows: 1

   * - point
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, 1,254 top register pins (min, mean, max)
     - 4.501, 4.918, 6.850
     - 2.480, 2.739, 3.803
     - 1.638, 1.808, 2.462
   * - ``clk``, 16 SRAM clock pins
     - 5.028 to 5.938
     - 2.810 to 3.318
     - 1.864 to 2.175
   * - ``clk``, four partition ``clk`` pins
     - 2.098 to 2.277
     - 1.197 to 1.314
     - 0.795 to 0.877
   * - ``clk``, partition registers (pin plus the view's min and max tree path)
     - 3.991 to 4.855
     - 2.248 to 2.746
     - 1.499 to 1.828
   * - ``pclk``, 69 register pins (min, mean, max)
     - 4.546, 4.613, 4.692
     - 2.519, 2.547, 2.575
     - 1.668, 1.684, 1.697

The SDC's 5% derate moves these by 5% either way. At ss, for example, the
top registers see ``clk`` at 4.726 to 7.193 ns late and 4.276 to 6.508 ns
early. The latest top registers are the BIST capture registers
``dout0_q`` of ``u_bin_collar2`` (6.85 ns at ss), behind its ``read0`` clock
gate and a far-leaf buffer of the repair round. 37 top register pins are
over 5.6 ns at ss, and all the others lie within 0.7 ns of the mean.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. To use the budgets as given, the chip
clocks its own registers on these paths that much after the block's clock
pin (4.92 ns for ``clk`` and 4.61 ns for ``pclk`` at ss, 2.74 and 2.55 ns
at tt, 1.81 and 1.68 ns at ff), or it adds the difference to the budgets.

Cells added after routing
-------------------------

The repair round (``flow/hist_top/eco.tcl`` and ``eco_route.tcl``) works on
the routed top with extracted parasitics at ss and ff, and its cells are
part of the final netlist. A change to the block at chip level must keep
them, since each answers a figure that the placement estimate missed.

.. list-table::
   :header-rows: 1

   * - cells
     - names
     - count
     - reason
   * - ``clkbuf_8`` and ``clkbuf_4`` on far clock loads
     - ``clk_far_feed*``, ``clk_far_leaf*``
     - 5 of each
     - clock pin slew (see Clocks)
   * - ``dlygate4sd3_1`` on data and scan inputs of the registers behind a
       new far leaf
     - ``far_leaf_hold*``
     - 29
     - The new clock stage makes those registers later, and its routed wire
       is undercounted by the estimate that repair uses. Each pin with less
       than 0.25 ns of estimated hold slack and 1.5 ns of setup to spare gets
       one (collar ``dout0_q`` and ``u_test`` registers).
   * - ``buf_8`` beside the driver of a long net into a partition pin, and
       ``buf_8`` repeaters on it
     - ``long_net_driver*``, ``long_net_repeater*``
     - 46 and 18
     - partition input slew (see Partition budgets); 14 of the nets are
       command nets of the sequencer and the ``lane_start`` blocks
   * - ``buf_2`` beside an SRAM or partition input pin
     - ``eco_diode_buffer_*``, ``eco_route<n>_diode_buffer_*``
     - 23
     - antenna rule on a pin whose long met4 wire diodes could not protect
   * - ``diode_2``
     - ``ANTENNA_*``, ``eco_diode_*``, ``eco_route<n>_diode_*``
     - 5,978: 4,821 at global route, 779 in the repair round and 378 in
       the three antenna rounds after its detailed route
     - antenna rule

The antenna nets went from 107 after the first detailed route to 18 after
the repair round's route, then 5, 4 and none after its three antenna rounds
(``build/hist_top/reports/eco_antennas_round<n>.rpt`` and
``eco_antennas.rpt``).

Port budgets of hist_top
------------------------

The outside delays are the specification's, from the top's limits and
``constraints/hist_top/common.sdc``. What is left inside is the period less
the setup uncertainty and the outside delay, before the capture register's
setup and the 5% derate. Every input is driven by a ``buf_4`` and every
output loaded with 10 fF, and every ``-min`` delay is 0.0 ns. The slack is
the worst of the group at ss (setup) and ff (hold), from our own sessions on
the final database and SPEF with the SDC of the mode (the functional mode,
and for the last row the shift mode), because the whole sign-off run reports
only the worst path of each mode and corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - inside
     - setup slack
     - hold slack
   * - ``tsN_valid``, ``tsN_zone``, ``tsN_code`` in
     - ``clk``
     - 8.7 ns
     - 4.233 ns
     - +0.241 ns (``ts2_code[2]``)
     - +0.309 ns
   * - ``tsN_ready`` out
     - ``clk``
     - 8.7 ns
     - 4.233 ns
     - +2.363 ns
     - +0.384 ns
   * - ``m_axis_tready`` in
     - ``clk``
     - 5.3 ns
     - 7.633 ns
     - +3.216 ns
     - +0.267 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` out
     - ``clk``
     - 5.3 ns
     - 7.633 ns
     - +5.154 ns
     - +0.398 ns
   * - ``sync_subframe``, ``sync_frame`` in
     - ``clk``
     - 6.7 ns
     - 6.233 ns
     - +3.080 ns
     - +0.295 ns
   * - ``apb_*`` in and out
     - ``pclk``
     - 18.0 ns
     - 20.8 ns
     - +16.630 ns
     - +0.091 ns
   * - ``scan_in``, ``scan_out``, bits 18 to 0 on ``clk`` and bit 19 on
       ``pclk``
     - ``clk``, ``pclk``
     - 6.7 ns, 20.0 ns
     - 6.233 ns, 18.8 ns
     - +0.625 ns
     - +0.123 ns
   * - every port in the shift mode (capture was not timed in our
       sessions)
     - both, 50 ns
     - 25.0 ns
     - 23.5 ns
     - +12.876 ns (``rst_n``)
     - +0.091 ns (``apb_penable``)

The scan ports carry nothing in the functional mode, so the project gives
them half a period each way there. The two resets are bounded, not budgeted
(see Constraints).

Partition budgets
-----------------

Each partition pin has a budget on both sides, derived in "Histogram engine:
specification", section "Partition budgets". The outside delay is what the
top may spend between its register and the partition pin (or from the pin to
its register), 5% derate included, and the partition keeps the rest of the
period after the 0.40 ns setup uncertainty. Both count from the mean clock
arrival at the partition's registers, so they hold before and after the
top's tree.

.. list-table::
   :header-rows: 1

   * - partition pins
     - top side
     - partition side
     - derivation of the top side
   * - ``ts_valid``, ``ts_zone``, ``ts_code`` in, ``ts_ready`` out
     - 10.0 ns
     - 2.93 ns
     - 8.7 ns outside the block and 1.3 ns at the top for the port buffer
       and repeaters over about 500 um of channel
   * - ``st_rd_data``, ``bin_rd_data`` in
     - 0.80 ns
     - 12.13 ns
     - collar read register within 100 um of the partition edge, 0.76 ns
       derated
   * - ``st_rd_en``, ``st_rd_addr[0]``, ``bin_rd_en``, ``bin_rd_addr[1:0]`` out
     - 0.70 ns
     - 12.23 ns
     - BIST mux into 60 um and the SRAM pin setup
   * - ``st_rd_addr[3:1]``, ``bin_rd_addr[6:2]`` out
     - 0.90 ns
     - 12.03 ns
     - BIST mux into 400 um to the SRAM's east edge
   * - ``st_rd_addr[7:4]``, ``bin_rd_addr[8:7]`` out
     - 0.95 ns
     - 11.98 ns
     - BIST mux into 520 um to the SRAM's far edge
   * - ``bin_wr_*``, ``st_wr_*`` out
     - 1.40 ns
     - 11.53 ns
     - a repeater over 480 um to the port 0 collar, the BIST mux into 300 um
       and the SRAM pin setup
   * - ``rst_n``, ``cfg_*``, ``ctl_*``, ``scan_in`` in, ``sts_*``,
       ``scan_out`` out
     - 4.5 ns
     - 8.43 ns
     - a top register up to 2.5 mm of buffered route away
   * - ``ro_ready`` in
     - 4.7 ns
     - 8.23 ns
     - a merger register through one gate, then up to 2.5 mm of route
   * - ``ro_valid``, ``ro_data``, ``ro_last`` out
     - 5.2 ns
     - 7.73 ns
     - up to 2.5 mm of route and the merger's 4:1 lane select

In the shift and capture modes the timestamp pins get 26.3 ns outside (the
tester's 25 ns and the top's 1.3 ns), and ``rst_n``, ``scan_in`` and
``scan_out`` get 29.5 ns (25 ns and the top's 4.5 ns), because the top's reset
synchronizer passes its pin straight through in test mode. The other pins
keep their functional values. The rows that end at an SRAM pin rest on the
typical SRAM view and are estimates.

The ``ctl_*`` row assumes a register up to 2.5 mm from the far lane.
``ctl_rebase`` and ``ctl_readout`` come from a ``lane_start`` block for each
lane (``u_start0`` to ``u_start3``, review row R19), which holds copies of
the sequencer's sync pin, idle, rebase and restart registers and decodes the
pulses two gates from them. No region holds these blocks, and the placer put
``u_start0`` beside the command pins of ``u_lane0`` and ``u_start1`` to
``u_start3`` together at x 1,387 to 1,446 um, beside those of ``u_lane1``.
The wires after the decode therefore run about 0.8 mm to ``u_lane2`` and
1.5 mm to ``u_lane3``. On the final database and SPEF at ss the worst of
these paths, ``u_start3/rebase`` to ``u_lane3/ctl_readout``, meets with
3.40 ns to spare against the partition's view, from our own session.

Every net into a partition pin that the repair round found
within 0.2 ns of its setup, and every ``ctl_*`` net with over 0.25 ns of
slew at its pin, gets a ``buf_8`` beside its driver and ``buf_8`` repeaters
until every load lies within 600 um of its driver (see Cells added after
routing), because the partition's setup time grows with the slew at its pin.

Flat timing checks both sides together. The table gives the worst of the
four lanes in the functional mode, from ``scripts/flat_timing.sh`` (the
script of ``make flat-timing``), which we ran on release 1.0's final
netlists and extracted SPEF of both levels before the build's own run of it
(``setup.txt`` and ``hold.txt`` of its output). It passed.

.. list-table::
   :header-rows: 1

   * - paths
     - setup at ss
     - hold at ff
   * - timestamp pins to the partition's registers
     - +0.316 ns (``ts3_valid``)
     - +0.162 ns
   * - partition's ready register to ``tsN_ready``
     - +1.995 ns
     - +0.475 ns
   * - state read register to the bin bank's ``csb1`` (one-cycle bin-address
       path, estimate)
     - +2.502 ns
     - +1.000 ns
   * - bin read register to the bin bank's port 0 (read-modify-write,
       estimate)
     - +3.372 ns
     - +0.674 ns
   * - every path through a partition pin
     - +0.258 ns (``u_lane3`` chain 2 to ``scan_out[14]``)
     - +0.050 ns (``u_lane0/bin_rd_addr[3]`` to its bin bank, estimate)

The same run, with the partition's netlist and SPEF and the derates, puts
the partition registers at 4.28 to 5.19 ns late at ss and 1.44 to 1.76 ns
early at ff, against means of 5.16 and 1.72 ns for the top's registers. ``signoff/pending`` still holds release build
4's -0.707 ns on the command path into ``u_lane3``; in release 1.0 the
command paths are not among the worst.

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
sign-off configuration holds those pins to the 1.5 ns instead. Clocks are
propagated once the tree is built.

The exceptions, each with the reason that its SDC gives (``constraints/`` at
commit 88af2c2):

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
In release 1.0 the worst hold path of the shift mode at ff runs from the bridge's ``pclk`` holding register
``reg_wdata[15]`` to ``u_reg_file/cfg_rebase_min[15]`` on ``clk``, with
0.033 ns of slack, and the worst one the other way (``response_data[1]`` to
``apb_prdata[1]``) has 0.165 ns. In test mode the chip must therefore bring
both pins from one 20 MHz source, with ``pclk`` at most 0.03 ns earlier and
at most 0.16 ns later than ``clk`` at the pins. We took these figures from
our own session on the final database at ff with ``shift.sdc``
(``report_checks -path_delay min`` between the two clocks).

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
- The ``clk`` domain leaves reset on the second ``clk`` edge after ``rst_n``
  rises. The ``pclk`` side leaves reset on the second ``pclk`` edge after
  both ``presetn`` and the synchronized ``rst_n`` are high. An APB transfer
  whose setup phase starts before that completes with ``apb_pslverr`` high
  and has no effect.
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
1.0's whole run (``bench_bist_cycles``, against the specification's 12,000).
On release 1.0's final netlists the collar check (``make collar-check``)
passes all 960 SRAM pins, with at most one 2:1 mux on
each functional input and nothing but wire and antenna diodes between
``dout1`` and the read register. BIST also ran on
the same netlists (``make bist-netlist``). ``BIST_CYCLES`` reads 10,264 in all three runs. Without
faults every macro passes, and with one stuck-at read fault per macro on
port 0, then on port 1, every macro reports exactly the word and port of its
fault in ``BIST_FAIL_ADDR`` (for example ``0x800001ff`` for word 511 of bin
bank 1 on port 0, ``0x80010040`` for word 64 of state memory 2 on port 1).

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
top), the longest 462 against the specification's 1,100. We ran the scan shift
simulation (``scripts/scan_shift.sh``, the script of ``make scan-shift``) on
release 1.0's final netlists of both levels. It shifts a single one through
every chain and sees it at ``scan_out`` after exactly the listed length on
all 20, and the six strobes of the reset pin rule below come out as
expected.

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

What was not checked
--------------------

These rest on an estimate or were not checked in release 1.0:

- SRAM timing comes from the typical view alone with a 10% derate, so every
  path that starts or ends at an SRAM pin is an estimate, at every corner.
  The SRAM address and mask pins are also driven beyond the 0.04 ns input
  slew of their view.
- At the top the partitions are timed by their Liberty views. Only the
  project's flat timing times both levels together, in the functional mode
  (setup at ss, hold at ff), not in the test modes.
- DRC and LVS of the top treat the partitions and the SRAMs as black boxes.
  Each partition is held to DRC and LVS by its own sign-off run, and the
  SRAM layouts are the kit's and are not checked. DRC density is not checked at either level,
  since neither sign-off configuration asks for the kit's density rules.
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
  0.033 ns of slack at ff and rest on both clocks reaching their pins in
  phase (see Constraints).
- Flat utilization is 45.01% of the core, just over the specification's
  45%, because of 5,978 antenna diodes at the top. It changes nothing at
  the block's edge.

Both levels are SIGNOFF PASS in release 1.0, and every own script of ``make
signoff`` passed apart from that utilization row of ``make targets``. The
state of the design is given in the README ("hist_top: sliding-window
histogram engine", section "State").

