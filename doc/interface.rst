Interface of hist_top
=====================

``hist_top`` is the sliding-window histogram engine of the 512-zone SPAD receiver.
Four lanes take one timestamp per cycle each, count it into an eight-bin window
of its zone, move each window toward its peak at every subframe boundary, and
read out five words per zone at every frame end on one AXI4-Stream.
This note gives everything that is visible at the ports and in the registers.
All figures are in cycles of ``clk`` (13.333 ns) unless stated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - ``pclk`` domain reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, zero outside a completing read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer completion and error
   * - ``tsN_valid``
     - in
     - 1
     - clk
     - timestamp valid, lane N (0 to 3)
   * - ``tsN_zone``
     - in
     - 7
     - clk
     - zone within the lane's quadrant
   * - ``tsN_code``
     - in
     - 14
     - clk
     - TDC code
   * - ``tsN_ready``
     - out
     - 1
     - clk
     - lane N accepts a timestamp at this edge
   * - ``m_axis_tdata``
     - out
     - 32
     - clk
     - readout word
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - clk
     - AXI4-Stream valid, last word of a frame
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - AXI4-Stream ready
   * - ``sync_subframe``
     - in
     - 1
     - clk
     - one-cycle pulse at each subframe boundary
   * - ``sync_frame``
     - in
     - 1
     - clk
     - high with the ``sync_subframe`` pulse that ends a frame
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - clk, pclk
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - clk, pclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - clk, pclk
     - scan chain outputs

Every output is driven by a register, except ``apb_pready``, ``apb_pslverr``
and ``apb_prdata`` while a reset is asserted (see Resets) and the scan outputs
in shift mode.

Timestamp lanes
---------------

Lane N serves quadrant N of the 32 x 16 zone array, 128 zones of its own.
A timestamp is accepted at a rising edge of ``clk`` where ``tsN_valid`` and
``tsN_ready`` are both high. ``tsN_ready`` is a register output, so it does not
depend on ``tsN_valid`` in the same cycle. A lane accepts at most one
timestamp per cycle, and the four lanes together take four per cycle.

``tsN_ready`` is low:

- while ``rst_n`` is asserted, and during the 512-cycle memory initialization
  that follows the release of the reset, the end of a BIST run and a
  ``CTRL.INIT`` command;
- while ``CTRL.ENABLE`` is 0;
- while BIST runs;
- for a few cycles of an ``ORIGIN_LOAD`` command, in the lanes that it names;
- from the frame end until the lane's readout has read and moved its last
  zone, also when the frame end is held (see Subframe sequencing);
- in the cycles that a rebase takes for itself, every second cycle while it
  runs, and in the cycle after such a slot when the lane accepted a timestamp
  just before it. Ready is never low more than two cycles running, and a lane
  offered a timestamp in every cycle takes one in every second cycle.

Bin arithmetic
~~~~~~~~~~~~~~

The absolute bin of a timestamp is

  ``bin = (code * (BIN_SCALE.SCALE + 1)) >> 12``

so a scale of 4095 gives one code per bin and a scale of 255 gives 16 codes
per bin. The result is truncated and lies in 0 to 16383.

Each zone has an eight-bin window that starts at its origin ``O`` (14 bits).
A timestamp with ``O <= bin <= O + 7`` counts into window offset ``bin - O``.
Its count is a 16-bit saturating counter that stops at 65535. Any other
timestamp counts into the zone's ambient count, an 18-bit saturating counter
that stops at 262143.

Every accepted timestamp is counted exactly once, either into a bin or into
the ambient count, against the origin in force when its count is applied.
Timestamps to one zone are applied in the order in which they were accepted,
so back-to-back timestamps to one bin both count. A count is applied to its
bin at most six cycles after acceptance; this latency is not visible at the
ports.

Rebase
------

Every window moves at every subframe boundary. At a boundary that does not
end a frame, every lane rebases its 128 zones in order, and at a frame end the
readout moves each zone by the same rule after reading it out (see Readout).
For each zone the rebase takes the raw counts ``b[0]`` to ``b[7]`` in window
order and forms the six run sums ``r[k] = b[k] + b[k+1] + b[k+2]`` for ``k`` =
0 to 5. The rebase reads the zone's four bin words one at a time in ring order
(slots 0 and 1 first), each as it stands when it is read. A count that lands
between two of these reads is therefore in the sums only if its word is read
after it. A timestamp accepted before the boundary counts against the old
origin. The densest run ``k*`` is the one with the largest sum; among equal
sums the first in the order 2, 3, 1, 4, 0, 5 wins. The window then moves by

