Release build 4: command path, antennas in the repair round
===========================================================

Release build 3 missed setup on the command path into ``u_lane3`` and left
63 antenna nets after its first detailed route, and each antenna round
rerouted the whole top. Release build 4 takes both at their causes. The
partition is release build 2's, signed off, with byte-identical views.

Command path
------------

The probe of release build 3 showed the path starting at the ``clk`` reset
synchronizer::

    4.830  u_clk_reset_sync.stage2$_DFF_PN0_/CLK
    5.540  u_clk_reset_sync.stage2$_DFF_PN0_/Q
    6.393  _08_/Y (nand2_4, 0.159 pF, slew 0.714 ns)   test-mode mux, reset tree root
    6.949  u_apb_bridge/_198_/Y                         reg_valid
   12.907  u_lane3/ctl_readout                         slack -0.208

``reg_valid`` was ``fresh && clk_rst_n``, so the whole command decode waited
for the synchronizer, its test-mode multiplexer and the root of the reset
tree. The bridge now gates with ``live``, a flop cleared by ``clk_rst_n`` and
set one edge after its release (review row R17). No command takes a cycle
more. The two gates differ only in the first cycle after the release, and
the bridge checker reports any request that is fresh there; it reported
none on the three runs of ``make apb-checks``, and 106 on the bad copy of
``make apb-checks-fault``. After the change the worst setup path at global
route of top-4a ran from ``u_lane3/bin_rd_en`` into
``u_bin_collar3/read1_taken``, but the command path came back as the worst
after routing (see the sign-off runs below).

With the top's RTL open, the two collars' March C- sequencing became one
module, ``sram_collar_test``. ``make collar-equiv`` proves both collars equal
to their versions before the change.

Antennas
--------

Jumpers are no longer used at global route, so the electrical repair after
the diodes runs without the 65,534 met5 overflow that release build 3 met.
Two margins for the global-route repair were tried on the same placement
(scripts of commit 3c89eb7):

.. list-table::
   :header-rows: 1

   * - figure
     - margin 50 (top-4a)
     - margin 30 (top-4b)
   * - diodes inserted at global route
     - 9,743
     - 5,074
   * - setup / hold at global route (estimated)
     - +0.081 ns ss / -0.019 ns ff
     - +0.266 ns ss / +0.032 ns ff
   * - first detailed route
     - 0 markers, 14 min at 8 threads
     - 0 markers, 10 min at 5 threads
   * - antenna nets after it
     - 105
     - 129

The wider margin doubled the diodes and saved few nets, so the flow keeps
30. Detailed routing took a third of release build 3's 34 minutes, with
the jumpers gone.

The antennas left after detailed routing are now repaired in the repair
round, together with timing and slew, so that one detailed route serves
both. ``repair_antennas`` adds no diode to a net that has one (GRT-0243),
and 36 of the 59 violating nets of release build 3 had some. Those nets get
diodes beside the violating pin from ``flow/hist_top/antenna.tcl``. On
SRAM inputs, where the wire into the pin runs up to 400 um on met4, diodes
lowered the ratio only by about half, from 2.2 to 1.8 times the limit on
``u_bin_collar3/u_ram/u_macro/din0[31]``. Such a pin now gets a ``buf_2``
beside it that drives the pin alone. On top-4b, one round with pin buffers
took the nets from 11 to 1.

Two faults were found on top-4b:

- The first repair round left two nets unrouted (ODB-0232 on
  ``cfg_rebase_min[4]`` and ``net2316``). ``repair_antennas`` judges a net
  without detailed wires on wires that it builds from the global route, and
  leaves them in the database, so the router took the nets for routed. Those
  wires are now cleared before routing, and the routed state is checked
  after every detailed route.
- Sign-off found a combinational loop and two drivers on ``scan_out[16]``,
  ``csb0`` of ``u_bin_collar0`` unequal, and the gate-level BIST bench
  failing macro 0. The length buffer at placement had left the name
  ``scan_out[16]`` on the net inside the top, while the port buffer drives
  the port from another net, and the netlist then wrote that net as the
  port bit. The final stage now renames such nets.

Sign-off of top-4b
------------------

``signoff run signoff/hist_top.toml -j 4`` on top-4b (23 minutes), with the
scripts before the two fixes above:

- setup +0.067 ns at ss (release build 2: -0.096 ns), electrical limits and
  clock pin slew met;
- hold -0.145 ns at tt on ``u_bin_collar2/rd_data[26]`` to ``dout0_q[26]``
  (``SCD``), in every mode. The repair round had split the net into the
  collar's ``read0`` clock gate, which put 0.6 ns more in the capture
  branch after routing. Clock gate inputs are no longer split;
