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
- ``ONE_ZONE``: every timestamp of a lane to one zone, outside its window.

The sink checks the AXI4-Stream rules (data and ``tlast`` hold while
``tready`` is low), groups the words into packets, expects lane and zone in
quadrant order and ``tlast`` on word 4 of packet 511 only.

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
rising edge that captured it, the old word and the new data. At start-up the
bench checks that each of the eight macro numbers was found exactly once.

Reference model
---------------

The model holds, for every zone, its origin, ambient count, the eight bins as
ring slots, and the tracker word. It applies each accepted timestamp with the
bin formula of the interface note, applies the rebase rule with the tie order
2, 3, 1, 4, 0, 5 and the clamp, and forms the five readout words, including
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
rebased. A set larger than 256 states fails the run. The traffic during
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
Every run prints the largest as ``FIGURE count_latency_cycles``. A count
write with nothing queued, or a timestamp with no count write after 40
cycles, fails the run. The log is switched off across BIST and resets.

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
       boundary during it (one ``OVERRUN.SUBFRAME``), then a frame end
     - R3, R6
     - ``rebase_cycles`` (half load, from ``REBASE_CYCLES``)
   * - ``+test=readout``
     - frame end with ``tready`` high, then a stall of 18 cycles, stalls of 7
       and 11 cycles in one readout, and a stall of 19 cycles, each checked
       on ``STATUS.RO_PAUSED`` and on every packet
     - R11
     - ``readout_cycles`` (frame-end edge to last word)
   * - ``+test=bist``
     - ``BIST_CTRL.START`` and ``CTRL.INIT`` refused during a rebase and a
       readout, a BIST run with four faults, a clean run, sync pulses during
       BIST and the following initialization, traffic offered throughout,
       then a counted frame and ``rst_n`` clearing the results
     - R7
     - ``bist_cycles`` (clean run, from ``BIST_CYCLES``)
   * - ``+test=directed``
     - 16,600 ambient photons in one zone of each lane at one code per bin,
       timestamps to leaving bins near their zones' commits at full and half
       load, a frame end in a full-load rebase, and frame ends during a
       stalled readout (held, counted twice, read out next)
     - R1, R2, R5
     -
   * - ``+test=resets``
     - register map, then ``rst_n``, ``presetn`` and both for 160 ns in every
       cycle of an APB write and read, an access in the first ``pclk`` cycle
       after release, and a final frame
     - R4
     -
   * - ``+test=resets +seed=3``
     - the same with other data and clock phases
     - R4
     -

The faults of the BIST run are: macro 1 word 341 bit 7 stuck at 1 on both
ports, macro 2 word 163 bit 30 stuck at 0 on port 1, macro 5 word 127 bit 0
stuck at 0 on both ports, and macro 7 word 254 bit 16 stuck at 1 on port 0.
They give failures at those words, on port 1 for macro 2 and on port 0 for
the others. The faults are removed when BIST ends.

In the reset cases a transfer that ends before the reset must pass. One in
flight must end with ``apb_pslverr`` under ``rst_n`` alone, and under
``presetn`` the master, being reset itself, drops it. The transfer started
in the first ``pclk`` cycle after release must fail, and for ``presetn``
alone the next one must pass. After ``rst_n`` every register is back at its
reset value and the held write is not replayed. After ``presetn`` alone
``INIT_ORIGIN`` holds the old or the written value and keeps it, and the
lanes, which run traffic through the reset, are checked by the final frame.

All runs together take about 2.5 s of CPU time.

Positions taken on the specification
------------------------------------

The bench takes these readings where the interface note or the plan leaves a
choice, and each one can fail against a design that reads it differently:

- A timestamp accepted at the second edge after the frame-end pulse is
  sampled is an error. The note says that timestamps at the sampling edge and
  the next one count in the ending frame, and also that ``tsN_ready`` is low
  "from the second edge", which a registered ready meets while still
  accepting at that edge. The bench reports it and counts the timestamp in
  the ending frame.
- A rebase may decide on counts that miss timestamps landing between its
  read of a word and its commit (the second case above). The note only states
  that such timestamps count under the old or the new origin.
- The tracker word is written for every rebased zone, also when the run sum
  is below ``REBASE_MIN``.
- The absorbed stall is the plan's 18 cycles as a total per readout. It
  rests on a record latency of 10 cycles, and every cycle less adds one.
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
- Ready between a readout and a held frame end: the bench offers no traffic
  there, so the held frame is read out empty.
- ``tsN_ready`` falling exactly on time: the bench only fails acceptances
  during reset, BIST and initialization, acceptances at or after the second
  edge after a frame end, and acceptances before a lane's zone 64 packet
  has left.
- Saturation of a bin at 65535 and of the ambient count at 262143, and the
  ``INIT_ORIGIN`` values above 16376.
- That a write in flight during ``presetn`` takes effect at most once:
  repeating a register write leaves no trace at the ports.
- Configuration changes while timestamps flow, scan, ``test_mode``, and the
  outputs while either reset is asserted beyond ``apb_pslverr``,
  ``apb_prdata`` and ``m_axis_tvalid``.
- The reset is applied twice at power-on. A clock-gated register with an
  asynchronous reset sees the reset only as an edge of the synchronized
  reset, and a synchronizer that starts at 0 in simulation gives none, so a
  single power-on reset left ``BIN_SCALE``, ``AMBIENT_SHIFT`` and
  ``REBASE_MIN`` at 0. Later resets in the same run are single.