.. list-table::
   :header-rows: 1

   * - ``k*``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - move (bins)
     - -4
     - -1
     - 0
     - 0
     - +1
     - +4

A zone whose largest run sum is below ``REBASE_MIN`` does not move. The new
origin is clamped to 0 to 16376. Counts in bins that stay inside the window
are kept, and bins that enter the window start at zero. Counts of bins that
leave the window are discarded. The ambient count is kept.

Each zone has a tracker word, which is zero after initialization. The rebase
writes it for every zone it evaluates, also where the run sum is below
``REBASE_MIN``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - ``r[k*]`` reached ``REBASE_MIN``
   * - 30:27
     - move applied, two's complement (-7 to +4 with the clamp)
   * - 26:24
     - ``k*``
   * - 23:0
     - entry subframe of each ring slot: slot ``s`` (absolute bin ``n`` with
       ``n mod 8 = s``) at bits ``3s+2:3s``

The subframe index counts the subframe boundaries since the last frame end,
ignored ones included, and stops at 7, so the first subframe of a frame has
index 0 and the eighth and later ones have index 7. A bin that enters the
window in a rebase gets the index of the boundary that started that rebase,
and the other slots keep theirs.

A rebase of one lane takes at most 1,280 cycles with that lane loaded at one
timestamp every two cycles. The cycles of the last rebase, from the boundary
to the end of the slowest lane, are in ``REBASE_CYCLES``.

The point at which a zone's new origin takes effect is not visible at the
ports. A timestamp to that zone accepted between the boundary and the end of
the rebase can count against the old origin or the new one, and a checker must
accept either, as long as the timestamps to one zone that count against the
new origin are the later ones in acceptance order.

Readout
-------

At a frame end every lane reads its zones in order from 0 to 127. For each
zone it forms the ambient estimate per bin

  ``a = min(ambient >> AMBIENT_SHIFT.SHIFT, 65535)``

and for each window offset ``i`` = 0 to 7 the share of it that fell while
that bin was counting,

  ``a[i] = floor(a * max(N - e[i], 0) / N)``

where ``N`` is the index of the frame's last subframe plus one (1 to 8) and
``e[i]`` the entry subframe of the bin's ring slot. The corrected counts are
``c[i] = max(b[i] - a[i], 0)``. A bin that counted for the whole frame has
``e[i] = 0`` and loses ``a`` itself. For example, with eight subframes of 20
background counts per bin, ``a`` is 160, and a bin that entered after the
fourth subframe (``e = 4``) with 80 background and 60 echo counts loses 80
and keeps 60. Past eight subframes ``N`` stays at 8 and every later bin is
taken to have counted one eighth of the frame. The peak is the offset ``p`` in 1 to 6 that gives the largest
``s = c[p-1] + c[p] + c[p+1]``; among equal sums the lowest ``p`` wins. With
``s > 0`` the centroid is

  ``q = trunc(256 * (c[p+1] - c[p-1]) / s)``, truncated toward zero,

  ``position = ((O + p) << 8) + q``

in absolute bins with eight fraction bits.

The readout then clears the zone's bins and ambient count and moves its
window for the next frame. The move applies the rebase rule (run sums, tie
order, ``REBASE_MIN``, clamp and tracker bits 31:24) to the raw counts
``b[i]`` of the frame, before the ambient subtraction, and sets every entry
subframe to 0. Since every bin is cleared, no entering bin needs a clear of
its own. The packet reports the origin and the
tracker word that were in force during the frame, and the next frame's
packet shows the moved origin and the new tracker word.

Each zone gives a packet of five words:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:30
     - lane number
   * -
     - 29:23
     - zone
   * -
     - 22:9
     - origin ``O``
   * -
     - 8
     - ambient count saturated (262143)
   * -
     - 7
     - at least one raw bin saturated (65535)
   * -
     - 6:0
     - zero
   * - 1
     - 17:0
     - ambient count
   * -
     - 31:18
     - zero
   * - 2
     - 21:0
     - centroid position, or zero where ``s = 0``
   * -
     - 24:22
     - peak offset ``p``, or zero where ``s = 0``
   * -
     - 31:25
     - zero
   * - 3
     - 17:0
     - peak sum ``s``
   * -
     - 31:18
     - zero
   * - 4
     - 31:0
     - tracker word (see Rebase)

