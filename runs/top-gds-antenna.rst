GDS antenna check
=================

Runs top-2.1-antenna, antenna-check-2.1 and top-antenna-repair-1 to
top-antenna-repair-3 of the run table.

Why
---

``signoff``'s antenna check is ``check_antennas`` on the routed database. It
sees a partition or an SRAM only through its LEF: no wire or gate inside
them counts, and the abstract's diffusion area on a partition pin counted
from the pin's own layer, while the partition's driver may join the pin only
on a higher layer. ``make gds-antenna`` (``scripts/gds_antenna.sh`` with the
KLayout deck ``scripts/gds_antenna.drc``) checks the top's GDS flat, with the
partitions' and SRAMs' own layout, on li1 and met1 to met5: the side area of
one layer's shapes on a net (perimeter times the technology LEF's
thickness), over the gate area on the net, against the LEF's
``ANTENNADIFFSIDEAREARATIO`` for the diffusion joined up to and including
that layer. Vias are not checked. ``make gds-antenna-fault`` runs it on a
drawn layout (``tests/cases/gds_antenna_layout.py``) and passes only when it
reports the bare 250 um met2 wire and the wire whose driver joins on met3,
and not the wire with a diode (4 s, and in CI).

Release 2.1's flow, rebuilt
---------------------------

Run top-2.1-antenna: ``make hist_top-final`` at commit 901df62 (release 2.1)
at 6 threads, from synthesis, on a partition built from release 2.1's files
at 8 threads in the same session. The top's flow does not repeat itself
(run record "Release 2.1", Repeatability), so this layout is not release
2.1's own. Its flow reported no antenna net after the last rounds
(``eco_antenna after the last round: 0 nets over the rule``).

Run antenna-check-2.1: ``scripts/gds_antenna.sh`` on that GDS at commit
4b7bfa1, 4 threads, 715 s::

    gds_antenna: CHECKED 2298316 gate regions, 230 over the rule, in 715 s
    u_sequencer/_482_/B (net lane_readout_busy\[1\]) met4 ratio 3024 allowed 400
    u_merger/_0891_/B (net ro_data\[76\]) met3 ratio 2260 allowed 400
    u_merger/place2663/A (net ro_data\[101\]) met3 ratio 2011 allowed 400
    output2999/A (net net2971) met2 ratio 1804 allowed 400
    output2997/A (net net2969) met2 ratio 1799 allowed 400
    output2998/A (net net2970) met2 ratio 1799 allowed 400
    FAIL 37 gate pins over the antenna rule in .../hist_top.gds (230 regions)

