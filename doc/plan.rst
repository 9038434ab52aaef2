Histogram engine: specification
===============================

The engine counts SPAD timestamps into sliding eight-bin windows, one window
for each of the 512 zones, and reads out a peak estimate for every zone at the
end of each frame. It is built in sky130hd for 75 MHz. The behaviour at the
ports and the register map are in the interface note (doc/interface.rst);
this note covers how the block is built.

Levels
------

``hist_top`` holds four copies of the hardened partition ``hist_lane``
(``u_lane0`` to ``u_lane3``), eight SRAMs behind BIST collars, and the top
units: APB bridge, register file, subframe sequencer, readout merger, BIST
controller and reset synchronizers. The partitions are identical and take no
parameter override. The lane number of a readout header is added by the
merger.

Lane ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and the top's synchronized ``clk`` reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's four scan chains (tied low in the RTL, stitched in the layout)
   * - ``ts_valid``, ``ts_zone``, ``ts_code``, ``ts_ready``
     - in, in, in, out
     - 1, 7, 14, 1
     - timestamp link, straight from the top's pins
   * - ``cfg_enable``, ``cfg_scale``, ``cfg_init_origin``, ``cfg_ambient_shift``, ``cfg_rebase_min``
     - in
     - 1, 12, 14, 4, 16
     - register file outputs
   * - ``ctl_init``, ``ctl_rebase``, ``ctl_readout``
     - in
     - 1
     - one-cycle start pulses from the sequencer; ``ctl_readout`` during a
       rebase also stops it after the committing zone
   * - ``ctl_hold``
     - in
     - 1
     - BIST owns the memories: no operation issues and ``ts_ready`` is low
   * - ``ctl_subframe``
     - in
     - 3
     - subframe index within the frame, from the sequencer (see Readout and
       rebase arithmetic)
   * - ``ctl_load``, ``ctl_load_zone``
     - in
     - 1, 7
     - one-cycle pulse from the sequencer that initializes zone
       ``ctl_load_zone`` alone with ``cfg_init_origin``
   * - ``sts_init_busy``, ``sts_rebase_busy``, ``sts_readout_busy``, ``sts_ro_paused``
     - out
     - 1
     - status; ``sts_ro_paused`` pulses when the readout waits on a full FIFO
   * - ``bin_rd_en``, ``bin_rd_addr``
     - out
     - 1, 9
     - bin bank port 1 (read)
   * - ``bin_rd_data``
     - in
     - 32
     - bin bank read register in the collar
   * - ``bin_wr_en``, ``bin_wr_addr``, ``bin_wr_mask``, ``bin_wr_data``
     - out
     - 1, 9, 4, 32
     - bin bank port 0 (write)
   * - ``st_rd_en``, ``st_rd_addr``
     - out
     - 1, 8
     - state memory port 1 (read)
   * - ``st_rd_data``
     - in
     - 32
     - state memory read register in the collar
   * - ``st_wr_en``, ``st_wr_addr``, ``st_wr_data``
     - out
     - 1, 8, 32
     - state memory port 0 (write, whole words)
   * - ``ro_valid``, ``ro_data``, ``ro_last``, ``ro_ready``
     - out, out, out, in
     - 1, 32, 1, 1
     - readout FIFO output; ``ro_last`` marks word 4 of a packet

The memory loops cross the partition edge twice in one cycle, as the
pipeline below requires:

- ``st_rd_en`` and ``st_rd_addr`` come from the skid buffer through the
  arbiter's select (stage I1);
- ``bin_rd_en`` and ``bin_rd_addr`` come from ``st_rd_data``, the collar's
  state read register, through the forwarding mux, the offset subtraction and
  the window test (stage A, the one-cycle bin-address path);
- ``bin_wr_*`` come from ``bin_rd_data`` through the forwarding mux and the
  saturating increment (stage W);
- ``st_wr_*``, ``ts_ready`` and the status outputs are lane registers;
- ``ro_valid``, ``ro_data`` and ``ro_last`` come from the FIFO's storage
  through its read mux.

Each SRAM input path at the top holds only the channel wire and the collar's
BIST mux.

Memories
--------

Bin bank (512 x 32, ``sky130_sram_2kbyte_1rw1r_32x512_8``). Zone ``z`` owns
words ``4z`` to ``4z + 3``. Absolute bin ``n`` of the zone lives in ring slot
``n mod 8``: word ``4z + slot[2:1]``, half ``slot[0]`` (bits 15:0 for even
slots). A window move therefore keeps every overlapping count where it is,
and only the slots of the bins that enter need clearing. Port 1 serves every
functional read and port 0 every functional write.

State memory (256 x 32, ``sky130_sram_1kbyte_1rw1r_32x256_8``). Zone ``z``
owns words ``2z`` and ``2z + 1``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 13:0
     - origin
   * - 0
     - 31:14
     - ambient count
   * - 1
     - 23:0
     - entry subframe of each ring slot, slot ``s`` at bits ``3s+2:3s``
   * - 1
     - 31:24
     - tracker of the last move (interface note, Rebase)

A timestamp reads exactly one state word (word 0).

Lane pipeline
-------------

A timestamp is accepted at edge E0. Stages are named for the cycle that ends
at the edge given.

.. list-table::
   :header-rows: 1

   * - stage
     - ends at
     - work
   * - I0
     - E0
     - skid buffer captures zone and code
   * - I1
     - E1
     - arbiter issues a timestamp, rebase, readout or initialization operation;
       state read address ``2z`` to port 1; partial products of the scale
       multiply
   * - I2
     - E2
     - state memory read; sum of the partial products gives the absolute bin;
       state word in the collar's read register at E2
   * - A
     - E3
     - offset from the forwarded origin, window test, bin bank read address
       and enable to port 1 (exactly one cycle from the origin read
       register); ambient increment for a photon outside the window
   * - R
     - E4
     - bin bank read, word in the collar's read register at E4; state write
       (ambient count or commit) captured at E4
   * - W
     - E5
     - half-word select with forwarding, 16-bit saturating increment, write
       through port 0 with a two-byte mask, captured at E5

A count reaches its bin bank at E5, five cycles after acceptance when the
timestamp finds a free slot, and six when it waits one cycle in the skid
buffer behind a rebase slot.

Hazards and forwarding
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs capture the address at the rising edge and write or read after the
falling edge, and a read and a write of one address on one edge give
undefined data. A bin word read at E3 therefore misses the writes of the two
operations ahead of it (the second lands on the same edge), and W forwards
from those two writes. A state word read at E1 misses the writes of the three
operations ahead of it, since state writes land at E4, so stage A forwards
from three. Younger timestamps get the origin of a commit ahead of them
through the same forwarding.

A commit writes a zone's new origin. It issues even while older timestamps of
its zone are in the pipeline, and the origin in force for a timestamp is the
origin after every older commit. An older timestamp passed the window test
with the old origin and is counted against it, and a count into a leaving
bin is discarded with that bin.

Clears of entering slots are bin bank writes through port 0, issued in slots
that carry no timestamp write. Until they land, a pending-clear register
(zone and slot mask) makes reads of those slots return zero, so the move
takes effect in one pipeline slot. The register is set at the end of the
commit's stage R, on the edge where its state write lands. The last older
timestamp writes its bin on that same edge, where setting the register takes
priority over retiring a slot. Every older count is therefore in the bin bank
before the clears, and none of them retires a pending slot.

The count that lands on that edge is forwarded to the operation one slot
behind the commit, whose bin read meets that write. Its write-history entry
therefore drops the halves of the entering slots, and the younger operation
reads zero there. Any later write to a pending slot is a clear or a younger
count that started from zero, and it retires the slot, so no clear falls on
a younger count.

Arbitration
~~~~~~~~~~~

Timestamps have priority. While a rebase has work it gets at least every
second slot, and the arbiter plans its slots a cycle ahead, so ``ts_ready``
falls for the cycle of a rebase slot, and for the next cycle too when the
input register holds a timestamp through that slot. A timestamp waits at most
one cycle in the skid buffer. A rebase needs 512 bin reads and 128 commits. A
commit shares a slot with a later bin read wherever one follows, so only the
last one or two commits take slots of their own: at most 514 slots, of the 640
free slots in 1,280 cycles at half load.

Readout issues one zone every 20 cycles (four bin reads that also clear the
bins, then a commit and a tracker write that move the window), and pushes
five words into the readout FIFO once the centroid divider has finished. It pauses while the FIFO
lacks room for a whole packet.

Pipeline model
~~~~~~~~~~~~~~

``model/lane_pipeline.m`` is a Murphi model of one lane's pipeline as built,
cycle by cycle, and ``make model`` checks it with Rumur. One rule firing is
one rising edge of ``clk``. The model holds:

- the head register and the planned ``ts_ready`` of ``lane_ingress``, and the
  arbiter's slot plan, which reserves every second slot for the rebase while
  the rebase runs, whether the rebase uses the slot or not;
- the stages I1, I2, A, R and W with one operation each;
- both memories with the SRAM timing above, the origin and ambient fields of
  state word 0, and the bin ring slots (two to a word, written with a
  half-word mask);
- state forwarding three deep at A, and bin forwarding two deep at W with the
  compares made at R, the pending-clear test below them, and the history
  entry that drops the entering halves;
- the pending-clear register, its retiring writes and the clear select with
  its skip of the word that A reads;
- the rebase controller: the walk over every bin word of every zone, the open
  zone count, the collector's origin per zone, the two-cycle evaluation, the
  result register, commit and tracker operations, the commit spacing and the
  clear carriers.

A read captured on the edge that writes the same word returns a separate
undefined value in the whole word, and any use of it is an error. The model reduces
the counts to one tracked timestamp. The environment may mark one accepted
timestamp, and every bin slot and ambient count holds one bit that says
whether it holds the tracked count. An untracked timestamp writes back the
value it read. A lost, stale or doubled increment of the tracked count then
shows as a wrong bit, and because any timestamp can be the tracked one, every
timestamp is covered.

Each run starts from any pair of origins, the rebase start pulse comes within
the first three cycles, and a timestamp to any zone may be offered in every
cycle that ``ts_ready`` is high until the walk has ended. The pipeline then
drains and the idle checks apply. The bin of a timestamp is chosen when it
reaches A, and the new origin of a zone when the zone is evaluated, because
nothing uses either earlier.

.. list-table::
   :header-rows: 1

   * - item
     - design
     - model
   * - zones per lane
     - 128
     - 2
   * - bin words per zone
     - 4
     - 2 (the origin is taken with word 1 in both)
   * - window and ring slots
     - 8
     - 4
   * - absolute bins
     - 16384
     - 1 to 6 (origins 1 to 3)
   * - move
     - -4, -1, 0, +1, +4 (-7 at the clamp)
     - any move that keeps the origin in 1 to 3
   * - counts
     - 16-bit bins, 18-bit ambient
     - one bit for the tracked count
   * - timestamps
     - unbounded
     - unbounded until the walk ends

The origins start at 1 on purpose. With origins 0 to 2 a move of two bins
enters slots 0 and 1, one word, which the commit's own clear covers, and the
variants without the history drop and without the commit spacing passed. With
origins 1 to 3 a move of two bins enters slots 1 and 2 in different words, as
the design's moves of four and seven do.

The model leaves out the following:

- readout, initialization and the zone load, the BIST hold and a frame end
  that stops a rebase;
