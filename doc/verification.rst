Verification of hist_top
========================

The top-level testbench ``hist_top_tb`` drives ``hist_top`` only through its
ports and checks every readout word against a reference model written from
the interface note and the plan. It runs under Verilator (``--binary
--timing``), takes ``+test=NAME`` and ``+seed=N``, and gets the ``clk``
period from ``+period_ns``. ``pclk`` runs at 40 ns with a seed-dependent phase,
so the two clocks drift against each other.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/hist_top_tb.sv``
     - clocks, APB master, timestamp drivers, stream sink, sync pulses,
       sequencing state, the runs and a 5 ms watchdog
   * - ``tb/hist_model_pkg.sv``
     - reference model: zone states, rebase, readout words, March C- results
   * - ``tb/sram_probe_pkg.sv``
     - fault table and write log shared by the bench and the SRAM models
   * - ``tb/models/``
     - models of ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
       ``sky130_sram_1kbyte_1rw1r_32x256_8`` over one common core
   * - ``tests/cases/murphi_replay.txt``
     - stimulus of each pipeline model counterexample at full size, one row
       per replay
   * - ``tests/cases/bist_faults.txt``
     - the stuck-at fault sets ``port0`` and ``port1`` of the BIST runs,
       also read by the netlist BIST bench

One monitor process runs at every rising edge of ``clk``. It samples the sync
pins, the timestamp handshakes and the stream, drains the SRAM write log, and
then drives the next timestamps and ``m_axis_tready``. The run itself is a
sequence of APB transfers, sync pulses and traffic settings.

The timestamp drivers hold a timestamp until it is accepted. The load is set
per lane (every cycle, every second cycle or idle) and the content by a
profile:

- ``PEAK``: random zones, bins around a per-zone target that the windows
  chase over the subframes, with one timestamp in eight spread over 32 bins;
- ``SPRINKLE``: bins far above every window, with one timestamp in sixteen
  on a zone's peak, zones taken in turn;
- ``LEAVE``: half the timestamps go to window offset 0 of the zone that the
  rebase is estimated to be walking, the rest far above the windows;
- ``ONE_ZONE``: every timestamp of a lane to one zone, outside its window or
  at a fixed bin;
- ``WALK``: every timestamp of a lane to one zone, far outside its windows,
  except in a window of cycles where they rotate between a leaving bin, the
  entering bin in the same ring slot and the far bin;
- ``SCRIPT``: a fixed list of zones and codes per lane, or a stream that
  offers one code on every n-th edge of a window of cycles and holds it until
  it is accepted or the window closes.

A sync pulse can also be scheduled for an exact edge, so that a replay places
its timestamps relative to the edge that samples the boundary.

Every ``CTRL.INIT`` is followed by a read-back of ``BIN_SCALE``,
``INIT_ORIGIN``, ``AMBIENT_SHIFT``, ``REBASE_MIN`` and ``CTRL``. These five
reads are back-to-back: ``apb_psel`` stays high and each setup phase follows
the previous ``apb_pready`` on the next edge.

The sink checks the AXI4-Stream rules (data and ``tlast`` hold while
``tready`` is low), groups the words into packets, expects lane and zone in
quadrant order and ``tlast`` on word 4 of packet 511 only.

A readout that starts from idle, not from a held frame end or a stopped
rebase, and sees ``m_axis_tready`` high throughout must deliver its last word
at most 2,587 cycles after the frame-end edge. That is the plan's first issue
three cycles after the edge plus its 2,584 cycles to the last word at a FIFO
depth of 16. Many readouts end at 2,586, one cycle earlier, so the figure is
a bound and not an exact value. Every rebase that is not stopped by a frame
end must also give ``REBASE_CYCLES`` of at most 1,280, at any load. The
rebase owns every second slot whatever the load and needs at most 514 slots,
so the half-load figure of the specification holds at full load too.

Once 500 packets have left, every lane owes at most its last three packets,
15 words, which its FIFO of 16 holds. No lane can then lack room for a packet,
so a stall that begins there pauses no readout however long it lasts, and
``STATUS.RO_PAUSED`` must stay 0.

SRAM models
-----------

The models have the kit's ports without power pins. Address and controls are
captured at the rising edge, and the write and the reads happen at the
falling edge, so read data is valid before the next rising edge. A port 1
read that was captured on the same edge as a port 0 write of the same word
returns X, and so does a cycle without a read. Memories start with
Verilator's random fill.

Each model finds its macro number from its instance path
(``u_bin_collar<m>`` gives m, ``u_state_collar<m>`` gives 4 + m). Through
``sram_probe_pkg`` the bench can make one bit of one word read as a fixed
value on port 0, port 1 or both, and the model logs every write with the
rising edge that captured it, the old word and the new data, and every port 1
read with its edge and address. The bench can
also couple two words of one macro, so that a write to the first also writes
the second (an address decoder fault). At start-up the bench checks that each
of the eight macro numbers was found exactly once.

Reference model
---------------

The model holds, for every zone, its origin, ambient count, the eight bins as
ring slots, and the tracker word. It applies each accepted timestamp with the
bin formula of the interface note, applies the rebase rule with the tie order
2, 3, 1, 4, 0, 5 and the clamp (only for a zone that reaches ``REBASE_MIN``), and forms the five readout words, including
the centroid truncated toward zero.

The point at which a rebase acts on a zone is not visible at the ports, so
during a rebase each zone keeps a set of candidate states. A timestamp to a
zone whose rebase is still pending can fall:

- before the rebase reads its bin word, so the rebase decision sees it;
- after that read but before the commit, so it counts under the old origin
  and the decision does not see it;
- after the commit, so it counts under the new origin.

A frame end during a rebase adds, for every zone not yet committed, the
state in which the zone was never rebased. Identical states are merged. A
packet passes when it equals the readout of one candidate, and the zone then
continues from that candidate, cleared. For a stopped rebase the bench also
checks that, in each lane, no zone kept its origin below a zone that was
rebased. A set larger than 256 states fails the run.

Each packet is also the point at which the model moves the zone for the next
frame. Every candidate that matches the packet goes on, moved by the rebase
rule on its raw counts and cleared, because equal packets can come from
different counts. The bench counts the subframe boundaries as the sequencer
does, so that the model can mark entering bins with their subframe and scale
the ambient estimate of each bin at the readout. The traffic during
rebases keeps the sets small (under 30 states in every run so far, the largest in
``test=directed``).

Timestamps accepted while a lane reads out are held back and applied after
that lane's last packet has been checked. After a mismatching packet the
zone takes the origin and tracker that the design read out, so one fault does
not spread over the following frames.

For BIST the model runs March C- over a word array with the injected faults,
once with reads on port 0 and once on port 1, and reports for each macro
whether it failed and the first failing address and port.

Count latency
-------------

