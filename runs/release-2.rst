Release build 2: the top on the signed-off partition
====================================================

Both levels were built in one folder from the RTL of commit 7b73f6e. The
partition took the scripts of commit c03e261 (its two repair rounds on
extracted parasitics, ``lane-eco-clock.rst``), starting from release build
1's routed partition, whose stages up to ``8_1_eco`` came out identical. Its
views changed, so the top ran again from synthesis with the scripts of
commit 376158f, using ``make THREADS=6 hist_lane-final hist_lane-views`` and
then ``make THREADS=8 hist_top-route hist_top-final``. The top's repair
round (``top-eco.rst``) is not in this chain.

Partition
---------

The whole run (``signoff run signoff/hist_lane.toml -j 2 --record``, 1,626 s)
ended with SIGNOFF PASS on 27 checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release build 1
     - release build 2
   * - setup, func, ss
     - +0.154 ns
     - +0.159 ns
   * - hold, func, ff
     - +0.040 ns
     - +0.040 ns
   * - pins over slew / capacitance at ss
     - 6 / 1
     - 0 / 0
   * - port register skew at ss
     - 0.348 ns
     - 0.277 ns
   * - clock pin slew at tt
     - 146 ps
     - 146 ps
   * - cell area
     - 149,691 um2
     - 149,725 um2
   * - power on the workload at tt
     - 5.83 mW
     - 5.84 mW

Top
---

Synthesis, floorplan, placement, the clock tree and global route took about
six minutes. Detailed routing took 107 minutes at 8 threads: a first route
to zero markers, then three antenna rounds that inserted 948, 399 and 315
diodes and left 32 nets over the rule (145, 65 and 39 before each round). Every round routed the whole top
again from its guides (the 0th iteration of each call starts above 10,000
violations), and the last one spent about half an hour in stubborn-tile
iterations on three markers before it cleared them.

.. list-table::
   :header-rows: 1

   * - stage
     - ss setup WNS (ns)
     - ff hold WNS (ns)
   * - clock tree (estimated)
     - +0.377
     - +0.051
   * - global route (estimated)
     - +0.565
     - +0.039
   * - sign-off
     - -0.096 (2 endpoints)
     - +0.041 (func), +0.002 (shift and capture)

A probe on this build's global route compared the platform's wire RC with
the partition's values scaled to sign-off's extraction rules (met5 added):
setup at ss read +0.516 ns and +0.434 ns. The RC values explain 0.08 ns of
the 0.66 ns that separate global route from sign-off, so the gap lies in the
router's layer use, as release build 1's ``ctl_readout`` net showed (812 um
of its 1.74 mm on met1).

The whole run (``signoff run signoff/hist_top.toml -j 8 --record``, 820 s)
passed lock, size, design, equiv, structure, crossings, placement,
parasitics, corners, grid, bench, routing, rtl, constrained, exceptions, sdc,
coverage (99.8% of lines, 99.0% of branches), power (125.5 mW, an estimate),
macros, gatesim, ir (0.46% on VDD, 0.42% on VSS), lvs, mutants (28 of 30, 16
of 20 in control), drc and goals. Levels passed once the pending row written
for release build 1 was removed, since the top now merges a partition GDS
that its own run signs off. It missed on:

- slack: -0.096 ns at ss on two endpoints, from ``u_clk_reset_sync.stage2``
  through the APB command decode and the sequencer into ``u_lane3`` and
  ``u_lane2`` (release build 1: -0.303 ns on three);
- electrical: 32 pins over the 1.5 ns slew limit at ss (worst
  ``output2964/A``, 1.94 ns) and one over capacitance (``wire3195/X``,
  184.4 fF against 181.3 fF);
- clocks: clock pin slew of 377 ps at tt on 12 of 1,302 pins, the worst at
  ``u_bin_collar2/dout0_q[15]`` (release build 1: 407 ps on 26);
- antenna: 32 nets (release build 1: 21).

Own scripts on the same build
-----------------------------

- Scan shift: 20 of 20 chains pass on the final netlists; the reset pin
  rule passes (6 strobes, 0 early) and its fault case is caught (4 early).
  The missing-flop fault is caught on chain 2.
- Targets: all met, flat utilization 44.8% (145,461 + 4 x 153,904 + 1,901,004
  um2 over 5,945,350 um2), channels 30.72 um, longest chain 462. The fault
  case (``u_lane3`` moved 15 um east) is caught.
- Flat timing (extracted SPEF of both levels): timestamp inputs +0.429 ns
  at worst (``ts3_valid``), ready outputs +2.097 ns, bin-address paths
  +2.678 ns, read-modify-write +3.847 ns. The command path into the
  partitions misses by 0.226, 0.578 and 0.676 ns into ``u_lane1`` to
  ``u_lane3`` (release build 1: 0.34, 0.81 and 0.97). Clock arrivals at ss:
  partition registers 4.09 to 4.91 ns, top registers 4.75 to 5.81 ns, SRAM
  clock pins 5.12 to 5.84 ns. The fault case (lane 2 clocked 2.5 ns late)
  is caught.

Not run on this build: the four-state reset simulation and the APB bridge
checker, which read the RTL only and pass in CI.
