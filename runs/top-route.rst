hist_top clock tree and routing
===============================

The top now runs from placement through the clock tree, global route,
detailed route, fill, the final database and extraction. Run top-route-1
used the partition views written from the placed lane. Run top-route-2 used
the views of the routed lane (propagated clock, extracted wiring, pin
antenna areas) and the resynthesized top.

Clock tree
----------

The first tree came from one ``clock_tree_synthesis`` call over every sink.
The tree builder put the partitions, the SRAMs and the 35 clock gates on its
macro tree, then padded the register tree with 112 delay buffers to match the
partitions' 2.49 ns insertion delay::

  [INFO CTS-0011]  Clock net "clk" for macros has 39 sinks.
  [INFO CTS-0036]  inserted 112 delay buffers

Its root buffer stood at the middle of the die, fed straight from the
``clk`` port over 1.5 mm of wire. The partition clock pins arrived at 6.4 to
9.2 ns at ss, the top's registers at 4.4 to 13.1 ns, and setup at ss was
-4.561 ns.

``cts.tcl`` now builds the tree in parts:

- the SRAM and partition clock pins are taken off the net, and the tree
  builder makes the register tree alone;
- tree nets that fan out to clock buffers over more than 800 um are split
  west to east into groups of four, each behind a ``clkbuf_8`` at its centre
  (three nets in top-route-2, up to 11 loads over 1,391 um);
- the four partition pins, in a row on the partitions' south edges, get a
  symmetric tree of ``clkbuf_16`` in the bin read band. The tree builder
  stopped on this spread with ``CTS-0065``;
- a trunk of five ``clkbuf_16`` carries the clock from the west edge to both
  roots. ``insert_buffer -net`` keeps the named net on the load side, and the
  first trunk came out in reverse order, with 2.1 ns at its far end;
- delay buffers go ahead of whichever root is early, one at a time, until the
  partitions' mean register arrival (pin plus the Liberty
  ``max_clock_tree_path``) is within 0.1 ns of the top's mean at ss;
- each SRAM clock pin joins the ungated leaf net with the nearest flop.

::

  cts: hist_lane insertion delay 2.27884 ns at ss, 0.83730 ns at ff
  cts: clknet_3_0_0_clk_regs split, 11 loads over 1391 um
  cts: partition registers -0.753 ns from the top's registers before balancing
  cts: partition registers -0.081 ns from the top's registers after 3 delay buffers

``report_clock_skew`` takes clock gate enables and the partitions' bare pins
as endpoints (6.5 ns in top-route-1), so the spread is read from the
arrivals:

.. list-table::
   :header-rows: 1

   * - arrival after the tree (ns)
     - first tree, ss
     - top-route-1, ss
     - top-route-2, ss
     - top-route-2, ff
   * - partition clock pins
     - 6.4 to 9.2
     - 5.4
     - 5.0
     - 1.8
   * - partition registers (pin plus insertion)
     - 8.9 to 11.7
     - 7.9
     - 7.3
     - 2.6
   * - top registers, mean
     - not read
     - 7.8
     - 7.3
     - 2.6
   * - top registers, earliest to latest
     - 4.4 to 13.1
     - 5.3 to 10.3
     - 5.1 to 8.5
     - 1.8 to 3.1
   * - SRAM clock pins
     - 7.5 to 12.8
     - 9.2 to 10.4
     - 7.7 to 8.5
     - 2.8 to 3.1

The register tree is still long. Its own latency balancing puts delay
buffers ahead of the ungated registers to match the gated branches, and the
trunk, the balancing and seven tree levels come to about 7 ns at ss.

Placed partition views
----------------------

In top-route-1 the partition's Liberty views came from the placed lane with
ideal clocks. Their arcs count from the clock pin, while their
``max_clock_tree_path`` (2.49 ns) is the delay of the unbuffered clock net
and their clock pin load is 1.17 pF. Balancing on that figure clocked the
partition pins 2.5 ns ahead of the top, so every partition input looked
2.5 ns early::

  Startpoint: u_clk_reset_sync.stage2$_DFF_PN0_
  Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
                               -1.130   slack (VIOLATED)