The stream carries the packets of lane 0 zone 0, lane 1 zone 0, lane 2 zone 0,
lane 3 zone 0, lane 0 zone 1 and so on, 512 packets and 2,560 words for each
frame end. ``m_axis_tlast`` is high on the last word of lane 3 zone 127 and low
on every other word. Words follow the AXI4-Stream rules: ``m_axis_tdata`` and
``m_axis_tlast`` hold while ``m_axis_tvalid`` is high and ``m_axis_tready`` low.

With ``m_axis_tready`` high, the last word leaves at most 2,800 cycles after
the frame-end pulse. Each lane produces one packet every 20 cycles into its
readout FIFO of ``READOUT_FIFO_DEPTH`` words (16). A stall of
``m_axis_tready`` is absorbed by the FIFOs up to a length given in the plan;
a longer stall pauses the lanes' readout, which then sets ``STATUS.RO_PAUSED``.
A pause loses no data.

Subframe sequencing
-------------------

The sequencer reacts to ``sync_subframe`` pulses, sampled at the pin register.

.. list-table::
   :header-rows: 1

   * - state when the pulse arrives
     - ``sync_frame`` low (subframe boundary)
     - ``sync_frame`` high (frame end)
   * - idle
     - rebase starts in all lanes
     - readout starts in all lanes
   * - rebase running
     - ignored, ``OVERRUN.SUBFRAME`` counts
     - each lane stops its rebase after the zone that is committing, and readout
       starts; zones not yet rebased keep their origins through the frame and
       move only at the readout, while rebased zones move again there
   * - readout running
     - ignored, ``OVERRUN.SUBFRAME`` counts
     - held, ``OVERRUN.FRAME`` counts; a second frame end while one is held
       only counts. The held frame end starts a readout when the running one
       ends
   * - BIST, initialization or a zone load
     - ignored, ``OVERRUN.SUBFRAME`` counts
     - ignored, ``OVERRUN.FRAME`` counts

A rebase runs until ``REBASE_CYCLES`` edges after the edge that sampled its
boundary, so a boundary sampled up to then is ignored, and a later one finds
the sequencer idle. A readout runs until the fourth edge after the first edge
at which the last lane's ``tsN_ready`` is high again, so a frame end sampled
up to then is held.

A held frame end closes the lanes' inputs as a frame end from idle does.
``tsN_ready`` is low from the second edge after its sample until the held
readout has read and moved the lane's last zone. A frame end held while the
running readout is still reading keeps every lane closed from the running
readout to the end of the held readout, so the held frame counts nothing. One
sampled after the last lane has opened again closes the lanes from the second
edge after its sample, and the held frame holds the timestamps accepted up to
the edge after that sample. Timestamps offered meanwhile wait and count in
the frame after it.

A pulse while ``rst_n`` is asserted, or at the first or second rising edge of
``clk`` after it rises, has no effect.

Registers
---------