- the tracker word's contents, the rebase arithmetic (the new origin is a
  free choice), saturation and the scale multiply;
- a commit that shares a slot with a bin read. With two zones of two words
  every read has issued before the first result is ready. A third zone or
  four words per zone would cover it, but already a seventh bin with origins
  0 to 3 ran past five minutes (over 10 million states after 300 s);
- a second walk that starts while clears of the first are pending.

Decisions
^^^^^^^^^

These rules are part of this specification. Each design switch at the top of
the model removes one of them, and ``make model`` runs every such variant and
expects its error.

- The pending-clear register loads at the end of the commit's stage R, on the
  edge where the commit's state write lands and the last older count writes
  its bin. Loading wins over retiring a slot on that edge (``PENDING_AT_R``).
- The write-history entry made on that edge drops the halves of the entering
  slots, so the operation one slot behind the commit reads zero there and not
  the older count (``STALE_DROP``). It matters only when the entering slots
  span more than one word, because the commit's own clear covers the first.
- Any later write to a pending slot retires it, a count as well as a clear
  (``PENDING_RETIRE``).
- A clear skips the word that stage A reads on the same edge, because the
  unwritten half would read undefined and no forwarding source holds it. The
  clear moves to the next carrier (``CLEAR_SKIP``).
- A commit waits until no commit is between I1 and R and the pending-clear
  register was empty in the cycle before (``COMMIT_WAIT``), since the
  register holds one zone.
- While the rebase runs, the slot plan reserves every second slot for it
  (``SLOT_PLAN``). A rebase operation also takes any slot that has no
  timestamp waiting.
- A same-edge read and write of one word make the whole 32-bit word
  undefined. A count's history entry therefore holds the whole merged word,
  and a clear's entry only the halves it wrote.
- State forwarding is three deep (``STATE_FORWARD_DEPTH``) and bin forwarding
  two deep (``BIN_FORWARD_DEPTH``).

Properties
^^^^^^^^^^

The reference follows issue order. It classifies a timestamp at A against
the origin after every older commit, places the tracked count when the
timestamp writes at W, and drops it when the commit of its zone reaches W
with its bin outside the new window.

.. list-table::
   :header-rows: 1

   * - property
     - check in the model
   * - every accepted timestamp is counted exactly once, in a bin or the
       ambient count, under the origin in force when it reaches its bins
     - every state word at A and every bin half-word at W (both halves for a
       rebase read) equals the reference, and when idle the tracked bit sits
       where the reference puts it and every origin equals the reference
   * - a count into a leaving bin is discarded with that bin
     - a timestamp never reads the dropped tracked count
   * - no clear wipes a younger count
     - a clear writes only slots whose reference is zero and that no count
       has written since the commit
   * - no undefined data is used
     - the state word at A and the bin data at W are never undefined, and a
       commit's origin is the one its result was computed from
   * - latency is at most 6 cycles (finding R3)
     - no stage stalls after I1, and the head register never holds a
       timestamp for more than one cycle and is never overwritten
   * - the rebase walk completes (findings R6 and R12)
     - while the walk runs it takes a step (a read, commit or tracker
       operation, an evaluation or a retired pending slot) at least every
       8 cycles, and the pending-clear register is never overwritten

A carrier whose clear is skipped is not a step, so a clear that never lands
shows as a stall. With a limit of 7 cycles the good model fails, so 8 is the
tight figure. A bounded step is a stronger check than Rumur's liveness
property, which an environment that stops sending would meet, and the
liveness search alone ran past five minutes.

Results
^^^^^^^

Runs use two threads and a limit of 300 s each. The whole target took about
10 minutes, and the good model took 181 and 186 s in two runs on a shared
machine.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - result
     - states
     - time
   * - good
     - none
     - no error
     - 3,767,137
     - 186 s
   * - state_forward_2
     - state forwarding two deep
     - undefined state word used at A
     - 60,017
     - under 1 s
   * - bin_forward_1
     - bin forwarding one deep
     - undefined bin data used by the rebase
     - 168,637
     - 4 s
   * - no_stale_drop
     - history entry keeps the entering halves
     - discarded count read from an entering slot
     - 1,814,126
     - 83 s
   * - pending_at_a
     - pending clear set at the end of A
     - undefined bin data used by a timestamp
     - 912,863
     - 39 s
   * - no_retire
     - a count does not retire its pending slot
     - clear wiped a younger count
     - 2,079,148
     - 97 s
   * - no_clear_skip
     - clear issued against a read of its word
     - undefined bin data used by a timestamp
     - 885,973
     - 37 s
   * - no_commit_wait
     - commit does not wait for the register to empty
     - pending-clear register overwritten
     - 2,279,812
     - 113 s
   * - no_slot_plan
     - rebase keeps every slot while it runs
     - timestamp waits more than one cycle
     - 392
     - under 1 s

The two threads race to the first error, so the state counts of the broken
variants change a little from run to run. Each counterexample is written up
for the top-level testbench as a case in ``tests/cases/murphi_*.txt``, with
the zones, codes and sync timing to replay it at full size.

Readout and rebase arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rebase decision (``lane_rebase_calc``) takes two cycles, because the
rotation, the sums, the compare and the select do not fit in one cycle at ss.
The first cycle forms the eight 18-bit sums of three ring slots straight
from the collector words and registers them with the origin. The second
rotates them into the six run sums of the window and compares every pair of
runs once (15 comparators). A run is the densest when it beats every run
ahead of it in the tie order 2, 3, 1, 4, 0, 5 and is not beaten by any run
behind it, which gives a one-hot ``k*`` in one compare level. The clamped
origin, the clear mask and the run start for each of the six runs are formed
in parallel with the compare, so only a one-hot select follows it.

- The clamp is applied to ``O + move`` whenever the run sum reaches
  ``REBASE_MIN``, also for a move of zero. An origin above 16376 is then
  pulled down to 16376.
- With the clamp, the origin can change by -7 to +4 bins. The clear mask
  holds ``|new - O|`` ring slots, starting at the slot of the lower of the two
  origins.
- ``moved`` is high exactly when the clear mask is not zero.
- The tracker start ``O + k*`` wraps at 14 bits.

The readout moves every window at the frame end with the same unit, which is
idle then because a readout never overlaps a rebase. In readout mode the
collector rotates by the record's origin and gives that origin to the
calculation. The run sums load on the edge where the record arrives (the same
registered copy of the fourth read leaving W that ``lane_readout`` uses), and
the result register loads one cycle later with a zero clear mask, because the
readout has already written zeros over all eight bins. The zone's commit
issues in the cycle after the record arrives and enters stage A one cycle
after the result register has loaded, which leaves a cycle of margin. Its
tracker write follows in the next slot. The commit reads state word 0, which the first read of the zone has
already written back with the ambient count cleared, and writes the new
origin over it. Timestamps are locked out for the whole walk, so no count can
land between the zone's reads and its commit.

The sequencer's ``ctl_subframe`` counts the boundaries of the frame, ignored
ones included, from 0 after each frame end and saturating at 7. It changes on
the edge that samples ``ctl_rebase`` or ``ctl_readout``, so the rebase takes
it one edge after its start. The result register writes state word 1 whole:
the calculation's 8-bit tracker in bits 31:24, and the entry subframes with
that index in the slots of the clear mask and the zone's old entries
elsewhere. The old entries come from the collector, which keeps state word 1
per zone parity like the origin. For the readout's move every entry is zero.
A bin that enters after a boundary that the walk ignores is still marked
with the walk's own index, so that the entry does not depend on where the
walk stood when the pulse came.

The readout (``lane_readout``) takes one zone record at a time and works
through a fixed schedule. Edge E0 captures the record.

.. list-table::
   :header-rows: 1

   * - edge
     - work
     - FIFO push
   * - E1 to E4
     - ambient estimates of two offsets per cycle, 0 and 1 first
     - words 0 and 1 at E1 and E2
   * - E2 to E5
     - corrected counts ``c`` (16 bits) of the two offsets estimated on the
       edge before, written over the raw counts
     -
   * - E6
     - peak one-hot from the six 18-bit window sums, lowest offset on a tie
     -
   * - E7
     - peak sum ``s``, sign and magnitude of ``c[p+1] - c[p-1]``
     -
   * - E8 to E16
     - restoring divide, one quotient bit per cycle
     -
   * - E17 to E19
     - position ``((O + p) << 8) + q``, truncated to 22 bits
     - words 2, 3 and 4

The ambient correction needs ``a / N`` and ``a mod N`` (interface note,
Readout). They are worked out before the record arrives. The edge where the
collector takes state word 0 is registered, and on the next edge
``a = min(ambient >> AMBIENT_SHIFT, 65535)`` is loaded into a 16-bit register
that then shifts out ``a`` and takes in the quotient, four bits a cycle, with
a 3-bit remainder. That ends one edge before the record is captured. ``N`` is
the sequencer's ``ctl_subframe`` plus one, taken on the ``ctl_readout`` edge
before the sequencer clears the index.

Two correction units take ``count[0]`` and ``count[1]``, and the count bank
moves down by two offsets each cycle, so after four cycles the corrected
counts are back in window order. Each unit finds the entry ``e`` of its
offset from state word 1 (ring slot ``(O + i) mod 8``), forms
``m = N - e``, and subtracts ``m * (a / N) + floor(m * (a mod N) / N)``,
which equals ``floor(a * m / N)``. The first term is a shift-add of three
terms, the second a 6-bit by 4-bit division. The entry select, the estimate
and the 17-bit subtraction do not fit in one cycle at ss, so each estimate is
registered one cycle before its subtraction. The correction then spans the
edges E1 to E5, which the 20-cycle zone spacing has room for.

Because ``|c[p+1] - c[p-1]| <= s``, the quotient magnitude is at most 256 and
needs nine bits, so the divider takes nine iterations with an 18-bit
remainder. The dividend ``256 * |d|`` is never formed. The remainder starts
at ``|d| >> 1`` with ``|d|[0]`` as the first bit shifted in, and the sign is
applied to the quotient, which truncates toward zero. Where ``s = 0`` the
divider runs on a zero divisor and word 2 is forced to zero.

The unit is busy for 19 cycles, and a record may arrive in the last of them.
The lane issues a zone every 20 cycles and its record arrives 8 cycles after
the zone's first read issues. The fourth read issues three cycles after the
first and leaves W four cycles later, ``lane_readout_ctrl`` registers the
record valid on that edge, and ``lane_readout`` captures the record on the
next one.

``rec_room`` is high while the FIFO's free words are at least the words still
owed by the record in calculation plus five. The lane issues a zone only while
``rec_room`` is high, and that zone's record must arrive before the lane
issues the next one, so at most one record is ever unaccounted for.

Output stall absorbed by the FIFO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The estimate takes the four lanes in step, as the sequencer starts them together, a
record 8 cycles after its issue, and a merger that moves to the next lane in
the cycle after ``ro_last``. A record pushes words 0 and 1 on the two edges
after its capture and words 2 to 4 at E17 to E19, so 9, 10 and 25 to 27
cycles after its issue. The merger waits once for lane 0's word 2 in the
first zone. From then on the stream carries one word every cycle, and each
lane gets a burst of five pops every 20 cycles.