Per lane, the bench queues the rising edge of every accepted timestamp. The
count writes of a lane are the bin bank writes with nonzero data in their
masked bytes and the state writes to word 0 of a zone that raise the
ambient count (bits 31:14). They occur in acceptance order, so each count
write takes the oldest queued timestamp, and the latency is the number of
``clk`` cycles from the accepting edge to the edge that captured the write.
The simulated period is 13.334 ns, because each half period is rounded to the
picosecond, so the time difference is divided by the period and rounded to the
nearest cycle. An earlier version added 0.5 before the cast to ``int``, which
itself rounds, and reported a count written six cycles after acceptance as
seven.
Every run prints the largest as ``FIGURE count_latency_cycles``. A count
write with nothing queued, or a timestamp with no count write after 40
cycles, fails the run. The log is switched off across BIST and resets, and
while counts saturate in ``test=limits``, where a saturated count may write
an unchanged word or none.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - covers
     - figure
   * - ``+test=workload``
     - four timestamps a cycle for 1,500 cycles, three rebases at full load,
       a 400-cycle window after each rebase, frame end read out with
       ``tready`` high 80% of cycles
     - R3, throughput
     - ``timestamps_per_cycle`` (worst window)
   * - ``+test=workload +seed=2``
     - the same at 16 codes per bin
     - R3
     - ``timestamps_per_cycle``
   * - ``+test=rebase``
     - rebase at half load, at no load, and at full load with a second
       boundary during it (one ``OVERRUN.SUBFRAME``), then a frame end; then
       window moves of -4, -1, +1 and +4 in every zone with two counts left in
       the leaving bin whose ring slot the move clears (slot 2), checked in the
       next readout
     - R3, R6
     - ``rebase_cycles`` (half load, from ``REBASE_CYCLES``)
   * - ``+test=readout``
     - three frame ends with ``tready`` high, the last two 800 and 801 cycles
       after the readout before, then a stall of 17 cycles, stalls of 7
       and 10 cycles in one readout, a stall of 18 cycles, and a stall of
       100 cycles once 500 packets have left, each checked
       on ``STATUS.RO_PAUSED`` and on every packet
     - R11
     - ``readout_cycles`` (frame-end edge to last word)
   * - ``+test=bist``
     - ``BIST_CTRL.START`` and ``CTRL.INIT`` refused during a rebase and a
       readout, a BIST run with four stuck-at faults and three couplings, a run
       with one port 0 fault in every macro, one with one port 1 fault in
       every macro, a clean run, sync pulses during
       BIST and the following initialization, traffic offered throughout,
       then a counted frame, ``rst_n`` clearing the results and a run cut by
       ``rst_n``, with ``BIST_STATUS`` polled during every run (BIST status
       after a start)
     - R7
     - ``bist_cycles`` (clean run, from ``BIST_CYCLES``)
   * - ``+test=directed``
     - 16,600 ambient photons in one zone of each lane at one code per bin,
       timestamps to leaving bins near their zones' commits at full and half
       load, a frame end in a full-load rebase, frame ends during a
       stalled readout (held, counted twice, read out next), the single-zone
       walk, the replays of the pipeline model counterexamples, counts into
       entering slots, one busy zone at half load, a stale count in a
       high half and a clear on the edge of a macro read (all below)
     - R1, R2, R5, R12
     -
   * - ``+test=resets``
     - register map (reset values, ``REVISION`` at 0x21, writes to read-only
       and unlisted addresses), then ``rst_n``, ``presetn`` and both for
       160 ns in every cycle of an APB write and read, an access in the first
       ``pclk`` cycle after release, a write at the first passing ``pclk``
       edge after each release and at the edge before it (below), and a final
       frame
     - R4, P5, R20
     -
   * - ``+test=resets +seed=3``
     - the same with other data and clock phases
     - R4, P5, R20
     -
   * - ``+test=limits``
     - ``INIT_ORIGIN`` at 16383 and 16380 with a rebase, four bins counted to
       65535 in lanes 0 and 1 (65,600 timestamps each, one zone per bin, at
       window offsets 0, 7, 2 and 5 in lane 0 and 1, 6, 3 and 4 in lane 1) and
       an ambient count to 262143 in lanes 2 and 3 (262,400 timestamps), each
       checked with its packet's saturation flags, a frame counted from zero
       after that, and
       ``OVERRUN.FRAME`` driven to 65535 by frame ends every second cycle
     -
     -
   * - ``+test=frames``
     - a target in every zone that needs a move of +4 (lanes 0 and 1) or -4
       (lanes 2 and 3) at every boundary: four frames of one subframe, three
       frames of two, and a frame end 300 cycles into a rebase at no load.
       Every packet's origin is checked against the target's window as well
       as against the model. Then one zone per lane through eight subframes
       of 20 background counts per bin, with one or two window moves and an
       echo in the bins that enter late, where the peak, its sum and the
       position are checked against figures worked out by hand.
     - R13, R16
     -
   * - ``+test=held``
     - a timestamp offered to every lane in every cycle while a frame end is
       held behind a readout, in six placements (Held frame end)
     - R5
     -
   * - ``+test=collisions``
     - the zone loads of Zone origins, then a boundary and then a frame end
       at every offset from -3 to +3 edges
       around the edge that presents ``CTRL.INIT`` and ``ORIGIN_LOAD`` (zone
       77, every lane), and from -1 to +1 around ``BIST_CTRL.START``, each
       checked on ``apb_pslverr``, ``STATUS``, ``OVERRUN``, ``FRAME_COUNT``
       and a readout against the model (below)
     - R15, R18
     -

The faults of the BIST run are: macro 1 word 341 bit 7 stuck at 1 on both
ports, macro 2 word 163 bit 30 stuck at 0 on port 1, macro 5 word 127 bit 0
stuck at 0 on both ports, and macro 7 word 254 bit 16 stuck at 1 on port 0.
They give failures at those words, on port 1 for macro 2 and on port 0 for
the others. In macro 3 a write to word 507 also writes word 505. March C-
finds that only in its first descending element, where word 507 is written
before word 505 is read, so macro 3 fails at word 505 on port 0. In macro 0
(512 words) and macro 6 (256 words) a write to word 1 also writes word 0.
Every ascending element reads word 0 before it writes word 1, and the last
one reads it after word 1 was written with 0, so only the read of word 0 at
the end of the first descending element finds it: both macros fail at word 0
on port 0, and the bench checks that its March C- model says so before the
run. A sequencer whose descending elements stop at word 1 passes the other
faults; it is the fault ``bist_down_end`` of the top's sign-off
configuration (``tests/faults/bist_down_end.patch``), and ``+test=bist``
fails it with 4 errors (release 2.1's bench passes it), among them ``BIST_FAIL_ADDR[0]`` and
``BIST_FAIL_ADDR[6]`` reading no failure (sign-off faults run at commit
da9338f, 4 of 4 caught). The faults are removed when BIST ends.

The second and third runs take the sets ``port0`` and ``port1`` of
``tests/cases/bist_faults.txt``. Each set holds one stuck-at read fault in
every macro, on port 0 or on port 1 alone, at the first and last words and
in between, stuck at 0 and at 1. A port 0 fault is found in the first pass
and a port 1 fault only in the second, so every macro must report exactly
the word and port of its fault. Before the run the bench also checks that
its March C- model finds each fault first, at that word and port, so a set
in which one fault hides another fails. These two runs catch a state memory
collar whose port 1 compare never records a failure, which the bench passed
while its only port 1 fault was in macro 2.

Single-zone walk (R12)
----------------------

Every lane sends all of its timestamps to one zone at full load (zone 127,
126, 127 and 64 in lanes 0 to 3), after a preload that makes the zone move by
+4 (lanes 0 and 1) or -4 (lanes 2 and 3). A first walk with far timestamps
only gives the walk length, 1,040 cycles. In a second walk the timestamps in
the 81 cycles around the zone's estimated commit (its share of the measured
walk length) rotate between a leaving bin, the entering bin in the same ring
slot and the far bin. The readout after each walk checks every count, and the
run prints the longest latency of the second walk (6 cycles).

Commands against sync pulses (R18)
----------------------------------

Offset 0 means that the sync pin register samples the pulse on the edge at
which the bridge presents the command write to the register file. Up to
offset 0 the write must end with ``apb_pslverr`` and change nothing, and the
pulse must start its rebase or readout without an overrun. From offset 1 the
command runs and the pulse is counted in ``OVERRUN``. ``BIST_CTRL.START``
takes offsets -1 to +1 only, because every start that is taken costs a BIST
run of about 10,300 cycles.