The registers are reached over APB3 in the ``pclk`` domain and live in the
``clk`` domain. Every transfer takes at least four ``pclk`` cycles, because
it crosses to ``clk`` and back. With ``clk`` at 75 MHz and ``pclk`` at 25 MHz
a transfer completes 7 to 9 ``pclk`` cycles after its setup edge, and fewer
with a slower ``pclk``. ``pclk`` may stop between transfers while ``clk``
runs. Addresses not listed read zero and ignore writes, with ``apb_pslverr``
low. Writes to read-only registers are ignored. Reserved bits read zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x48495354
     - block identifier
   * - 0x004
     - ``CTRL``
     - 0
     - RW
     - 0
     - ``ENABLE``: lanes accept timestamps
   * -
     -
     - 1
     - W
     - 0
     - ``INIT``: writing 1 starts a memory initialization of all lanes; reads 0
   * - 0x008
     - ``BIN_SCALE``
     - 11:0
     - RW
     - 0xFFF
     - ``SCALE``: bin scale factor minus one, in units of 1/4096
   * - 0x00C
     - ``INIT_ORIGIN``
     - 13:0
     - RW
     - 0
     - origin that initialization writes to every zone, and a zone load to
       one zone
   * - 0x010
     - ``AMBIENT_SHIFT``
     - 3:0
     - RW
     - 11
     - ``SHIFT``: ambient estimate per bin is the ambient count shifted right
   * - 0x014
     - ``REBASE_MIN``
     - 15:0
     - RW
     - 4
     - smallest run sum that moves a window
   * - 0x018
     - ``STATUS``
     - 0
     - RO
     - 1
     - ``INIT_BUSY``: a lane is initializing its memories
   * -
     -
     - 1
     - RO
     - 0
     - ``REBASE_BUSY``
   * -
     -
     - 2
     - RO
     - 0
     - ``READOUT_BUSY``
   * -
     -
     - 3
     - RO
     - 0
     - ``FRAME_HELD``: a frame end waits for the running readout
   * -
     -
     - 4
     - RO
     - 0
     - ``BIST_BUSY``
   * -
     -
     - 5
     - RO
     - 0
     - ``RO_PAUSED``: a lane's readout paused on a full FIFO since the
       last readout started
   * - 0x01C
     - ``OVERRUN``
     - 15:0
     - RW
     - 0
     - ``SUBFRAME``: ignored subframe boundaries, saturating; any write clears
       both fields
   * -
     -
     - 31:16
     - RW
     - 0
     - ``FRAME``: frame ends held or ignored, saturating
   * - 0x020
     - ``FRAME_COUNT``
     - 15:0
     - RO
     - 0
     - readouts completed, wrapping
   * - 0x024
     - ``REBASE_CYCLES``
     - 15:0
     - RO
     - 0
     - cycles of the last rebase, from the boundary to the last lane's end;
       for a rebase that a frame end stops, to the edge that samples the
       frame end
   * - 0x028
     - ``ORIGIN_LOAD``
     - 6:0
     - W
     - 0
     - ``ZONE``: zone to load; reads 0
   * -
     -
     - 11:8
     - W
     - 0
     - ``LANES``: one bit per lane; writing a nonzero value loads ``ZONE`` in
       those lanes; reads 0
   * - 0x02C
     - ``REVISION``
     - 7:0
     - RO
     - 0x21
     - revision of the layout, major in bits 7:4 and minor in bits 3:0
   * - 0x040
     - ``BIST_CTRL``
     - 0
     - W
     - 0
     - ``START``: writing 1 starts BIST; reads 0
   * - 0x044
     - ``BIST_STATUS``
     - 7:0
     - RO
     - 0
     - ``FAIL``: one bit per macro, in the order of the macro table
   * -
     -
     - 8
     - RO
     - 0
     - ``DONE``: the BIST run started last has ended. An accepted
       ``BIST_CTRL.START`` clears it in the cycle in which it is taken, and
       the end of that run sets it. Release 2.0 cleared it only with
       ``rst_n``, so it read 1 during every run after the first since reset.
   * -
     -
     - 9
     - RO
     - 0
     - ``BUSY``
   * - 0x048
     - ``BIST_CYCLES``
     - 15:0
     - RO
     - 0
     - cycles of the last BIST run, from the start to ``DONE``
   * - 0x080 + 4m
     - ``BIST_FAIL_ADDR[m]``
     - 8:0
     - RO
     - 0
     - first failing address of macro m (0 to 7)
   * -
     -
     - 16
     - RO
     - 0
     - port of the first failure (0 or 1)
   * -
     -
     - 31
     - RO
     - 0
     - macro m failed

A write of ``CTRL.INIT``, ``BIST_CTRL.START`` or ``ORIGIN_LOAD`` with
``LANES`` not zero is refused with ``apb_pslverr`` high, and has no effect,
unless the sequencer is idle: no rebase, readout, held frame end,
initialization, zone load or BIST. Configuration
registers (``BIN_SCALE``, ``INIT_ORIGIN``, ``AMBIENT_SHIFT``, ``REBASE_MIN``)
take effect at once; changing one while timestamps flow or a rebase or readout
runs gives counts that mix the old and new value.

``REVISION`` reads 0x21 in release 2.1 (major 2, minor 1) and 0x20 in
release 2.0. It holds no flop. Each bit is driven by the ``HI`` or ``LO``
output of a ``sky130_fd_sc_hd__conb_1`` of its own (``u_reg_file/u_revision_bit0.u_cell``
to ``u_revision_bit7.u_cell``), so no reset changes it. A change of contacts
and metal alone can move a bit's net to the other output of its cell, which
gives a metal-only revision its own number without new base layers.

Window origins
~~~~~~~~~~~~~~

Every origin is 0 after ``rst_n``, because ``INIT_ORIGIN`` resets to 0 and the
initialization that follows the release writes it to every zone. ``CTRL.INIT``
and the initialization after BIST write the current ``INIT_ORIGIN`` to every
zone and clear every count, also that of a timestamp accepted before
``tsN_ready`` falls.