Lane 3 is served last, so its FIFO is the fullest when it issues its next
zone. It then holds six words (the last four words of the packet being
sent and words 0 and 1 of the next), and three words of the record in
calculation are still owed. With 16 entries that leaves 16 - 6 - 3 - 5 = 2
words of margin. A stall of ``m_axis_tready`` delays every pop by its length.
Counting back from lane 3's issue, its last pops lie 1, 17, 18, 19 and 20
cycles earlier, so a stall of 17 cycles takes two pops away and is absorbed,
and a stall of 18 cycles takes three and pauses lane 3 for one zone.

Note that the stream drains exactly as fast as the four lanes fill it, so the
backlog of a stall stays until the readout ends. The 17 cycles are the total
of all stalls in one readout, not a figure per stall.

.. list-table::
   :header-rows: 1

   * - ``READOUT_FIFO_DEPTH``
     - stall absorbed (cycles)
     - readout, first issue to last word (cycles)
   * - 8
     - none, lanes pause in every zone
     - not simulated
   * - 11
     - none, lanes pause
     - not simulated
   * - 13
     - none, lanes pause
     - not simulated
   * - 14
     - 0
     - 2,584
   * - 16
     - 17
     - 2,584
   * - 32
     - 78
     - 2,584

Depths below 14 pause without any stall, and 8 misses the 2,800-cycle frame
gap. Every cycle of record latency beyond 8 would take one cycle off the
absorbed stall. The first issue comes three cycles after the edge that
samples the frame-end pulse, or four in a lane that accepted a timestamp at
the next edge. The bench checks the row for depth 16 with stalls of the
stated length and one cycle longer. The other rows follow from the count of
pops above and have not been simulated with the 19-cycle schedule.

``READOUT_FIFO_DEPTH`` stays at 16 for the output stall that it absorbs.
At 16 the FIFOs absorb 17 cycles of ``m_axis_tready`` low in one readout,
and 18 pause it, when the lanes start in step. A late lane 0 takes one cycle
off (16 absorbed, 17 pause). A late lane 3 alone adds one (18 absorbed, 19
pause). A late lane 1 or 2 changes nothing. These are totals over the
readout. A total of 16 cycles never pauses it, wherever the stall falls, and
a stall after a lane's last zone has issued never pauses that lane.
They absorbed 20 before the ambient correction of late bins lengthened the
schedule by three cycles. The smallest depth that reads out without pausing
(14) absorbs no stall at all.

The depth moves the lane by about 80 to 90 cells per entry, and no depth in
the accepted range brings it near the requirements' 15,000-cell estimate.
The lane was synthesized with the flow's settings and only the depth changed
(``VERILOG_TOP_PARAMS="READOUT_FIFO_DEPTH 14"`` and so on), on the RTL of
commit 7b73f6e:

.. list-table::
   :header-rows: 1

   * - ``READOUT_FIFO_DEPTH``
     - lane cells
     - of which ``lane_fifo``
     - lane area (um2)
   * - 8
     - 18,785
     - 804
     - 115,264
   * - 14
     - 19,533
     - 1,552
     - 121,655
   * - 16
     - 19,415
     - 1,427
     - 122,769
   * - 32
     - 20,844
     - 2,859
     - 138,275

Depth 14 takes 1,114 um2 less than 16 but maps to 118 more cells. The row
for 16 is the flow netlist of release build 2 (see Size).

Top units
---------

Every top unit runs on ``clk`` except the APB side of the bridge. Each is a
single module in ``rtl/top``, and the SRAM and tie cell wrappers are in
``rtl/lib``.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``apb_bridge``
     - APB3 slave on ``pclk``, four-phase handshake to the ``clk`` side,
       reset of the ``pclk`` side
   * - ``reg_file``
     - register map, configuration outputs to the lanes, refusal of
       ``CTRL.INIT``, ``BIST_CTRL.START`` and ``ORIGIN_LOAD`` unless the
       sequencer is idle, ``REVISION`` from eight ``tie_bit`` cells
   * - ``sequencer``
     - sync pin registers, ``ctl_*`` pulses and ``ctl_hold``, held frame end,
       overrun counters, ``FRAME_COUNT`` and ``REBASE_CYCLES``
   * - ``merger``
     - one packet from each lane in turn onto ``m_axis_*``, lane number,
       ``tlast``, ``STATUS.RO_PAUSED``
   * - ``bist_ctrl``
     - March C- sequence broadcast to all eight collars, ``BIST_CYCLES``,
       ``DONE`` and ``BUSY``
   * - ``sram_collar_bin``, ``sram_collar_state``
     - BIST muxes and read registers of one macro
   * - ``sram_collar_test``
     - test sequencing, compare and result of one collar
   * - ``sram_bin``, ``sram_state``
     - wrappers of the two macros (instance ``u_macro``), both ports on ``clk``
   * - ``tie_bit``
     - wrapper of one ``sky130_fd_sc_hd__conb_1`` (instance ``u_cell``),
       whose ``HI`` or ``LO`` output gives a constant bit

The register file answers in the same cycle as the bridge presents a
transfer, so a command and the sequencer's idle flag are judged on one edge.
When a command and a sync pulse meet in the idle state, the pulse wins. The
sequencer offers the register file its idle flag only while the sync pin
register holds no pulse, so the command is refused with ``apb_pslverr`` and
the rebase or readout starts as from any idle state. This keeps the APB decode
off ``ctl_rebase`` and ``ctl_readout``, which cross the top to every lane.

``STATUS.INIT_BUSY`` is the OR of the lanes' ``sts_init_busy``.
``STATUS.BIST_BUSY`` and ``BIST_STATUS.BUSY`` are the same controller flag.
After a run the sequencer stays out of the idle state until the lanes have
initialized again, which shows as ``INIT_BUSY``. The sequencer ignores the
lanes' busy flags for three cycles after each start pulse, so a lane must raise
its flag within two cycles of ``ctl_init``, ``ctl_rebase`` or ``ctl_readout``.
``REBASE_CYCLES`` counts from the edge that samples the boundary at the pin
register to the edge at which the last lane drops ``sts_rebase_busy``, or to
the edge that samples the frame end that stops the rebase.

``ctl_rebase`` and ``ctl_readout`` are decoded from the sync pin registers and
the sequencer state, not registered again. Each lane takes them from its own
``lane_start`` beside it, which holds copies of the two pin registers, of
the idle and rebase state flags and of the held readout restart, loaded from
the sequencer's next state on the same edges, so every lane's pulses equal
the sequencer's own. The long wire from the sequencer then ends at a
register instead of running into the lane's 4.5 ns input budget. Each
``lane_start`` is fenced beside its lane's command pins (see Placement
rules), so the pulses run over less than 70 um of wire. Without the fences,
as in release 1.0, the placer put ``u_start1`` to ``u_start3`` together above
the gap between lanes 1 and 2, up to 1.6 mm from lane 3's pins. A lane drops
``ts_ready`` on the
edge after it sees ``ctl_readout``, and that is the latest edge that keeps
``tsN_ready`` low from the second edge after the frame end is sampled. The
decode is two gates deep and has to fit the lanes' 4.5 ns input budget for
``ctl_*``. ``ctl_init``,
``ctl_load``, ``ctl_load_zone`` and ``ctl_hold`` are registers.

A frame end sampled during a readout sends no ``ctl_readout`` until the
running readout has ended in every lane, and each lane opens its input when
its own part ends. The sequencer therefore raises ``input_hold`` while it is
in the readout state with a frame end at the pin register or held, and the
top drives every lane's ``cfg_enable`` with ``CTRL.ENABLE`` and not
``input_hold``. The lanes close from the second edge after the sample, as
for a frame end from idle, and stay closed until the restarted
``ctl_readout`` takes over. ``input_hold`` is decoded from registers and
runs to all four lanes inside the 5.2 ns input budget of ``cfg_enable``.

The merger keeps ``ro_ready`` off the ``m_axis_tready`` input path with a
one-word skid register behind the output register, so ``ro_ready`` is a
decode of merger registers and meets the lanes' 4.7 ns input budget. With
``m_axis_tready`` high it moves one word per cycle. It counts lane 3 packets
to place ``tlast``, so the lanes must deliver exactly 128 packets each per
readout.

APB bridge and resets
~~~~~~~~~~~~~~~~~~~~~

The bridge carries each transfer from ``pclk`` to ``clk`` by a four-phase
handshake. In the setup phase the ``pclk`` side loads address, direction and
write data into holding registers and sets ``loaded``, and on the next edge it
raises ``request``. The ``clk`` side passes ``request`` through ``sync_bit``
and presents the transfer to the register file for exactly one cycle, on the
edge after the synchronized request rises. On that edge it registers the read
data and the error, and one edge later it raises ``acknowledge``, which
returns through a second ``sync_bit``. The ``pclk`` side then raises
``apb_pready`` from a register and drops ``request``, and ``acknowledge``
follows it down. A transfer takes eight ``pclk`` cycles from the setup edge
in the bench. If the handshake has not returned to zero when the next setup
phase comes, the transfer waits in its access phase and loads the holding
registers once both ``request`` and the synchronized ``acknowledge`` are low,
which takes at most five more ``pclk`` cycles.

Only ``apb_pwdata[15:0]`` is held, because no writable field lies above
bit 15. Two paths cross without a synchronizer and need a datapath limit in
the constraints:

- holding registers to the ``clk`` side, loaded a ``pclk`` cycle before the
  request rises and so stable for more than two ``clk`` cycles before the
  transfer is presented (limit 26.7 ns);
- response registers to the ``pclk`` side, stable for two ``pclk`` cycles
  before they are loaded (limit 80 ns).

Resets
^^^^^^

Neither reset acts on ``request``, ``acknowledge``, their synchronizers, the
holding registers or the response registers. Each of them changes only on an
edge of its own clock as a step of the handshake, so a reset of one domain
can never present a transfer or a response, whatever the skew of either
reset tree. A transfer is a rising ``request``, and no reset can raise it.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - input
     - drives
   * - ``u_clk_reset_sync``
     - ``clk``
     - ``rst_n``
     - ``clk_rst_n``: lanes, collars, register file, sequencer, merger,
       BIST controller, and the presentation of the bridge
   * - ``u_apb_bridge.u_pclk_side_reset``
     - ``pclk``
     - ``presetn`` and ``clk_rst_n``
     - control of the ``pclk`` side: ``pending``, ``loaded`` and the
       response registers of the port
   * - ``u_apb_bridge.u_request_sync``
     - ``clk``
     - ``request``
     - presentation and ``acknowledge``, no reset
   * - ``u_apb_bridge.u_acknowledge_sync``
     - ``pclk``
     - ``acknowledge``
     - completion and the next load, no reset

The ``pclk`` side is held in reset by either reset. While it is, ``apb_pready``
and ``apb_pslverr`` are forced high and ``apb_prdata`` is a cleared register,
so every access completes in its first access cycle with an error. A
transfer whose setup phase falls before the release reaches the bridge as an
access phase without a setup, and the bridge completes it with an error one
cycle later.

With ``presetn`` alone:

- A raised ``request`` stays up until its acknowledge returns, so a write
  whose request rose before the reset takes effect exactly once.
- A reset that meets the load edge can leave the holding registers partly
  loaded. It also clears ``loaded`` before the next edge, so that request is
  never raised. The flag ``held`` has no reset and keeps the holding
  registers closed on the edge where a request from a clean load may still
  rise.
- After the release the bridge may still be returning a handshake to zero.
  The next transfer then waits in its access phase.

With ``rst_n`` alone:

- A transfer in flight completes at once with an error, because the ``pclk``
  side is in reset. If its request rose before the reset, the register file
  may have taken it, and ``rst_n`` then clears its effect.
- The ``clk`` side keeps running the handshake. A request that rises while
  ``clk_rst_n`` is low is acknowledged with an error and never presented.
  The presentation is gated by ``live``, a flop that ``clk_rst_n`` clears
  and that rises on the first ``clk`` edge after the release. Gating by
  ``clk_rst_n`` itself put the reset net, with its test-mode multiplexer and
  its fanout, at the head of the longest path of the top (release build 3).
  The two differ only in the first cycle after the release, and no request
  can be fresh there, because a request raised before the reset reaches the
  ``clk`` side while ``clk_rst_n`` is still low (the minimum length below),
  and a new one waits for the ``pclk`` side's release and two edges of
  ``u_request_sync``. The checker bound in the bridge reports a fresh request
  in that cycle.

At power-up ``request`` and ``acknowledge`` may start at any value. The
``clk`` side copies whatever request it sees into ``taken`` on its first edge
in reset without presenting it, and any raised request completes its own
handshake, so the bridge is idle within a few ``pclk`` cycles of the
release, and earlier if the reset is longer.

Every other register is cleared asynchronously. The minimum length of each
reset is set by the APB port, where a transfer in flight must finish inside
the reset, and by a request raised just before ``rst_n``, which must reach
the ``clk`` side while ``clk_rst_n`` is still low:

.. list-table::
   :header-rows: 1

   * - contribution
     - ``pclk`` cycles
     - ``clk`` cycles
   * - reset edge asynchronous to ``pclk``
     - 1
     - 3
   * - setup and access phase of the transfer in flight, completed with the
       forced error
     - 2
     - 6
   * - a request raised before the reset, through two synchronizer stages to
       its presenting edge
     - 1
     - 3
   * - minimum length, for ``presetn`` and for ``rst_n``
     - 4 (160 ns)
     - 12 (160 ns)

BIST
~~~~

``bist_ctrl`` drives one operation per cycle to all eight collars. March C-
has ten operations per word, and the run makes two passes (port 0 alone, then
writes on port 0 and reads on port 1). The controller walks 512 addresses in
every element, and the state collars ignore operations with address bit 8
set, so all eight macros run in lockstep and finish together.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - reason
   * - drain
     - 16
     - ``ctl_hold`` reaches the lanes two cycles after the start, and an
       operation already issued lands at most six cycles later
   * - March C-, two passes
     - 2 x 10 x 512 = 10,240
     - one operation per cycle
   * - flush
     - 8
     - last operation through broadcast, collar, macro, capture and result
       registers (five edges)
   * - ``BIST_CYCLES``
     - 10,264
     - against 12,000

The lanes' initialization after the run (512 cycles) is not part of
``BIST_CYCLES``. The collar select rises with the first operation and falls
on the edge after the run ends. ``ctl_init`` leaves the sequencer on that same
edge, so the first lane operation reaches a macro after the select has
fallen.

``DONE`` belongs to the run started last. The edge that takes a start in
``IDLE`` clears it and loads ``bist_clear``, whose pulse clears the collars'
results two edges later, and the edge that ends the flush sets it as ``BUSY``
falls.
``rst_n`` clears it as well. Release 2.0 cleared it with ``rst_n`` alone. The
clear is written after the controller's case statement, because synthesis
recodes the state machine one-hot (``state[0]`` is ``IDLE``, ``state[3]`` is
``FLUSH``). Inside the ``IDLE`` branch it would lose to the ``FLUSH`` set in
codes with both bits high. No run reaches such a code, but written last the
clear wins in every code.

Each collar is placed next to its macro and holds the whole path from the
controller's broadcast to the result:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - contents
   * - 1
     - sequencing registers (``test_*``)
     - select, clear, port 0 access, port 0 read, port 1 read, address,
       data or expected bit
   * - 2
     - macro input latches, access tracking
     - ``read1_taken`` (any port 1 read), ``check0`` and ``check1``
   * - 3
     - read register ``rd_data`` (``dout1``), capture register ``dout0_q``
     - loaded through clock gates opened by the access tracking
   * - 4
     - result (``fail``, ``fail_port``, ``fail_addr``)
     - first mismatch of all 32 bits against the expected bit

The read register is the lane's ``bin_rd_data`` or ``st_rd_data`` and the
BIST compare point. Nothing stands between ``dout1`` and its D pins. The
only logic on a functional SRAM input is the 2:1 mux selected by
``test_select``. ``web0`` is the collar's ``test_read0`` register, which is
low outside BIST because port 0 only writes in functional operation. The
bin bank's ``wmask0`` mux reduces to an OR with the select, and the state
memory's ``wmask0`` is tied high.

Both collars take their sequencing registers, check and compare stages and
result from one module, ``sram_collar_test`` (instance ``u_test``), set to
the macro's address width (9 bits for a bin bank, 8 for a state memory). The
port muxes, the access tracking and both read registers stay in the collar.
Synthesis keeps each collar and its macro wrapper as levels of their own, so
the test registers appear in the netlist as
``u_bin_collar<n>/u_test.test_select`` and so on, beside the collar's other
cells. ``make collar-equiv`` proves both collars equal to their versions from
before the split.

Lane units
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``lane_pkg``
     - operation word that travels with each slot from I1 to W
   * - ``lane_ingress``
     - timestamp input register and the planned ``ts_ready``
   * - ``lane_control``
     - lane mode (idle, initialization, rebase, readout), initialization walk
       of every zone or of one loaded zone, frame-end request, input lock and
       status flags
   * - ``lane_arbiter``
     - slot plan, issue select and the state read port (I1)
   * - ``lane_op_pipe``
     - operation words of I2, A, R and W
   * - ``lane_bin_address``
     - scale multiply (I1, I2), window test and bin read port (A)
   * - ``lane_ambient``
     - state forwarding (A), ambient count, commit, tracker and state writes (R)
   * - ``lane_rmw``
     - bin forwarding, saturating increment, bin writes and pending clear (W)
   * - ``lane_collect``
     - the four bin words and the state words of one zone, rotated into window
       order, for both the rebase and the readout
   * - ``lane_rebase_ctrl``
     - rebase walk, zone evaluation with ``lane_rebase_calc`` (also for the
       readout's move), result register, commit spacing, commit, tracker and
       clear slots
   * - ``lane_readout_ctrl``
     - readout walk, record hand-over, commit and tracker write of the
       frame-end move, pause pulse, feeding ``lane_readout``

``lane_pkg`` must be read before the other lane files.

The following decisions were made where the plan leaves the choice open.

- The ready plan assumes a timestamp whenever ``ts_ready`` is high and knows
  the owner of the next slot, so it is exact and the input register holds one
  entry. A timestamp accepted in front of a rebase slot issues in the slot
  after it.
- ``ts_ready`` falls at the edge that ends the ``ctl_readout`` pulse. A
  timestamp accepted at that edge is still counted in the frame that ends.
- While a rebase runs it owns every second slot, and a timestamp never takes
  one of those slots, even when the rebase has nothing to issue in it.
- A zone's four words are read in order. The second read also reads state
  word 0 for the origin, and the first of the others that carries no commit
  reads state word 1 for the entry subframes. The fourth read keeps the port
  for state word 1 if no earlier read could take it. A commit reads word 0 of
  its own zone, so it shares the first, third or fourth read of a later zone,
  and a tracker write shares any slot without a commit. A zone that does not move gets no commit, only
  its tracker write.
- At most two zones are open, one in the collector and one in the result
  register. A zone's ring sums are registered one cycle after its last read
  leaves W, and the result register loads one cycle after that. The next
  zone's reads wait for that, so at no load most commits and tracker writes
  take slots of their own (about seven cycles per zone). At half and full
  load they share read slots, except at the end of the walk.
- A commit waits until the previous commit has left stage R and every slot of
  its pending clear has been cleared, because the register holds one zone.
  The rebase never takes a slot beyond its reserved ones while a timestamp
  waits, so a timestamp waits at most one cycle, also when the committing
  zone receives timestamps at full load.
- Clears use the write port of any rebase slot. A count to a pending slot
  starts from zero and retires that slot.
- The macro returns an undefined word when a read meets a write to the same
  address on one edge. The write history therefore holds the merged word of a
  count, so either half can be forwarded, but only the written halves of a
  clear. A clear never lands on the edge where stage A reads the same word.
  It takes another word or waits for the next rebase slot.
- Each readout zone takes six slots. Each of the first four reads one bin
  word and writes it to zero. The first also reads state word 0 and writes it
  back with the ambient count cleared, and the second reads state word 1.
  The commit and the tracker write of the frame-end move follow once the
  record has arrived. There are no separate clear slots. The 20-cycle spacing
  counts from one zone's first read to the next zone's first read, and it
  keeps running across readouts. ``sts_ro_paused`` pulses in the first cycle
  of each wait.
- A frame end during a rebase lets the zone in the result register finish its
  commit, tracker write and clears. Zones whose reads are still in progress
  are dropped, because reads change nothing. The readout starts once the
  rebase's operations have left the pipeline. The zones that the rebase did
  not reach move only at the readout, and those that it moved move again
  there, from the counts that their windows hold at the frame end.
- The input opens again when the tracker write of zone 127 has issued, seven
  cycles later than after its last read, so a timestamp of the next frame
  always meets the moved origin. While the sequencer holds a second frame
  end, the top keeps the lane's ``cfg_enable`` low until the held readout's
  ``ctl_readout`` closes the input again (see Top units).
- Initialization starts after reset, on ``ctl_init`` and when ``ctl_hold``
  falls, so the input stays closed from the end of BIST. It drops a timestamp
  held in the input register and any pending clear, and it stops a rebase or
  readout. ``ctl_hold`` is registered, so operations issued in the cycle where
  it rises still complete. Their writes reach the collars up to six cycles
  later.
- A zone load (``ctl_load``) runs the same walk over four slots: the zone's
  four bin words are written to zero, state word 0 gets ``cfg_init_origin``
  with a zero ambient count, and state word 1 is written to zero. ``ts_ready``
  is low from the second edge after the pulse until the last of the four
  slots has issued, so no timestamp issues between them. A timestamp already held in
  the input register is kept and issues ahead of the load, because timestamps
  win the slot, and counts to the loaded zone from older timestamps land
  before the load's writes and are cleared by them. Younger timestamps take
  the new origin and the zero bins through the usual forwarding. The load
  stops nothing and leaves the pending clear alone, since the sequencer only
  starts one while the lanes are idle and no clear is pending.
- ``sts_readout_busy`` stays high from ``ctl_readout`` until the tracker
  write of zone 127 has left the pipeline. ``sts_rebase_busy`` stays high until the last
  clear has landed.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift, capture)
     - domain
   * - ``clk``
     - 13.333 ns
     - 50 ns
     - lanes, collars, register file, sequencer, merger, BIST
   * - ``pclk``
     - 40 ns
     - 50 ns
     - APB side of the bridge

The APB bridge carries each transfer across by a four-phase handshake
through two-flop synchronizers. The handshake and the registers that it
qualifies have no reset. Only the ``pclk`` side's control is reset, by
either reset, as described under "APB bridge and resets".