- 11 antenna nets (one round, before pin buffers);
- the ``scan_out[16]`` faults above in equivalence, structure and the
  gate-level bench;
- DRC, LVS, IR drop, power, crossings, mutants, coverage and goals passed.

Sign-off of top-4b also read the flat timing of both levels on extracted
parasitics (``make flat-timing``): -0.288 ns from
``u_apb_bridge/u_request_sync`` to ``u_lane3/u_rebase/full_zone[6]``. The
command net reached ``u_lane3`` behind a ``buf_4`` with 0.6 ns of slew, and
the partition's input buffer then took 0.98 ns, where the partition's view
gave the top +0.07 ns. The repair round now buffers every partition command
input (``ctl_*``) over 0.25 ns of slew, whatever its slack.

Release build 4
---------------

The top was built in one folder with the top scripts of commit 8bedc79 at 4
threads, on release build 2's partition (byte-identical views, sign-off run
again at this commit: SIGNOFF PASS, 27 checks, 17.5 minutes at ``-j 3``).
The RTL is that of commit 3c89eb7. Global route estimated +0.329 ns of setup
at ss and +0.008 ns of hold at ff, with 5,523 diodes. The first detailed
route had 0 markers and 108 antenna nets. The repair round changed 157 nets
(48 of them command and long nets into the partitions), added diodes or a
pin buffer on 14 nets that already had diodes, and its detailed route and
two antenna rounds left 28, then 4, then 1 antenna net. The round took 35
minutes at 4 threads.

``signoff run signoff/hist_top.toml -j 6 --record`` (17.5 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - release build 2
     - release build 4
   * - setup at ss
     - -0.096 ns, 2 endpoints
     - -0.352 ns, 1 endpoint (``taken`` to ``u_lane3/ctl_readout``)
   * - hold
     - +0.002 ns
     - -0.137 ns at tt, -0.088 ns at ff, 2 endpoints (``u_bin_collar1``
       ``rd_data`` to ``dout0_q``, ``SCD``)
   * - slew, capacitance
     - 32 and 1 pins over
     - none over (worst 0.99 ns at ss)
   * - clock pin slew at tt
     - 377 ps on 12 pins
     - 126 ps, none over 150 ps
   * - port register skew at ss
     - met
     - 0.339 ns (at most 0.5)
   * - antenna
     - 32 nets
     - 1 net (``net2668``, ratio 476 against 400)
   * - equivalence, structure, gate-level bench
     - pass
     - pass
   * - DRC, LVS, IR drop
     - pass
     - pass, IR 0.46% on VDD
   * - top cell area, power
     - 97,325 um2, 125.5 mW
     - 111,660 um2, 125.8 mW

The command path still misses. The reset net is out of it, but the decode,
the sequencer and 2.5 mm of wire into ``u_lane3`` take more than the
partition leaves, and the repair round's estimate of its own buffers was
0.56 ns better than extraction (+0.208 ns against -0.352 ns). Flat timing
reads -0.707 ns into ``u_lane3/u_rebase/full_zone[6]``. A registered
boundary for the commands, beside each partition, is the fix left; it adds
a cycle to every command, so it is an architecture change that needs a
review first.

The hold miss has the cause of top-4b's in another form. The repair round
moved the far ``read0_clk`` loads of ``u_bin_collar1`` behind a new buffer,
and its hold repair saw +0.036 ns at ff on estimated wires. Hold from
``rd_data`` (the ``read1`` clock) into the ``SCD`` pins of ``dout0_q`` then
read -0.088 ns at ff after routing, and -0.137 ns at tt, a corner that the
flow does not repair.

The project's own scripts on this build:

- ``make flat-timing``: -0.707 ns (see above), every other class met.
- ``make flat-timing-fault``: fails. The bad input made the check fail, but
  the ``ts2_ready`` path that it must move stayed at +2.23 ns.
- ``make scan-shift`` and its two fault targets: pass (20 chains at the top,
  4 in the partition; the faults are caught).
- ``make targets``: flat utilization 45.0%, just over its bound, because of
  the diodes and the repair round's buffers (top cells 159,796 um2 with the
  physical cells). Every other target met.
- ``make bist-netlist``: 10,264 cycles, every macro passes, one fault per
  macro and port found at its word; ``make collar-check``: 960 of 960 pins;
  both fault targets pass.

Not run on this build: ``make handoff`` and the clean ``make signoff``.
``make reset-x`` and ``make apb-checks`` read the RTL only, and both passed
in the CI run of commit b426fd0 (13 of 13 steps, 21 minutes on a clean clone
with an empty HOME), whose RTL is this build's. A clean run of
commit c9d2b3f was started and stopped when top-4b's sign-off showed the two
faults above.