By layer the 230 regions are 8 on met2, 86 on met3, 104 on met4 and 32 on
met5. Of the 37 nets, 36 are driven by a partition output pin (for example
``net2971`` from ``u_lane2/ts_ready``, ``ro_data[76]`` from
``u_lane2/ro_data[12]``) and one (``net2351``) by a top ``buf_12``; none
had a diffusion joined up to the violating layer. The partition's own GDS,
checked alone (that build's ``hist_lane.gds``, 100 s), has no
region over the rule.

The repair
----------

At commit 6377695 the partition's abstract gives its pins gate area only
(0.06 um2 on an input with no gate behind it, ``test_mode``) and no
diffusion, so ``check_antennas`` takes the top's wire on a net from a
partition output as unprotected and the flow's repair sees it; and the top's
global route stage puts a ``diode_2`` beside each of the 596 partition output
pins that drive the top, which joins the pin on the pin's layer at the latest.
On the placed top of that commit the legalizer put 155 of the 596 diodes more
than 20 um from their pin, the farthest 49.9 um.

First run with the repair
-------------------------

Run top-antenna-repair-1: the first top run with the repair (``make
hist_top-final`` at commit 6377695, 8 threads, from synthesis on the same
partition build) passed global route (596 diodes placed, 10 antenna nets
left for the repair round), the repair round and the antenna rounds (0 nets
over the rule), and stopped in the last setup repair: ``repair_timing``
crashed (``Signal 11``, in ``grt::GlobalRouter::updateDirtyRoutes`` under
``rsz::Resizer::journalRestore``) after warnings GRT-0304 on nets whose
guides did not cover moved pins. It started that repair at -0.790 ns
(``u_lane2/ts_zone[4]``, 90 endpoints), where run top-2.1-antenna started it
at -0.115 ns; the repair round had started at -0.922 ns and -0.722 ns.

The reference register
----------------------

The SDC times the ports from one register, the one nearest the mean ``clk``
arrival of the top's registers, which ``at_mean_arrival`` picks from the
arrivals in force when the SDC is read. The last setup repair read the SDC
before the extracted wiring, so the pick was made on arrivals without wires.
An OpenROAD session on run top-antenna-repair-1's database before that
repair (``8_2_antenna.odb`` with its extraction) showed the cause: read so,
the SDC picked ``u_state_collar1/u_test.check_value``, whose late arrival
with the extracted wiring is 5.795 ns at ss, while the register nearest the
mean, picked with the wiring read first, has 5.089 ns
(``u_bin_collar0/dout0_q[15]``; mean 4.845 ns, midway between early and
late). Every input port was so timed 0.7 ns late, and the timestamp inputs
started at -0.899 ns. On run top-2.1-antenna the pick made without wires
happened to lie near the mean (5.064 ns). The mean itself was within
0.035 ns in the two builds (4.845 ns and 4.810 ns), so the layout was not
the cause. Since commit 8e06ec7 the stage reads the extraction first, as
``signoff`` does; the repair round, global route and placement stages still
read the SDC first (README, Open).

Second run
----------

Run top-antenna-repair-2: ``make signoff`` at commit 8e06ec7 in the same
folder, where only the last setup repair and the stages after it ran again
at the top, and the partition's whole ``signoff`` run ran on the partition
with the new abstract. The last setup repair started at -0.725 ns
(``u_lane3/cfg_enable``), took out 22 pin buffers and ended its resizing at
-0.083 ns in its own session, without a crash. Results:

- ``make gds-antenna`` on its GDS: 2,298,834 gate regions checked, none
  over the rule, in 585 s at 4 threads. The flow's own rounds had left 0
  nets over the rule.
- ``signoff`` of ``hist_lane``: SIGNOFF PASS (27 checks), setup +0.101 ns,
  hold +0.072 ns, the figures of release 2.1's partition.
- ``signoff`` of ``hist_top``: SIGNOFF FAIL on ``slack`` alone (30 checks
  passed): hold of -0.019 ns at ff and -0.010 ns at tt, in each mode, from
  ``u_state_collar1/u_test.test_value`` to ``check_value``. The capture
  clock came through ``clkbuf_4_12_0_clk_tap_reg_2_2``, a ``clkbuf_8`` at
  293 fF whose net runs 420 um north to ``clock_split_33`` and carries five
  diodes of the eco route's antenna rounds: it arrived 0.40 ns after the
  launch clock at ff. That is also why ``check_value`` was the late register
  picked above.
- ``make partition-budgets``: 4 pin sides under the margin of 0.05 ns, top
  side of ``u_lane3/cfg_enable`` +0.022 ns in every mode and of
  ``u_lane2/ts_code[8]`` +0.048 ns in the functional mode. Resizing alone
  had left both short: the path to ``cfg_enable`` passed ``wire3004``, a
  ``buf_16`` whose one load was a long net driver 34 um away, and each
  timestamp path the port's ``buf_6``, whose one load is a long net driver
  10 to 30 um away.
- Every other own script passed.

Third run
---------

Commit 453da94 gives the last setup repair a hold repair at ff on the
extracted wiring (margin 0.03 ns) and takes out a buffer whose one load is
another buffer within 50 um, when its output is short of the setup margin
and keeps 0.2 ns of hold at ff. Run top-antenna-repair-3: the top's
``make hist_top-final`` and its whole ``signoff`` run and own scripts at
that commit in the same folder (the partition unchanged). The stage took
out 22 pin buffers and 32 such buffers (28 of them the port buffers of
timestamp inputs of lanes 2 and 3, and ``wire3004`` on the path to
``u_lane3/cfg_enable``), resized 5 cells and added 13 hold cells, and read setup
+0.110 ns at ss and hold +0.030 ns at ff in its session. Results:

- ``make gds-antenna`` on its GDS: 2,298,184 gate regions checked, none
  over the rule, in 686 s at 4 threads.
- ``signoff`` of ``hist_top``: SIGNOFF PASS (32 checks), setup +0.589 ns at
  ss (``ts2_zone[1]`` into ``u_lane2``), hold +0.031 ns at ff
  (``u_bin_collar1/u_test.test_addr[4]`` to ``fail_addr[5]``) and
  +0.054 ns at tt, port register skew 0.339 ns (``clk``) at ss.
- ``make partition-budgets``: every pin meets its budget on both sides in
  every mode; least top side of the timestamp inputs +0.141 ns
  (``u_lane2/ts_zone[3]``), of ``cfg_enable`` +0.105 ns (``u_lane3``).
- Flat timing: setup +0.612 ns at the partition pins (``u_lane2/ts_code[8]``),
  hold +0.031 ns, pass. ``make targets``: all met, flat utilization 44.9%,
  SRAM inputs at most 0.323 ns at ss. Scan shift, the four-state reset, the
  bridge checker, collar equivalence, the BIST netlist bench and the collar
  check passed; their fault cases were not run again.

The partition's ``signoff`` run of the second run stands for this one, as
the partition did not change. This folder began at commit 6377695 and ran
three commits, so the layout is not a release build; the release build of
these files is run record "Release 2.1.1".

The 596 output diodes and the flow's own rounds leave no gate over the rule
in this layout. How much each of the two measures alone gives was not
measured.
