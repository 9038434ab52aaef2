hist_top SRAM input slew and collar capture clocking
====================================================

The closure top met sign-off with the SRAM inputs held only to the SDC's
1.5 ns. On its final database with the extracted ss parasitics, 225 of the
464 SRAM input pins were over 0.5 ns in every mode (118 ``din0``, 56
``addr0``, 39 ``addr1``, 5 ``web0``, 3 ``csb0``, 2 ``csb1`` and 2 ``clk0``).
The worst, ``u_bin_collar3/u_ram/u_macro/addr0[4]`` at 1.047 ns, hung on a
``buf_2`` placement buffer 386 um away with eleven antenna diodes on the net
(84 fF). Of the 225, 159 had their driver 300 um or more away and 57 between
100 and 300 um, and 9 were short nets behind a ``nand2_1``. The bin banks'
``clk0`` sits low on their west edge, where every flop nearby is gated, so
its buffer stood beside a leaf across the macro: ``u_bin_collar0``'s pin saw
0.938 ns behind 762 um of wire and 61 diodes.

The BIST capture registers of ``u_bin_collar2`` (``dout0_q``) saw the clock
1.495 ns (mean) to 1.987 ns after the top's mean at ss. Each collar's 32
capture registers are placed on both sides of the bin bank, 24 of this one
beside ``dout0`` on the south edge and 8 beside the compare logic on the
north. The tree stage moved the ``read0`` gate to their centre, inside the
macro, and it was legalized to the south (1918, 102 um). The tree builder put
the gated net's root and its leaf drivers in the north band (y 530 um), so the
clock crossed the macro from the gate to the root (214 fF, 1.01 ns of slew
on the ``sdlclkp_4``), and back again to the 24 south registers. The repair
round then moved the two slow leaves behind ``clk_far_feed`` beside the
north drivers and ``clk_far_leaf`` in the south, which kept the crossing.
The other collars have one crossing for their far side only, and the
partition balance (``balance.tcl``) does not touch these nets. The top's
worst hold (+0.016 ns at tt) was on ``u_bin_collar2/rd_data[22]`` to
``dout0_q[22]`` (scan input).

Fix
---

- Tree stage: a clock gate whose registers lie on both sides of an SRAM, by
  the bands of the clock regions, gets a copy at the far group's centre with
  the same inputs and a gated net of its own (5 copies: the ``read0`` gates
  of the four bin collars and of ``u_state_collar0``).
- The run-time SRAM views give every input pin a 0.5 ns limit. Placement
  reads copies without it, because the placer's timing-driven repair kept a
  ``buf_12`` at the driver of 377 of the 448 data inputs (7,500 um2). Once
  the placed cells are legal, every SRAM data input over 0.25 ns gets a
  ``buf_2`` beside the pin, and the tree, global route and repair stages add
  one wherever their own estimate is over (0.25, 0.25 and 0.5 ns). Left to
  ``repair_design`` alone, the global route stage ended 10,900 um2 above the
  closure run.
- An SRAM clock pin more than 300 um from its buffer gets a second
  ``clkbuf_8`` beside it (6 pins).
- ``make targets`` measures every SRAM input at ss on the extracted
  parasitics, and ``make targets-fault`` sees the row miss with 1.2 ns
  annotated on the driver of ``u_bin_collar2/u_ram/u_macro/addr0[3]``.
- The repair round's antenna loop may take five rounds. Three left one net
  over the rule on this layout (scan_en into
  ``u_bin_collar2/u_test.u_result_gate`` on met2, ratio 854 against 400);
  a fourth round on that database cleared it in 7 minutes.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stages
     - threads
     - wall time
   * - capture clock only, from the closure's placed database
     - tree, balance, global route
     - 2
     - 17 min
   * - SRAM limit with repair_design alone
     - synthesis to global route
     - 2
     - 17 min
   * - both fixes, pin buffers added at the tree stage (synthesis from the
       run before)
     - floorplan to global route
     - 2
     - 19 min
   * - the same
     - detailed route; repair round with its route; fill to extraction
     - 4; 4; 3
     - 40 min; 90 min; 1 min
   * - both fixes as committed, pin buffers added after placement
     - placement to global route
     - 3
     - 12 min