A write to ``ORIGIN_LOAD`` gives one zone its own starting origin. In each lane
named in ``LANES``, zone ``ZONE`` takes ``INIT_ORIGIN`` as its origin, and its
eight bins, ambient count and tracker word are cleared, as an initialization
would leave them. Other zones and lanes are not touched. Software writes
``INIT_ORIGIN`` and then ``ORIGIN_LOAD``, once for each zone number and each
origin that the lanes need there, so 512 zones take at most 512 loads. A write with ``LANES`` zero is no command and is never
refused.

During a load ``STATUS.INIT_BUSY`` is 1 and the named lanes hold
``tsN_ready`` low for at least four cycles. A timestamp to the loaded zone
accepted before ``tsN_ready`` falls is counted before the load, so its count is
cleared with the rest of the zone. One accepted after ``tsN_ready`` rises again
counts against the loaded origin. A load keeps the sequencer out of the idle
state for at most 9 cycles, less than one APB transfer takes, so loads
written back to back are not refused.

Origins are in bins of the ``BIN_SCALE`` in force when they were written, and a
change of ``SCALE`` does not convert them. Software must load every zone's
origin again, or run ``CTRL.INIT``, after changing ``SCALE``. With 64 codes per
bin (``SCALE`` = 63), for example, a target at code 8,000 lies in bin 125,
and a zone counts it only once its origin is between 118 and 125.

Memory BIST
-----------

.. list-table::
   :header-rows: 1

   * - m
     - macro
     - instance
     - words
   * - 0 to 3
     - bin bank of lane m, ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``u_bin_collar<m>``
     - 512
   * - 4 to 7
     - state memory of lane m-4, ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``u_state_collar<m-4>``
     - 256

A ``BIST_CTRL.START`` runs March C- on all eight macros in parallel, with
all-zero and all-one words:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0).
It runs once with every operation on port 0 and then once with writes on
port 0 and reads on port 1, one operation per cycle, so a 512-word macro takes
10,240 cycles and the run ends within 12,000. For each macro the first
mismatch sets its ``FAIL`` bit and records its address and port. An accepted
start clears ``DONE`` in the cycle in which it is taken and the results two
cycles later, well before any APB read that follows the start. A poll of
``BIST_STATUS`` after a start therefore reads ``DONE`` at 0 until that run
has ended, and then reads its own ``FAIL`` bits with it. A refused start
leaves both as they were. A BIST run destroys every count, including that of a
timestamp accepted in the cycle in which the start takes effect, so software
reads out or discards the frame before it starts BIST. After BIST every lane
initializes its memories again (512 cycles) before timestamps are accepted,
and the sequencer stays in BIST until then. ``STATUS.BIST_BUSY`` falls when
the run ends, and ``INIT_BUSY`` rises three cycles later, so a read in between
shows neither. Poll ``BIST_STATUS`` first, as the integration notes do.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
two-stage synchronizers. Each must be held low for at least 4 cycles of
``pclk``, which is 12 cycles of ``clk`` (160 ns).

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - The ``clk`` domain returns to its reset state: registers to their reset
       values, lanes idle with ``tsN_ready`` low, the stream idle with
       ``m_axis_tvalid`` low, BIST results cleared. The memories keep their
       contents until the initialization that follows the release. The
       ``pclk`` side of the APB bridge is held in reset, so a transfer in
       flight completes with ``apb_pslverr`` high, and any transfer while the
       reset lasts completes with an error. Neither leaves an effect behind
       the reset.
   * - ``presetn`` alone
     - The ``pclk`` side of the APB bridge is reset, and the master abandons a
       transfer in flight. A write in flight takes effect exactly once if the
       bridge had passed it on before the reset, and otherwise not at all.
       The register file, the lanes and the stream are not affected, and no
       transfer is presented to the register file because of the reset.
   * - both
     - Both of the above.

While either reset is asserted, or the ``pclk`` side of the APB bridge has
not yet left reset, a transfer completes in its first access cycle with
``apb_pslverr`` high and ``apb_prdata`` zero, and has no effect. After
``rst_n`` rises, the lanes initialize their memories (``STATUS.INIT_BUSY``)
and then accept timestamps once ``CTRL.ENABLE`` is 1.