The routed lane's views carry the tree in their arcs and pin load, and the
same script balanced them to 0.08 ns at ss and 0.01 ns at ff with no change.

Global route
------------

The layer adjustments that halved a tile's detailed route (0.6 and 0.45 on
met1 and met2) left the SRAM pin rows short of tracks, and the route had not
cleared after 50 extra iterations when it was stopped. With 0.1 on every
layer it routes with no overflow (top-route-2)::

  met1            847261         77070            9.10%             0 /  0 /  0
  met2            690350         74827           10.84%             0 /  0 /  0
  met3            535034         44279            8.28%             0 /  0 /  0
  met4            344051          9068            2.64%             0 /  0 /  0
  met5             62602          3259            5.21%             0 /  0 /  0

Antenna repair found 742 violations, most of them on the channel nets into
the SRAM inputs, which now carry 0.06 um2 of gate area. Two rounds inserted
758 jumpers and 1,775 diodes and left one net.

Detailed route
--------------

In top-route-1 the detailed route reached zero violations in about 20
minutes. Its antenna check then found 119 nets, and the repair stopped the
session::

  [INFO GRT-0015] Inserted 813 diodes.
  [ERROR GRT-0183] Net u_bin_collar0/u_ram/net2899: heap underflow during 3D maze routing.

``route.tcl`` now saves the routed database before each antenna round,
repairs one iteration a round as the router asks (``GRT-0121``), and keeps
the last routed database if a repair fails. The 8_route.odb of top-route-1
is the database saved before that repair.

Open items fixed
----------------

- The SRAM typical Liberty is copied once for each corner with the corner in
  its library name, so both corners load it and ``STA-1140`` is gone.
- The macros are placed by setting their lower-left corners in the database.
  ``place_macro`` had moved them onto their pins' track grid, 0.29 to 0.67 um
  above the computed rows. The bin banks now sit at 108.66 um and the state
  memories at 1,086.80 um, and the eight met4 to met5 vias at the bin banks'
  south edge are placed.
- The top depends on the partition's view files, which its stamps hash, and
  no longer on the phony ``hist_lane-abstract``.
- The placed lane's abstract bloated its obstructions 0.245 um past the
  outline, over the pins flush with its edges, and pin access stopped on
  ``u_lane0/bin_rd_addr[2]`` (``DRT-0073``). Top-route-1 read a copy clipped
  to the outline. The routed lane's abstract is clipped already and is read
  as it is.
- Flat utilization is 44.0%: 145,419 um2 of top cells with taps, four
  partitions of 141,996 um2 (lane-place-3) and 1,901,004 um2 of SRAM over a
  core of 5,945,350 um2. The 45% target is not reached because the bin bank
  row sets the width.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1 (sign-off)
     - top-route-2 (flow)
   * - setup WNS, func, ss
     - -1.471 ns
     - +0.262 ns at global route
   * - hold WNS, func, ff
     - +0.028 ns
     - +0.033 ns at global route
   * - clock pin slew at tt
     - 743 ps
     - not read
   * - port register skew at ss
     - 2.460 ns
     - not read
   * - router violations
     - 0
     - not read
   * - antenna nets
     - 119
     - not read

Not checked
-----------

- The detailed route of top-route-2 had not converged after 18 passes (83
  markers, against zero after 9 passes in top-route-1), so its fill, GDS,
  extraction and sign-off are not in this record. Sign-off figures above are
  from top-route-1, which had no GDS because the partition's GDS did not yet
  exist.
- Shift and capture modes fail at sign-off on the APB bridge crossings and
  ``rst_n`` (hold -7.846 ns at ss), which the mode SDCs leave timed.
- Power and IR drop did not run: the workload fails on the final netlist of
  top-route-1, which was routed from an older top netlist than the bench RTL.
- The remaining ``PDN-0110`` warnings lie at the partition row's edges,
  where the top's met4 straps and met1 rails end within 0.8 um of a halo.

