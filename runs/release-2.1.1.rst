Release 2.1.1
=============

Release 2.1.1 repairs the antenna faults of release 2.1's layout. The RTL
of both levels is release 2.1's, and ``REVISION`` still reads 0x21. The
partition's layout is release 2.1's (and release 2.0's); its abstract gives
its pins gate area only. The top is a new layout, from synthesis to GDS,
with a diode beside each partition output pin and a last setup repair that
also repairs hold and takes out redundant buffers.

One ``make signoff`` in a build folder that began empty gave SIGNOFF PASS
for ``hist_lane`` (27 checks) and ``hist_top`` (31 checks), and every own
script passed, ``make gds-antenna`` among them, which found no gate over the
antenna rule in the top's GDS checked flat. ``make handoff`` wrote the
views, and ``signoff run --release`` passed at both levels (28 and 32 checks).
Release 2.1.1 is tagged ``v2.1.1`` and is the hand-off.

Why
---

A rebuild of release 2.1's top had 37 gate pins over the side-area antenna
rule in its GDS checked flat, up to 3,024 on met4 against 400, 36 of them on
nets driven by partition outputs (run record "GDS antenna check").
``signoff``'s antenna check passed it, since it sees the partitions and the
SRAMs only through their LEFs, and the partition's abstract gave each output
pin the diffusion area of its driver, which the check counts from the pin's
own layer, while inside the partition the driver may join the pin only on a
higher layer. ``signoff/pending`` keeps a ``tool:`` row for that blind spot,
and ``make gds-antenna`` stands in for it.

Changes
-------

- The partition's abstract (``scripts/pin_antenna.tcl``) gives each signal
  pin the gate area of the cells on its net inside the partition, 0.06 um2
  on an input with none (``test_mode``), and no diffusion area (commit
  6377695). The SRAMs' run-time LEFs keep 0.06 um2 on every input, as
  before.
- The top's global route stage puts a ``diode_2`` beside each of the 596
  partition output pins that drive the top, and the flow's antenna repair
  then sees the top's wire on those nets as unprotected (commit 6377695).
- The last setup repair (``flow/hist_top/eco_timing.tcl``) reads the
  extracted wiring before the SDC, so that the ports are timed from the
  register nearest the mean clock arrival (commit 8e06ec7); it takes out a
  buffer whose one load is another buffer within 50 um when its output is
  short of the setup margin, and repairs hold at ff with 0.03 ns of margin
  (commit 453da94). Run record "GDS antenna check" (The reference register,
  Second run, Third run) gives the runs that showed each need.
- ``make gds-antenna`` and its fault case (commit 4b7bfa1), run by ``make
  signoff`` and, the fault case, in CI.
- The bench's BIST run adds decoder couplings from word 1 to word 0 in
  macros 0 and 6, which only a descending March element that reaches word 0
  finds, and the fault ``bist_down_end`` (descending elements that stop at
  word 1) is caught by it (commit da9338f; verification notes, BIST).

Build
-----

``make signoff`` (8 threads at both levels) ran in a worktree of commit
8e06ec7 with an empty build folder from 15:38 UTC; the worktree was moved to
commit 453da94, which changes only the last setup repair, before the top
reached that stage. The partition was built by 16:33, the top's GDS was
written at 18:37, and both sign-off runs and the own scripts ended at
19:16 UTC (3 h 38 min, beside other runs on the machine). The partition's
final database and timing views are byte for byte those of the rebuild of
release 2.1's partition (run top-2.1-antenna's folder), and its GDS
differs only in the date of its header; its LEF differs by the 165
diffusion areas that it no longer has. ``make handoff`` and ``signoff run
--release`` ran on the same folder at commit a796b22, which adds the
recorded figures and describes the abstracts in the hand-off's listing as
gate area only; no stage of the flow reads either file.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - result
   * - ``hist_lane``
     - lane-2.1.1-run
     - SIGNOFF PASS (27 checks), setup +0.101 ns at ss, hold +0.072 ns at
       ff, every figure equal to release 2.1's
   * - ``hist_top``
     - top-2.1.1-run
     - SIGNOFF PASS (31 checks), setup +0.589 ns at ss (``ts2_zone[1]``
       into ``u_lane2``), hold +0.031 ns at ff and +0.054 ns at tt, port
       register skew 0.339 ns (``clk``) at ss; its antenna check passes, and
       it cannot see inside a macro (``signoff/pending``)
   * - own scripts
     - top-2.1.1-run
     - ``make gds-antenna``: 2,298,184 gate regions, none over the rule
       (609 s at 4 threads), and its fault case; scan shift (20 chains) and
       its two faults, flat timing (+0.612 ns at the partition pins, hold
       +0.031 ns) and its fault, the per-pin budgets (least top side
       +0.105 ns at ``u_lane3/cfg_enable``, +0.141 ns on the timestamp
       inputs) and their fault, the targets (flat utilization 44.937%, SRAM
       inputs at most 0.323 ns) and their three faults, the four-state
       reset, the bridge checker, collar equivalence, the BIST netlist bench
       and the collar check (960 of 960 pins), each with its fault: all
       passed
   * - ``make handoff``
     - top-2.1.1-run
     - 44 views in 43 s at 8 threads
   * - ``signoff run --release``
     - lane-2.1.1-run, top-2.1.1-run
     - SIGNOFF PASS at both levels, 28 and 32 checks, at commit a796b22,
       19:26 to 20:05 UTC in the same folder