The full build added its 425 pin buffers at the tree stage, then 5 at
global route and none in the repair round. Moved to the end of placement,
so that the placed database that CI checks already holds the pins, the same
rule added 425 there, none at the tree stage and 5 at global route. That run
ended global route at 3,093,084 um2 of design area (3,093,146 in the
closure run), setup +0.653 ns at ss and hold +0.009 ns at ff, and its
collar capture means at the tree stage lay within -0.081 to +0.086 ns of
the top's mean. It was not routed.

Results
-------

Collar capture registers against the mean of the top's ``clk`` registers at
ss, derates removed (lowest and highest collar mean, and the latest
register):

.. list-table::
   :header-rows: 1

   * - stage
     - closure
     - after
   * - tree (placement parasitics)
     - -0.290 to +0.364 ns, latest +0.441 ns
     - -0.064 to +0.107 ns, latest +0.173 ns
   * - global route (route estimate)
     - -0.141 to +1.103 ns, latest +1.201 ns
     - -0.130 to +0.176 ns, latest +0.378 ns
   * - final (extracted)
     - -0.172 to +1.495 ns, latest +1.987 ns
     - -0.139 to +0.252 ns, latest +0.364 ns

The tree and global route rows compare the capture-clock run alone, the
final row the full build with both fixes. At the final database the collar means
lie within -0.096 to +0.144 ns at tt and -0.060 to +0.104 ns at ff.

.. list-table::
   :header-rows: 1

   * - figure
     - closure
     - after
   * - SRAM inputs over 0.5 ns at ss
     - 225 of 464, worst 1.047 ns
     - 0 of 464, worst 0.194 ns
   * - setup, func, ss (sign-off timing)
     - +0.336 ns
     - +0.369 ns
   * - hold, tt / ff / ss (sign-off timing)
     - +0.016 / +0.028 / +0.108 ns
     - +0.085 / +0.030 / +0.262 ns
   * - clock pin slew at tt
     - 126.5 ps
     - 124.7 ps
   * - port register skew, func / shift, ss
     - 0.288 / 1.383 ns
     - 0.274 / 1.275 ns
   * - top registers more than 0.5 ns from the mean, ss
     - 72
     - 8
   * - SRAM clock pins at ss (min, mean, max)
     - 4.998, 5.273, 5.862 ns
     - 4.997, 5.398, 6.005 ns
   * - flat timing, setup / hold
     - +0.188 / +0.063 ns
     - +0.202 / +0.075 ns
   * - top cells, antenna diodes
     - 157,018 um2, 5,045
     - 157,764 um2, 5,719
   * - flat utilization
     - 44.97%
     - 44.98%

The new worst hold at tt and ff is the scan path from
``u_bin_collar1/rd_data[0]`` to ``u_bin_collar3/u_test.test_addr[2]``.
``make targets``, ``targets-fault``, ``collar-check`` (960 of 960 pins, the
buffers sit between mux and pin, where the check counts no logic level),
``collar-check-fault``, ``bist-netlist`` (12 of 12) and ``scan-shift`` (20
of 20) pass on the final database.

Left open
---------

- ``signoff`` ran only its timing group on the final database (all passed)
  and its antenna check, which failed on the net above, since that database
  was built with three antenna rounds. The five-round loop and the pin
  buffers after placement have not run in a full build.
- Five ``u_bin_collar2/u_test.fail_addr`` registers still see the clock
  1.16 to 1.27 ns after the mean at ss. Their gate (``u_test.u_result_gate``)
  has registers on both sides of the partition row, which the gate copies do
  not cover.
- The SRAM clock pins with a second buffer arrive 0.13 ns later on average.