Each case first sends 100 cycles of traffic and writes an ``INIT_ORIGIN``
that no zone holds, so a command that runs when it should have been refused
shows in the next readout. After the write the bench reads ``STATUS`` (rebase,
readout, initialization or BIST busy), waits for that run to end, reads out
a frame against the model (the pulse's own readout at a refused frame end),
and checks ``OVERRUN``, ``FRAME_COUNT`` and ``CTRL``. The write log is off
from the command to the end of its outcome, so a wrong outcome is reported
first by the write's response.

The presenting edge is not visible at the ports. Before each case the bench
loads zone 127 of lane 0, whose ``ts0_ready`` is first sampled low four edges
after the edge that presents the write, and so learns how many ``clk`` edges
after its ``pclk`` setup edge a write is presented. The simulated clocks drift
by about 2 ps per ``pclk`` cycle (three ``clk`` periods of 13.334 ns against
40 ns), so the load starts only when its ``pclk`` edge lies at least 0.25 ns
from a ``clk`` edge, and the command, about 20 ``pclk`` cycles later, is then
presented after the same number of edges. Every ``CTRL.INIT`` and
``ORIGIN_LOAD`` that is taken must also drop ``ts0_ready`` at the predicted
edge. The method reads pins only and needs no probe that a netlist may lack,
but it has not yet run on the netlists. The run passes at all 17 ``pclk``
phases of the bench (seeds 1 to 17), and waited for a clear edge 0 to 11 times
in each.

A copy of the design with the sequencer of commit 4687c0a, under which the
command won and the pulse was counted as an overrun, failed the run with
17,678 errors, the first of them ``CTRL.INIT, boundary sampled at offset 0:
apb_pslverr 0, expected 1`` (``signoff run signoff/hist_top.toml --only
lock,design,bench -j 3`` on that copy, where the other eleven runs passed).
Scratch builds of the same copy that ran only the offset 0 cases failed in
all six on ``apb_pslverr`` and ``STATUS``, and one that left them out passed.

Entering slots of a commit
--------------------------

The bench also watches the clears of every rebase in the write log. A state
write that changes a zone's origin while a rebase runs arms the watch on the
ring slots that enter the zone's new window. The first write to such a slot
after the commit's edge is either its clear or a count that started from
zero. From then on the run fails on:

- a zero write to a slot that holds a count;
- a commit of another zone while a slot of the watched one still waits for
  its clear;
- a rebase that ends with a slot never cleared.

Writes captured on the commit's own edge belong to older timestamps and are
not watched. Every run prints how many counts reached an entering slot before
its clear, how many followed them while the clear of the word still waited,
and how many clears were masked around such a count. The watch was seen
failing on a copy of ``lane_rmw`` in which only a clear retires a pending
slot. The directed run then stops on "a clear wrote ring slot 2 over a count"
in the pending-drop replay and on ring slot 6 in the code 110 rows below,
besides the packet mismatches.

Deferred clears
~~~~~~~~~~~~~~~

``tests/cases/pending_clear_retire.txt`` moves zone 5 of every lane from
origin 100 to 104, so bins 108 to 111 enter in ring slots 4 to 7 (words 2 and
3). A stream of one code is held for 64 cycles from 0 to 15 cycles after the
boundary, one start per lane, through the ``replay_case`` task. Timestamps
before the commit count in the ambient count and the later ones in the bin,
and the model checks both exactly.

.. list-table::
   :header-rows: 1

   * - code
     - ring slot
     - counts before the clear
     - clears masked around a count
   * - 108
     - 4, word 2 low
     - 0
     - 0
   * - 109
     - 5, word 2 high
     - 0
     - 0
   * - 110
     - 6, word 3 low
     - 16
     - 16
   * - 111
     - 7, word 3 high
     - 16
     - 16

The commit's own slot clears word 2 on the edge after the pending-clear
register is set, one edge before the first younger count can write, so bins
108 and 109 never meet a pending slot. Word 3 waits for the next rebase slot,
and a count to bin 110 or 111 issued right behind the commit lands first. Its
slot is retired and the clear of word 3 carries the mask of the other half
only. No count ever followed a retired slot while the clear of its word still
waited. The task fails when no count reaches a pending slot or no clear is
masked.

Stale count in a high half
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/stale_forwarding_high_half.txt`` repeats the stale forwarding
replay in ring slot 3, the high half of word 1, where the pipeline model's
case used slot 2. Zone 0 of every lane moves from origin 40 to 44, and one
stream per lane (starts 0 to 3 cycles after the boundary) takes codes 43 and
51 in turn, one per accepted timestamp. During a rebase timestamps and rebase
slots alternate, so in one of two runs, one starting with each code, a
code-43 count lands on the edge that sets the pending clear while a code-51
timestamp reads word 1. Forty timestamps at code 50 after the rebase put the
peak on offsets 5 to 7, so the bin 51 count shows in the peak sum. The
preload puts five counts in bin 43, so bin 43 always holds more counts than
there were code-51 timestamps ahead of the commit. A bin 51 that took over
the bin 43 count therefore matches no commit point of the model.

Clear on the edge of a macro read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/clear_collision_spaced.txt`` reaches the edge of the clear
collision replay at full size. There a timestamp is held on every edge, so
the one that reads word 0 on the edge of its clear takes the word from the
write of the timestamp two slots ahead, and never uses the macro's read. Here
zone 0 of every lane moves from origin 41 to 40 (bin 40 enters in ring slot
0, the low half of word 0), and code 41 (slot 1, the high half) is offered on
every third edge and held until accepted, 21 times from 0 to 15 cycles after
the boundary, one start per lane. The gaps leave free slots that the commit
takes, and in some starts a code-41 timestamp issues two slots behind it and
reads word 0 from the macro on the edge where the commit's slot would clear
it. The clear must skip that word. Two counts in bin 41 before the boundary
make a read of undefined data show in the packet.

Commits and state reads of a rebase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two more checks read the memory logs while a rebase runs, outside a readout:

- A state write to word 0 must count an ambient photon or change the origin.
  A word written back unchanged, below a saturated ambient count, is a commit
  of a zone that keeps its window, which the plan rules out.
- Each state read is paired with the bin read of its slot two edges later. A
  timestamp reads word 0 of its own zone, which sets its bin read apart. Of
  the rebase reads of a zone's words 0, 2 and 3, each must carry a commit's
  read of word 0 of another zone, or the zone's own word 1 while that is
  unread, or no state read once it has been read, and word 1 must have been
  read by the fourth. This is the plan's rule for sharing the state read port,
  and it sets how often a commit can share a read slot.

Every run prints how many rebase reads it checked (88,255 in
``test=directed``, 4,608 in ``test=workload``).

Busy zone at half load
~~~~~~~~~~~~~~~~~~~~~~

Every lane preloads three timestamps at window offsets 5 to 7 of each zone
(20 for zone 5), so every zone moves by +4 from origin 200. Through the
rebase each lane then sends one timestamp every second cycle, all to zone 5,
which keeps two or three of them between I1 and W. For the first 240 cycles
they rotate between a leaving bin (201), the entering bin in the same ring
slot (209) and a far bin, and after that they go to the far bin. The run
fails if ``REBASE_CYCLES`` exceeds 1,280 or the rebase has not ended after
4,000 cycles. The frame end then checks every zone against the model, in
which every zone has moved, so a zone left without its commit fails its
packet. The rebase took 1,040 cycles. On a copy of ``lane_rebase_ctrl`` that
again holds a commit while a timestamp of its zone is between I1 and W, the
rebase never ended and zones 7 to 127 kept their origins.

Zone origins
~~~~~~~~~~~~

``+test=collisions`` begins with the zone loads, at ``SCALE`` = 63, where
code 8,000 is bin 125. The
``PEAK`` profile sends every zone timestamps at bins 124 to 126, one in eight
spread over 32 bins, at full load. After the first frame at origin 0 the
bench loads zones 0 to 126 with origin 122 in lanes 0 and 1 and 121 in lanes
2 and 3, while the traffic runs, and leaves zone 127 at 0. The model applies
a load at the first edge where ``tsN_ready`` is sampled low after it was high
during the write, so every timestamp accepted before that edge counts before
the load. Each packet of the next frame must equal the model's and report the
loaded origin. A load written during a rebase must complete with
``apb_pslverr`` and leave zone 9 as it was, a write with ``LANES`` zero
during the same rebase must complete without it, and ``ORIGIN_LOAD`` must
read zero. The run prints, for example:

.. list-table::
   :header-rows: 1

   * - zone
     - origin
     - ambient
     - peak offset
     - peak sum
     - position (bins)
   * - lane 0 zone 9, first frame
     - 0
     - 5
     - 0
     - 0
     - 0
   * - lane 0 zone 9, loaded
     - 122
     - 4
     - 3
     - 49
     - 124.90 (code 7,994)
   * - lane 2 zone 9, loaded
     - 121
     - 3
     - 4
     - 21
     - 125.05 (code 8,003)
   * - lane 0 zone 127, not loaded
     - 0
     - 67
     - 0
     - 0
     - 0

A copy of ``lane_control`` that loads zone 0 whatever ``ctl_load_zone`` says
fails on the packets, and a copy of ``reg_file`` that accepts a load during a
rebase fails on the missing ``apb_pslverr``.

Pipeline model replays
----------------------

Each row of ``tests/cases/murphi_replay.txt`` names a case file, the origin,
the preload of the zone, the code of the stream, whether a boundary is
sampled at cycle 0, the parameter that varies (the shift of the stream
against the boundary, or its period) and its range, the stream's first edge,
period and length, the timestamps sent after the rebase, and a limit on
``REBASE_CYCLES``. The four lanes replay four values of the varied parameter
at once, each from a new initialization, and every replay ends with a frame
end whose packets are checked against the model. Before a row is replayed the
bench reads its case file, which must still state the row's ``INIT_ORIGIN``
(or take its setup from another case) and name the row's code, so a case that
is rewritten fails the run until its row follows it.

.. list-table::
   :header-rows: 1

   * - case
     - replay
   * - ``murphi_bin_forwarding.txt``
     - one timestamp 1 to 8 cycles before the boundary, and pairs 1 to 3
       cycles apart without a rebase
   * - ``murphi_clear_collision.txt``
     - code 41 held for 64 cycles from 0 to 7 cycles after the boundary,
       origin 41 moving by -1
   * - ``murphi_commit_behind_stamp.txt``
     - code 40 held for 64 cycles from 0 to 7 cycles after the boundary,
       origin 40 moving by +1, then 20 timestamps each at codes 47 and 48
   * - ``murphi_commit_starvation.txt``
     - code 100 every fourth cycle for 2,000 cycles (``REBASE_CYCLES`` at
       most 1,280), and in every cycle for 2,000 cycles
   * - ``murphi_pending_drop.txt``
     - code 40 held for 64 cycles from 0 to 7 cycles after the boundary,
       origin 41 moving by -1
   * - ``murphi_state_forwarding.txt``
     - ambient pairs 1 to 5 cycles apart without a rebase


In the reset cases a transfer that ends before the reset must pass. One in
flight must end with ``apb_pslverr`` under ``rst_n`` alone, and under
``presetn`` the master, being reset itself, drops it. The transfer started
in the first ``pclk`` cycle after release must fail, and for ``presetn``
alone the next one must pass. After ``rst_n`` every register is back at its
reset value and the held write is not replayed. After ``presetn`` alone
``INIT_ORIGIN`` holds the old or the written value and keeps it, and the
lanes, which run traffic through the reset, are checked by the final frame.

The release cases then check the exact edge N of "Interface of hist_top",
section "First transfer after a release". For each of ``rst_n`` alone,
``presetn`` alone and both together, the bench asserts the reset in the
middle of a ``clk`` cycle, holds it for at least 160 ns and releases it 5 ns
or 30 ns after a ``pclk`` edge, 2 ns later where that would fall within 1 ns
of a ``clk`` edge. It counts the ``clk`` edges up to ``pclk`` edge 1 to find
N: 2 for ``presetn`` alone, and for a release of ``rst_n`` 2 at 5 ns and 3
at 30 ns, where the second ``clk`` edge comes 3.3 ns or more after edge 1.
A second ``clk`` edge within 1 ns of edge 1 fails the run. Two resets are made in
each of the six cases: one with a write of ``REBASE_MIN`` whose setup phase
starts at edge N, which must complete with ``apb_pslverr`` low and read
back, and one with the setup phase at edge N - 1, which must complete with
``apb_pslverr`` high and leave the register at its reset value (``rst_n``)
or its old value (``presetn`` alone). The run prints each case, for example
``rst_n alone released 30.0 ns after a pclk edge, write with its setup
phase at edge 3 (first passing edge 3): apb_pslverr 0``. Both seeds give
the same N in every case, so the cases do not depend on the ``pclk``
phase of the seed.

A copy of the bridge whose ``live`` rises 63 edges late (below) fails
``test=resets`` on the write at edge N of all four ``rst_n`` cases
(``apb_pslverr 1, expected 0``), and passes the ``presetn`` cases. It is
the ``[[fault]]`` ``apb_bridge_late_live`` of ``signoff/hist_top.toml``, so
every whole run of the top plants it and needs the bench to fail. The
release cases add about 0.4 s to each of the two ``test=resets`` runs.

All runs together take about 13.5 s (``rtl_simulation_s`` of ``signoff run
signoff/hist_top.toml --only lock,design,bench -j 4`` on a shared machine).
The bench of commit f4adff0, without the checks that the Mutants section
adds, gave 12.9 s in the same way just before. ``test=limits`` takes about
5 s and ``test=directed`` about 3.6 s. With ``test=collisions`` added, the
twelve runs gave 18.8 s at ``-j 3`` on a busier machine, where the eleven
before it gave 17.6 s, and ``test=collisions`` itself took 1.6 to 1.7 s.

APB bridge checker
------------------

``tb/apb_bridge_checks.sv`` is bound inside ``apb_bridge`` and runs on a
bench build of its own (``make apb-checks``, runs ``test=resets`` with two
seeds and ``test=bist``). It reports:

- a crossing source (``request``, ``acknowledge``, the holding and response
  registers) that changes between edges of its own clock;
- a transfer presented to the register file that no APB setup phase
  offered, or one presented while ``clk_rst_n`` holds the register file in
  reset;
- a transfer that completes without ``apb_pslverr`` but was never
  presented, or whose read data differs from the register file's;
- a request that is fresh after the ``clk`` reset release while ``live``
  still refuses it. ``live`` rises one edge after ``clk_rst_n``, and this
  check shows that no request meets that first cycle.

``make apb-checks-fault`` builds a copy of the bridge whose ``live`` rises 64
edges after the release (``scripts/apb_bridge_late_live.py``) and runs
``test=resets`` on it. The checker reported 106 failures there, in 8.6
minutes. The bench passed that copy until the release cases were added,
because it took ``apb_pslverr`` on any transfer near a reset. It now fails
it too, and the same script makes the copy for the sign-off fault.

Four-state reset simulation
---------------------------

A short Icarus simulation of ``hist_top`` also runs, in which every
register and memory word starts at X, to show that no control output is
unknown once the resets have acted. ``make reset-x`` builds the RTL in the
order of the file list in ``design.json`` with the bench
``tests/reset_x/hist_top_reset_x_tb.sv``, the PDK's functional model of
``sky130_fd_sc_hd__sdlclkp_1`` (``-DFUNCTIONAL -DUNIT_DELAY=#0``) and the
SRAM models. ``scripts/reset_x.sh`` prints a PASS or FAIL line for each
check, ends with the count of both, and exits with 1 on a miss and 2 when the
simulation cannot be built or run.

The stimulus is kept to what the interface note allows:

- ``clk`` runs at 13.334 ns (each half period rounded to the picosecond) with
  its first rising edge at 3 ns, so that no edge meets the release.
  ``pclk`` runs at 40 ns.
- ``rst_n`` and ``presetn`` are asserted together at time 0 and released at
  160 ns, the minimum length. The power-on reset is applied once.
- ``tsN_zone`` and ``tsN_code`` are X whenever ``tsN_valid`` is low, and the
  APB address, direction, data and ``apb_penable`` whenever ``apb_psel`` is
  low. ``scan_in`` is X throughout. ``tsN_valid``, ``m_axis_tready`` and the
  sync inputs are X until 10 ns before the release. ``test_mode`` and
  ``scan_en`` are 0.
- One APB read is made during the reset. After the release the bench reads
  ``ID``, sets ``CTRL.ENABLE``, writes an unlisted address and offers
  timestamps in about five cycles of eight per lane. A subframe boundary
  follows, then a frame end whose 2,560 words are taken with
  ``m_axis_tready`` high in three cycles of four, and a BIST start that is
  refused during the readout. ``m_axis_tready`` stays low until the frame
  end.

.. list-table::
   :header-rows: 1

   * - outputs
     - sampled at
     - must be
   * - ``tsN_ready``, ``m_axis_tvalid``
     - every ``clk`` edge from time 0 to the third edge after the release
     - 0
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - the access edge of the transfer during the reset
     - 1, 1 and zero
   * - ``tsN_ready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``scan_out``
     - every ``clk`` edge from the third edge after the release to the end
     - 0 or 1 in every bit
   * - ``apb_pready``, ``apb_pslverr``
     - every ``pclk`` edge from the third edge after the release to the end
     - 0 or 1

Icarus 13 cannot read the project's SRAM models. ``tb/sram_probe_pkg.sv``
declares unpacked structs, which Icarus does not support, and
``tb/models/sram_1rw1r_core.sv`` (line 56) calls ``note_write`` as a
statement through its package scope, which the Icarus parser rejects. The
check therefore uses the PDK's OpenRAM models by default (``RESET_X_SRAMS=kit``),
from
copies made under ``build/reset_x/`` at run time with ``VERBOSE`` cleared
and the memory array declared before its first use. These models give no X
when a port 1 read meets a port 0 write of the same word on one edge, so the
script counts such pairs and prints the count as a NOTE.

``make reset-x-fault`` copies ``rtl/top/merger.sv`` to ``build/``, deletes the
reset value of ``m_axis_tvalid`` and passes only when the check then fails on
``m_axis_tvalid``. Because ``m_axis_tready`` is low until the frame end, the
output register is not reloaded before then and stays X.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM models
     - result
   * - ``make reset-x RESET_X_SRAMS=tb``
     - ``tb/models``
     - fails, Icarus cannot read the two files above
   * - ``make reset-x``
     - OpenRAM
     - 15 passed, 0 failed, 5,834 ``clk`` edges after the reset, about 4 s
   * - ``make reset-x-fault``
     - OpenRAM
     - check 13 passed, 2 failed (``m_axis_tvalid`` X at all 15 edges in
       reset and at 2,385 edges after it), so the target passes

Every control output was seen at both 0 and 1 except ``scan_out``, which the
RTL ties to 0 until scan insertion. The kit run counts 18 same-address read
and write pairs.

The simulation leaves out:

- the scan modes, where ``scan_out`` is not checked;
- either reset alone, a reset during traffic and a second reset in one run;
- the data outputs ``m_axis_tdata`` and ``apb_prdata`` outside the transfer
  during the reset;
- the X that the project's SRAM models return on a same-address read and
  write, which the OpenRAM models do not give;
- netlists, which ``signoff`` simulates with Verilator.

Note that a single power-on reset is enough here. The reset synchronizer's
flops fall from X to 0 at time 0, which every register behind it sees as a
reset edge. Under Verilator they start at 0 and give no edge, which is why
the main bench resets twice at power-on.

Collar equivalence
------------------

The two collars take their test sequencing from ``sram_collar_test``.
``make collar-equiv`` (``scripts/collar_equiv.sh``) proves in Yosys that
each collar equals its own version from commit 77ecec3, the last before the
split, which the script reads with ``git show``. When that commit is not in
the clone (a shallow clone, for example) the check cannot run and fails with
status 2. For that reason it runs in ``make signoff`` and not in CI.

Each collar is read with ``read_slang`` and flattened beside its reference,
with the clock gate cell as a latch and an AND, and both macros as black
boxes whose pins become ports of both designs. A net that the new collar
holds inside ``u_test`` is renamed the same way in the reference, so every
register and the nets between them pair up by name. ``clk2fflogic`` then
turns the clocks, the clock gate latches and the asynchronous resets into
logic on one global step, so a register on the wrong gated clock or with
another reset value also differs. Two proofs must pass:

- ``equiv_simple`` and ``equiv_induct`` on the paired nets, after which
  ``equiv_status`` names any net left unproven;
- ``sat -tempinduct`` on the same pairs as assertions, from an all-zero
  start and within 8 steps. A proof that does not close fails the check.

``make collar-equiv-fault`` runs the same proof on a copy of
``sram_collar_test`` whose result clock gate is enabled by ``record`` alone.
The result registers still decode ``test_clear``, so only the gated clock
misses the clear. The target passes only when both collars give a
counterexample.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make collar-equiv``
     - both collars proven at induction length 1, with 24 registers and
       latches in each design and 82 (bin bank) and 83 (state memory)
       paired nets
     - 2 s
   * - ``make collar-equiv-fault``
     - both collars differ at ``u_test.u_result_gate.enable``, found in the
       base case at step 2, so the target passes
     - 2 s

Copies of the module with other single faults also fail the proof: ``check1``
without ``test_select``, ``fail_addr`` taken one edge early, the result
registers on the ungated clock, ``compare_value`` reset to 1 and the result
gate's test enable tied low, in both collars. The range test one bit too
wide fails the state memory collar alone, and swapped read data in
``sram_collar_bin`` the bin bank collar alone.

The proof covers the collars, not their connections in ``hist_top``, and
cuts the macros out, so only equal drives of their pins are shown. Note that
``clk2fflogic`` releases an asynchronous reset as if it had negative hold
time, the same in both designs.

Beyond the proof, ``make bist-netlist`` passes all three runs (63 s) on a
flow synthesis netlist of ``hist_top`` with the split collars, flattened by
OpenROAD, beside the partition netlist of release build 2.

Scan shift, flat timing and targets
-----------------------------------

Three scripts cover what ``signoff`` does not judge: that every scan chain
shifts, that the paths across the partition edge close with both levels
flat, and the targets that no signoff check or bench goal measures. Each
takes the latest stage database of each level, the final one once routing
exists, but stops at a stage that is older than the one before it, since that
is left over from an earlier run. Each prints a PASS or FAIL line per item and
exits with 1 on a miss and 2 when a tool, file or report section is missing.
``CHECK_OUT`` sets where their files go (``build/`` by default).

Scan shift
~~~~~~~~~~

``make scan-shift`` (``scripts/scan_shift.sh``) writes each level's netlist
from its database and simulates it in Icarus with the PDK's cell models and
``tests/scan_shift/scan_shift_tb.sv``: ``hist_lane`` alone with its 4 chains,
then ``hist_top`` with the lane's netlist in all four instances and all 20
chains. The SRAMs are port-only stubs whose outputs stay X.

The bench holds ``test_mode`` and ``scan_en`` high, both resets released and
every functional input low, and clocks ``clk`` and ``pclk`` together at
20 MHz. Each chain gets a single one, as many zeros as it holds, then 0011
repeated. Every bit at ``scan_out`` must equal the input delayed by exactly
the length in ``build/<level>/scan_chains.txt``. A partition chain of the top
takes its length from the lane's list.

Flops are given a 1 ns clock-to-output (``-DUNIT_DELAY=#1``). With zero delay
a flop behind a deeper clock branch took its neighbour's new value in the same
time step, and lane chain 1 came out seven flops short.

``make scan-shift-fault`` applies ``tests/cases/hist_lane_skipped_scan_flop.tcl``,
which connects flop 201 of lane chain 2 to the scan input of flop 200, and
passes only when chain 2 alone fails with the one out an edge early. A list
with one flop name removed from chain 1 and its header lowered to 438 also
failed (the one came out after 439 edges).

After the shift the top's bench pulses ``presetn`` and then ``rst_n`` with
``test_mode`` still high, to hold the tester to the rule of the interface
note's Scan section. Before each pulse it shifts ones through the ``pclk``
chain, so that the APB output registers hold ones. The pin falls in shift mode
and rises in capture mode, each time at a falling edge. At the second rising
edge of ``pclk`` after each change the bench strobes the APB outputs and
expects the following values:

.. list-table::
   :header-rows: 1

   * - strobe
     - ``apb_pready``
     - ``apb_pslverr``
     - ``apb_prdata``
   * - before the pulse
     - 1
     - 1
     - ``ffffffff``
   * - pin low
     - 1
     - 1
     - 0
   * - pin released
     - 0
     - 0
     - 0

``tests/scan_shift/reset_strobe_check.sv`` watches both reset pins,
``test_mode`` and the strobes, and reports every strobe at the first ``pclk``
edge after a change. The bench prints one PASS or FAIL line for the six
strobes. ``make scan-shift-strobe-fault`` runs the top with
``+early_strobe``, which strobes on the first edge, and passes only when the
checker reports all four strobes that follow a change while every chain and
every value still passes. The values cannot show this fault, because the
simulation has no real gate delay. The sequence needs scan chains, so it runs
on netlists only.

Flat timing
~~~~~~~~~~~

``make flat-timing`` (``scripts/flat_timing.sh`` and ``scripts/flat_timing.tcl``)
reads the top's netlist in OpenSTA with the four ``hist_lane`` instances
linked to the lane's netlist, the top's SPEF, and the lane's SPEF once per
instance (``read_spef -path u_laneN``). Each of the three modes (func, shift
and capture) is timed for setup at ss_100C_1v60 and for hold at ff_n40C_1v95,
one mode and corner per session, six sessions side by side. The constraints
are ``constraints/hist_top/<mode>.sdc``. The clock periods must equal those in
``signoff/hist_top.limits.toml``, and the uncertainties and the timestamp and
tester budgets are set again from that file. Rows that start or end at an SRAM pin
are estimates, because the SRAMs have only a typical view.

With ``FLAT_PARASITICS=extracted`` the run needs each level's final netlist
and SPEF for both corners (``build/<level>/<level>.v`` and
``<level>_<corner>.spef``) and fails if one is missing. The default ``auto``
takes them when all six exist, and otherwise the latest placed databases with
parasitics estimated from placement (one SPEF for both corners), which the
report states. Clocks are propagated from the top's clock tree stage on.
Before that they are ideal, the clock arrival is not measured and the run
fails.

.. list-table::
   :header-rows: 1

   * - group (per lane)
     - paths
   * - ``timestamp_in``, ``timestamp_out``
     - ``tsN_valid``, ``tsN_zone``, ``tsN_code`` to the lane's registers, and
       its ready register to ``tsN_ready``
   * - ``bin_address``
     - state collar read register, through ``st_rd_data`` and the window test,
       to the bin bank's ``addr1`` and ``csb1``
   * - ``read_modify_write``
     - bin collar read register, through ``bin_rd_data``, the increment and
       the BIST mux, to the bin bank's port 0 pins
   * - ``partition_edge``
     - every path through any lane pin

In the shift and capture modes the run times every partition chain across
the boundary: the top's ``scan_in`` port through ``u_laneN/scan_in[k]`` to the
chain's first flop, and the chain's last flop through ``u_laneN/scan_out[k]``
to the top's ``scan_out`` port, 32 paths in all, and fails if one is missing
or misses. It also checks that ``scan_en`` and ``test_mode`` reach every
chain flop and clock gate of the lanes at their case value, since the lanes
are linked flat. The sky130 scan flops have no condition on ``SCE`` in their
checks, so capture times the same paths as shift. Every session also writes
the worst flat slack through each partition pin (``pins.txt``), which the
budget check reads.

The top's SDC refers its port budgets to the register nearest the mean clock
arrival. In the flat netlist that mean includes the lanes' registers and
lies about 0.07 ns earlier at ff than the top's own, so a path between a top
port and a top register is judged at the top by sign-off and is only listed
here. On release 1.1 one such path (``scan_in[16]`` to
``u_bin_collar0/rd_data[1]``) read -0.007 ns of hold in shift, where the
top's sign-off gave +0.059 ns.

The lane registers the bin bank read address a cycle early, because the ring
slot does not depend on the origin, so the one-cycle bin-address path ends at
``csb1``. The report also gives the late clock arrival at ss for each lane's
registers, the top's ``clk`` registers and the SRAM clock pins. It has no
limit of its own, since the crossing paths carry its effect.

``make flat-timing-fault`` times the same databases without and with
``tests/cases/flat_timing_late_lane_clock.tcl``, which clocks lane 2's
registers 2.5 ns late. It passes when the run with the case fails,
``ts2_ready`` loses at least 1.5 ns of setup slack and ends negative, and the
ready paths of the other three lanes keep their slack to within 0.05 ns.
It then times the shift mode with ``tests/cases/flat_timing_slow_scan_in.tcl``,
which puts 25 ns on the net into ``u_lane1/scan_in[2]``, and passes when that
chain, and no other, fails by more than 20 ns.

The port budgets are referred to the register nearest the mean clock arrival,
and that register can be in lane 2 (``u_lane2/u_readout/count[0][22]`` at ss
on release build 4). A late lane 2 would then carry the board's clock along,
so ``ts2_ready`` kept its slack and the other lanes' timestamp inputs failed
instead. The case therefore moves every budget that names such a register to
the register outside lane 2 with the nearest clean arrival before it delays
the lane, and writes the constraints before and after the move next to the
results. On the release build 4 databases with extracted parasitics,
``make flat-timing-fault`` moved the budgets to
``u_lane3/u_ambient/oldest_data[19]`` (same arrival to 1 ps) and
``ts2_ready`` went from +2.228 to -0.388 ns.

Targets
~~~~~~~

``make targets`` (``scripts/targets.tcl``) reads both levels' databases and
chain lists in OpenROAD and prints one row per target.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - core aspect ratio
     - 1.5 to 1.7
   * - flat utilization (standard cells of both levels with taps, without fill
       and decap, plus the SRAMs, over the top's core)
     - 40 to 45%
   * - plain channels between partitions
     - at most 40 um
   * - scan chains, longest chain
     - at most 20, at most 1,100 flops
   * - full scan
     - every flop of each level on exactly one listed chain
   * - partition chains
     - top chains 0 to 15 are the four chains of each partition, with its
       ``scan_in`` and ``scan_out`` pins on its west edge
   * - SRAM input slew at ss (every input pin of the eight SRAMs in the
       functional mode, the clock pins once the tree is built, on the
       extracted parasitics of the final or the routed database and on a
       placement estimate otherwise)
     - at most 0.5 ns

``signoff`` judges the clocks, uncertainties, port budgets and each level's
share of the IR drop (1% and 2%), the bench goals cover throughput, latency,
rebase, readout and BIST cycles, and flat timing shows the skew.
``make targets-fault`` runs the targets twice on bad input. The first run
sources ``tests/cases/hist_top_wide_channel.tcl``, which moves ``u_lane3``
15 um east, and the second ``tests/cases/hist_top_slow_sram_pin.tcl``, which
gives the driver of ``u_bin_collar2/u_ram/u_macro/addr0[3]`` 1.2 ns of slew.
It passes when the first run misses on that channel and the second on the
SRAM slew row, naming that pin.

Results
~~~~~~~

The runs below used the top's clock tree database and the lane's global route
database. Neither level is routed, so the timing rests on placement estimates.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make scan-shift``
     - 4 lane chains (438 and 439 flops) and 20 top chains (the top's own
       407, 408, 407 and 70 flops) pass
     - 70 s
   * - ``make flat-timing``
     - fails: setup on ``partition_edge`` -0.07 to -0.51 ns
       (``u_clk_reset_sync.stage2`` to ``u_rebase/walk_zone``), hold on
       ``read_modify_write`` -0.03 to -0.31 ns and on ``partition_edge``
       -0.61 to -0.79 ns (lane registers to bin bank port 0)
     - 32 s
   * - ``make targets``
     - all met: flat utilization 44.5%, channels 30.72 um, longest chain 439
     - 2 s
   * - each ``-fault`` target
     - passes (chain 2 one flop short, ``ts2_ready`` 0.86 to -1.76 ns,
       channel 45.72 um)
     - 10, 60 and 2 s

The timestamp paths met (setup 0.60 ns, hold 0.20 ns at worst) and the
bin-address path had 5.27 ns of setup slack. The lanes' registers were
clocked at 6.30 ns on average and the SRAM clock pins at 9.19 to 10.38 ns,
which causes the hold misses into port 0. The top's tree had aimed the lanes'
registers at 7.90 ns from the abstract's 2.49 ns insertion delay, while the
flat netlist gives 1.95 ns inside the lane.

That run did not cover scan capture, the shift, flat timing of the test
modes or of ``pclk``, or extracted parasitics. Flat timing now covers the
test modes and extracted parasitics.

BIST, collars and scan on the final netlists
--------------------------------------------

Two more scripts read the final netlists of both levels
(``build/<level>/<level>.v``, written with ``10_final.odb``). Each fails with
status 2 when a netlist or database is missing or a netlist is older than
its database, and with status 1 on a miss.

BIST
~~~~

``make bist-netlist`` (``scripts/bist_netlist.sh``) simulates ``hist_top.v``
with ``hist_lane.v`` in all four instances in Icarus, with the PDK's cell
models (``-DFUNCTIONAL -DUNIT_DELAY=#1``) and the PDK's OpenRAM models of
both macros, because Icarus cannot read the bench's own. The script copies
the OpenRAM models under new names at run time, and
``tests/bist_netlist/sram_read_faults.sv`` wraps each one with a stuck-at
read fault per port, taken from ``tests/cases/bist_faults.txt``. Every flop
without a reset starts at 0 (a run-time copy of the PDK primitive
``udp_dff$P`` gets an initial value). The APB handshake registers have no
reset by design, and in a four-state netlist simulation they stay X and
every transfer returns X.

The bench ``tests/bist_netlist/bist_netlist_tb.sv`` releases both resets,
waits for the power-on initialization, writes ``BIST_CTRL.START``, polls
``BIST_STATUS.BUSY`` and the initialization that follows, and reads
``BIST_CYCLES``, ``BIST_STATUS`` and the eight ``BIST_FAIL_ADDR`` registers.
Timestamps, sync pulses and scan stay idle. It runs without faults, with set
``port0`` and with set ``port1``. A run passes when ``BIST_CYCLES`` is above
10,240 and at most 12,000, ``BIST_STATUS`` shows ``DONE`` with the expected
``FAIL`` bits, and every macro reports exactly the word and port of its
fault, or no failure.

``make bist-netlist-fault`` injects set ``port1`` and checks the results
against set ``port0``. It passes only when all eight macros fail their check
while the cycle count still passes.

Collars
~~~~~~~

``make collar-check`` (``scripts/collar_check.py``) reads both netlists and
the PDK's typical Liberty for pin directions and cell functions, and checks
every pin of the eight macros except the clocks (960 pins).

An input pin (``csb0``, ``web0``, ``wmask0``, ``addr0``, ``din0``, ``csb1``,
``addr1``) is followed back through combinational cells to its sources:
registers, partition pins, top ports and tie cells. Registers of the macro's
own collar whose names begin with ``test_`` are BIST sources, also inside its
sequencing module (``u_bin_collar2/u_test.test_select``), and all others are
functional. The pin passes when either holds:

- it has no functional source and is driven by one BIST register or one tie
  cell through buffers and inverters alone (``web0``, whose functional value
  is constant, and the state memories' ``wmask0``);
- it has one functional source, the collar's ``test_select`` and at most one
  other BIST register, and the cells between them form one 2:1 mux. With
  ``test_select`` low the pin must follow the functional source, or its
  inverse, for every value of the other sources, and with ``test_select``
  high it must not depend on it. At most two gate levels may lie between the
  functional source and the pin, the depth of a NAND-NAND mux.

Buffers and inverters are allowed on every input path and are counted, in
the top and in the partition. A functional source at a partition pin is
followed into ``hist_lane.v`` through buffers and inverters to its register,
or to the first gate where the lane's output is combinational by design
(the bin bank's write port and ``csb1``, and the state memory's read port).

An output pin (``dout0``, ``dout1``) passes when its data reaches the D pin
of exactly one register through wire, antenna diodes and non-inverting
buffers. These buffers are the flow's placement and repair buffers, and the
script counts them. Any other cell, an inverter, a partition pin or a second
register fails the pin.

``make collar-check-fault`` applies ``tests/cases/collar_second_mux.txt`` to
the parsed top netlist: a ``mux2_1`` selected by ``scan_en`` in front of
``addr0[3]`` of lane 2's bin bank, and an ``and2_1`` between ``dout1[5]`` of
lane 1's state memory and its read register. It passes only when exactly
those two pins fail.

Since the test registers moved into ``u_test``, the check finds them at any
level inside the collar. On the release build 2 netlists it still passes 960
of 960 pins, and its fault target still passes. On flow synthesis netlists of
``hist_top`` from before and after the split (with the partition's
placeholder views, flattened by OpenROAD) it prints the same table, and the
fault target passes on both.

Scan
~~~~

``make scan-shift`` and ``make targets`` (above) already cover the chains on
the final databases: the shift through all 20 chains, the chain count and
lengths, full scan at both levels, top chains 0 to 15 as the partitions' own
chains, and the partition's scan pins on its west edge in its final
database. No script was added for scan.

Results
~~~~~~~

The runs below used the final netlists and databases of release build 2.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make bist-netlist``
     - passes. ``BIST_CYCLES`` is 10,264 in all three runs. Without faults
       every macro passes, with ``port0`` and ``port1`` each macro fails at
       its fault's word on its port
     - 92 s (27, 29 and 28 s per run)
   * - ``make bist-netlist-fault``
     - passes (8 of 8 macros differ from set ``port0``)
     - 51 s
   * - ``make collar-check``
     - 960 of 960 pins pass
     - 3 s
   * - ``make collar-check-fault``
     - passes (958 of 960, the two edited pins fail)
     - 3 s
   * - ``make scan-shift``
     - 4 lane chains (461, 462, 462 and 462 flops) and 20 top chains pass,
       the top's own with 411, 412 and 410 flops (``clk``) and 69 (``pclk``)
     - 95 s
   * - ``make targets``
     - all met: 20 chains, longest 462 flops, 1,302 top and 1,847 lane scan
       flops each on one chain, 16 partition chains, 8 of 8 lane scan pins
       on the west edge
     - 6 s

The collar check found these structures, the same in all four collars of
each kind.

.. list-table::
   :header-rows: 1

   * - pins
     - collar mux
     - gate levels
     - buffers
     - inverters
     - functional source
   * - bin bank ``addr0``, ``din0``
     - three ``nand2``
     - 2
     - 2 to 4
     - 0 or 1
     - lane gate
   * - bin bank ``addr1``
     - three ``nand2``
     - 2
     - 1 to 3
     - 0
     - lane register
   * - bin bank ``wmask0``
     - ``or2``, since the BIST value is 1
     - 1
     - 2
     - 1
     - lane gate
   * - ``csb0``
     - ``mux2i``
     - 1
     - 3
     - 0
     - lane gate (bin bank), lane register (state memory)
   * - ``csb1``
     - ``a21oi``, with a ``nand2`` on the BIST side
     - 1
     - 2 or 3
     - 0
     - lane gate
   * - state memory ``addr0``, ``din0``
     - three ``nand2``
     - 2
     - 2 to 4
     - 0
     - lane register
   * - state memory ``addr1``
     - three ``nand2``
     - 2
     - 1 to 3
     - 0
     - lane gate
   * - ``web0``, state memory ``wmask0``
     - none (``test_read0``, a tie cell)
     - 0
     - 0
     - 0
     - none
   * - ``dout1``
     -
     -
     - 0
     -
     - collar read register ``rd_data``
   * - ``dout0``
     -
     -
     - 0 to 5
     -
     - collar register ``dout0_q``

The functional read data (``dout1``) reaches ``rd_data`` through wire alone.
The port 0 read data, which only BIST uses, passes up to five long-wire
buffers of ``repair_design`` (``wireN``) before ``dout0_q`` in bin banks 1 to
3 and state memory 0, so the collars
meet "nothing between a macro's outputs and its capture register" only with
the flow's buffers allowed. The check does not see timing, only structure.

Not covered: coupling and other faults that are not stuck-at read faults on
the netlists, BIST with traffic or sync pulses on the netlists, and any
start state of the unreset flops other than all zeros.

BIST status after a start
-------------------------

``BIST_STATUS.DONE`` belongs to the run started last, and ``REVISION`` reads
0x21 (interface note, Memory BIST). The reference model holds the state of
``BIST_STATUS``: ``rst_n`` and every accepted start clear ``DONE`` and the
results, and the end of a run sets ``DONE`` with the ``FAIL`` bits that the
model's March C- gives for it. The checks sit in ``+test=bist`` and
``+test=resets``. Every BIST run is polled through ``BIST_STATUS`` from the
first APB read after its start, at intervals of one APB read, until ``BUSY``
falls. ``FAIL`` is not judged while the run is busy, because a bit rises at
its macro's first failure.

.. list-table::
   :header-rows: 1

   * - check
     - run
     - release 2.0's RTL
   * - ``DONE`` reads 0 in every read while ``BUSY`` is 1, and 1 with the
       run's own ``FAIL`` bits in the read that sees ``BUSY`` fall (six runs,
       one of them cut by ``rst_n``)
     - ``+test=bist``
     - fails from the second run on (``BIST_STATUS.DONE reads 1 while BUSY is
       1``)
   * - ``BIST_CTRL.START`` refused during a rebase and during a readout after
       the run with the ``port1`` set: ``BIST_STATUS`` and all eight
       ``BIST_FAIL_ADDR`` words keep their values
     - ``+test=bist``
     - passes, because release 2.0 holds ``DONE`` across every start
   * - ``rst_n`` 3,000 cycles into a run that follows a finished one:
       ``BIST_STATUS`` and ``BIST_CYCLES`` read 0 after the initialization,
       and the next run is polled as above
     - ``+test=bist``
     - fails in the poll before the reset, and the reads after it pass
   * - ``REVISION`` reads 0x21, also after a write
     - ``+test=resets``, both seeds
     - fails (0x20)

The refused start is checked against a clear taken from the register write
instead of the accepted start. It passes on release 2.0 as well, and was
seen to fail only on a variant that clears ``DONE`` on any start write. The
reset in mid-run is checked because a run that ends by reset must not leave
``DONE`` set. The fault ``bist_done_kept`` of the top's sign-off
configuration takes the clear out of ``bist_ctrl``, and ``+test=bist`` must
fail on it.

The netlist bench (BIST on the netlists, above) adds a second start after the
first run's results. ``DONE`` must read 0 in the first read after that start
and in every read while ``BUSY`` is 1, and the second run must end with the
first run's ``BIST_STATUS``, ``BIST_CYCLES`` and ``BIST_FAIL_ADDR`` words.

Held frame end
--------------

``+test=held`` offers every lane a timestamp in every cycle, to zones 0 to 2
on window offsets 2 to 4, so no window moves and word 3 of each packet is the
zone's count, with ``m_axis_tready`` high. A frame end F1 starts readout R1
from idle, and a second one F2 is held behind it, sampled 600, 1,100 and
1,600 cycles after F1, or one, two and three edges after the edge at which
all four ``tsN_ready`` are first high again after F1. A third frame end F3
reads out the frame after F2. For each lane and case:

- no timestamp is accepted from the second edge after F1 until R1 has read
  word 3 of the lane's zone 127, nor from the second edge after F2 until R2
  has (the reads come from the SRAM read log);
- the lane opens as many edges after R2's read as after R3's, which starts
  from idle (6 in every case);
- R2's packets count exactly the timestamps accepted up to the edge after
  F2, and R3's those from the second edge after F2 to the edge after F3, and
  the model checks every packet;
- ``OVERRUN.FRAME`` and ``FRAME_COUNT`` show that F2 was held, and in the
  first three cases ``STATUS.FRAME_HELD`` is read while R1 runs.

In every run, a timestamp accepted from the second edge after a held frame
end to the last word of the running readout fails once and is counted in
the frame after the held one. Sign-off allows twelve runs, so
``+test=collisions`` starts with the zone loads that had a run of their own,
and ``+test=held`` takes that run's place. The fault ``held_frame_open`` of
the top's sign-off configuration drives the lanes' ``cfg_enable`` from
``CTRL.ENABLE`` alone, and ``+test=held`` must fail on it.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - bench of commit 1b46567 with release 2.0's top RTL (run
       bench-2.1-on-2.0)
     - ``+test=held`` fails in all six cases with 196 errors. Every lane
       accepts 7 timestamps between the end of its walk in R1 and the start
       of R2, and R2 counts them all. With F2 after the lanes have opened, 4,
       3 and 2 of them come from the second edge after F2 on. The first
       error: ``lane 0 accepted a timestamp 1954 cycles after the held frame
       end was sampled (cycle 2363), before its readout`` at cycle 4317.
       ``+test=bist`` fails with 11 errors and both ``+test=resets`` runs
       with 2 (``DONE`` and ``REVISION``), and the other eight runs pass
   * - ``signoff run signoff/hist_top.toml --only
       lock,design,bench,mutants,coverage,faults`` at commit 1b46567 (run
       bench-2.1)
     - 16 of 16 bench items, and the faults ``apb_bridge_late_live``,
       ``bist_done_kept`` and ``held_frame_open`` caught
   * - the whole sign-off run of release 2.1's top (run top-2.1-run)
     - gate simulation 24 of 24: every run, ``+test=held`` and
       ``+test=bist`` among them, passes on the synthesis and the final
       netlists; ``make bist-netlist`` passes its second start on the final
       netlists (25 checks)

The exact rule is checked only in ``+test=held``: in the other runs,
timestamps after the held readout has started are still judged by the loose
rule below (Not checked). F2 is held up to five edges after the last lane
has opened, and the test covers one to three. No output stall, frame end
after a stopped rebase or traffic outside zones 0 to 2 is combined with a
held frame end.

GDS antenna check
-----------------

``make gds-antenna`` (``scripts/gds_antenna.sh``) checks the top's GDS flat,
with the partitions' and SRAMs' own layout, against the technology LEF's
side-area antenna rule on li1 and met1 to met5, counting a driver or diode
only from the layer that joins it to the gate. It stands in for what
``signoff``'s antenna check cannot see inside a macro (``signoff/pending``).
Vias are not checked. ``make gds-antenna-fault`` runs it on a drawn layout of
three ``buf_1`` inputs on 250 um met2 wires and passes only when the bare
wire and the wire whose driver joins on met3 are reported and the wire with
a diode is not; it runs in CI (4 s). On a rebuild of release 2.1's top it
found 37 gate pins over the rule (run antenna-check-2.1, 715 s, run record
"GDS antenna check"). On the layouts built with the repair it found none
(runs top-antenna-repair-2 and top-antenna-repair-3, 585 s and 686 s, the
same record, and run record "Release 2.1.1"). ``make signoff`` runs it.

Mutants
-------

Both levels draw their own mutants. ``signoff run signoff/hist_top.toml
--only mutants -j 4`` takes about 7 minutes and puts mutants in any instance
of the top. ``signoff run signoff/hist_lane.toml --only mutants -j 4`` takes
about 5 minutes and puts them in ``u_lane0`` alone, with the same bench and
the same runs as the top. The draws on the current RTL:

.. list-table::
   :header-rows: 1

   * - run and bench
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - top, before the back-to-back reads, the coupling and ``test=limits``
     - 23
     - 16
   * - top, before the zone load and the entering-slot watch
     - 26
     - 16
   * - top, with them, on a draw that includes the zone load
     - 27
     - 16
   * - top, with the frame-end move and the late-bin correction
     - 28
     - 16
   * - top, release build 2 whole run
     - 28
     - 16
   * - top, with the survivor checks (below)
     - 29
     - 18
   * - top, with ``sram_collar_test``
     - 29
     - 18
   * - top, release 1.0 whole run (twelve runs)
     - 29
     - 17
   * - top, release 2.1 whole run (``+test=held`` in place of the origins
       run)
     - 29
     - 17
   * - lane, eight runs
     - 20
     - 16
   * - lane, eleven runs, release build 2 whole run
     - 26
     - 18
   * - lane, with the survivor checks (below)
     - 28
     - 19
   * - lane, release 1.0 whole run (twelve runs)
     - 28
     - 19

The rows with the survivor checks come from ``signoff run
signoff/<level>.toml --only lock,design,bench,mutants -j 4`` on the frozen
RTL of commit 7b73f6e with the bench that adds the survivor checks (top
6 min 49 s, lane 5 min 11 s). The top's row with ``sram_collar_test`` comes
from the same run with ``--only design,bench,mutants -j 3`` on the split
collars (7 min 53 s). Against the CI run of commit e30f1a0, 4 of its 54
mutants are new, three of them in the collars, and the collar survivor below
is drawn again and caught. The same run on the bench of commit f4adff0 gave 28 and 16 at the top,
as the whole run of release build 2 did, and its mutants check took 481 s
against 408 s, because a survivor runs all eleven runs.

The back-to-back reads catch an APB bridge that completes an access phase
without a setup, the coupling catches a wrong descending BIST address, and
``test=limits`` catches ``OVERRUN.FRAME`` saturating early.

The lane's draw showed these gaps, and each got a check:

- ``test=limits``, ``test=frames`` and ``test=origins`` were missing from
  the lane's run list. With them the lane catches a state valid stuck at 1
  in the readout (late-bin correction), an input lock that never opens after
  a readout, and two control mutants of the readout division and the
  rebase's in-flight flag;
- the saturation flag was formed from eight offsets but only offset 3 ever
  saturated. Saturated bins at all eight offsets catch a lost flag at
  offsets 0 and 1 and an inverted bit of the offset 7 compare;
- the stale count replay covered the low half only. The high-half replay
  catches the entering-slot drop of the high half stuck at 0;
- the zone spacing counter stepping 0, 1, 0 while idle delays a readout's
  first issue in every second start. The readout bound catches it (2,588
  cycles in ``test=rebase``), and the two extra frame ends of
  ``test=readout`` give it both phases;
- a state word 1 read in every rebase read slot keeps commits from sharing
  slots. It made the busy zone rebase of ``test=directed`` take 1,296
  cycles for some phases of the traffic and about 1,040 for others, so every
  rebase that the bench waits for is now held to 1,280 cycles.

The survivors of the release build 2 runs got these checks. Each one fails
on a copy of the RTL with the mutation made by hand and passes on the real
RTL in all eleven runs, and the bench before them passed on every copy.

- ``a_reads`` stuck at 0 in ``hist_lane`` (line 237, top draw, ``u_lane1``).
  The clear of a pending word no longer skips the word that stage A reads on
  the same edge. The collision replay never reached the macro's read there,
  because its timestamps follow each other and the one behind the clear is
  forwarded from the write history. The spaced replay (Clear on the edge of a
  macro read) fails in ``test=directed`` with a short bin 41 in zone 0 of the
  mutated lane, whichever lane carries the mutation.
- ``moved`` stuck at 1 in ``lane_rebase_calc`` (line 127, lane draw). Zones
  that keep their origin get a commit that writes state word 0 back
  unchanged, and the rebase only grows longer (1,035 against 962 cycles at
  half load). The unchanged-word check fails it in eight runs.
- ``zone_due`` without ``active & ~reads_end`` and ``active`` held at 1 in
  ``lane_readout_ctrl`` (lines 54 and 124, lane draw). Both let an idle lane
  0 pulse ``sts_ro_paused`` when its FIFO lacks room for a packet. The stall
  after packet 500 in ``test=readout`` keeps more than 11 words in the FIFO
  after the last zone, and ``STATUS.RO_PAUSED`` reads 1.
- ``entries_done`` inverted in ``lane_rebase_ctrl`` (line 248, top draw).
  Every zone then reads state word 1 in its fourth read, so a commit never
  shares that read, and only ``REBASE_CYCLES`` changes (1,044 against 1,040
  in the busy-zone run). The read-slot check fails it in every run with a
  rebase.
- ``rd_en`` stuck at 1 in the port 1 mux of ``sram_collar_state`` (line 74
  then, line 78 since the split, top draw, ``u_state_collar2``). The mux drives the macro's ``csb1`` as well
  as ``read1_taken``, so the macro reads in every functional cycle. Stage A
  takes the read register only behind a read of its own, so no output
  changes. The read-slot check fails it on the extra reads at the macro's
  pins, in eight runs.

These remain, with the reason:

- ``ts_ready`` without the held-head term, in both draws (``lane_ingress``
  line 60 at the top, ``held_after`` without ``~pop`` at line 57 in the
  lane). Both give the same ready. The term matters only in the cycle after
  a timestamp is held behind a rebase slot, and the next slot is then always
  free, so the held timestamp issues while a new one is taken on the same
  edge. During a rebase ready goes one cycle high and one low instead of two
  and two. The lane takes as many timestamps, loses none, and every count
  still lands within 6 cycles. The mutant keeps only the rule of a full head
  or no free next slot, and drops the low cycle after a held slot that the
  interface (Timestamp lanes) and the specification (Arbitration) give. No
  test checks that cycle. The mutant changes an output, so it is not
  equivalent, and it stays a survivor.
- The clock of readout FIFO entry 4 inverted at its clock gate (lane draw).
  The entry is written at the falling edge of its push cycle with the same
  data. It is read early only when the read pointer equals the write
  pointer, with the FIFO empty and ``ro_valid`` low, and the merger never
  takes a word then. The lane's ``ro_data`` changes while ``ro_valid`` is
  low, and no output of the top changes. It is equivalent at the top's ports,
  the only ones the bench sees.
- ``done`` of the readout walk without its in-flight term (line 116, lane
  draw). Lane 0 leaves readout mode about four cycles early. The sequencer
  ends a readout when all four lanes have dropped ``sts_readout_busy``, and
  lane 0, which the merger serves first, never finishes after the others
  unless timestamps taken at the frame-end edges delay its first read. Then
  the readout ends up to four cycles earlier, a cycle that the interface note
  does not fix (see Not checked). It stays a survivor.
- ``op_a`` without its reset (``lane_op_pipe`` line 14, top draw,
  ``u_lane2``). It loads ``op_i2``, which is reset, on every edge, and the
  lane's reset from ``u_clk_reset_sync`` stays low for at least one rising
  edge after ``rst_n`` rises, so ``op_a`` is zero before the reset ends.
  Until that edge it reaches only registers held in reset, the macros' read
  enables and collector registers that are loaded again before use, and the
  initialization after every reset rewrites both memories. It is equivalent.
- Bit 2 of ``wait_count`` inverted at the end of each March element
  (``bist_ctrl`` line 100, top draw). In ``RUN`` the counter only holds, and
  ``DRAIN`` and ``FLUSH`` load it when they are entered (15 and 7). Nothing
  else reads it, so it is equivalent.

- ``state_ready`` never reset in ``lane_readout`` (line 213, top draw of
  release 1.0, ``u_lane0``). This is read from the RTL, not proved:
  ``signoff``'s proof of it did not finish (its proof log is empty). The
  register loads ``state_valid`` on every edge out of reset, and
  ``state_valid`` is ``op_a.valid & op_a.grab_state0`` from ``lane_op_pipe``,
  which is reset, so it is low on the first edge after the reset ends.
  ``state_ready`` drives only the start of the division (``dividing``,
  ``divide_round``), the enable of ``u_share_gate`` and the load of
  ``share_quotient`` and ``share_residue``. None of these is read outside the
  ambient correction, and the correction reads the two share registers only
  while ``busy`` is high with a record. A record (``rec_valid``) always
  follows its own zone's state word, whose ``state_valid`` reloads both share
  registers and restarts the division before the correction steps. A stale
  ``state_ready`` at the end of a reset therefore only starts one spurious
  division of four cycles on registers that are loaded again before use, and
  the first record after a reset comes only after the initialization that
  rewrites both memories. It is equivalent.

``signoff`` still counts ``op_a``, ``state_ready`` and ``wait_count`` as survivors, because its proofs of
them did not finish in their time (their proof logs are empty). Its proof of
the FIFO clock mutant finds the difference on the lane's own ``ro_data``,
which the bench cannot see.

Positions taken on the specification
------------------------------------

The bench takes these readings where the interface note or the plan leaves a
choice, and each one can fail against a design that reads it differently:

- A zone load takes effect on the first edge where ``tsN_ready`` is low after
  it was high during the ``ORIGIN_LOAD`` write. The note only says that
  timestamps accepted before ``tsN_ready`` falls are counted before the load,
  and a design that closed the input later but loaded first would fail.

- A timestamp accepted at the second edge after the frame-end pulse is
  sampled is an error. The note says that timestamps at the sampling edge and
  the next one count in the ending frame, and also that ``tsN_ready`` is low
  "from the second edge", which a registered ready meets while still
  accepting at that edge. The bench reports it and counts the timestamp in
  the ending frame.
- The tracker word is written for every rebased zone, also when the run sum
  is below ``REBASE_MIN``.
- The absorbed stall is the plan's 17 cycles as a total per readout with the
  lanes in step (``ABSORBED_STALL`` in the bench). The bench offers every lane
  a timestamp in every cycle of these readouts, so all four start together.
  The plan derives the figure from a record latency of 8 cycles.
- A zone whose run sum is below ``REBASE_MIN`` keeps an origin above 16376.
  The interface note only says that it does not move, and the plan says that
  the clamp applies once the run sum reaches ``REBASE_MIN``.
- ``BIST_STATUS.BUSY`` falls when March C- ends, and the initialization that
  follows shows as ``STATUS.INIT_BUSY``.
- ``STATUS`` reads 0 after the power-on initialization.
- ``presetn`` resets the APB master too, so a transfer in flight is dropped
  and not completed with an error.

Not checked
-----------

- Internal timing of the rebase: a zone's new origin is only seen through
  the candidate sets, and the traffic is shaped so that few timestamps meet a
  pending rebase. Most rebase-time timestamps land far above the windows.
- ``tsN_ready`` falling exactly on time: the bench only fails acceptances
  during reset, BIST and initialization, acceptances at or after the second
  edge after a frame end, and acceptances before a lane's zone 64 packet
  has left.
- Count latency while counts saturate. The bench fails no run on a latency
  above 6 cycles, because the goal reads the printed figure.
- ``OVERRUN.SUBFRAME`` saturation, and frame ends near the end of a readout,
  where the edge at which a held frame end starts the next readout is not
  specified.
- The exact cycle of a zone's commit in the single-zone walk. Its window is
  estimated from the first walk, and the zone's reads and commit are only
  seen through the candidate sets.
- Faults that March C- finds only in its descending elements, other than the
  one coupling above.
- That a write in flight during ``presetn`` takes effect at most once:
  repeating a register write leaves no trace at the ports.
- A release within the recovery time of a synchronizer, which can move the
  first passing edge one edge later (edge 3 after ``presetn`` alone). RTL
  simulation takes every release at once, so the bench keeps its releases
  away from the clock edges and checks the exact edge of each case instead
  of the worst case.
- Configuration changes while timestamps flow, scan, ``test_mode``, and the
  outputs while either reset is asserted beyond ``apb_pslverr``,
  ``apb_prdata`` and ``m_axis_tvalid``.
- The reset is applied twice at power-on. A clock-gated register with an
  asynchronous reset sees the reset only as an edge of the synchronized
  reset, and a synchronizer that starts at 0 in simulation gives none, so a
  single power-on reset left ``BIN_SCALE``, ``AMBIENT_SHIFT`` and
  ``REBASE_MIN`` at 0. Later resets in the same run are single.