Register banks with an enable sit behind clock gates
(``sky130_fd_sc_hd__sdlclkp`` in the ``clock_gate`` wrapper) whose test enable
is ``scan_en``. In test mode every reset synchronizer passes its reset pin
straight through, so scan controls the resets. Each lane has four chains with
ports on its west edge; the top has three ``clk`` chains and one ``pclk``
chain. No chain ends on a synchronizer's first stage.

Partition budgets
-----------------

Each lane port is constrained against the mean clock arrival at the lane's
registers, so the same outside delay holds before and after the top's tree.
The outside delay (``-max``) is what the top may spend between its register
and the pin, 5% derate included, and the lane keeps the rest of the 13.333 ns
period after the 0.40 ns setup uncertainty. The ``-min`` delay is the earliest
that the top's data may reach an input, or, for an output, how long after the
clock the lane must hold it.

Release 2.0 derives the budgets from the measured layout of release 1.1.
Both sides of every budget were measured per pin, per lane and per edge
(``make partition-budgets``):

- the top side is the top's own timing up to the pin (input) or beyond it
  (output), against the point in time that the lane's SDC gives the pin,
  placed at the lane's clock pin arrival at the top;
- the partition side is the lane's slack against its SDC, timed for each lane
  instance with the real slew and load of each pin and the real slew at its
  clock pin, all taken from the top's final database.

The two sides of one pin add up to the slack of the whole path in flat
timing, apart from the clock reconvergence pessimism that flat timing removes.
The figure script of release 1.1 drove the lane's clock pin from a ``buf_4``,
which put 0.485 ns at ss (0.149 ns at ff) into the lane's insertion delay and
made the top side of every input look that much better and of every output
that much worse. Taking each side at its own worst edge was also up to 0.6 ns
pessimistic on ``bin_rd_en``, whose worst top path starts on the falling edge
and whose worst lane path ends on the rising one.

Each side must keep a margin m of 0.05 ns of setup at ss and 0.02 ns of hold
at ff. The setup margin equals the margin of the lane's own setup repair, so
a lane that closes keeps it. Moving a budget moves both sides by the same
amount in opposite directions, so a group of pins can share a budget only if
its worst top side plus its worst partition side is at least 2m. A group that
fails this is split, or its cause is fixed in the layout.

The table gives what release 1.1 spent on each side at ss (top spend = budget
- top side, lane spend = 12.933 ns - budget - partition side, each the worst
pin of the group) and the budgets of release 2.0, which were set in two steps:
first from release 1.1 (the causes below), then split again from a routed 2.0
top (Derivation on a routed 2.0 top).

.. list-table::
   :header-rows: 1

   * - pins
     - ``-max``
     - ``-min``
     - top spend in 1.1
     - lane spend in 1.1
   * - ``ts_valid``, ``ts_zone``, ``ts_code`` in
     - 10.05 ns
     - -0.11 ns
     - 10.358 ns (``u_lane0/ts_zone[1]``)
     - 2.784 ns (``ts_valid``)
   * - ``ts_ready`` out
     - 10.05 ns
     - 0.0 ns
     - 9.029 ns
     - 1.617 ns
   * - ``st_rd_data`` in (``bin_rd_data`` 2.6 ns)
     - 1.80 ns
     - -0.08 ns
     - 1.827 ns (``u_lane0/st_rd_data[15]``)
     - 11.739 ns (``st_rd_data[1]``)
   * - ``st_rd_en``, ``bin_rd_en`` out
     - 2.84 ns
     - -0.30 ns
     - 2.070 ns (``u_lane0/st_rd_en``)
     - 10.978 ns (``bin_rd_en``)
   * - ``st_rd_addr``, ``bin_rd_addr`` out
     - 2.8 ns
     - -0.26 ns
     - 2.149 ns (``u_lane0/st_rd_addr[5]``)
     - 7.275 ns
   * - ``st_wr_*``, ``bin_wr_*`` out
     - 3.5 ns
     - -0.22 ns
     - 2.283 ns (``u_lane3/st_wr_data[28]``)
     - 7.956 ns
   * - ``rst_n`` in
     - 5.2 ns
     - 0.0 ns
     - 5.358 ns
     - 5.387 ns
   * - ``ctl_*``, ``cfg_enable``, ``cfg_init_origin``, ``cfg_ambient_shift`` in
     - 5.2 ns
     - -0.05 ns
     - 6.137 ns (``u_lane3/cfg_ambient_shift[2]``)
     - 6.192 ns (``ctl_hold``)
   * - ``cfg_scale``, ``cfg_rebase_min`` in
     - 4.5 ns
     - -0.05 ns
     - 4.885 ns (``u_lane3/cfg_rebase_min[15]``)
     - 8.237 ns (``cfg_rebase_min[8]``)
   * - ``sts_*`` out
     - 10.6 ns
     - -0.03 ns
     - 9.698 ns (``u_lane3/sts_rebase_busy``)
     - 2.058 ns
   * - ``ro_ready`` in
     - 5.2 ns
     - 0.0 ns
     - 5.354 ns
     - 3.485 ns
   * - ``ro_valid`` out
     - 6.8 ns
     - 0.0 ns
     - 6.110 ns
     - 3.523 ns
   * - ``ro_data``, ``ro_last`` out
     - 5.27 ns
     - -0.03 ns
     - 4.394 ns
     - 7.685 ns (``ro_data[7]``)
   * - ``scan_in`` in, ``scan_out`` out
     - see below
     - -0.14 ns (``scan_in``), 0.0 ns (``scan_out``)
     -
     -

The groups and the causes behind them:

- The lanes' registers saw the clock 0.28 ns (without derates) before the
  mean of the top's registers on the final extraction of release 1.1, although
  the top's balance stage had put them within 0.1 ns of it on global-route
  parasitics. Every path into a lane paid for it, the timestamps most: their
  two sides added up to less than 2m. The balance stage now aims the lanes
  0.28 ns after the top's mean (integration notes, Clocks), which is worth
  that much to every input group and costs every output group the same. The
  budgets above count on it, and the budget check on a 2.0 build measures it.
- Release 1.1 gave every group that faces top logic 4.5 ns, derived from one
  top register 2.5 mm away. The status flags leave the lane from registers,
  but they feed the sequencer's next-state logic and then the ``lane_start``
  registers up to 2.3 mm away in the same cycle, which took 9.698 ns. The
  status budget now gives the top that path and leaves the lane 2.333 ns from
  its registers to the pins (2.058 ns spent).
- The configuration registers stood at the west end of the register file and
  reached ``u_lane3`` through 2.3 mm and six buffers (6.137 ns). They are now
  fenced halfway between the ``cfg_*`` pins of ``u_lane0`` and ``u_lane3``
  (Floorplan, Placement rules), about 1.15 mm from the farthest pin. No flop
  is added, so the bank costs no area and configuration takes effect as
  before. At placement the worst configuration arrival at a lane pin fell from
  4.64 ns to 3.22 ns. The command group and the configuration fields with
  short lane paths get 5.2 ns, while ``cfg_scale`` and ``cfg_rebase_min``,
  whose lane paths take up to 8.24 ns, keep 4.5 ns.
- The read enables failed the 2m test in release 1.1 as one group with the
  low address bits. The lane spent 10.98 ns to ``bin_rd_en``, through a chain
  of small gates from ``u_ambient``, because its old 0.7 ns budget left it
  1.27 ns unused. Its budget of 2.7 ns makes the lane's repair take about
  0.8 ns out of that chain, which the trial build of the lane did (+0.53 ns
  against its SDC). The read address bits, split from the enables, take one
  budget.
- ``ro_valid`` is split from ``ro_data`` and ``ro_last``, since the merger
  spends 6.110 ns after it and the lane only 3.523 ns before it, while
  ``ro_data`` has the long lane paths.
- Read data: the lane's A and W loops take up to 11.74 ns from ``st_rd_data``
  with the pin's real slew of 1.02 ns, and the top up to 1.83 ns before it,
  so the group rests on the later lane clock and on the lane's repair against
  1.65 ns.
- Hold: the top's short paths from the lane outputs into the collars and the
  SRAM pins reached them up to 0.24 ns early at ff (``u_lane3/bin_rd_en``),
  ``bin_rd_addr[0]`` and ``bin_wr_en`` close behind. The negative ``-min``
  budgets move that margin into the lane, which holds these outputs 0.25 to
  0.4 ns past the clock already. The timestamp and ``scan_in`` pins had
  0.134 ns and 0.086 ns of top side, which the later lane clock reduces by
  about 0.1 ns at ff, so ``scan_in`` keeps a -0.05 ns budget and the
  timestamp inputs none.
- A trial build of the lane with a -0.04 ns timestamp budget let hold repair at
  the tree stage put a ``dlygate4sd3_1`` (1.17 ns at ss) behind eleven
  timestamp inputs, and they missed setup by 0.045 ns after routing. The
  lane's hold repair no longer uses the three slowest delay cells
  (``dlygate4sd2_1``, ``dlygate4sd3_1``, ``dlymetal6s6s_1``), which left the
  same inputs 0.29 ns at the tree stage instead of 0.01 ns.

Derivation on a routed 2.0 top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets above were first measured against a routed 2.0 top: the top of
the second candidate build after its first detailed route and before its
repair round, on the first candidate's partition (run record "Release 2.0",
Budget derivation). The top's own flow times the partition through its timing
views and does not see the budgets, so the check's top side is what the top
happens to leave. With the budgets from release 1.1 every class's worst top
side plus its worst partition side was at least 2m, but the top side missed on
several classes, so each such budget now splits that sum between the sides.
Where a class had room on both sides its budget stayed.

.. list-table::
   :header-rows: 1

   * - class, check
     - budget from 1.1
     - worst top side
     - worst partition side
     - budget of 2.0
     - top side then
     - partition side then
   * - timestamp in, setup
     - 10.1 ns
     - +0.196 (``u_lane1/ts_code[13]``)
     - +0.091 (``u_lane1/ts_zone[3]``)
     - 10.05 ns
     - +0.146
     - +0.141
   * - timestamp in, hold
     - 0.0 ns
     - -0.064 (``u_lane2/ts_code[7]``)
     - +0.210 (``u_lane2/ts_valid``)
     - -0.11 ns
     - +0.046
     - +0.100
   * - read data, setup
     - 1.65 ns
     - -0.014 (``u_lane1/st_rd_data[31]``)
     - +0.286 (``u_lane3/st_rd_data[1]``)
     - 1.80 ns
     - +0.136
     - +0.136
   * - read data, hold
     - 0.0 ns
     - -0.034 (``u_lane0/st_rd_data[12]``)
     - +0.190 (``u_lane3/st_rd_data[11]``)
     - -0.08 ns
     - +0.046
     - +0.110
   * - read enables, setup
     - 2.7 ns
     - -0.076 (``u_lane3/bin_rd_en``)
     - +0.196 (``u_lane3/bin_rd_en``)
     - 2.84 ns
     - +0.064
     - +0.056
   * - write, setup
     - 3.0 ns
     - -0.218 (``u_lane1/st_wr_data[16]``)
     - +1.974 (``u_lane1/bin_wr_data[28]``)
     - 3.5 ns
     - +0.282
     - +1.474
   * - write, hold
     - -0.20 ns
     - +0.071 (``u_lane2/bin_wr_en``)
     - +0.174 (``u_lane3/st_wr_data[8]``)
     - -0.22 ns
     - +0.091
     - +0.154
   * - command in, hold
     - 0.0 ns
     - +0.013 (``u_lane0/ctl_rebase``)
     - +0.117 (``u_lane0/cfg_init_origin[13]``)
     - -0.05 ns
     - +0.063
     - +0.067
   * - ``cfg_scale``, ``cfg_rebase_min``, hold
     - 0.0 ns
     - +0.036 (``u_lane2/cfg_scale[0]``)
     - +0.235 (``u_lane1/cfg_scale[1]``)
     - -0.05 ns
     - +0.086
     - +0.185
   * - readout data, setup
     - 5.2 ns
     - +0.035 (``u_lane3/ro_last``)
     - +0.177 (``u_lane2/ro_data[21]``)
     - 5.27 ns
     - +0.105
     - +0.107
   * - ``scan_in``, hold (every mode)
     - -0.05 ns
     - -0.049 (``u_lane0/scan_in[3]``)
     - +0.170 (``u_lane2/scan_in[3]``)
     - -0.14 ns
     - +0.041
     - +0.080
   * - timestamp in, setup, shift and capture
     - 26.3 ns
     - +0.096 (``u_lane1/ts_code[13]``)
     - +19.458
     - 26.5 ns
     - +0.296
     - +19.258
   * - ``rst_n``, setup, shift and capture
     - 29.5 ns
     - -0.592 (``u_lane3/rst_n``)
     - +14.572 (``u_lane2/rst_n``)
     - 30.5 ns
     - +0.408
     - +13.572

