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
     - 13:0
     - tracker: start of the densest run at the last rebase
   * - 1
     - 31:14
     - tracker: its run sum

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

A commit writes a zone's new origin. It is issued only when no older timestamp
of its zone is between I1 and W. Otherwise that timestamp, which passed the
window test with the old origin, would write its bin after the move, into a
slot that is being cleared. The origin in force for a timestamp is therefore
the origin after every older commit.

Clears of entering slots are bin bank writes through port 0, issued in slots
that carry no timestamp write. Until they land, a pending-clear register
(zone and slot mask), set in the same slot as the commit's state write, makes
reads of those slots return zero, so the move takes effect in one pipeline
slot.

Arbitration
~~~~~~~~~~~

Timestamps have priority. While a rebase has work it gets at least every
second slot, and the arbiter plans its slots a cycle ahead, so ``ts_ready``
falls for the cycle of a rebase slot and a timestamp waits at most one cycle
in the skid buffer. A rebase needs 512 bin reads and 128 commits. A commit
shares a slot with a later bin read wherever one follows, so only the last
one or two commits take slots of their own: at most 514 slots, of the 640
free slots in 1,280 cycles at half load.

Readout issues one zone every 20 cycles (four bin reads and one state read
through the pipeline, then the clears), and pushes five words into the
readout FIFO once the centroid divider has finished. It pauses while the FIFO
lacks room for a whole packet.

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

The APB bridge carries each transfer across by a toggle handshake through
two-flop synchronizers. Each side is reset by its own reset or by the other
domain's, through a reset synchronizer, so both toggles, the ``clk``-side copy
and the holding registers always restart equal.

Register banks with an enable sit behind clock gates
(``sky130_fd_sc_hd__sdlclkp`` in the ``clock_gate`` wrapper) whose test enable
is ``scan_en``. In test mode every reset synchronizer passes its reset pin
straight through, so scan controls the resets. Each lane has four chains with
ports on its west edge; the top has three ``clk`` chains and one ``pclk``
chain. No chain ends on a synchronizer's first stage.
