Design review
=============
The plan was reviewed against the requirements before design work started.
Each finding below came with a failing case worked through the plan, and the
plan was changed as stated. Rows whose id starts with P come from the review
of the plan for release 1.1, rows whose id starts with Q from the review of
the plan for release 2.0, and rows whose id starts with E from the review of
the plan for release 2.1 as a metal-only change of release 2.0. Release 2.1
became a new run of the top instead, and the change's scripts in ``eco/``
are outside the build and run at commit bfd37b3. The last column names the
test or run that covers the finding and its state at the commit that this
file belongs to.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - State word 0 held the origin, eight valid bits and the ambient count.
       At a one-code bin width the ambient count had 10 bits and saturated
       after about 1.7 ms at full rate.
     - high
     - Word 0 is a 14-bit origin and an 18-bit ambient count. Entering slots
       are cleared by bin bank writes, with a pending-clear register that
       reads them as zero until the writes land.
     - bench run ``test=directed`` (one-code bin width, more than 16,383
       ambient photons in one zone); pipeline model (pending clear)
   * - R2
     - A timestamp for bin 40 issued one slot ahead of its zone's commit
       (origin 40 to 42) wrote its bin after the origin had moved, into a slot
       being cleared, so its count was lost.
     - high
     - A commit issues only when no older timestamp of its zone is between
       I1 and W. Younger timestamps get the new origin by forwarding.
     - pipeline model (exactly-once property, and a variant without the
       interlock that must fail); bench run ``test=directed``
   * - R3
     - At full load during a rebase, with a registered not-full ready, a
       timestamp waited behind another and a rebase slot and reached its bin
       seven cycles after acceptance.
     - medium
     - ``ts_ready`` follows the arbiter's slot plan a cycle ahead, so a
       timestamp waits at most one cycle. Latency is at most six in every case.
     - every bench run prints ``FIGURE count_latency_cycles`` (goal at most 6);
       pipeline model (latency property)
   * - R4
     - After an odd number of transfers, ``rst_n`` alone cleared the ``clk``
       side of the APB handshake and the held write ran again after release.
       ``presetn`` alone made the ``clk`` side run the holding register.
     - high
     - Each side of the bridge is reset by its own reset or the other domain's
       through a reset synchronizer. Transfers during either reset complete
       with ``apb_pslverr`` and no effect.
     - bench run ``test=resets`` (each reset alone, both, at minimum length,
       in each cycle of a write and a read, first access after release)
   * - R5
     - A frame end at cycle 900 of a full-load rebase was counted as an overrun
       and dropped, so the next frame's counts added into the same bins.
     - high
     - A frame end stops a rebase after the committing zone and starts
       readout. A frame end during readout is held one deep and counted.
     - bench run ``test=directed`` (frame end during a full-load rebase and
       during a stalled readout, checked frame by frame) and ``test=held``
       (a held frame end with a timestamp offered in every cycle, whose
       frame must count none of those offered after it)
   * - R6
     - Commits were only allowed to share a later bin read slot, so the commits
       of zones 126 and 127 never issued and the rebase never ended.
     - high
     - The last one or two commits take their own slots (at most 514 slots of
       the 640 free at half load).
     - bench run ``test=rebase`` at no, half and full load
       (``FIGURE rebase_cycles``, goal at most 1,280); pipeline model
       (deadlock freedom)
   * - R7
     - BIST started during readout replaced zones 40 to 127 of every lane with
       March data, with normal framing.
     - medium
     - A BIST start is accepted only while the sequencer is idle, else it
       completes with ``apb_pslverr``. The sequencer waits for the lanes to
       initialize again, and sync pulses meanwhile count as overruns.
     - bench run ``test=bist`` (start during readout and rebase, sync pulses
       during BIST)
   * - R8
     - 13.333 - 8.7 = 4.63 ns, of which the plan gave 3.3 ns to logic and left
       0.03 ns for uncertainty, setup, derate and skew. Flat timing at ss
       failed by 0.2 to 0.5 ns.
     - high
     - Reserve uncertainty, setup, derate and skew first, then split 1.3 ns at
       the top and 2.0 ns in the partition. Skid and ready registers stand at
       the partition's south edge.
     - the partition's port budgets in its constraints; placed timing of the
       timestamp and ready paths at ss; flat timing after routing on
       extracted parasitics of both levels (release build 1): timestamp
       inputs +0.357 ns at worst (``ts3_valid``), ready outputs +2.155 ns
   * - R9
     - A core sized from 0.8 mm2 of synthesized cells placed at about 49%
       against 45%, because scan, taps, the tree and repair add 25 to 35%.
     - medium
     - The core is sized from the expected placed area and fixed from the
       first placement.
     - floorplan check script on the placed top (utilization counted flat)
   * - R10
     - In R0 the 512x32 has ``addr1[6:2]`` on the east edge 320 to 348 um below
       the north edge and ``addr1[8:7]`` on the south edge, so the zone bits of
       the read address travel 320 to 420 um further on the one-cycle paths.
     - medium
     - Path budgets, channel widths and the port 1 driver placement follow the
       real pin positions.
     - placed timing of the I1 and A paths at ss; channel widths in the
       floorplan script
   * - R11
     - Choosing the readout FIFO depth by cell count could leave a depth that
       absorbs less output stall than the packer needs.
     - medium
     - No change. Any depth from 8 to 32 is accepted, and the plan states the
       stall that the chosen depth absorbs.
     - bench run ``test=readout`` (a stall of exactly that length without a
       pause, and one cycle longer with a pause and no loss)
   * - R12
     - With the R2 interlock, single-zone full-load traffic at the end of a
       walk left a commit refused with no read to share, and the rebase took
       consecutive slots until the zone's timestamps had left W. A timestamp
       waited five cycles in the skid buffer and its count reached the bin
       bank ten cycles after acceptance.
     - medium
     - The interlock is removed. The pending clear is set at the end of the
       commit's stage R, after every older count of the zone has landed, and
       the write-history entry that lands on that edge drops the entering
       slots. An older count into a leaving bin is discarded with that bin,
       and the rebase takes at most every second slot while timestamps wait.
     - bench run ``test=directed`` (one zone of each lane at full load
       through a whole walk, with counts to leaving and entering bins around
       the commit; every run prints ``FIGURE count_latency_cycles``, goal at
       most 6); pipeline model with this rule
   * - R13
     - The plan started a rebase only at boundaries that were not frame ends,
       and the readout cleared the bins without moving the window. With one
       subframe per frame no window ever moved, and with two, every second
       move was missing. A reference model written from the plan skipped the
       same moves, so the comparison passed.
     - high
     - The readout moves every window at the frame end by the rebase rule on
       the frame's raw counts, with the rebase calculation shared, and writes
       the new origin with the cleared ambient count and a new tracker word.
       The packet keeps the origin in force during the frame. After a stopped
       rebase, zones not reached move at the readout.
     - bench run ``test=frames`` (a target that moves four bins at every
       boundary with one and with two subframes per frame, and a frame end
       that stops a rebase, each checked against the expected origin)
   * - R14
     - After an odd number of transfers the bridge rested with its toggles at
       1. ``presetn`` alone cleared the ``clk``-side synchronizer, the toggle
       copy and the ``pclk`` holding registers asynchronously, at slightly
       different times. A ``clk`` edge between them saw the toggles differ
       and wrote a partly cleared address and data into the register file,
       which ``presetn`` does not reset. ``rst_n`` alone did the same towards
       the ``pclk`` side. RTL simulation clears all the flops at once, so the
       bench passed.
     - high
     - The bridge uses a four-phase handshake, and no reset acts on the
       request, the acknowledge or the registers that they qualify. A reset
       can only hold the ``pclk`` side's control, which raises a request one
       edge after a clean load, and a falling request is never a transfer.
       A request that rises while ``clk_rst_n`` is low is acknowledged with an
       error and not presented.
     - ``scripts/apb_bridge_checks.sh`` (``test=resets`` with both seeds and
       ``test=bist``, with a checker bound in the bridge that fails when a
       crossing source changes between edges of its own clock or when a
       transfer is presented or completes without an APB setup phase behind
       it); bench run ``test=resets`` (each reset alone at rest after one,
       two and three transfers)
   * - R15
     - After reset or BIST every zone started at ``INIT_ORIGIN``, one value for
       all of them. At 64 codes per bin a target at code 8,000 is in bin 125
       while the windows cover bins 0 to 7, so every echo went to the ambient
       count, and the rebase, which only sees the eight stored bins, never
       moved a window toward it. No zone could be given an origin of its own,
       and a change of ``SCALE`` left the origins in the old units.
     - high
     - ``ORIGIN_LOAD`` (0x028) gives one zone of the named lanes the origin
       in ``INIT_ORIGIN`` and clears its bins, ambient count and tracker word
       through the lanes' initialization walk. It is refused unless the
       sequencer is idle. Every origin is 0 after reset, and software loads
       the origins again, or runs ``CTRL.INIT``, after changing ``SCALE``.
     - bench run ``test=collisions``, which begins with the zone loads (a
       target at code 8,000 at 64 codes per bin, in the ambient count at origin 0 and in the window after loads
       made under full-load traffic, and a load refused during a rebase)
   * - R16
     - Eight subframes of 20 background counts per bin, and a window that
       moved after the fourth. The bin that entered counted 80 background and
       60 echo counts, but the ambient count covered the whole frame, so the
       readout subtracted 160 and reported 0 where 60 was right. The model
       followed the same rule, and static windows hid it.
     - high
     - State word 1 keeps the subframe in which each ring slot entered, and
       the readout subtracts ``floor(a * (N - e) / N)`` from each bin, with
       ``N`` the subframes of the frame. The tracker in the same word is cut
       to ``k*``, the move and whether the run sum reached ``REBASE_MIN``.
     - bench run ``test=frames`` (one zone per lane with moves after the
       2nd, 4th, 5th and 7th subframe, peak, sum and position checked by
       hand, all packets against the model)
   * - R17
     - After freeze, on the routed top of release build 3, the longest path
       at ss (-0.208 ns on extracted parasitics) started at the ``clk``
       reset synchronizer. ``reg_valid`` was ``fresh && clk_rst_n``, so the
       command decode, the sequencer and the 2.5 mm wire to ``u_lane3``
       waited for the synchronizer, its test-mode multiplexer and the root
       of the reset tree (2.1 ns to ``reg_valid``).
     - medium
     - ``reg_valid`` is ``fresh && live``, where ``live`` is cleared by
       ``clk_rst_n`` and rises one edge after its release. No cycle is added
       to any command, and the two gates differ only where no request can be
       fresh under the minimum reset length.
     - ``scripts/apb_bridge_checks.sh`` (a fresh request in the first cycle
       after the ``clk`` reset release fails the bound checker), bench run
       ``test=resets``; sign-off timing of the top
   * - R18
     - On the routed top of release build 4, setup at ss missed by 0.352 ns
       on the path from ``u_apb_bridge/taken`` through the APB command decode
       and ``u_sequencer`` over 2.5 mm to ``u_lane3/ctl_readout``. A command
       in the idle state suppressed the start pulses, so ``ctl_readout`` and
       ``ctl_rebase`` waited for the register file to decode every write.
     - medium
     - A sync pulse wins over a command that reaches the ``clk`` domain on
       the edge that samples it. The idle flag offered to the register file
       excludes a sampled pulse, so the command is refused with
       ``apb_pslverr``, and the pulse starts its rebase or readout with no
       overrun counted. No cycle is added to any command or start.
     - bench run ``test=collisions`` (a boundary and a frame end at every
       offset from -3 to +3 edges around the presentation of ``CTRL.INIT``
       and ``ORIGIN_LOAD``, -1 to +1 for ``BIST_CTRL.START``; the offset 0
       cases fail on the sequencer that let the command win); sign-off
       timing of the top in release 1.0
   * - R19
     - On the routed top-6, with R18 in place, setup at ss still missed by
       0.085 ns from ``u_sequencer/frame_q`` to ``u_lane3/ctl_readout``, and
       flat timing read -0.465 ns into ``u_lane3/u_rebase/full_zone[6]``.
       The sequencer sits above ``u_lane0`` and ``u_lane1``, so the decode
       waited for 0.7 mm of wire from the sync pin register and then drove
       2.2 mm to the far lane's pin, 4.6 ns before the lane's own 3.5 ns.
     - medium
     - Each lane takes its start pulses from its own ``lane_start``, with
       copies of the two sync pin registers, the idle and rebase flags and
       the readout restart, loaded from the sequencer's next state on the
       same edges. The pulses equal the sequencer's own on every cycle, and
       no cycle is added.
     - every bench run (the lanes start from the copies, and the sequencer
       and merger from its own registers); sign-off timing and flat timing
       of the top in release 1.0. From release 1.1 each copy is fenced
       beside its lane's command pins (34.4 um from them after legalization
       in run spares-place), and the place stage fails beyond 150 um
   * - P5
     - The bench chose for itself how long after a reset transfers had to
       pass. It took ``apb_pslverr`` on the first transfers after a release
       and allowed retries, so a bridge whose ``live`` rose 63 edges late,
       and which refused every request for 64 ``clk`` cycles after the
       ``clk`` reset, passed every run. Only the bridge checker reported it.
     - medium
     - The interface note gives the first ``pclk`` edge after each release
       from which a transfer passes: edge 2 after ``presetn`` alone, and
       after ``rst_n`` edge 2 or 3 by the phase of ``clk``, so edge 3 in the
       worst case. A transfer that starts one edge earlier completes with
       ``apb_pslverr`` and no effect. The bench writes at that edge and at
       the one before, for each release, at two release phases.
     - bench runs ``test=resets`` and ``test=resets +seed=3`` (twelve
       release cases each); the sign-off fault ``apb_bridge_late_live``, the
       bridge checker's late ``live`` copy, which fails ``test=resets`` on
       the write at the first passing edge of every ``rst_n`` case
   * - R20
     - Release 1.1 keeps its base layers for metal-only changes, but the
       register map had no field that such a change could alter, so software
       could not tell a metal-only revision from 1.1. A constant in the read
       multiplexer would not serve, because synthesis folds it into gates
       that only new base layers can change.
     - medium
     - ``REVISION`` (0x02C) reads 0x11 in release 1.1 and 0x20 from release
       2.0, the major revision in bits 7:4 and the minor in bits 3:0. Each bit comes from its own ``sky130_fd_sc_hd__conb_1``
       (``tie_bit``), kept by synthesis and marked do-not-touch at the
       floorplan, so a metal-only change moves a bit's net to the other
       output of its cell.
     - bench runs ``test=resets`` and ``test=resets +seed=3`` (0x20 read at
       0x02C before and after a write of all ones); the top's floorplan
       stops unless it finds the eight cells; the first metal-only change
       is judged by the ``[frozen]`` check with ``base_layers`` kept
   * - P1
     - Release 1.1 adds spares, SRAM pin buffers and REVISION cells inside
       the locked outline. 1,770 um2 of room plus 6,314 um2 from halving the
       repair diodes is 8,084 um2, and the first plan spent about 8,060 um2,
       leaving nothing for hold and slew repair.
     - high
     - The budget is written first, with a quarter of the room kept free:
       16 islands of 72.57 um2 at the top and 8 in the partition (counted
       four times). Fewer islands if it does not close, never a larger
       outline.
     - the area budget in the specification (Spare cells); run
       spares-place; ``make targets`` on release 1.1 (flat utilization
       44.889% with every island in, 6,598 um2 below the bound against the
       2,856 planned; run record "Release 1.1", Area budget against its
       outcome)
   * - P3
     - A metal-only change reroutes nets and can break antenna rules again,
       and a new diode adds diffusion, so the change is no longer
       metal-only.
     - medium
     - Every spare island holds two antenna diodes with open pins, apart
       from the repair diodes.
     - the spare list of ``make handoff`` (``hist_top_spare_cells.txt``) on
       release 1.1; ``make handoff-spares-fault``
   * - P2
     - The SRAM input pins must be held to 0.5 ns of slew at ss, but
       ``set_max_transition`` on a pin stops with an error in this STA, which
       takes ports, clocks and designs only, and a design-wide 0.5 ns would
       hold every net of the top to it.
     - medium
     - The flow holds the SRAM input pins through its run-time copy of the
       SRAM view, ``make targets`` measures every SRAM input pin at ss and
       fails above 0.5 ns, and the SDC keeps 1.5 ns.
     - the run-time SRAM views of the top's flow give every input pin
       0.5 ns, a ``buf_2`` goes beside each pin over a quarter of it after
       placement (430 in release 1.1), and ``make targets`` measures all
       464 inputs at ss: worst 0.279 ns on
       ``u_state_collar1/u_ram/u_macro/csb1`` in release 1.1 (1.047 ns in
       release 1.0.1), and its fault case (1.2 ns on one address driver)
       misses the row (run records "hist_top SRAM input slew and collar
       capture clocking" and "Release 1.1")
   * - P4
     - A project script that compared release 1.1's base layers with those of
       a metal-only change would repeat ``signoff``'s ``[frozen]`` check with
       ``base_layers`` kept, which compares the same cells in the same
       places.
     - low
     - No own comparison. The first metal-only change is judged by
       ``[frozen]`` from release 1.1's final database.
     - that change's whole run; none yet
   * - Q1
     - Moving a group's budget moves its top side and its partition side by
       the same amount in opposite directions, so both keep a margin m only if
       the worst top side plus the worst partition side is at least 2m.
       Release 1.1 gives -0.582 ns for the read enables and -0.229 ns for
       readout out at ss, and +0.027 ns (timestamp inputs) and +0.017 ns
       (``scan_in``) of hold at ff.
     - high
     - The specification states m (0.05 ns of setup at ss, 0.02 ns of hold at
       ff, on each side) and checks top + partition against 2m per group
       before the budgets are written (Partition budgets). The read enables
       are split from the address bits and ``ro_valid`` from ``ro_data``; the
       enables' partition path is tightened, and the hold shortfalls move into
       the partition by negative ``-min`` budgets.
     - ``make partition-budgets``: on release 1.1, 868 pin sides missed
       in the functional mode; on the second 2.0 candidate's routed top every
       class's sum was at least 2m (least +0.120 ns, read enables and
       ``scan_in`` hold) while 513 top sides missed, and on the third
       candidate 24 sides missed. On release 2.0 (commit 2f17c45) every pin
       met on both sides in every mode, least top side +0.056 ns
       (``u_lane3/ts_zone[0]``) and least partition side +0.137 ns
       (``u_lane1/ts_code[1]``) at ss (run record "Release 2.0")
   * - Q2
     - A copy of all 47 configuration bits in each ``lane_start`` is 188 scan
       flops, 4,900 to 5,900 um2 against the 6,600 um2 of room below 45%,
       of which a quarter is kept for repair, and would fill each
       ``lane_start`` fence to 99%.
     - high
     - No copies. The configuration registers and their four clock gates are
       fenced as one bank in the first rows above the partition row, halfway
       between the ``cfg_*`` pins of ``u_lane0`` and ``u_lane3``. It adds no
       cell, so it costs no area, and configuration takes effect as before.
     - the top's place stage on release 1.1's partition (worst ``cfg_*``
       arrival at a lane pin 3.22 ns against 4.64 ns); on the third 2.0
       candidate one partition side missed by 0.010 ns at 0.94 ns of input
       slew. On release 2.0, with the fence 15 rows high and pin buffers on
       slow inputs, ``cfg_scale`` and ``cfg_rebase_min`` kept +0.402 ns on
       the top side (``u_lane3/cfg_rebase_min[14]``) and +0.181 ns on the
       partition side (``u_lane0/cfg_rebase_min[3]``) at ss, and ``make
       targets`` gave 44.934% flat utilization
   * - Q3
     - The partition's view is written from its functional SDC, which holds
       scan enable low, and flat timing ran in the functional mode only, so
       no run timed the top's ``scan_in`` through ``u_laneN/scan_in`` to the
       first chain flop in shift at ff. Its two sides summed to +0.017 ns.
     - high
     - Flat timing runs in the shift and capture modes at ss and ff and times
       the scan-in and scan-out path of every partition chain. The scan pins'
       functional delays are kept only to constrain the ports, and the budget
       check leaves them out in that mode with this reason.
     - ``make flat-timing`` and ``make flat-timing-fault`` (25 ns into
       ``u_lane1/scan_in[2]`` fails that chain alone); on release 1.1 every
       chain met, scan-in hold at least +0.117 ns at ff, and on release 2.0
       every chain met in both modes, scan-in hold at least +0.210 ns at ff
       (``u_lane0/scan_in[3]``)
   * - Q4
     - The figure script's top side of an output was R_pin - (late + B) and
       its partition side B - A_own, so their sum is the flat slack less the
       partition's extra delay under its real load and slew. The worst pins of
       a group also differ: +0.170 ns on ``cfg_rebase_min[6]`` and -1.151 ns
       on ``cfg_ambient_shift[2]`` sum to -0.981 ns, while every flat path
       through a partition pin had at least +0.171 ns.
     - medium
     - Both sides are measured per pin, per lane and per edge, the partition
       side with each pin's real slew and load from the top's final database,
       and the sum is compared with the flat slack through the pin, with no
       clock offset term.
     - the per-pin table of ``make partition-budgets`` on release 1.1: the
       sum equalled the flat slack within 20 ps on 1,762 of 2,424 functional
       pin figures, and the rest were traced to the flat run's clock
       reference, port-to-port paths and lumped loads (run record
       "Release 2.0"). On the second 2.0 candidate's routed top the worst
       pins of the classes matched flat timing within 12 ps, apart from the
       same three causes. Release 2.0's per-pin table is part of its
       hand-off
   * - Q5
     - Busy flags registered at the top would make ``REBASE_CYCLES`` count one
       cycle past the last lane's end and keep the sequencer out of idle for
       up to 10 cycles after a zone load instead of 9.
     - medium
     - The flags are not registered at the top. They already leave the
       partition from registers, so the status budget gives the top the
       10.18 ns that its sequencer and ``lane_start`` path took, and the
       published cycle counts stay as they are.
     - bench runs ``test=rebase`` and ``test=directed`` (962 and 1,040
       rebase cycles, unchanged, also in release 2.0's sign-off run) and
       ``test=collisions``, whose zone loads follow each other in back-to-back
       APB transfers
   * - E1
     - The release flow's repair round destroys each changed net's wires and
       runs an incremental global route and ``detailed_route`` on the routed
       database. That router also moves neighbours and clock trunks, FIXED
       wires and do-not-touch do not stop it, and a lower top layer on a
       routed database stops at old guides (DRT-0155). Other nets' met4 and
       met5 shapes would move. ``cmd_bist_start`` as the select would also
       reroute a net that runs from the register file into the sequencer.
     - high
     - The select is taken inside the controller. The changed nets are
       routed in a scratch database read from the patched top, in which
       every other net is special, with its wires copied shape for shape, on
       met1 to met3 only. Their wiring is spliced into the patched DEF, which
       is read back. The change script first stops on any changed net with
       shapes on via3 or above in release 2.0. It found one:
       ``u_bist_ctrl/_004_``, the D net of ``bist_clear``, reaches met4, so
       the select is the inverter input before it (``u_bist_ctrl/_233_``),
       with the mux inputs swapped.
     - ``[frozen]`` of ``signoff/hist_top_metal_eco.toml`` on the candidate
       build (run eco-2.1-candidate): base layers, placement, ports, pins, pin order, outline,
       clock tree, via3, met4, via4 and met5 without a change, and 6 nets
       rerouted, the 6 whose connections change
   * - E2
     - The old D driver of ``done`` and the select's driver each gain a leg
       to the island, and no buffer may be added or resized. A small driver
       with the island far away fails the electrical check, and no figure
       gave the distance.
     - high
     - ``make eco-reach`` measures every leg from both candidate islands on
       release 2.0's final top and prices it against the driver's Liberty
       limit at ss. Both islands close. The change script takes the island
       that the measurement chose.
     - ``make eco-reach`` on the candidate build: the controller's island
       closes every leg, the largest 70.2 um from ``u_bist_ctrl/_511_`` with
       27.0 fF against 190.4 fF, and the register file's island closes with
       at most 129.0 um and 53.5 fF against 93.4 fF. Sign-off's electrical
       check on the candidate's changed top passes. The same measurement of
       the held frame end's input hold (run hold-reach) closes on no island:
       its gate would have to drive the four lane pins, 753 to 892 fF on a
       ``buf_2`` against 199 fF, so release 2.1 is a new run of the top
   * - E3
     - Every spare but the flops and every ``REVISION`` cell is
       do-not-touch, so the first reconnection is refused. The hand-off's
       spare-list generator then rejects a used spare and, if the used cells
       are left out, an island that lacks a kind.
     - medium
     - The change script lifts do-not-touch on exactly the mux and the
       ``REVISION`` cell, sets it again, and writes the list of cells used.
       The spare-list generator reads that list, leaves those cells out and
       accepts the missing kinds of their island only.
     - ``make handoff`` and ``make handoff-spares-used-fault`` (the list
       without the mux must fail on that mux alone) on a stand-in of the
       changed top, release 2.0's final top with the mux and the
       ``REVISION`` cell rewired by hand, and on the changed top of run
       eco-2.1-rebuild: the hand-off views were written, and the list
       without the mux failed on ``spare_bist_ctrl_mux`` alone, at commit
       bfd37b3. Release 2.1 is a new layout that uses no spare, and its
       hand-off writes the spare list without a list of used cells
   * - E4
     - The ``rtl`` check would compare the changed top with release 2.0's
       RTL, and the BIST netlist bench makes one run from power-on, where
       ``DONE`` is 0 before the start in both releases.
     - high
     - ``eco/design.json`` names the patched RTL and bench copies, so
       equivalence, the RTL comparison, the bench and gate simulation see
       the change. The BIST netlist script takes a bench path, and the
       patched netlist bench starts a second run and polls ``DONE``.
     - ``signoff`` of ``signoff/hist_top_metal_eco.toml`` on the candidate
       build (equivalence and RTL comparison with the patched copy pass, and
       the bench and gate simulation of the patched bench on the first
       candidate), the patched BIST netlist bench on the candidate's changed
       top (passes) and ``make bist-netlist-eco-fault`` (the same bench fails
       on release 2.0's netlist on the two ``DONE`` checks), at commit
       bfd37b3. In release 2.1 the RTL and bench hold the change, so the
       top's own configuration reads them, and ``make bist-netlist`` runs the
       second start on release 2.1's netlists