Setup is at ss and hold at ff, in ns against each side's margin of 0.05 ns
(setup) and 0.02 ns (hold). The "then" columns are the same layout against
the new budgets; the partition is built again against them, so its side
moves, and the release build's figures are in the run record. The read
enables have the least room: one pin, ``u_lane3/bin_rd_en``, carries both
worst sides, 0.120 ns in all, which leaves 0.01 ns over each margin. Its flat
slack is under the top repair round's setup margin of 0.15 ns, so that round
works on its top part.

The top's side in its flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition built against these budgets came out with new timing views,
and the top built on them (the third candidate, run record "Release 2.0")
left a different top side on the same pins: the timestamp inputs moved from
+0.196 to -0.026 ns, the bin read data from +0.056 to -0.259 ns
(``u_lane1/bin_rd_data[1]``) and ``rst_n`` in the test modes from +0.408 to
-0.377 ns, while every class's sum kept at least 2m again. A budget that the
top's flow never sees holds only by chance, so the top's flow now works to
the budgets:

- The partition's abstract stage writes each pin's budget point, the time
  after the clk port's edge at which the budget puts the data there (an
  input's arrival, an output's required time), latest and earliest.
- The top's tree, global-route and repair stages replace the view's setup and
  hold checks on each input, and the clock-to-output delays of each output,
  by the values that put the stage's slack at that pin equal to the budget
  check's top side less m. The view's derates are divided out. The scan pins
  carry no functional budget and keep the view. Sign-off, flat timing and the
  hand-off read the view unchanged.
- Inputs over 0.6 ns of slew get a ``buf_2`` beside the pin at the tree and
  global-route stages, because the partition side is timed with the real
  slew and the configuration pins reached 1.24 ns
  (``u_lane0/cfg_rebase_min[3]`` missed its partition side by 0.010 ns at
  0.94 ns).

Two budgets moved again. The bin banks' read registers sit on the gated read
clock, 0.7 ns after the partitions' registers, which no top repair can take
back, so ``bin_rd_data`` gets 2.6 ns of its own while its partition side kept
at least 1.548 ns. ``rst_n`` gets 31.5 ns in the test modes, where its
partition side kept 13.693 ns.

