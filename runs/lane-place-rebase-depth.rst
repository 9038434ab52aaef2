hist_lane placement: rebase decision too deep
=============================================

The first placement of ``hist_lane`` on the full RTL (scan flops in, ideal
clocks, ss 1.60 V 100 C, 0.40 ns uncertainty, 5% derates) missed setup on
57 endpoints, 55 of them in ``u_rebase``::

  total negative slack -133.640 ns
   -3.230  u_collect/record_state[1]$_DFF_P_/Q -> u_rebase/commit_due$_DFFE_PN0P_/D
   -3.139  u_rebase/full_zone[0]$_DFFE_PN0P_/Q -> u_rebase/result_mask[1]$_DFF_P_/D
   -2.902  u_collect/g_origin[1].origin[1] -> u_rebase/result_origin[13]

Cause. The densest-run search was one combinational block: six 18-bit run
sums built as ripple chains (about 6.5 ns), then 15 pairwise compares and the
select of origin, mask and tracker word, about 35 cells in all behind the
collector's registers. The constraints and the floorplan cannot recover
3 ns of logic depth.

Fix. ``lane_rebase_calc`` registers the six run sums and the origin, and the
compares and the select run in the next cycle. The rebase walk waits one more
cycle for its result, which costs 26 to 93 cycles per rebase, still inside
the 1,280-cycle limit.

Separately, the timestamp inputs first missed by 0.305 ns because the placer
put the skid registers about 450 um from their pins. The floorplan now keeps
the ``u_ingress`` registers in a region of eight rows at the south edge beside
the timestamp pins.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack, any path
     - -2.902 ns
     - +0.456 ns (``ts_valid`` input)
   * - worst register-to-register slack
     - -2.902 ns
     - +0.950 ns
   * - total negative slack
     - -133.640 ns
     - 0
   * - synthesized cells
     - 21,065
     - 20,401
   * - design area (utilization)
     - 155,737 um2 (59%)
     - 143,211 um2 (53%)

Not covered by this run: the clock tree, hold repair and any routed
parasitics. Hold at ss with ideal clocks read -0.138 ns and is left for the
clock tree stage.