Clock tree rebuilt (top-route-3)
--------------------------------

The sign-off run of top-route-1 failed port register skew at 2.46 ns (limit
0.5 ns) and clock pin slew at 743 ps at tt (limit 150 ps), with 35 clock pins
over the 1.5 ns slew limit. The top's registers were clocked 5.1 to 8.5 ns
after the ``clk`` pin at ss. Reading the tree gave three causes, none of them
the balancing of gated against free branches that had first been assumed:

- the tree builder put the 35 clock gates on a tree of their own and padded
  the register tree with seven ``clkbuf_16`` delay stages to match it (2.24
  to 5.09 ns at ss);
- the five-stage trunk from the west edge zig-zagged (y from 1,011 to
  636 um), took 2.24 ns, and its last stage drove four long loads with 0.70 ns
  of slew;
- the whole-die tree used ``clkbuf_8`` levels of 0.4 to 0.7 ns each, SRAM
  clock pins hung on leaf nets 400 to 470 um away, and one clock gate stood
  430 um from its flops and drove them with 1.5 ns of slew.

``cts.tcl`` now builds the tree in parts. A spine runs from the west ``clk``
pin along the state read band, a ``clkbuf_16`` root followed by a
``clkinv_16`` every 750 um, which covers about twice the distance of a
``clkbuf_16`` in the same time at ss. The clock pins are grouped on a grid of
eight columns by floorplan band, flops apart from clock gates, and each group
gets a feeder on the spine, a buffer at its centre and its own tree from the
tree builder (``-clk_nets``, ``-apply_ndr none``). The tree builder refuses a
net driven by an inverter (``CTS-0056``), so every tap net is driven by a
buffer. The four partition pins have a chain of their own along the bin read
band. Clock gates move to the centre of their flops and are sized to
``sdlclkp_4``. Leaf nets over 0.19 ns of slew are split into parts of at most
four sinks within 60 um, and each SRAM clock pin gets its own ``clkbuf_8``
beside the nearest leaf driver. Delay cells ahead of each feeder then bring
every branch to the latest one, a partition counting its pin plus its
2.28 ns insertion delay, and a second pass trims leaf nets that come out
early. The ``pclk`` tree is delayed to the mean ``clk`` arrival, so that the
test modes' bridge crossings time as ordinary paths, and hold is repaired
under the shift and capture constraints too.

In the test modes both reset pins reach ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` through gates alone, so those port-to-port paths could never
fit 25 ns in and 25 ns out. They have a two-cycle path in the test modes, with
its reason in the SDC. The tester must therefore change a reset pin at least
one cycle before it strobes the APB outputs.

At the clock tree of top-route-3 (partition views of lane-final-3), read by
our own script with one corner loaded and placement parasitics, not by
``signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-3
   * - top register arrival, ss (ns)
     - 5.10 to 8.47
     - 4.40 to 4.96
   * - partition registers, pin plus insertion, ss (ns)
     - 7.25
     - 4.46 to 4.58
   * - SRAM clock pins, ss (ns)
     - 7.67 to 8.49
     - about 4.7 to 5.1
   * - port register offset from the mean, ss (ns)
     - 2.46
     - 0.179
   * - clock pin slew at tt (ps)
     - 743
     - 143
   * - setup at ss / hold at ff after global route (ns)
     - +0.262 / +0.033
     - +0.184 / +0.041
   * - shift and capture, worst setup / hold at ss (ns)
     - -12.87 / -7.85
     - +10.63 / +0.199

The tree is still 4.6 ns deep at ss. The far partition pin is about 3 mm
from the west ``clk`` pin and arrives at 2.2 ns at best, and its registers
see the clock 2.28 ns after the pin, so the top's registers cannot be earlier
than about 4.5 ns while the two stay aligned. The rebuilt tree costs about
240 delay cells, 250 leaf split buffers and 36 hold buffers for the test
modes. top-route-3 was stopped in detailed route when the release build
started, so its routed figures are in the release record.