Excerpts of the logs (``make signoff``, then ``signoff run --release`` at
each level):

.. code-block:: text

   SIGNOFF PASS hist_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, record
   gds_antenna: CHECKED 2298184 gate regions, 0 over the rule, in 609 s
   PASS no gate over the antenna rule in build/hist_top/hist_top.gds
   gds_antenna: CHECKED 16 gate regions, 4 over the rule, in 2 s
   PASS every partition pin meets its budget on both sides with the margin
   SIGNOFF PASS hist_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS hist_top: 32 passed; not applicable: frozen, rebuilt

The fifth line is the fault case on the drawn layout, which must report the
bare wire and the wire whose driver joins on met3 (two regions each).

Compared with release 2.1 (run top-2.1-run):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.1.1
   * - cells after synthesis
     - 5,624
     - 5,624
   * - placed cells, cell area
     - 11,594, 106,667 um2
     - 12,074, 107,765 um2
   * - flat utilization
     - 44.918%
     - 44.937%
   * - antenna diodes at the top (spare islands' aside)
     - 2,629
     - 3,101, 596 of them beside partition output pins
   * - gate pins over the antenna rule in the GDS checked flat
     - 37 on a rebuild of release 2.1's flow (run antenna-check-2.1)
     - 0
   * - buffers taken out by the last setup repair
     - 23 pin buffers
     - 22 pin buffers and 32 buffers beside another buffer (28 port
       buffers of timestamp inputs); 13 hold cells added
   * - setup at ss, hold at ff and tt (sign-off)
     - +0.449, +0.045, +0.110 ns
     - +0.589, +0.031, +0.054 ns
   * - least top side of the partition budgets
     - +0.057 ns (``u_lane2/ts_zone[5]``)
     - +0.105 ns (``u_lane3/cfg_enable``)
   * - power (workload, tt), IR drop
     - 127.41 mW, 0.462% and 0.427%
     - 127.41 mW, 0.461% and 0.427%

Repeatability
-------------

The release build's top repeated run top-antenna-repair-3 (a folder that ran
commits 6377695, 8e06ec7 and 453da94 in turn, run record "GDS antenna
check") byte for byte from the routed database to the last setup repair's
(``8_route.odb``, ``8_2_antenna.odb`` and ``8_3_timing.odb`` compared). The
scan stage's order of tie nets still follows object handles (README, Open),
so this is a repeat on one machine, not a proof that the flow repeats.

Left open
---------

- The partition output diodes and the flow's own antenna rounds together
  leave no gate over the rule; what each gives alone was not measured. The
  GDS check does not check vias.
- Of the 596 output diodes, 155 were placed more than 20 um from their pin
  (49.9 um at most) on the placed top of commit 6377695; the check finds
  the layout clean all the same.
- The global route, placement and repair round stages still read the SDC
  before their parasitics, so their port budgets rest on a register picked
  without wires (README, Open).
- The items of release 2.1's Left open stand, apart from the least top side
  of the timestamp inputs, which is now +0.141 ns, and the build at two
  commits, which this release's build in an empty folder replaces for these
  files.
