hist_lane clock tree and global route
=====================================

The clock tree and global route stages were added behind placement
(lane-place-3). Both load the ss and ff Liberty views as two corners in one
session. After the tree is built the SDC is read again with
``clock_tree_built`` set, so the clock is propagated and the port delays count
from the mean register arrival. Repair then runs for setup with a 0.05 ns
margin and for hold with a 0.05 ns margin on top of the 0.05 ns hold
uncertainty. Wire parasitics in both stages are estimates from the platform's
per-layer RC (``setRC.tcl``), at placement and then from the global route.
The ``*.calibre`` extraction rules need detailed routing, so they are not used
yet, and the slow corner will see about 11% more RC at sign-off than these
estimates.

Scan enable left unbuffered
---------------------------

The first tree run met timing but its electrical report listed 1,789 scan
flop ``SCE`` pins with 38.5 ns slew against a 1.5 ns limit::

  scan_en_input282/X                      1.51   38.18  -36.67 (VIOLATED)
  u_readout/u_fifo/g_entry[0].entry_data[21]$_DFF_P_/SCE    1.50   38.53  -37.03 (VIOLATED)

and global route warned about the same net::

  [WARNING GRT-0281] Net net278 has a large fanout of 1790 terminals.

The flow SDC holds ``scan_en`` at 0 for the func mode, and ``repair_design``
passes over a net under case analysis, so the enable never got a buffer tree
at placement or after the tree. In shift mode that net must switch every
cycle.

The case analysis on ``scan_en`` is now released for the electrical repair in
``cts.tcl`` and set again before timing repair. The enable now has a buffer tree
whose largest net drives 131 loads, and the report after the tree is empty.

Global route overflow
---------------------

The first global route used the layer adjustments that halved detailed
routing on a tile (0.6, 0.45, 0.2 and 0.15 on met1 to met4). At 60%
utilization that left 25,919 met1 tracks of 73,153, the router did not clear
its overflow in 50 extra iterations, dropped the non-default rule on four
clock nets and began a second round. The run was stopped there.

With 0.45, 0.35, 0.1 and 0.1 the route finished in 13 s with no overflow::

  met1             37439         27323           72.98%             0 /  0 /  0
  met2             42586         30496           71.61%             0 /  0 /  0
  met3             45882         22699           49.47%             0 /  0 /  0
  met4             28866         12353           42.79%             0 /  0 /  0
  Total           154773         92871           60.00%             0 /  0 /  0

Timing at global route
----------------------

The second global route had no repair after routing. With route parasitics
setup at ss fell from +0.060 to -1.681 ns (TNS -33.360 ns), with 141 slew
violations of up to 3.0 ns::

  -1.681  u_rebase/full_zone[0]$_DFFE_PN0P_ -> u_rebase/u_calc/run_sum[4][14]$_DFF_P_
  -1.397  u_readout/count[1][17]$_DFF_P_ -> u_readout/peak_onehot[5]$_DFF_P_

The worst path crosses from ``u_rebase`` through ``u_collect`` and back, and
its buffers from placement (``buf_2``) drive 0.14 pF of routed wire with
slews over 1 ns. The stage now runs ``repair_design`` and then
``repair_timing`` on the global-route parasitics, each followed by detailed
placement and an incremental route, before antenna repair.

That repair brought setup back to +0.056 ns, but the antenna repair that
follows inserted 303 diodes and 21 jumpers on 178 nets, and the rerouted nets
dropped setup to -0.366 ns again (TNS -0.764 ns) with 71 slew violations.
The worst path ends in ``u_readout/peak_onehot[5]``. That run also lost its
database to a script edit made while it was running. One more pass
of ``repair_design`` and ``repair_timing -setup`` now follows the diodes, with
an incremental route and a second antenna repair, which needed 16 more diodes
and left no violation. Hold was not repaired again after that pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (lane-cts-2)
     - global route, no repair (lane-grt-2)
     - global route, final (lane-grt-4)
   * - setup WNS at ss
     - +0.060 ns
     - -1.681 ns
     - +0.053 ns
   * - setup TNS at ss
     - 0
     - -33.360 ns
     - 0
   * - hold WNS at ff
     - +0.039 ns
     - +0.030 ns
     - +0.018 ns
   * - hold WNS at ss
     - +0.349 ns
     - +0.351 ns
     - +0.318 ns
   * - slew, cap and fanout violators
     - 0
     - 141
     - 1 (``u_rebase/u_calc/_06042_/Y``, -0.00 pF)
   * - clock latency at ss, min to max
     - 2.130 to 2.737 ns
     - 2.094 to 2.927 ns
     - 2.086 to 2.949 ns
   * - clock latency at ff, min to max
     - 0.831 to 1.062 ns
     - 0.817 to 1.130 ns
     - 0.814 to 1.138 ns
   * - overflow
     - not run
     - 0
     - 0
   * - antenna violations left
     - not run
     - 0
     - 0
   * - design area
     - 150,582 um2 (60%)
     - 151,558 um2 (60%)
     - 151,792 um2 (61%)

The final worst setup path is ``u_rebase/full_zone[0]`` to
``u_rebase/u_calc/run_sum[4][14]`` (+0.053 ns). The worst hold paths at ff
are scan shifts between readout FIFO entries (+0.018 ns). The tree holds 286
clock buffers on 36 clock nets, most of them behind the register bank clock
gates. Final route usage is 75.6% on met1, 74.2% on met2, 51.9% on met3 and
42.2% on met4.

Not checked
-----------

- No parasitics were extracted. The figures above use the platform's layer RC
  at both corners, not the ``*.calibre`` max and min rules.
- The 0.05 ns hold margin was used up by the last setup pass. Hold at ff is
  +0.018 ns, so extraction or detailed routing can still turn it negative.
- The clock arrival at registers spreads by about 0.6 ns at ss after the
  tree and 0.86 ns at global route. The latest registers sit behind the
  readout FIFO clock gates. ``-balance_levels`` gave the same tree. On the
  ``ts_valid`` path the ingress register is clocked at 2.145 ns against a port
  reference of 2.644 ns (early and late derates included), so the port
  register skew at sign-off (0.3 ns from the mean) is at risk. ``report_clock_skew`` shows 1.69 ns because it takes a
  clock gate's enable check as its target, so it was not used.
- Insertion delay at ss is about 2.5 ns. The top's tree must start the lane's
  clock pin that much early.
- Global route warns that 67 pins on the north and south edges lie partly
  outside the die (``GRT-0036``), from the ``place_pin`` locations at the die
  edge in the floorplan.
- Shift and capture modes were not timed. The test controls are only under
  case analysis of the func SDC, and the scan data pins were timed in func.
- No congestion figure was taken after the last antenna repair, whose
  incremental route reroutes only the nets that received diodes.
