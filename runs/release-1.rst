Release build 1: both levels from commit 7b73f6e
================================================

Both levels were built from synthesis to GDS in one build folder, with the
RTL of commit 7b73f6e, the partition's flow scripts of that commit and the
top's of commit 315286d, using ``make THREADS=8 hist_lane-final hist_lane-views`` and then
``make THREADS=8 hist_top-final``. The whole ``signoff`` run of each level
followed. Earlier layout runs (lane-final-3, top-route-1 and top-route-2)
were made on RTL that was still changing and are kept only as records of the
flow's development.

Partition
---------

The partition went through the whole chain in about 30 minutes, against the
105 minutes of lane-final-3, most of which had gone into the two repair
rounds. Where the time went was not measured this time.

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

Top
---

The top was built on the partition's release views with the scripts of the
same commit, except that two stages were mended while it ran: the final stage
now renames the 229 clock nets that share a name with their buffer (the
netlist did not compile for the scan shift simulation), and ``hist_top-final``
now builds the SPEF, which it had skipped because make read the SPEF's name
before it was set. Both changes came after detailed routing, so the routed
database is the commit's own.

Detailed routing took about 80 minutes at 8 threads: a first route to zero
markers, then three antenna rounds of about 20 minutes each, which inserted
951, 496 and 299 diodes and left 21 nets over the rule.

.. list-table::
   :header-rows: 1

   * - stage
     - ss setup WNS (ns)
     - ff hold WNS (ns)
   * - clock tree (estimated)
     - +0.371
     - +0.047
   * - global route (estimated)
     - +0.479
     - +0.030
   * - sign-off
     - -0.303 (3 endpoints)
     - +0.122

The whole run (``signoff run signoff/hist_top.toml -j 8 --record``) passed
lock, size, design, placement, grid, routing, parasitics, corners,
constrained, exceptions, sdc, bench, coverage, crossings (with the new
entries), equiv, rtl, gatesim, macros, power and ir (0.46% on VDD, 0.42% on
VSS, 125 mW in all, an estimate because the SRAMs' power is the
specification's figure). It missed on:

- slack: -0.303 ns at ss on three endpoints, all on the synchronized
  reset's path from ``u_clk_reset_sync`` to ``u_lane3``;
- electrical: 19 pins over the 1.5 ns slew limit (worst ``output2921/A``,
  2.856 ns) and 3 over capacitance;
- clocks: clock pin slew of 407 ps at tt on 26 of 1,302 pins against
  150 ps, the worst on ``u_bin_collar2``. Port register skew passed;
- antenna: 21 nets;
- structure: 18 unread APB inputs (the byte address bits and
  ``apb_pwdata[31:16]``), now listed with their reason.

LVS passed, with the partitions and SRAMs as black boxes (the partition's own
LVS passed in its run). The DRC, mutant and level checks had not finished
when the first run was stopped.

A second whole run on the same build (``signoff run signoff/hist_top.toml -j 6
--record``, with ``patience = 4`` for the top's decks) finished in 1,285 s.
It repeated the figures above and added:

- drc: clean on the KLayout deck (SRAMs as the kit's black boxes, density
  not checked);
- mutants: 28 of 30, 16 of 20 in control;
- record: the top's figures written to ``runs/signoff.csv``;
- lvs: an error, because the partition's own run did not yet stand in the
  default sign-off folder. Run again with ``--only lvs,levels`` after the
  partition's whole run, LVS passed (12 of 12 items);
- levels: open, because the partition's own run was OPEN (electrical and
  clocks) and so does not sign off the GDS that the top merges.

Own scripts on the same build
-----------------------------

- Scan shift: 20 of 20 chains pass on the final netlists (4 x 461 to 462 in
  each partition, 411, 412, 410 and 69 at the top).
- Targets: all met, flat utilization 44.8%, channels 30.72 um, longest chain
  462.
- Flat timing (extracted SPEF of both levels, ss): every timestamp,
  bin-address and read-modify-write path meets, with the least setup slack
  +0.357 ns on ``ts3_valid``. The synchronized reset misses into
  ``u_lane1`` to ``u_lane3`` by 0.34 to 0.97 ns. Clock arrivals at ss:
  partition registers 4.04 to 4.96 ns, top registers 4.89 to 6.21 ns, SRAM
  clock pins 5.31 to 6.18 ns.
