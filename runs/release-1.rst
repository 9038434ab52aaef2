Release build 1: both levels from commit 7b73f6e
================================================

Both levels were built from synthesis to GDS in one build folder, with the
RTL of commit 7b73f6e and the flow scripts of commit 889c427 (unchanged
since), using ``make THREADS=8 hist_lane-final hist_lane-views`` and then
``make THREADS=8 hist_top-final``. The whole ``signoff`` run of each level
followed. Earlier layout runs (lane-final-3, top-route-1 and top-route-2)
were made on RTL that was still changing and are kept only as records of the
flow's development.

Partition
---------

The partition went through the whole chain in about 30 minutes, against the
105 minutes of lane-final-3, most of which had gone into the two repair
rounds. We did not measure where the time went this time.

.. list-table::
   :header-rows: 1

   * - stage
     - ss setup WNS (ns)
     - ff hold WNS (ns)
   * - global route (estimated)
     - +0.007
     - +0.072
   * - detailed route (extracted)
     - +0.098
     - +0.064
   * - final, after both repair rounds (extracted)
     - +0.154
     - +0.042
   * - sign-off
     - +0.154
     - +0.040

The worst setup path after global route runs from ``u_control/mode[1]`` to
``u_rebase/u_calc/run_sum``, where the readout now shares the rebase
calculation. The readout's own estimate path, which missed by 0.461 ns
before its estimate was registered, came out at +0.080 ns at global route.

The whole run (``signoff run signoff/hist_lane.toml -j 6 --record``) passed
lock, design, bench, coverage (100% of lines, 99.7% of branches), mutants
(26 of 30, 18 of 20 in control), gatesim, size, structure, placement,
antenna, crossings, grid, parasitics, corners, slack, equiv, rtl, lvs, drc,
routing, power (5.83 mW on the workload at tt) and ir (0.006%). Two checks
miss:

- electrical: six pins over the 1.5 ns slew limit at ss, the worst on
  ``u_rebase/u_calc/run_sum[2][15]`` (scan input) and its antenna diode at
  1.752 ns, and one output over its capacitance limit
  (``u_readout/fix_estimate_q[0][10]``, 119.9 fF against 102.5 fF);
- clocks: port register skew of 0.348 ns against 0.3 ns, with 36 of the
  1,393 port registers late, the latest in the readout FIFO at 3.195 ns
  against a mean of 2.847 ns. lane-final-3 met it at 0.287 ns with the same
  flow.

The verdict was FAIL only because rows of ``signoff/pending`` written for the
earlier run had nothing left under them. Those rows are removed, and the two
misses above now stand there. Neither was repaired in this release, because
any change to the partition's views reruns the top from its floorplan.