First transfer after a release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` domain leaves reset on the second rising edge of ``clk`` after
``rst_n`` rises. The ``pclk`` side of the bridge leaves reset on the second
rising edge of ``pclk`` after ``presetn`` is high and the ``clk`` domain has
left reset. The rising edges of ``pclk`` are numbered from the release: edge 1
is the first one after the reset pin rises, or after the later of the two
pins when both have been asserted. A transfer's setup phase starts at edge
``k`` when ``apb_psel`` rises just after that edge, so the bridge first
samples it at edge ``k + 1``.

A transfer whose setup phase starts at edge N or later completes with
``apb_pslverr`` low and takes effect. One whose setup phase starts at edge
N - 1 reaches the bridge as an access phase without a setup, and completes
in its second access cycle with ``apb_pslverr`` high and no effect.
Transfers that start earlier complete with an error as above.

.. list-table::
   :header-rows: 1

   * - release
     - N
   * - ``presetn`` alone
     - 2
   * - ``rst_n``, alone or with ``presetn``
     - 2 if the second rising edge of ``clk`` after ``rst_n`` rises comes
       before edge 1, otherwise 3

These values assume that each release meets the recovery time of its
synchronizer. A release that does not may be taken one edge later, and
``clk`` has no fixed phase to ``pclk``, so N is 3 in the worst case for any
release. Software and the bus master must therefore start the first transfer
at the third rising edge of ``pclk`` after the later reset release or later.
Edge 3 holds because the ``clk`` domain leaves reset at most two ``clk``
cycles (26.7 ns) after ``rst_n`` rises, also when that release is taken one
edge late, and edge 2 comes at least 40 ns after the release. The 13.3 ns
between them at the pins must cover the clock and reset network delays
inside the block.

A ``clk`` slower than 75 MHz is allowed for function. The first transfer then
starts no earlier than the third rising edge of ``pclk`` after the ``clk``
domain has left reset.

A transfer may wait in its access phase for up to five ``pclk`` cycles more
than the length given under Registers, when it follows another at once or
when a reset has cut a transfer that the bridge had passed on.

Scan
----

In the ``shift`` and ``capture`` modes ``test_mode`` is 1, and ``clk`` and
``pclk`` run at 20 MHz. ``scan_en`` selects shift. There are 20 chains of at
most 1,100 flops: ``scan_in[4n+3:4n]`` and ``scan_out[4n+3:4n]`` for lane n,
``scan_in[18:16]`` for the ``clk`` domain of the top and ``scan_in[19]`` for
its ``pclk`` domain. The chain list is a hand-off file of the layout.

With ``test_mode`` at 1 both reset pins bypass their synchronizers, so
``rst_n`` and ``presetn`` reach ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` through gates alone. The test program must change a reset pin
at least one ``pclk`` cycle before it strobes these outputs, because the
paths are timed over two cycles. While either pin is low ``apb_pready`` and
``apb_pslverr`` are 1 and ``apb_prdata`` is zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - timestamps to one bin word in consecutive cycles
     - every one counts, in acceptance order
   * - a timestamp against its zone's rebase commit
     - counted once, against the old or the new origin (see Rebase)
   * - timestamps offered after a frame end
     - not accepted until the lane's readout has read and moved its last zone;
       they are
       then counted into the next frame
   * - a timestamp accepted at the edge that samples the frame-end pulse, or
       at the next edge
     - counted in the frame that ends; ``tsN_ready`` is low from the second
       edge after the pulse is sampled
   * - sync pulses during rebase, readout, BIST or initialization
     - as in the sequencing table
   * - ``BIST_CTRL.START`` during a rebase, readout or initialization
     - refused with ``apb_pslverr``, and ``DONE`` and the results are kept
   * - ``CTRL.INIT``, ``BIST_CTRL.START`` or ``ORIGIN_LOAD`` reaching the
       ``clk`` domain in the cycle that a sync pulse is sampled in the idle
       state
     - refused with ``apb_pslverr``; the pulse starts its rebase or readout
   * - ``ORIGIN_LOAD`` during a rebase, readout, initialization, zone load or
       BIST
     - refused with ``apb_pslverr``, no zone changes
   * - a timestamp to a zone that is being loaded
     - counted before the load and cleared with the zone if accepted before
       ``tsN_ready`` falls, else counted against the loaded origin
   * - APB transfer during either reset
     - error, no effect
   * - reads of ``OVERRUN`` and a counting event in the same cycle
     - the read returns the count before or after the event; a write that
       clears in the same cycle as an event leaves the count at zero or one