On the third candidate's routed top the repair round with the budget values
fixed every timestamp path and left only the bin read data under its old
budget (-0.406 ns in the flow's own figure). The flow's figure at a pin is
not exactly the check's top side less m. On that top they differed by up to
0.09 ns either way on register paths, where the flow credits clock
reconvergence and loads both corners, and by 0.27 ns on the timestamp
inputs, whose port budget the two-corner session counts from another
reference register (5.188 ns against 5.010 ns at ss), in the pessimistic
direction. The repair margins (0.05 ns at the tree stage, 0.2 ns at global
route and 0.15 ns in the repair round) are meant to cover the rest.

The global-route stage's hold repair puts delay cells on short paths that
the repair round's long-net repeaters later make long. On a top built at
commit 480ab9c, 65 such cells sat on the timestamp port nets and the read
data nets, and after the repair round's setup repair had shrunk them to
``clkbuf_2`` they still cost 0.2 ns each: 17 timestamp top sides into
``u_lane2`` and ``u_lane3`` missed their margin (worst -0.025 ns), while the
same pins kept 0.30 ns of hold at ff. The repair round therefore takes out,
ahead of its setup repair, every hold cell on a path with less than 0.3 ns of
setup at ss whose paths keep 0.1 ns of hold at ff beyond the cell's own
delay; its hold repair puts back any that a path needs after all.

The repair round's long net drivers can also land beside a ``buf_2`` that
global route put beside a partition input, which is then left driving the
long net driver alone for 0.2 to 0.45 ns at ss. Eleven top sides of release
2.1's first build missed their margin behind such pairs, ``u_lane3/cfg_enable``
among them. The last setup repair therefore takes out the first buffer of a
pair where the pin is short of its 0.1 ns setup margin and keeps 0.2 ns of
hold at ff (run record "Release 2.1", Budget margin). Since release 2.1.1 it
also takes out any buffer whose one load is another buffer within 50 um,
the port buffer of a timestamp input before its long net driver among them,
when its output is short of that margin and keeps the same hold, and then
repairs hold at ff with 0.03 ns of margin, since the antenna rounds before
it can load a clock branch. It reads the extracted wiring before the SDC, so
that the ports are timed from the register nearest the mean clock arrival
with wires (run record "GDS antenna check", The reference register and
Third run).

The scan pins carry nothing in the functional mode, and their whole paths are
timed in the shift and capture modes by flat timing across both levels
(Flat timing). Their functional delays (4.5 ns) only keep the ports
constrained and are no budget. In the shift and capture modes the clock is
50 ns with 1.50 ns of setup uncertainty, and the tester's 25 ns at the top's
pins sets the pin-fed ports: the timestamp ports get 26.5 ns (25 ns and the
top's 1.5 ns), ``scan_in`` and ``scan_out`` 29.5 ns (25 ns and the top's
4.5 ns), and ``rst_n`` 31.5 ns (25 ns and the top's 6.5 ns), since the top's
reset synchronizer passes its pin straight through in test mode. The other pins keep their functional
budgets in every mode, and ``test_mode`` and ``scan_en`` are held by case
analysis (0 and 0 in func, 1 and 1 in shift, 1 and 0 in capture).

The loads on the lane's outputs are the largest that the top's layout hangs
on each group, rounded up: release 1.1's final layout, and the routed 2.0 top
(Derivation on a routed 2.0 top) where it hangs more:

.. list-table::
   :header-rows: 1

   * - pins
     - SDC load
     - largest in release 1.1
     - largest at the routed 2.0 top
   * - read ports of the bin bank and the state memory
     - 25 fF
     - 24.7 fF (``u_lane3/st_rd_addr[7]``)
     - 23.0 fF (``u_lane1/st_rd_addr[7]``)
   * - ``bin_wr_*``
     - 30 fF
     - at most 24.7 fF
     - 28.8 fF (``u_lane1/bin_wr_data[31]``)
   * - ``st_wr_*``
     - 100 fF
     - 95.0 fF (``u_lane2/st_wr_data[19]``)
     - 36.1 fF
   * - ``ts_ready``
     - 150 fF
     - 148.2 fF
     - 142.6 fF
   * - ``sts_*``
     - 340 fF
     - 156.7 fF (``u_lane1/sts_init_busy``)
     - 329.4 fF (``u_lane1/sts_rebase_busy``)
   * - ``scan_out``
     - 175 fF
     - 170.9 fF
     - 165.0 fF
   * - ``ro_valid``, ``ro_data``, ``ro_last``
     - 250 fF
     - 225.9 fF (``u_lane2/ro_data[27]``)
     - 243.9 fF (``u_lane2/ro_data[21]``)

Every input is driven from a ``buf_4``, which gives about 0.1 ns of slew,
while the top's final layout of release 1.1 brings up to 1.02 ns
(``u_lane0/st_rd_data[15]``) and about 1.0 ns on the configuration pins.
The budget check (``make partition-budgets``) therefore times the lane side
of each pin with its real slew and load, taken from the top's final
database, and fails when either side of any pin keeps less than m, at ss for
setup and at ff for hold, in every mode. The SRAM rows rest on the typical
SRAM view and are estimates.

Lane outline
~~~~~~~~~~~~

The lane is 720 um wide, over its 683 um bin bank with room for the channel,
and its height follows from the synthesized netlist. The floorplan script
adds the area that scan replacement will add, flop by flop from the Liberty
areas, and 3% for port buffers and repair. It then sizes the core for 57.5%
utilization, less the 1.6% that the taps take. With the netlist of release
build 2 (19,415 cells, 1,847 flops, 122,769 um2 and 11,559 um2 more for scan)
that gives 129 rows and a die of 720 by 361.76 um. The placed lane measured
56.7% with taps, inside the target band of 55 to 60%, and the final lane
61.9% once the clock tree, repair and antenna diodes were added.

The pins follow the data flow:

- south edge: ``bin_rd_data`` and ``bin_rd_addr[1:0]`` above the bin bank's
  matching read pins, ``clk`` beside its ``clk1``, the timestamp link between
  them and the east channel, the remaining read address bits at the east end
  and ``bin_wr_*`` at the west end, towards the port 0 pins;
- north edge: ``st_rd_data`` and ``st_rd_addr[0]`` above the state memory's
  read pins, ``st_wr_*`` and ``cfg_*`` at the west end, and the other read
  address bits, ``ro_*``, ``ctl_*`` and ``sts_*`` at the east end;
- west edge: each chain's ``scan_in`` and ``scan_out`` at the middle of the
  quarter of the lane that the chain covers, with ``scan_en``, ``test_mode``
  and ``rst_n`` between them.

Signal pins use met2 and met3, and the lane routes on met1 to met4. Its met4
straps (1.6 um every 27.14 um) are also its power pins (``VDD`` and ``VSS``).
The skid and ready registers (``u_ingress``) are held in a region eight rows
high at the south edge, 40 um either side of the timestamp pins. Without it
the placer put them 450 um from their pins, and the timestamp paths missed by
0.31 ns.

Lane flow
~~~~~~~~~

After placement the lane's own stages build the tree, route and write the
views. Each stage saves a database in ``build/hist_lane`` and reruns only when
the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - work
   * - clock tree
     - ``6_cts.odb``
     - tree without non-default rules, then design, setup and hold repair
   * - global route
     - ``7_grt.odb``
     - repair on route parasitics, antenna diodes, then setup and a last hold
       repair with 0.10 ns of margin
   * - detailed route
     - ``8_route.odb``
     - met1 to met4, then the antenna check, with diodes and another route
       where it fails
   * - repair round
     - ``8_1_eco.odb``
     - electrical, setup and hold repair on the extracted ss and ff
       parasitics. Only new and resized cells move, and only their nets are
       routed again
   * - leaf clocks and antennas
     - ``8_2_eco_clock.odb``
     - a stronger leaf buffer for each port register more than 0.25 ns
       after the mean clock arrival at ss, then antenna repair with another
       route
   * - fill
     - ``9_fill.odb``
     - fill cells, no decap
   * - final
     - ``10_final.odb``, ``hist_lane.gds``
     - DEF, netlists with and without supply pins, picture, GDS, SPEF for
       each corner and timing of each mode

Until the lane is extracted, wire RC comes from the platform's layer values,
which were fitted to its nominal rules. Sign-off extracts ss with the maximum
rules and ff with the minimum ones, so the flow scales each layer by the
ratio of those rules to the nominal ones, averaged over their width and
spacing tables:

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance at ss
     - resistance at ss
     - capacitance at ff
     - resistance at ff
   * - li1
     - 1.071
     - 1.329
     - 0.918
     - 0.747
   * - met1
     - 1.027
     - 1.345
     - 0.920
     - 0.757
   * - met2
     - 1.062
     - 1.345
     - 0.944
     - 0.757
   * - met3
     - 1.022
     - 1.359
     - 0.909
     - 0.743
   * - met4
     - 1.072
     - 1.359
     - 0.927
     - 0.743

Vias get the PDK's resistance per cut (mcon 9.3, via 4.5, via2 and via3 3.41,
via4 0.38 ohm), which is also what sign-off uses.

Repair runs with ``scan_en`` and ``test_mode`` free, so the enable gets a
buffer tree and the shift and reset bypass paths get hold repair at the
functional period. The final timing then reads each mode in its own session
with its own SDC.

The views for the top (``make hist_lane-views``) are written from the final
database with its extracted SPEF, one corner per session, from the
functional SDC without a driving cell on ``clk``. With
``LANE_ABSTRACT_SOURCE=placed`` they come from the placed lane with ideal
clocks instead, for a top that must start before the lane is routed. The
abstract gives each signal pin the gate area of the cells on its net inside
the lane, and an input pin with none (``test_mode``) 0.06 um2, so the top's
antenna check sees a gate behind every input pin. It gives no pin a
diffusion area: ``check_antennas`` would count it from the pin's own layer,
while the lane's driver may join an output pin only on a higher layer, and
the lane's wire on the pin's layer is not in the abstract. The top places a
diode beside each output pin instead, and its GDS is checked flat with the
lane's own layout (run record "GDS antenna check").

Size
----

The requirements estimate a partition of about 15,000 cells, about 11,000
cells of the top's own and about 71,000 placed in all. The design is larger,
and those estimates are replaced with the size measured on release build 2
(RTL of commit 7b73f6e). Synthesized cells are the cells of each level's
flow netlist, and placed cells are the instances of its final database
without taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed
   * - ``hist_lane``
     - about 15,000
     - 19,415
     - 20,756
   * - ``hist_top``, own cells
     - about 11,000
     - 5,574
     - 12,348
   * - one partition and the top
     - about 26,000
     - 24,989
     - 33,104
   * - the top with four partitions
     - about 71,000
     - 83,234
     - 95,372

Nothing was added to the design to reach a size, and nothing was taken out
or reduced to approach the estimates. The readout FIFO depth, and what it
does to the lane's size, is settled under "Output stall absorbed by the
FIFO".

Cells by unit
~~~~~~~~~~~~~

The flow keeps the hierarchy only of modules above 200 gate equivalents, so
its own report does not count every unit. For the tables below each level was
synthesized a second time with the flow's scripts and settings
(``flow/hist_lane/config.mk`` and ``flow/hist_top/config.mk``, with area
mapping and no adder map), except that every module keeps its hierarchy.
``scripts/unit_sizes.sh`` runs both syntheses and the counts, and the three
tables of this section after the first one are its output. It ran on the RTL
and flow settings of commit f4adff0 (the RTL of 7b73f6e), with ``BUILD`` set
to the folder of release build 2, and takes under a minute with two threads.

Each row gives one instance of a unit with its own cells. Wrappers from
``rtl/lib`` (clock gates, synchronizers) count with the unit that holds them,
and the SRAMs and partitions are left out. ``lane_fifo`` sits inside
``lane_readout`` and ``lane_rebase_calc`` inside ``lane_rebase_ctrl``, and
each has its own row. ``lane_pkg`` holds only types. Logic cannot merge
across module boundaries in this synthesis, so the units add up to 66 cells
more than the lane's flow netlist and 14 more than the top's.

.. Generated by scripts/unit_sizes.sh at commit f4adff0.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - flops each
     - area each (um2)
   * - ``hist_lane``
     - 1
     - 10
     - 0
     - 53
   * - ``lane_ambient``
     - 1
     - 749
     - 117
     - 5,645
   * - ``lane_arbiter``
     - 1
     - 278
     - 1
     - 1,300
   * - ``lane_bin_address``
     - 1
     - 2,269
     - 55
     - 11,295
   * - ``lane_collect``
     - 1
     - 1,637
     - 259
     - 11,644
   * - ``lane_control``
     - 1
     - 206
     - 29
     - 1,610
   * - ``lane_fifo``
     - 1
     - 1,427
     - 541
     - 15,744
   * - ``lane_ingress``
     - 1
     - 100
     - 23
     - 920
   * - ``lane_op_pipe``
     - 1
     - 124
     - 124
     - 3,103
   * - ``lane_readout``
     - 1
     - 6,481
     - 323
     - 35,981
   * - ``lane_readout_ctrl``
     - 1
     - 182
     - 20
     - 1,280
   * - ``lane_rebase_calc``
     - 1
     - 4,721
     - 122
     - 23,788
   * - ``lane_rebase_ctrl``
     - 1
     - 393
     - 94
     - 3,531
   * - ``lane_rmw``
     - 1
     - 904
     - 139
     - 6,954
   * - all units
     -
     - 19,481
     - 1,847
     - 122,847
   * - flow netlist
     -
     - 19,415
     - 1,847
     - 122,769

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - flops each
     - area each (um2)
   * - ``hist_top``
     - 1
     - 12
     - 2
     - 103
   * - ``apb_bridge``
     - 1
     - 221
     - 106
     - 3,025
   * - ``bist_ctrl``
     - 1
     - 344
     - 56
     - 2,884
   * - ``merger``
     - 1
     - 678
     - 79
     - 4,521
   * - ``reg_file``
     - 1
     - 557
     - 47
     - 3,607
   * - ``sequencer``
     - 1
     - 608
     - 108
     - 5,184
   * - ``sram_collar_bin``
     - 4
     - 401
     - 115
     - 3,935
   * - ``sram_collar_state``
     - 4
     - 391
     - 111
     - 3,800
   * - all units
     -
     - 5,588
     - 1,302
     - 50,263
   * - flow netlist
     -
     - 5,574
     - 1,302
     - 50,247

Placed cells
~~~~~~~~~~~~

The same script counts the final databases (``10_final.odb``) of release
build 2. A placed cell whose name is in the flow netlist is counted as kept
from synthesis. Every other cell is counted by what it does. A cell on a
clock net belongs to the clock tree, and the rest are delay cells, buffers
or antenna diodes. The cells removed after synthesis are buffers that
synthesis wrote (and one tie cell in the lane), which the layout stages took
out.

.. list-table::
   :header-rows: 1

   * - cells
     - ``hist_lane``
     - ``hist_top``
     - in all, with 4 ``hist_lane``
   * - synthesized
     - 19,415
     - 5,574
     - 83,234
   * - removed after synthesis
     - 592
     - 182
     - 2,550
   * - kept from synthesis
     - 18,823
     - 5,392
     - 80,684
   * - buffers from repair and port buffering
     - 897
     - 1,828
     - 5,416
   * - delay cells from hold repair
     - 186
     - 71
     - 815
   * - clock tree
     - 506
     - 549
     - 2,573
   * - antenna diodes
     - 344
     - 4,508
     - 5,884
   * - placed (taps, fill and decap left out)
     - 20,756
     - 12,348
     - 95,372

Size against the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

The design places 24,372 cells more than the estimate of 71,000. The four
partitions account for 23,024 of them and the top for 1,348. Each partition
synthesizes to 4,415 cells above its estimate, and the layout stages add
another 1,341 (6.9%).

The estimate came before the units were designed. Two of them hold 65% of
the 19,481 cells in the lane's unit table:

- The readout, ``lane_readout`` with its FIFO, has 7,908 cells (41%). It
  holds the two ambient correction units, each with its entry select,
  shift-add, 6-bit by 4-bit division and 17-bit subtraction, the six 18-bit
  window sums with the peak select, the nine-step centroid divider and the
  FIFO of sixteen 33-bit words (see Readout and rebase arithmetic).
- The rebase decision, ``lane_rebase_calc``, has 4,721 cells (24%). It forms
  eight 18-bit sums, compares every pair of runs once (15 comparators) and
  builds the clamped origin and clear mask of all six runs beside the
  compare, so that the decision fits two cycles at ss.

Next come ``lane_bin_address`` with the scale multiply (2,269 cells) and
the collector (1,637 cells). The lane's 1,847 flops take a third of its
synthesized area, and 541 of them are in the FIFO.

The top synthesizes to half its estimate, 5,574 cells. Its cells sit in
bands around the macro rows of a 3.09 by 1.94 mm die, so its nets are long,
and the layout stages more than double the count. The antenna repair after
global and detailed routing inserted 4,508 diodes, repair and port
buffering added 1,828 buffers, the clock tree 549 cells and hold repair 71
delay cells, while 182 buffers from synthesis were removed.

Floorplan
---------

``hist_top`` is a macro floorplan. The eight SRAMs and four partitions cover
about two thirds of the core, so the outline is sized twice, from the expected
placed area and from the stack of macro rows, and take the larger.
``flow/hist_top/floorplan.tcl`` does both from the synthesized netlist, the
partition's synthesis report and the macros' LEFs, and writes the figures to
``build/hist_top/floorplan.rpt``. The figures below are from the first
synthesis of both levels. With the netlists of release build 2 (see Size) the
area asks for 5.79 mm2, or 3,043 um of width at 1.6:1, and the macro stack
still binds at 3,082.8 um, so the outline derived here stands.

Outline from area
~~~~~~~~~~~~~~~~~

Utilization is counted flat: the standard cells of both levels, taps
included and fill and decap left out, plus the SRAMs, over the top's core.
Scan, taps, the clock tree and repair add 25 to 35% to the synthesized area,
and the outline is sized for the middle of that range.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top standard cells, synthesized
     - 49,585 um2 (5,504 cells)
   * - ``hist_lane`` standard cells, synthesized
     - 124,401 um2 each
   * - expected placed area, 1.30 x (49,585 + 4 x 124,401)
     - 711,300 um2
   * - SRAMs, 4 x 284,538 + 4 x 190,713
     - 1,901,000 um2
   * - core for 45%
     - 5.81 mm2, or 3,048 by 1,905 um at 1.6:1

Macro stack
~~~~~~~~~~~

From south to north the rows follow the data flow of a lane: south band, bin
banks, bin read band, partitions, state read band, state memories and north
band. The west band holds the APB bridge, register file, BIST controller,
reset synchronizers and the test pins.

Every channel is sized from the nets that must run along it. A pin that faces
a pin of the macro across the channel (within 2 um) connects straight over and
is not counted, and neither is a partition pin beyond the side of the facing
memory, which leaves straight into the gap. Each counted net takes one track
in the channel's direction, and half of the tracks count as free after the
supply straps, vias and pin access:

- horizontal bands route along met3 (0.68 um pitch), 1.36 um per net;
- vertical gaps route along met2 and met4 together (0.31 um), 0.61 um per net;
- every edge that touches a macro adds a 5 um halo, in which rows are cut.

.. list-table::
   :header-rows: 1

   * - channel
     - nets counted
     - width
   * - south band
     - 72 bin bank pins on its south edge (port 0 data, mask, low write
       address, ``addr1[8:7]``)
     - 102.9 um
   * - bin read band
     - 79 partition and bin bank pins that face no pin
     - 117.4 um
   * - state read band
     - 48 partition and state memory pins that face no pin
     - 75.3 um
   * - north band (least)
     - 74 state memory pins on its north edge in MX (port 0 and
       ``addr1[7:4]``)
     - 105.6 um
   * - gap between bin banks
     - 94: both banks' side pins and the partition's unfaced south pins
       (timestamps up, writes down to port 0)
     - 67.7 um
   * - channel between partitions
     - the bank gap less the partition's overhang of 2 x 18.45 um, at least
       20 um for the clock trunk and the BIST bus to the south collars
     - 30.8 um
   * - west band
     - bank 0's side of a gap, and the west units' 9,548 um2 at half density
     - 61.1 um
   * - east band
     - bank 3's side of a gap
     - 49.2 um

The rows stack to 3,082.6 um by 1,604.3 um. The width binds: it is larger than
the 3,048 um that the area asks for, so the core is 3,082.92 um by
1,928.48 um at 1.6:1, and the 324.2 um of spare height goes to the north band,
away from the timestamp paths. The die adds 5.52 um each side in x and 5.44 um
in y, for 3,093.96 um by 1,939.36 um (6.00 mm2). The flat utilization
estimate is 43.9%, just under the 45% target, because the macro rows set the
width.

The placement on the partitions' own abstracts (run top-place-2) confirms the
estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - placed
   * - top standard cells, taps included
     - 118,464 um2 (7,003 cells and 38,266 taps)
   * - ``hist_lane`` standard cells, taps included
     - 141,996 um2 each
   * - flat utilization over the 5.95 mm2 core
     - 43.5%
   * - global route, busiest layer
     - met2 at 8.3%, no overflow on any layer

Placement rules
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - object
     - rule
   * - ``hist_lane`` (``u_lane0`` to ``u_lane3``)
     - R0, quadrant order west to east, x on the 0.92 um met4 pitch and y on
       the row grid, so their pins land on the top's tracks
   * - bin banks
     - R0, centred under their lane (18.45 um inset), read port facing it
   * - state memories
     - MX, centred over their lane (120.11 um inset), read port facing it
   * - every SRAM
     - top edge 0.8 um above a multiple of 6.9 um, which routed over these
       macros where 2.5 and 3.6 um overflowed
   * - every macro
     - 5 um halo without rows, status FIRM
   * - channels between partitions and gaps between bin banks
     - soft placement blockages, which keep the global placer out and let
       repair put buffers there
   * - taps
     - ``tapvpwrvgnd_1`` every 14 um
   * - ``lane_start`` (``u_start0`` to ``u_start3``)
     - exclusive fence of 60 um by 11 rows, centred over the lane's ``ctl_*``
       pins, from the first row above the lane's row cut
   * - configuration bank (the 47 ``cfg_*`` registers of ``u_reg_file`` and
       their four clock gates)
     - exclusive fence of 100 um by 15 rows from the same first row (11
       rows left no room for the antenna diodes), from 80 um west
       to 20 um east of the middle between the ``cfg_*`` pins of ``u_lane0``
       and ``u_lane3``, clear of ``u_lane1``'s ``lane_start`` fence; the scan
       stage stands the bank there too, so the chains are ordered with it
   * - spare islands
     - placed after global placement, see Spare cells
   * - routing
     - met1 to met5 at the top, clocks on met3 to met5; the partitions keep to
       met1 to met4

The macros are found by master name and ordered by instance name, so bank
``n`` and state memory ``n`` (``u_bin_collarn``, ``u_state_collarn``) go with
``u_lanen``. The floorplan stage sets each macro's lower-left corner in the
database, since ``place_macro`` moves a macro onto its pins' track grid and
lifted the SRAMs 0.29 to 0.67 um off these rows. Row positions of run
top-place-2:

.. list-table::
   :header-rows: 1

   * - row
     - y of the lower edge
   * - bin banks
     - 108.66 um (top edge 525.20 um)
   * - partitions
     - 644.64 um
   * - state memories
     - 1,086.80 um (top edge 1,484.30 um)

The global placer of this OpenROAD version diverges on a fence in the top's
floorplan (GPL-0304, with some 100,000 um2 of dummy cells counted in each
1,800 um2 fence). The place stage therefore stands the ``lane_start`` cells
and the configuration bank in rows inside their fences as fixed cells during global placement, so that
timing-driven placement buffers their nets from there, and creates the
fences afterwards. Legalization and every later one then keep the cells in
them.

Spare cells
~~~~~~~~~~~

Both levels carry spare islands for metal-only changes. An island is a row of
ten cells, placed together after global placement and named
``spare_<island>_<kind>``:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - area (um2)
   * - ``flop``
     - ``sdfrtp_1``, the design's scan flop
     - 31.28
   * - ``mux``
     - ``mux2_1``
     - 11.26
   * - ``aoi``
     - ``a21oi_1``
     - 5.00
   * - ``nand``, ``nor``
     - ``nand2_1``, ``nor2_1``
     - 3.75 each
   * - ``inv``
     - ``inv_2``
     - 3.75
   * - ``buf``
     - ``buf_2``
     - 5.00
   * - ``tie``
     - ``conb_1``
     - 3.75
   * - ``diode0``, ``diode1``
     - ``diode_2``, pin open
     - 2.50 each
   * - island
     -
     - 72.57

Every input of an island is tied to its own ``conb_1`` (``LO``), the flop's
clock and reset included, and every output is open. With its clock tied the
flop is no clock sink, and with its reset held it has a known output in every
netlist simulation. Every spare but the flop is dont_touch. The flop is left
free, because the tree builder stops on a dont_touch flop (ODB-0370). The two
diodes let a metal-only change repair the antennas of its own new wires
without new diffusion. A count of repair diodes must leave them out, which
their names allow.

The top has 16 islands: one beside each of the eight collars and the four
``lane_start`` blocks, and one beside the register file, the sequencer, the
merger and the BIST controller. An island beside a unit starts at the unit's
cell nearest the median of its cells, and a ``lane_start`` island joins that
block's fence. The partition has eight islands at the centres of a 4 x 2
grid over its core, so they are in every instance. No point of the core is
more than 125 um from an island centre, or 176 um measured along the axes.

Spare flops are on no scan chain. The targets script and both floorplan
checks count them apart, and accept a flop as a spare only with every input
on its island's tie cell and its output open. Every other flop must be on
exactly one chain. ``make handoff`` writes the list of spares and REVISION
bit cells from the final databases, and fails unless exactly eight instances
match ``u_revision_bit*``.

Area for release 1.1. The closure design places at 44.970% flat, 1,770 um2
under the 45% bound. Halving the top's 5,045 repair diodes (keeping at most
2,522) frees 6,314 um2, and a quarter of the sum is kept for hold and slew
repair:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - room below 45% in the closure design
     - 1,770
   * - 2,523 repair diodes fewer
     - 6,314
   * - room for release 1.1
     - 8,084
   * - kept for repair (a quarter)
     - 2,021
   * - spare islands at the top, 16 x 72.57
     - 1,161
   * - spare islands in the partitions, 4 x 8 x 72.57
     - 2,322
   * - REVISION bits, 8 ``conb_1``
     - 30
   * - SRAM input pin buffers, estimate (168 ``buf_4``)
     - 1,261
   * - more top repair after placement than in the closure run (mostly on the
       sequencer's nets to the fenced ``lane_start`` blocks)
     - 454
   * - left beside the quarter
     - 835

If the budget does not close, fewer islands are placed. The outline stays
as it is.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change works on the handed-off final top database of the
release that it changes, and keeps every cell, its place and the fill. A
rebuild from the release's commit repeats that database only on the machine
that built it. The change scripts in ``eco/``, which are outside the build,
take these steps:

- ``eco/reach.tcl`` prices each new leg from the candidate islands at the
  worst signal layer's capacitance over 1.5 times its Manhattan length, on
  top of the driver's load, against the driver's Liberty limit at ss, and
  chooses an island that closes every leg. It can price a gate on the
  lanes' ``cfg_enable`` on every island in the same way, over the half
  perimeter of a leg's pins.
- ``eco/metal_eco.tcl`` finds the cells by query, stops on any net that it
  would change if that net reaches met4 or met5, lifts do-not-touch on the
  cells that it edits and sets it again, reconnects them, removes the
  changed nets' wires and writes the list of cells used.
- ``eco/route.tcl`` routes the changed nets on met1 to met3 in a scratch
  copy in which every other net is special, with its wires copied shape for
  shape, so that the router cannot move them. Pin access is taken before
  the nets are held, since ``pin_access`` crashes with most nets special.
- ``eco/splice.py`` puts the changed nets' wiring into the patched DEF, and
  ``eco/final.tcl`` writes it into the patched database, which keeps the
  module hierarchy that the own scripts need. The DEF written from the final
  database must equal the splice. An antenna violation on a changed net
  stops the stage.
- Extraction, GDS, sign-off (a configuration such as
  ``signoff/hist_top_metal_eco.toml``, whose ``[frozen]`` table holds the
  base layers, placement, pins, clock tree and via3 to met5) and the own
  scripts follow as for the top.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south
     - ``tsN_*`` under the gap east of bin bank N, where lane N's nets rise to
       the partition, lanes 0 to 3 from west to east
   * - north
     - ``m_axis_*`` and ``sync_*``, within 250 um of the middle, over the
       merger and sequencer
   * - west, level with the partitions
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - west, north of the partitions
     - ``apb_*``

Signal pins are on met2 (south and north) and met3 (west).

Power grid
~~~~~~~~~~

The top has met1 rails on its rows and met4 straps (1.6 um every 27.14 um) in
its own areas. Met5 straps (1.6 um every 27.2 um) run over the whole block
and drop by macro grids onto each SRAM's met4 supply pins (``vccd1``,
``vssd1``) and onto each partition's met4 straps, its power pins. The
supply pins ``VDD`` and ``VSS`` are the met5 strap ends on the west and east
die edges (about 140 for each net), where a chip grid would feed the block.
The top is never fed over its whole straps, since that would hide its own
drop from the 2% that it is given.

Scan
~~~~

The top's own flops (1,287 in the first netlist) form three ``clk`` chains
(``scan_in[18:16]`` to ``scan_out[18:16]``) and one ``pclk`` chain
(``scan_in[19]`` to ``scan_out[19]``). Each flop's clock is traced back
through buffers and clock gates to its port, so no chain mixes clocks. The
``clk`` flops are cut into three horizontal slices of equal count, and each
chain runs east along the lower half of its slice and back west along the
upper half, so it starts and ends near its ports on the west edge. A
synchronizer's first stage is always followed by its own second stage, so it
drives that flop alone and no chain ends on it. The chains are stitched after
a rough placement and listed, with the partitions' chains found from the
scan port nets, in ``build/hist_top/scan_chains.txt``.
