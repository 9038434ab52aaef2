module hist_top_tb;

  import hist_model_pkg::*;

  localparam real PCLK_PERIOD = 40.0;
  localparam int  RESET_NS = 160;
  localparam int  STALE_CYCLES = 40;
  localparam int  FAR_BIN = 12000;
  localparam string REPLAY_TABLE = "tests/cases/murphi_replay.txt";
  localparam string BIST_FAULT_TABLE = "tests/cases/bist_faults.txt";
  localparam int    PENDING_CODES[4] = '{108, 109, 110, 111};
  localparam int    SATURATED_OFFSETS[2][4] = '{'{0, 7, 2, 5}, '{1, 6, 3, 4}};

  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CTRL          = 12'h004;
  localparam logic [11:0] BIN_SCALE     = 12'h008;
  localparam logic [11:0] INIT_ORIGIN   = 12'h00C;
  localparam logic [11:0] AMBIENT_SHIFT = 12'h010;
  localparam logic [11:0] REBASE_MIN    = 12'h014;
  localparam logic [11:0] STATUS        = 12'h018;
  localparam logic [11:0] OVERRUN       = 12'h01C;
  localparam logic [11:0] FRAME_COUNT   = 12'h020;
  localparam logic [11:0] REBASE_CYCLES = 12'h024;
  localparam logic [11:0] ORIGIN_LOAD   = 12'h028;
  localparam logic [11:0] REVISION      = 12'h02C;
  localparam logic [11:0] BIST_CTRL     = 12'h040;
  localparam logic [11:0] BIST_STATUS   = 12'h044;
  localparam logic [11:0] BIST_CYCLES   = 12'h048;
  localparam logic [11:0] BIST_FAIL     = 12'h080;

  localparam int INIT_BUSY    = 0;
  localparam int REBASE_BUSY  = 1;
  localparam int READOUT_BUSY = 2;
  localparam int FRAME_HELD   = 3;
  localparam int BIST_BUSY    = 4;
  localparam int RO_PAUSED    = 5;

  // Total output stall absorbed at READOUT_FIFO_DEPTH = 16, from the plan's
  // derivation in "Output stall absorbed by the FIFO"
  localparam int ABSORBED_STALL = 17;

  // Stall at the end of a readout: after packet 500 each lane owes only zones 125 to 127
  localparam int TAIL_PACKETS = 500;
  localparam int TAIL_STALL   = 100;

  // Latest last word after the frame-end edge with m_axis_tready high: the first issue three
  // cycles after the edge, and 2,584 cycles from there at a FIFO depth of 16 (plan, "Output
  // stall absorbed by the FIFO"). Many readouts end one cycle earlier, at 2,586, so the
  // figure is checked as a bound.
  localparam int READOUT_CYCLES = 2587;

  // A rebase owns every second slot at any load and needs at most 514 slots, so it ends
  // within the 1,280 cycles that the specification gives at half load.
  localparam int REBASE_LIMIT = 1280;

  typedef enum int {QUIET, PEAK, SPRINKLE, LEAVE, FAR, ONE_ZONE, WALK, SCRIPT, FIRST_ZONES} profile_t;

  // CLOCKS
  real  clk_period;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // DUT PORTS
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [3:0]  ts_valid;
  logic [6:0]  ts_zone [4];
  logic [13:0] ts_code [4];
  logic [3:0]  ts_ready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        sync_subframe;
  logic        sync_frame;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  hist_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .ts0_valid     (ts_valid[0]),
    .ts0_zone      (ts_zone[0]),
    .ts0_code      (ts_code[0]),
    .ts0_ready     (ts_ready[0]),
    .ts1_valid     (ts_valid[1]),
    .ts1_zone      (ts_zone[1]),
    .ts1_code      (ts_code[1]),
    .ts1_ready     (ts_ready[1]),
    .ts2_valid     (ts_valid[2]),
    .ts2_zone      (ts_zone[2]),
    .ts2_code      (ts_code[2]),
    .ts2_ready     (ts_ready[2]),
    .ts3_valid     (ts_valid[3]),
    .ts3_zone      (ts_zone[3]),
    .ts3_code      (ts_code[3]),
    .ts3_ready     (ts_ready[3]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .sync_subframe (sync_subframe),
    .sync_frame    (sync_frame),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  hist_model   model;
  string       test;
  int unsigned random_state;
  int unsigned seed;
  longint      cycle;
  int          errors;

  int          scale;
  int          ambient_shift;
  int          rebase_minimum;
  int          init_origin;

  profile_t    profile;
  int          load[4];               // 0 idle, 1 every cycle, 2 every second cycle
  int          peak_bin[4][128];
  int          focus_zone[4];
  int          focus_bin[4];
  int          round_robin[4];
  int          walk_cycles;
  longint      window_from[4];
  longint      window_to[4];
  int          leave_bin[4];
  int          enter_bin[4];
  int          walk_step[4];

  // SCRIPTED TRAFFIC
  int          script_zone[4][$];
  int          script_code[4][$];
  int          stream_zone[4];
  int          stream_code[4];
  longint      stream_first[4];
  longint      stream_last[4];
  int          stream_period[4];
  int          stream_other[4];       // second code taken in turn with the first, -1 for none
  bit          stream_pending[4];
  longint      sync_at;
  bit          sync_at_frame;         // the scheduled pulse is a frame end
  int          ready_sync_delay;      // frame end this many edges after every ts_ready is high, 0 for none
  longint      ready_sync_after;
  longint      ready_risen_edge;

  bit          accept_enabled;
  longint      blocked_since;
  bit          held_watch;
  longint      held_accepts[4][$];    // accepting edges while watched
  longint      last_zone_reads[4][$]; // edges of the bin reads of word 3 of zone 127 while watched
  bit          tracking;
  realtime     accepted_at[4][$];
  longint      accepted_cycle[4][$];
  int          latency_max;
  int          phase_latency_max;
  int          count_writes;
  longint      accepts_total;

  bit          rebase_open;
  int          subframe_index;        // as the sequencer counts it, 0 to 7
  int          frame_length;          // subframes of the frame being read out
  longint      rebase_edge;
  bit          rebase_stopped;
  bit          late_accept_reported;
  bit          readout_running;
  bit          frame_held;
  longint      held_edge;             // edge that sampled the held frame end
  bit          held_readout;          // the running readout is that of a held frame end
  bit          held_accept_reported;
  int          after_held_zone[4][$]; // accepted after a held frame end, for the frame after it
  int          after_held_bin[4][$];
  bit          bist_running;
  bit          init_running;
  longint      frame_edge;
  bit          finish_pending;
  int          expected_overrun_subframe;
  int          expected_overrun_frame;
  int          frames_done;
  longint      last_word_cycle;
  int          readout_cycles_max;
  bit          readout_timed;         // started from idle and never stalled

  int          entering_zone[4];      // zone whose entering slots are watched, -1 for none
  int          entering_state[4][8];  // 0 kept, 1 waiting for its clear, 2 counted, 3 cleared
  realtime     entering_since[4];
  int          early_counts;
  int          early_repeats;
  int          masked_clears;

  realtime     state_read_at[4][$];
  int          state_read_address[4][$];
  int          entries_zone[4];       // zone of the walk whose state word 1 was read, -1 for none
  int          rebase_reads;

  bit          load_pending[4];
  bit          load_ready_seen[4];
  int          load_zone;
  int          loaded_origin;

  int          packet_index;
  logic [31:0] packet_words[5];
  int          word_count;
  bit          lane_done[4];
  int          deferred_zone[4][$];
  int          deferred_bin[4][$];
  int          last_rebased_zone[4];
  int          packet_origin[4][128];
  packet_t     packet_last[4][128];
  int          wanted_origin[4][128];     // -1 where no origin is expected
  int          first_kept_zone[4];

  longint      stall_from;
  longint      stall_until;
  int          ready_percent;
  bit          previous_stalled;
  realtime     apb_setup_at;
  longint      apb_setup_cycle;
  realtime     clk_edge_at;
  bit          ready_seen_high[4];
  longint      ready_fell_at[4];      // last edge that sampled ts_ready low after high
  realtime     apb_done_at;
  logic [31:0] previous_data;
  logic        previous_last;

  // MESSAGES
  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int range);
    return int'(next_random() % range);
  endfunction

  task automatic finish_run();
    if (model.error != "")
      fail(model.error);
    if (count_writes == 0)
      fail("no count write was seen, so the latency was not measured");
    $display("largest candidate set %0d, accepted timestamps %0d, count writes %0d", model.largest, accepts_total, count_writes);
    $display("FIGURE count_latency_cycles %0d", latency_max);
    $display("entering slots: %0d counted before their clear, %0d counted again while the clear of the word waited, %0d clears masked around a count",
             early_counts, early_repeats, masked_clears);
    $display("rebase reads checked against their state reads: %0d", rebase_reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // CLOCK GENERATORS
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 13.333;
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    void'(next_random());
    pclk = 1'b0;
    #(1.0 + real'(seed % 17) * 1.37);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // WATCHDOG
  // The limits run counts an ambient value to 262143 and needs the longer limit.
  int watchdog_ms;

  initial begin
    wait (watchdog_ms > 0);
    #(real'(watchdog_ms) * 1.0e6);
    fail($sformatf("watchdog: the run did not end within %0d ms of simulated time", watchdog_ms));
    finish_run();
  end

  // APB MASTER
  // A master in the pclk domain is reset with presetn, so it drops the transfer at once.
  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  // APB response as the master samples it, just ahead of the pclk edge
  clocking apb_response @(posedge pclk);
    input apb_pready, apb_pslverr, apb_prdata;
  endclocking

  // The master's outputs change 1 ns after the pclk edge. Driven on the edge itself, the design
  // saw them early in the coverage build, whose simulator orders the processes differently.
  // With at_edge set the caller stands on a pclk edge, and the setup phase starts there.
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error, output bit abandoned,
                     input bit at_edge = 0);
    int waited;
    abandoned = 0;
    error = 0;
    read_data = '0;
    if (!at_edge)
      @(posedge pclk);
    if (!presetn) begin
      abandoned = 1;
      return;
    end
    apb_setup_at = $realtime;
    apb_setup_cycle = cycle;
    apb_psel <= #1 1'b1;
    apb_penable <= #1 1'b0;
    apb_pwrite <= #1 write;
    apb_paddr <= #1 address;
    apb_pwdata <= #1 data;
    @(posedge pclk);
    if (!presetn) begin
      abandoned = 1;
      return;
    end
    apb_penable <= #1 1'b1;
    waited = 0;
    forever begin
      @(apb_response);
      if (!presetn) begin
        abandoned = 1;
        return;
      end
      if (apb_response.apb_pready)
        break;
      waited++;
      if (waited > 64) begin
        fail($sformatf("APB transfer to 0x%03h got no apb_pready in 64 cycles", address));
        break;
      end
    end
    apb_done_at = $realtime;
    read_data = apb_response.apb_prdata;
    error = apb_response.apb_pslverr;
    if (!write && error && apb_response.apb_prdata != 0)
      fail($sformatf("APB read of 0x%03h with an error returned 0x%08h, not zero", address, apb_response.apb_prdata));
    apb_psel <= #1 1'b0;
    apb_penable <= #1 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit refused = 0);
    logic [31:0] unused;
    bit error;
    bit abandoned;
    apb(1, address, data, unused, error, abandoned);
    if (error != refused)
      fail($sformatf("APB write of 0x%08h to 0x%03h: apb_pslverr %0d, expected %0d", data, address, error, refused));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    apb(0, address, 0, data, error, abandoned);
    if (error)
      fail($sformatf("APB read of 0x%03h completed with apb_pslverr", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit_cycles, input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      read_reg(STATUS, data);
      if (data[bit_index] == value)
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS bit %0d still %0d after %0d cycles", what, bit_index, !value, limit_cycles));
        break;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // SYNC PULSES
  task automatic pulse(input bit frame);
    @(posedge clk);
    sync_subframe <= 1'b1;
    sync_frame <= frame;
    @(posedge clk);
    sync_subframe <= 1'b0;
    sync_frame <= 1'b0;
    @(posedge clk);
  endtask

  function automatic void begin_readout(bit stopping, int length);
    readout_running = 1;
    frame_length = length;
    frame_edge = cycle;
    close_entering(0);
    finish_pending = rebase_open;
    rebase_stopped = stopping;
    readout_timed = !stopping && !frame_held;
    held_readout = frame_held;
    late_accept_reported = 0;
    packet_index = 0;
    word_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_done[lane] = 0;
      last_rebased_zone[lane] = -1;
      first_kept_zone[lane] = 128;
    end
  endfunction

  function automatic void sample_sync();
    int length;
    if (!(sync_subframe && rst_n))
      return;
    // Every boundary counts, ignored ones too, and every frame end restarts the index.
    length = subframe_index + 1;
    if (sync_frame)
      subframe_index = 0;
    else if (subframe_index < 7)
      subframe_index++;
    if (bist_running || init_running) begin
      if (sync_frame)
        expected_overrun_frame++;
      else
        expected_overrun_subframe++;
    end else if (readout_running) begin
      if (sync_frame) begin
        expected_overrun_frame++;
        if (!frame_held) begin
          held_edge = cycle;
          held_accept_reported = 0;
        end
        frame_held = 1;
      end else begin
        expected_overrun_subframe++;
      end
    end else if (rebase_open) begin
      if (sync_frame)
        begin_readout(1, length);
      else
        expected_overrun_subframe++;
    end else if (sync_frame) begin
      begin_readout(0, length);
    end else begin
      model.start_rebase(rebase_minimum, subframe_index);
      close_entering(0);
      entries_zone = '{-1, -1, -1, -1};
      rebase_open = 1;
      rebase_edge = cycle;
    end
  endfunction

  task automatic wait_rebase(input string what);
    logic [31:0] data;
    wait_cycles(12);
    wait_status(REBASE_BUSY, 0, 4000, what);
    if (rebase_open) begin
      model.finish_rebase(0);
      rebase_open = 0;
      close_entering(1);
    end
    read_reg(REBASE_CYCLES, data);
    if (data[15:0] > REBASE_LIMIT)
      fail($sformatf("%s: REBASE_CYCLES %0d, over %0d", what, data[15:0], REBASE_LIMIT));
  endtask

  task automatic wait_readout(input int limit_cycles);
    longint start;
    start = cycle;
    while ((readout_running || frame_held) && cycle - start < limit_cycles)
      @(posedge clk);
    if (readout_running || frame_held)
      fail($sformatf("readout incomplete after %0d cycles: %0d packets of 512", limit_cycles, packet_index));
  endtask

  // TIMESTAMP LANES
  function automatic int spread();
    int r;
    r = pick(4);
    return (r == 0) ? -1 : (r == 3) ? 1 : 0;
  endfunction

  function automatic int far_bin();
    int top;
    top = bin_of(16383, scale);
    return top / 2 + pick(top / 2);
  endfunction

  function automatic void next_timestamp(int lane, output int zone, output int bin);
    case (profile)
      PEAK: begin
        zone = pick(128);
        if (pick(8) == 0)
          bin = peak_bin[lane][zone] - 12 + pick(32);
        else
          bin = peak_bin[lane][zone] + spread();
      end
      SPRINKLE: begin
        if (pick(16) == 0) begin
          zone = round_robin[lane] % 128;
          round_robin[lane]++;
          bin = peak_bin[lane][zone] + spread();
        end else begin
          zone = pick(128);
          bin = far_bin();
        end
      end
      LEAVE: begin
        if (pick(2) == 0) begin
          zone = (int'((cycle - rebase_edge) / walk_cycles) + pick(3)) % 128;
          bin = model.origin_of(lane, zone);
        end else begin
          zone = pick(128);
          bin = far_bin();
        end
      end
      FAR: begin
        zone = pick(128);
        bin = far_bin();
      end
      ONE_ZONE: begin
        zone = focus_zone[lane];
        bin = (focus_bin[lane] >= 0) ? focus_bin[lane] : far_bin();
      end
      FIRST_ZONES: begin
        zone = pick(3);
        bin = init_origin + 2 + pick(3);
      end
      WALK: begin
        zone = focus_zone[lane];
        bin = FAR_BIN;
        if (cycle + 1 >= window_from[lane] && cycle + 1 <= window_to[lane]) begin
          case (walk_step[lane] % 3)
            0: bin = leave_bin[lane];
            1: bin = enter_bin[lane];
            default: bin = FAR_BIN;
          endcase
          walk_step[lane]++;
        end
      end
      default: begin
        zone = 0;
        bin = 0;
      end
    endcase
    if (bin < 0)
      bin = 0;
  endfunction

  // A stream offers a timestamp on every period-th edge of its window and holds it until it
  // is accepted or the window closes. Outside a stream the lane sends its script in order.
  function automatic void drive_script(int lane);
    longint next_edge;
    next_edge = cycle + 1;
    if (ts_valid[lane] && ts_ready[lane]) begin
      stream_pending[lane] = 0;
      if (stream_other[lane] >= 0) begin
        int code;
        code = stream_code[lane];
        stream_code[lane] = stream_other[lane];
        stream_other[lane] = code;
      end
    end
    if (stream_period[lane] > 0 && next_edge >= stream_first[lane] && next_edge <= stream_last[lane]) begin
      if ((next_edge - stream_first[lane]) % stream_period[lane] == 0)
        stream_pending[lane] = 1;
      ts_valid[lane] <= stream_pending[lane];
      ts_zone[lane] <= 7'(stream_zone[lane]);
      ts_code[lane] <= 14'(stream_code[lane]);
      return;
    end
    if (stream_pending[lane]) begin
      stream_pending[lane] = 0;
      ts_valid[lane] <= 1'b0;
      return;
    end
    if (ts_valid[lane] && !ts_ready[lane])
      return;
    if (script_code[lane].size() == 0) begin
      ts_valid[lane] <= 1'b0;
      return;
    end
    ts_valid[lane] <= 1'b1;
    ts_zone[lane] <= 7'(script_zone[lane].pop_front());
    ts_code[lane] <= 14'(script_code[lane].pop_front());
  endfunction

  function automatic void drive_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      int zone;
      int bin;
      if (profile == SCRIPT) begin
        drive_script(lane);
        continue;
      end
      if (ts_valid[lane] && !ts_ready[lane] && load[lane] != 0)
        continue;
      if (profile == QUIET || load[lane] == 0 || (load[lane] == 2 && cycle % 2 == 0)) begin
        ts_valid[lane] <= 1'b0;
        continue;
      end
      next_timestamp(lane, zone, bin);
      ts_valid[lane] <= 1'b1;
      ts_zone[lane] <= 7'(zone);
      ts_code[lane] <= 14'(code_of(bin, scale));
    end
  endfunction

  function automatic void sample_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      int zone;
      int bin;
      // A zone load takes effect where ready first falls after the write, so it is applied
      // behind every timestamp accepted before that edge.
      if (load_pending[lane]) begin
        if (ts_ready[lane]) begin
          load_ready_seen[lane] = 1;
        end else if (load_ready_seen[lane]) begin
          model.load(lane, load_zone, loaded_origin);
          load_pending[lane] = 0;
        end
      end
      if (!(ts_valid[lane] && ts_ready[lane]))
        continue;
      zone = int'(ts_zone[lane]);
      bin = bin_of(int'(ts_code[lane]), scale);
      accepts_total++;
      if (!accept_enabled || !rst_n)
        fail($sformatf("lane %0d accepted a timestamp %0d cycles into a reset, BIST or initialization", lane, cycle - blocked_since));
      if (tracking) begin
        accepted_at[lane].push_back($realtime);
        accepted_cycle[lane].push_back(cycle);
      end
      if (held_watch)
        held_accepts[lane].push_back(cycle);
      // A held frame end closes every lane from the second edge after its sample. An accept from
      // there to the last word of the running readout is reported once and counted in the frame
      // after the held one, so that it does not spoil every packet behind it.
      if (frame_held && cycle >= held_edge + 2) begin
        if (!held_accept_reported)
          fail($sformatf("lane %0d accepted a timestamp %0d cycles after the held frame end was sampled (cycle %0d), before its readout",
                         lane, cycle - held_edge, held_edge));
        held_accept_reported = 1;
        after_held_zone[lane].push_back(zone);
        after_held_bin[lane].push_back(bin);

      // An accept at the second edge after the frame end is reported once and then counted in
      // the frame that ends, so that it does not spoil every packet behind it.
      end else if (readout_running && cycle == frame_edge + 2 && !lane_done[lane] && !held_readout) begin
        if (!late_accept_reported)
          fail($sformatf("lane %0d accepted a timestamp at the second edge after the frame-end pulse was sampled (cycle %0d)",
                         lane, frame_edge));
        late_accept_reported = 1;
        model.apply(lane, zone, bin);
      end else if (readout_running && !lane_done[lane] && (cycle > frame_edge + 2 || (held_readout && cycle > frame_edge))) begin
        if (packet_index < 4 * 64 + lane)
          fail($sformatf("lane %0d accepted a timestamp %0d cycles after the frame end, before its readout reached zone 64",
                         lane, cycle - frame_edge));
        deferred_zone[lane].push_back(zone);
        deferred_bin[lane].push_back(bin);
      end else begin
        model.apply(lane, zone, bin);
      end
    end
  endfunction

  // ENTERING SLOTS OF A COMMIT
  // A commit seen in the state write log arms a watch on the ring slots that enter its
  // zone's window. The first write to such a slot is either its clear or a count that
  // started from zero, and a clear must never land on a slot that already holds a count.
  // Writes captured on the commit's own edge belong to older timestamps and are skipped.
  function automatic void close_entering(bit check);
    for (int lane = 0; lane < 4; lane++) begin
      if (check && entering_zone[lane] >= 0)
        for (int slot = 0; slot < 8; slot++)
          if (entering_state[lane][slot] == 1)
            fail($sformatf("lane %0d zone %0d: ring slot %0d entered the window and was never cleared",
                           lane, entering_zone[lane], slot));
      entering_zone[lane] = -1;
    end
  endfunction

  function automatic void watch_entering(sram_probe_pkg::write_event_t entry, logic [31:0] merged);
    int lane;
    int word;
    if (!rebase_open || readout_running)
      return;

    // commit
    if (entry.macro_index >= 4) begin
      int old_origin;
      int new_origin;
      lane = entry.macro_index - 4;
      // A rebase writes word 0 only to count an ambient photon or to move the window, so an
      // unchanged word below a saturated ambient count is a commit of a zone that keeps its origin.
      if (entry.address % 2 == 0 && merged === entry.previous && entry.previous[31:14] != '1)
        fail($sformatf("lane %0d zone %0d: state word 0 rewritten unchanged during a rebase (origin %0d kept, yet committed)",
                       lane, entry.address / 2, entry.previous[13:0]));
      if (entry.address % 2 != 0 || merged[13:0] == entry.previous[13:0])
        return;
      if (entering_zone[lane] >= 0)
        for (int slot = 0; slot < 8; slot++)
          if (entering_state[lane][slot] == 1)
            fail($sformatf("lane %0d: zone %0d committed while ring slot %0d of zone %0d still waits for its clear",
                           lane, entry.address / 2, slot, entering_zone[lane]));
      entering_zone[lane] = entry.address / 2;
      entering_since[lane] = entry.captured;
      old_origin = int'(entry.previous[13:0]);
      new_origin = int'(merged[13:0]);
      for (int slot = 0; slot < 8; slot++)
        entering_state[lane][slot] = 0;
      for (int bin = new_origin; bin < new_origin + 8; bin++)
        if (bin < old_origin || bin > old_origin + 7)
          entering_state[lane][bin % 8] = 1;
      return;
    end

    // bin writes of the watched zone
    lane = entry.macro_index;
    if (entering_zone[lane] != entry.address / 4 || entry.captured <= entering_since[lane])
      return;
    word = entry.address % 4;
    for (int half = 0; half < 2; half++) begin
      int slot;
      int mate;
      bit zero;
      if (!entry.mask[2 * half])
        continue;
      slot = 2 * word + half;
      mate = slot ^ 1;
      zero = (entry.data[16 * half +: 16] == 0);
      case (entering_state[lane][slot])
        1: begin
          entering_state[lane][slot] = zero ? 3 : 2;
          if (!zero)
            early_counts++;
          else if (!entry.mask[2 * (mate % 2)] && entering_state[lane][mate] == 2)
            masked_clears++;
        end
        2: begin
          if (zero)
            fail($sformatf("lane %0d zone %0d: a clear wrote ring slot %0d over a count", lane, entering_zone[lane], slot));
          else if (entering_state[lane][mate] == 1)
            early_repeats++;
        end
        3: begin
          if (!zero)
            entering_state[lane][slot] = 2;
        end
        default: ;
      endcase
    end
  endfunction

  // COUNT LATENCY FROM THE SRAM WRITE LOG
  function automatic void drain_writes();
    while (sram_probe_pkg::writes.size() > 0) begin
      sram_probe_pkg::write_event_t entry;
      logic [31:0] merged;
      logic [31:0] masked;
      int lane;
      bit counted;
      int latency;
      entry = sram_probe_pkg::writes.pop_front();
      if (!tracking)
        continue;
      merged = entry.previous;
      masked = '0;
      for (int b = 0; b < 4; b++)
        if (entry.mask[b]) begin
          merged[8*b +: 8] = entry.data[8*b +: 8];
          masked[8*b +: 8] = entry.data[8*b +: 8];
        end
      watch_entering(entry, merged);
      if (entry.macro_index < 4) begin
        lane = entry.macro_index;
        counted = (masked != 0);
      end else begin
        lane = entry.macro_index - 4;
        counted = (entry.address % 2 == 0) && (merged[31:14] > entry.previous[31:14]);
      end
      if (!counted)
        continue;
      count_writes++;
      if (accepted_at[lane].size() == 0) begin
        fail($sformatf("lane %0d wrote a count (macro %0d address %0d) with no accepted timestamp outstanding",
                       lane, entry.macro_index, entry.address));
        continue;
      end
      // A cast to int rounds to the nearest integer. The simulated period is 13.334 ns,
      // so adding 0.5 first turned an exact 6 into 7.
      latency = int'((entry.captured - accepted_at[lane][0]) / clk_period);
      void'(accepted_at[lane].pop_front());
      void'(accepted_cycle[lane].pop_front());
      if (latency > latency_max)
        latency_max = latency;
      if (latency > phase_latency_max)
        phase_latency_max = latency;
    end
    for (int lane = 0; lane < 4; lane++)
      if (tracking && accepted_cycle[lane].size() > 0 && cycle - accepted_cycle[lane][0] > STALE_CYCLES) begin
        fail($sformatf("lane %0d: timestamp accepted at cycle %0d has no count write after %0d cycles",
                       lane, accepted_cycle[lane][0], STALE_CYCLES));
        void'(accepted_at[lane].pop_front());
        void'(accepted_cycle[lane].pop_front());
      end
  endfunction

  // REBASE READ SLOTS FROM THE PORT 1 READ LOG
  // A state read goes with the bin read of its slot two edges later. Of a zone's rebase reads,
  // the second reads the origin, and each of the others reads word 0 of a committing zone, or
  // word 1 of its own zone if that is still unread, or nothing once it has been read. The
  // fourth read takes word 1 if no earlier one could. A timestamp reads word 0 of its own
  // zone, which tells its bin read apart.
  function automatic void drain_reads();
    while (sram_probe_pkg::reads.size() > 0) begin
      sram_probe_pkg::read_event_t entry;
      int lane;
      int zone;
      int word;
      int state_address;
      entry = sram_probe_pkg::reads.pop_front();
      if (entry.macro_index >= 4) begin
        lane = entry.macro_index - 4;
        state_read_at[lane].push_back(entry.captured);
        state_read_address[lane].push_back(entry.address);
        if (state_read_at[lane].size() > 8) begin
          void'(state_read_at[lane].pop_front());
          void'(state_read_address[lane].pop_front());
        end
        continue;
      end

      // bin reads of a rebase
      lane = entry.macro_index;
      zone = entry.address / 4;
      word = entry.address % 4;
      if (held_watch && entry.address == 511)
        last_zone_reads[lane].push_back(cycle - longint'(($realtime - entry.captured) / clk_period));
      if (!rebase_open || readout_running || word == 1)
        continue;
      state_address = -1;
      foreach (state_read_at[lane][i])
        if (entry.captured - state_read_at[lane][i] > 1.5 * clk_period &&
            entry.captured - state_read_at[lane][i] < 2.5 * clk_period)
          state_address = state_read_address[lane][i];
      if (state_address == 2 * zone)
        continue;
      rebase_reads++;
      if (state_address == 2 * zone + 1) begin
        if (entries_zone[lane] == zone)
          fail($sformatf("lane %0d zone %0d: rebase read of word %0d reads state word 1 a second time", lane, zone, word));
        entries_zone[lane] = zone;
      end else if (state_address < 0) begin
        if (entries_zone[lane] != zone)
          fail($sformatf("lane %0d zone %0d: rebase read of word %0d carries neither a commit nor the unread state word 1",
                         lane, zone, word));
      end else if (state_address % 2 != 0) begin
        fail($sformatf("lane %0d zone %0d: rebase read of word %0d reads state word 1 of zone %0d", lane, zone, word,
                       state_address / 2));
      end
      if (word == 3 && entries_zone[lane] != zone)
        fail($sformatf("lane %0d zone %0d: its last rebase read has passed without a read of state word 1", lane, zone));
    end
  endfunction

  task automatic set_tracking(input bit on);
    tracking = on;
    sram_probe_pkg::recording = on;
    sram_probe_pkg::writes.delete();
    sram_probe_pkg::reads.delete();
    for (int lane = 0; lane < 4; lane++) begin
      accepted_at[lane].delete();
      accepted_cycle[lane].delete();
    end
  endtask

  // READOUT STREAM
  function automatic void check_packet();
    int lane;
    int zone;
    int kinds;
    packet_t seen;
    packet_t expected;
    lane = packet_index % 4;
    zone = packet_index / 4;
    for (int i = 0; i < 5; i++)
      seen[i] = packet_words[i];
    kinds = model.check_packet(lane, zone, seen, ambient_shift, rebase_minimum, frame_length, expected);
    packet_origin[lane][zone] = int'(seen[0][22:9]);
    packet_last[lane][zone] = seen;
    if (wanted_origin[lane][zone] >= 0 && packet_origin[lane][zone] != wanted_origin[lane][zone])
      fail($sformatf("packet lane %0d zone %0d reports origin %0d, the target's window is at %0d",
                     lane, zone, packet_origin[lane][zone], wanted_origin[lane][zone]));
    if (kinds == 0) begin
      model.resync(lane, zone, seen, rebase_minimum);
      fail($sformatf("packet lane %0d zone %0d (%0d candidates) seen %08h %08h %08h %08h %08h expected %08h %08h %08h %08h %08h",
                     lane, zone, model.size_of(lane, zone), seen[0], seen[1], seen[2], seen[3], seen[4],
                     expected[0], expected[1], expected[2], expected[3], expected[4]));
    end
    if (rebase_stopped) begin
      if (kinds == 2 && zone > first_kept_zone[lane])
        fail($sformatf("lane %0d zone %0d was rebased after zone %0d was left as it was", lane, zone, first_kept_zone[lane]));
      if (kinds == 1 && zone < last_rebased_zone[lane])
        fail($sformatf("lane %0d zone %0d was left as it was below rebased zone %0d", lane, zone, last_rebased_zone[lane]));
      if (kinds == 2)
        last_rebased_zone[lane] = zone;
      if (kinds == 1 && zone < first_kept_zone[lane])
        first_kept_zone[lane] = zone;
    end
    if (zone == 127) begin
      lane_done[lane] = 1;
      while (deferred_zone[lane].size() > 0)
        model.apply(lane, deferred_zone[lane].pop_front(), deferred_bin[lane].pop_front());
    end
  endfunction

  function automatic void sample_stream();
    bit beat;
    beat = m_axis_tvalid && m_axis_tready;
    if (previous_stalled) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell while m_axis_tready was low");
      else if (m_axis_tdata !== previous_data || m_axis_tlast !== previous_last)
        fail("m_axis_tdata or m_axis_tlast changed while m_axis_tready was low");
    end
    previous_stalled = m_axis_tvalid && !m_axis_tready;
    previous_data = m_axis_tdata;
    previous_last = m_axis_tlast;
    if (readout_running && !m_axis_tready)
      readout_timed = 0;
    if (!beat)
      return;
    if (!readout_running) begin
      fail($sformatf("stream word 0x%08h outside a readout", m_axis_tdata));
      return;
    end
    if (m_axis_tlast !== (packet_index == 511 && word_count == 4))
      fail($sformatf("m_axis_tlast %0d on word %0d of packet %0d", m_axis_tlast, word_count, packet_index));
    packet_words[word_count] = m_axis_tdata;
    word_count++;
    if (word_count < 5)
      return;
    check_packet();
    word_count = 0;
    packet_index++;
    if (packet_index < 512)
      return;
    readout_running = 0;
    frames_done++;
    last_word_cycle = cycle;
    if (readout_timed && last_word_cycle - frame_edge > READOUT_CYCLES)
      fail($sformatf("readout from idle with m_axis_tready high took %0d cycles from the frame-end edge to the last word, over %0d",
                     last_word_cycle - frame_edge, READOUT_CYCLES));
    // A held frame starts with every entry at zero, so its length changes nothing.
    if (frame_held) begin
      begin_readout(0, subframe_index + 1);
      frame_held = 0;
      for (int lane = 0; lane < 4; lane++) begin
        deferred_zone[lane] = after_held_zone[lane];
        deferred_bin[lane] = after_held_bin[lane];
        after_held_zone[lane].delete();
        after_held_bin[lane].delete();
      end
    end
  endfunction

  function automatic void drive_ready();
    bit ready;
    ready = 1'b1;
    if (cycle + 1 >= stall_from && cycle + 1 < stall_until)
      ready = 1'b0;
    else if (ready_percent < 100 && pick(100) >= ready_percent)
      ready = 1'b0;
    m_axis_tready <= ready;
  endfunction

  // CYCLE MONITOR
  // Registers start at random values in the gate-level runs. A synchronized reset that starts
  // low gives no edge, so its registers clear on the first clock edge under reset, and the
  // stream is judged from the edge after that.
  bit reset_clocked = 0;

  always @(posedge clk) begin
    cycle++;
    clk_edge_at = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      if (ready_seen_high[lane] && !ts_ready[lane])
        ready_fell_at[lane] = cycle;
      ready_seen_high[lane] = (ts_ready[lane] === 1'b1);
    end
    sample_sync();
    if (finish_pending && cycle >= frame_edge + 2) begin
      model.finish_rebase(rebase_stopped);
      rebase_open = 0;
      finish_pending = 0;
    end
    sample_lanes();
    if (reset_clocked)
      sample_stream();
    drain_writes();
    drain_reads();
    if (!rst_n && m_axis_tvalid && reset_clocked)
      fail("m_axis_tvalid high while rst_n is asserted");
    if (!rst_n)
      reset_clocked = 1;
    drive_lanes();
    drive_ready();
    if (ready_sync_delay > 0 && cycle > ready_sync_after && ts_ready === 4'hf) begin
      ready_risen_edge = cycle;
      sync_at = cycle + ready_sync_delay;
      sync_at_frame = 1;
      ready_sync_delay = 0;
    end
    if (sync_at > 0) begin
      sync_subframe <= (cycle + 1 == sync_at);
      sync_frame <= sync_at_frame && (cycle + 1 == sync_at);
      if (cycle + 1 > sync_at)
        sync_at = 0;
    end
  end

  // RESET AND CONFIGURATION
  function automatic void block_accepts();
    accept_enabled = 0;
    blocked_since = cycle;
  endfunction

  task automatic clear_sequence();
    model.bist_clear();
    rebase_open = 0;
    subframe_index = 0;
    readout_running = 0;
    frame_held = 0;
    bist_running = 0;
    init_running = 0;
    finish_pending = 0;
    rebase_stopped = 0;
    expected_overrun_subframe = 0;
    expected_overrun_frame = 0;
    frames_done = 0;
    word_count = 0;
    packet_index = 0;
    held_readout = 0;
    for (int lane = 0; lane < 4; lane++) begin
      deferred_zone[lane].delete();
      deferred_bin[lane].delete();
      after_held_zone[lane].delete();
      after_held_bin[lane].delete();
    end
  endtask

  task automatic read_retry(input logic [11:0] address, output logic [31:0] data, output int refusals);
    bit error;
    bit abandoned;
    refusals = 0;
    forever begin
      apb(0, address, 0, data, error, abandoned);
      if (!error && !abandoned)
        break;
      refusals++;
      if (refusals > 20) begin
        fail("APB transfers still refused 20 transfers after reset");
        break;
      end
    end
  endtask

  task automatic wait_init(input string what);
    init_running = 1;
    block_accepts();
    wait_cycles(4);
    wait_status(INIT_BUSY, 0, 1500, what);
    init_running = 0;
  endtask

  task automatic power_on();
    logic [31:0] data;
    int refusals;
    block_accepts();
    set_tracking(0);
    // The reset is applied twice at power-on. Registers behind clock gates see an asynchronous
    // reset only as an edge of the synchronized reset, which a synchronizer that starts at 0 never gives.
    repeat (2) begin
      #1;
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      presetn = 1'b1;
      #(RESET_NS);
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS * 2);
    #(real'(pick(4000)) / 100.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    scale = 4095;
    ambient_shift = 11;
    rebase_minimum = 4;
    init_origin = 0;
    clear_sequence();
    model.initialize(0);
    init_running = 1;
    read_retry(ID, data, refusals);
    if (data != 32'h4849_5354)
      fail($sformatf("ID reads 0x%08h", data));
    wait_init("initialization after reset");
  endtask

  // Reads the configuration back with psel held high from one transfer to the next, as
  // APB3 allows. The bridge must take each setup phase right after the previous pready.
  task automatic check_configuration();
    logic [11:0] address[5];
    logic [31:0] expected[5];
    int waited;
    address = '{BIN_SCALE, INIT_ORIGIN, AMBIENT_SHIFT, REBASE_MIN, CTRL};
    expected = '{32'(scale), 32'(init_origin), 32'(ambient_shift), 32'(rebase_minimum), 32'h1};
    @(posedge pclk);
    for (int i = 0; i < 5; i++) begin
      apb_psel <= #1 1'b1;
      apb_penable <= #1 1'b0;
      apb_pwrite <= #1 1'b0;
      apb_paddr <= #1 address[i];
      @(posedge pclk);
      apb_penable <= #1 1'b1;
      waited = 0;
      do begin
        @(apb_response);
        waited++;
      end while (!apb_response.apb_pready && waited < 64);
      if (!apb_response.apb_pready || apb_response.apb_pslverr || apb_response.apb_prdata !== expected[i])
        fail($sformatf("back-to-back read of 0x%03h: pready %0d pslverr %0d data 0x%08h, expected 0x%08h",
                       address[i], apb_response.apb_pready, apb_response.apb_pslverr, apb_response.apb_prdata, expected[i]));
    end
    apb_psel <= #1 1'b0;
    apb_penable <= #1 1'b0;
  endtask

  task automatic configure(input int new_scale, input int origin, input int shift, input int minimum);
    scale = new_scale;
    ambient_shift = shift;
    rebase_minimum = minimum;
    init_origin = origin;
    write_reg(BIN_SCALE, new_scale);
    write_reg(AMBIENT_SHIFT, shift);
    write_reg(REBASE_MIN, minimum);
    write_reg(INIT_ORIGIN, origin);
    write_reg(CTRL, 32'h2);
    model.initialize(origin);
    wait_init("CTRL.INIT");
    accept_enabled = 1;
    set_tracking(1);
    write_reg(CTRL, 32'h1);
    check_configuration();
  endtask

  task automatic set_peaks(input int spread_bins, input int offset);
    for (int lane = 0; lane < 4; lane++)
      for (int zone = 0; zone < 128; zone++)
        peak_bin[lane][zone] = init_origin + offset + (lane * 37 + zone * 11) % spread_bins;
  endtask

  task automatic set_load(input int value);
    for (int lane = 0; lane < 4; lane++)
      load[lane] = value;
  endtask

  task automatic frame_end(input int limit_cycles);
    pulse(1);
    wait_readout(limit_cycles);
  endtask

  task automatic check_overruns();
    expect_reg(OVERRUN, {16'(expected_overrun_frame > 65535 ? 65535 : expected_overrun_frame),
                         16'(expected_overrun_subframe > 65535 ? 65535 : expected_overrun_subframe)});
  endtask

  // RUNS
  task automatic run_workload();
    longint window_start;
    longint window_accepts;
    real rate;
    real worst;
    worst = 4.0;
    // even seeds run at 16 codes per bin
    configure(seed % 2 == 0 ? 255 : 4095, 200, 11, 4);
    set_peaks(24, -8);
    set_load(1);
    profile = PEAK;
    wait_cycles(1500);
    for (int subframe = 0; subframe < 3; subframe++) begin
      profile = SPRINKLE;
      pulse(0);
      wait_rebase("rebase at full load");
      profile = PEAK;
      wait_cycles(20);
      window_start = cycle;
      window_accepts = accepts_total;
      wait_cycles(400);
      rate = real'(accepts_total - window_accepts) / real'(cycle - window_start);
      $display("subframe %0d: %0.3f timestamps per cycle over cycles %0d to %0d", subframe, rate, window_start, cycle);
      if (rate < worst)
        worst = rate;
    end
    ready_percent = 80;
    frame_end(6000);
    ready_percent = 100;
    check_overruns();
    expect_reg(FRAME_COUNT, 1);
    $display("FIGURE timestamps_per_cycle %0.3f", worst);
  endtask

  task automatic run_rebase();
    logic [31:0] data;
    configure(4095, 300, 11, 4);
    set_peaks(24, -8);
    set_load(1);
    profile = PEAK;
    wait_cycles(1200);

    set_load(2);
    profile = SPRINKLE;
    pulse(0);
    wait_rebase("rebase at half load");
    read_reg(REBASE_CYCLES, data);
    $display("FIGURE rebase_cycles %0d", data[15:0]);

    profile = PEAK;
    wait_cycles(600);
    set_load(0);
    wait_cycles(20);
    pulse(0);
    wait_rebase("rebase at no load");
    read_reg(REBASE_CYCLES, data);
    $display("rebase at no load: %0d cycles", data[15:0]);

    set_load(1);
    wait_cycles(600);
    profile = SPRINKLE;
    pulse(0);
    wait_cycles(300);
    pulse(0);
    wait_rebase("rebase at full load");
    read_reg(REBASE_CYCLES, data);
    $display("rebase at full load: %0d cycles", data[15:0]);

    profile = PEAK;
    wait_cycles(400);
    frame_end(4000);
    check_overruns();
    expect_reg(FRAME_COUNT, 1);

    run_moves();
    expect_reg(FRAME_COUNT, 3);
  endtask

  task automatic run_readout();
    logic [31:0] data;
    configure(4095, 100, 9, 4);
    set_peaks(30, -10);
    set_load(1);
    profile = PEAK;
    wait_cycles(1500);
    frame_end(4000);
    readout_cycles_max = int'(last_word_cycle - frame_edge);
    $display("FIGURE readout_cycles %0d", readout_cycles_max);
    read_reg(STATUS, data);
    if (data[RO_PAUSED])
      fail("STATUS.RO_PAUSED set by a readout with m_axis_tready high");

    // two more frame ends one cycle apart in their distance from the last readout
    for (int extra = 0; extra < 2; extra++) begin
      wait_cycles(800 + extra);
      frame_end(4000);
    end

    // one stall, the same total in two parts, then one cycle more
    for (int trial = 0; trial < 3; trial++) begin
      int first;
      int second;
      first = (trial == 1) ? 7 : ABSORBED_STALL + trial / 2;
      second = (trial == 1) ? ABSORBED_STALL - 7 : 0;
      wait_cycles(800);
      pulse(1);
      stall_from = cycle + 400;
      stall_until = stall_from + first;
      wait_cycles(900);
      stall_from = cycle;
      stall_until = stall_from + second;
      wait_readout(4000);
      read_reg(STATUS, data);
      if (data[RO_PAUSED] != (trial == 2))
        fail($sformatf("stalls of %0d and %0d cycles: STATUS.RO_PAUSED is %0d", first, second, data[RO_PAUSED]));
    end

    // stall after packet 500
    // From here every lane owes at most its last three packets, 15 words, which fit in its
    // FIFO, so no lane can lack room and the stall pauses nothing however long it lasts.
    wait_cycles(800);
    pulse(1);
    while (packet_index < TAIL_PACKETS && readout_running)
      @(posedge clk);
    stall_from = cycle + 1;
    stall_until = stall_from + TAIL_STALL;
    wait_readout(4000);
    read_reg(STATUS, data);
    if (data[RO_PAUSED])
      fail($sformatf("a stall of %0d cycles after packet %0d set STATUS.RO_PAUSED", TAIL_STALL, TAIL_PACKETS));
    check_overruns();
    expect_reg(FRAME_COUNT, 7);
  endtask

  // BIST FAULT SETS
  // Each set of the fault table holds one stuck-at read fault per macro, all on one port.
  int fault_words[8];
  int fault_ports[8];

  task automatic inject_fault_set(input string set_name);
    int    file;
    int    rows;
    string line;
    string row_set;
    int    macro_index;
    int    word;
    int    bit_index;
    int    value;
    int    port;
    bit    seen[8];
    file = $fopen(BIST_FAULT_TABLE, "r");
    if (file == 0) begin
      fail({"cannot read ", BIST_FAULT_TABLE});
      return;
    end
    rows = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %d %d %d %d %d", row_set, macro_index, word, bit_index, value, port) != 6) begin
        fail($sformatf("fault table: cannot read line \"%s\"", line));
        continue;
      end
      if (row_set != set_name)
        continue;
      if (macro_index < 0 || macro_index > 7 || seen[macro_index] || port < 0 || port > 1) begin
        fail($sformatf("fault set %s: bad or second row for macro %0d", set_name, macro_index));
        continue;
      end
      seen[macro_index] = 1;
      fault_words[macro_index] = word;
      fault_ports[macro_index] = port;
      sram_probe_pkg::inject(macro_index, word, bit_index, value[0], port);
      rows++;
    end
    $fclose(file);
    if (rows != 8)
      fail($sformatf("fault set %s holds %0d faults, expected one per macro", set_name, rows));
  endtask

  // March C- must find every fault of a set first, at its own word and port.
  task automatic check_fault_set(input bist_result_t expected[8]);
    for (int m = 0; m < 8; m++)
      if (!expected[m].failed || expected[m].address != fault_words[m] || expected[m].port != fault_ports[m])
        fail($sformatf("macro %0d: the fault at word %0d port %0d is not the first failure", m, fault_words[m],
                       fault_ports[m]));
  endtask

  // BIST_STATUS against the model, with BUSY 0, and the eight result words
  task automatic check_bist_results(input bist_result_t results[8], input string what);
    logic [31:0] data;
    read_reg(BIST_STATUS, data);
    if (data !== model.bist_status(0))
      fail($sformatf("%s: BIST_STATUS reads 0x%08h, expected 0x%08h", what, data, model.bist_status(0)));
    for (int m = 0; m < 8; m++) begin
      read_reg(BIST_FAIL + 12'(4 * m), data);
      if (data !== {results[m].failed, 14'b0, 1'(results[m].port), 7'b0, 9'(results[m].address)})
        fail($sformatf("%s: BIST_FAIL_ADDR[%0d] reads 0x%08h, expected failed %0d port %0d word %0d", what, m, data,
                       results[m].failed, results[m].port, results[m].address));
    end
  endtask

  // Reads BIST_STATUS while a run is busy, until the given cycle or, with to_end, until BUSY falls.
  // DONE must read 0 while BUSY is 1, and 1 with the run's own FAIL bits in the read that sees BUSY
  // fall. FAIL is not checked while the run is busy, because it rises at each macro's first failure.
  task automatic poll_bist(input string what, input longint until_cycle, input bit to_end);
    logic [31:0] data;
    bit reported;
    reported = 0;
    forever begin
      read_reg(BIST_STATUS, data);
      if (!data[9])
        break;
      if (data[8] && !reported) begin
        fail($sformatf("%s: BIST_STATUS.DONE reads 1 while BUSY is 1 (0x%08h)", what, data));
        reported = 1;
      end
      if (cycle >= until_cycle) begin
        if (to_end)
          fail($sformatf("%s: BIST_STATUS.BUSY still 1 at cycle %0d", what, until_cycle));
        return;
      end
    end
    if (!to_end) begin
      fail($sformatf("%s: BIST_STATUS.BUSY fell before cycle %0d", what, until_cycle));
      return;
    end
    model.bist_end();
    if (data !== model.bist_status(0))
      fail($sformatf("%s: BIST_STATUS reads 0x%08h once BUSY has fallen, expected 0x%08h", what, data,
                     model.bist_status(0)));
  endtask

  // An accepted start with lanes offered traffic throughout, polled from the first read after the start.
  // With cut set, rst_n is asserted 3,000 cycles into the run.
  task automatic bist_run(input string what, input bist_result_t results[8], input bit cut, output int cycles);
    logic [31:0] data;
    logic [7:0]  fail_mask;
    longint      started;
    fail_mask = '0;
    cycles = 0;
    for (int m = 0; m < 8; m++)
      fail_mask[m] = results[m].failed;
    set_load(0);
    wait_cycles(20);
    write_reg(BIST_CTRL, 1);
    model.bist_start(fail_mask);
    started = cycle;
    poll_bist({what, ", first read after the start"}, started, 0);
    wait_status(BIST_BUSY, 1, 200, "BIST start");
    block_accepts();
    set_tracking(0);
    bist_running = 1;
    model.initialize(init_origin);

    // offered throughout, and never accepted
    set_load(2);
    if (cut) begin
      poll_bist(what, started + 3000, 0);
      set_load(0);
      power_on();
      read_reg(BIST_STATUS, data);
      if (data !== 0)
        fail($sformatf("%s: BIST_STATUS reads 0x%08h after rst_n and the initialization, expected 0", what, data));
      expect_reg(BIST_CYCLES, 0);
      return;
    end
    poll_bist(what, started + 2000, 0);
    pulse(0);
    wait_cycles(50);
    pulse(1);
    poll_bist(what, started + 14000, 1);
    bist_running = 0;
    init_running = 1;
    sram_probe_pkg::clear_faults();
    read_reg(STATUS, data);
    if (data[INIT_BUSY])
      pulse(0);
    else
      fail("STATUS.INIT_BUSY is 0 right after BIST_BUSY fell");
    set_load(0);
    wait_status(INIT_BUSY, 0, 1500, "initialization after BIST");
    init_running = 0;

    read_reg(BIST_CYCLES, data);
    cycles = data[15:0];
    check_bist_results(results, what);
    accept_enabled = 1;
    set_tracking(1);
    set_load(2);
  endtask

  // BIST_CTRL.START and CTRL.INIT refused during a rebase and a readout leave BIST_STATUS and the
  // results as they were.
  task automatic refused_starts(input bist_result_t results[8], input string what);
    profile = SPRINKLE;
    pulse(0);
    wait_cycles(100);
    write_reg(BIST_CTRL, 1, 1);
    write_reg(CTRL, 3, 1);
    check_bist_results(results, {"start refused during a rebase ", what});
    wait_rebase("rebase before BIST");
    profile = PEAK;
    wait_cycles(200);
    pulse(1);
    wait_cycles(300);
    write_reg(BIST_CTRL, 1, 1);
    check_bist_results(results, {"start refused during a readout ", what});
    wait_readout(4000);
  endtask

  task automatic run_bist();
    bist_result_t expected[8];
    bist_result_t clean[8];
    int           cycles;
    configure(4095, 500, 11, 4);
    set_peaks(24, -8);
    set_load(2);
    profile = PEAK;
    wait_cycles(800);

    for (int m = 0; m < 8; m++)
      clean[m] = '{0, 0, 0};
    refused_starts(clean, "before any run");

    // Run 0 has cell faults and decoder couplings, runs 1 and 2 one port fault in every macro, run 3 none.
    // A write to word 1 that also writes word 0 is found only by a descending element that reaches word 0
    // (the read of word 0 in the fourth element, after word 1 is written with 1): every ascending element
    // reads word 0 before it writes word 1, and the last element reads word 0 after word 1 was written
    // with 0. It is placed in a 512-word and a 256-word macro.
    for (int run = 0; run < 4; run++) begin
      case (run)
        0: begin
          sram_probe_pkg::inject(1, 341, 7, 1, sram_probe_pkg::CELL);
          sram_probe_pkg::inject(2, 163, 30, 0, 1);
          sram_probe_pkg::inject(5, 127, 0, 0, sram_probe_pkg::CELL);
          sram_probe_pkg::inject(7, 254, 16, 1, 0);
          sram_probe_pkg::couple(3, 507, 505);
          sram_probe_pkg::couple(0, 1, 0);
          sram_probe_pkg::couple(6, 1, 0);
        end
        1: inject_fault_set("port0");
        2: inject_fault_set("port1");
        default: ;
      endcase
      for (int m = 0; m < 8; m++)
        expected[m] = march_c_minus(m, m < 4 ? 512 : 256);
      if (run == 1 || run == 2)
        check_fault_set(expected);
      if (run == 0)
        for (int m = 0; m < 8; m += 6)
          if (!expected[m].failed || expected[m].address != 0 || expected[m].port != 0)
            fail($sformatf("macro %0d: the coupling from word 1 to word 0 is not the first failure", m));
      bist_run($sformatf("BIST run %0d", run), expected, 0, cycles);
      if (run == 3)
        $display("FIGURE bist_cycles %0d", cycles);
      else
        $display("BIST with faults: %0d cycles", cycles);

      // DONE and the results of the port 1 set outlast refused starts
      if (run == 2)
        refused_starts(expected, "after BIST run 2");
    end
    check_overruns();

    // lanes count again after the initialization
    wait_cycles(1000);
    frame_end(4000);
    expect_reg(FRAME_COUNT, 3);

    // rst_n in mid-run clears DONE, which stays 0 until the next run ends
    bist_run("BIST run cut by rst_n", clean, 1, cycles);
    bist_run("BIST run after rst_n", clean, 0, cycles);

    // rst_n clears DONE after a run
    set_load(0);
    wait_cycles(10);
    power_on();
    expect_reg(BIST_STATUS, 0);
    expect_reg(BIST_CYCLES, 0);
  endtask

  task automatic run_directed();
    // R1: over 16383 ambient photons in one zone at one code per bin
    configure(4095, 40, 11, 4);
    set_peaks(24, -8);
    for (int lane = 0; lane < 4; lane++)
      focus_zone[lane] = (lane * 41 + 9) % 128;
    focus_bin = '{-1, -1, -1, -1};
    set_load(1);
    profile = ONE_ZONE;
    wait_cycles(16600);
    profile = PEAK;
    wait_cycles(400);
    frame_end(4000);

    // R2: timestamps to leaving bins just ahead of their commits
    set_peaks(1, 6);
    for (int lane = 0; lane < 4; lane++)
      for (int zone = 0; zone < 128; zone++)
        peak_bin[lane][zone] = model.origin_of(lane, zone) + 6;
    profile = PEAK;
    wait_cycles(1500);
    walk_cycles = 8;
    profile = LEAVE;
    pulse(0);
    wait_rebase("rebase at full load with leaving bins");
    set_load(2);
    walk_cycles = 4;
    for (int lane = 0; lane < 4; lane++)
      for (int zone = 0; zone < 128; zone++)
        peak_bin[lane][zone] = model.origin_of(lane, zone) + 6;
    profile = PEAK;
    wait_cycles(1200);
    profile = LEAVE;
    pulse(0);
    wait_rebase("rebase at half load with leaving bins");
    set_load(1);
    profile = PEAK;
    wait_cycles(300);
    frame_end(4000);

    // R5: frame end during a full-load rebase
    set_peaks(24, -8);
    wait_cycles(1200);
    profile = SPRINKLE;
    pulse(0);
    wait_cycles(500);
    pulse(1);
    wait_readout(4000);
    check_overruns();

    // R5: frame end during a stalled readout is held and read out next
    profile = PEAK;
    wait_cycles(1000);
    pulse(1);
    set_load(0);
    stall_from = cycle + 200;
    stall_until = stall_from + 600;
    wait_cycles(400);
    pulse(1);
    wait_cycles(20);
    expect_reg(STATUS, 32'h0c, 32'h0c);
    pulse(1);
    wait_cycles(20);
    pulse(0);
    wait_readout(9000);
    check_overruns();
    expect_reg(FRAME_COUNT, 5);
    expect_reg(STATUS, 32'h0, 32'h1f);

    // R12: one zone per lane at full load through a whole walk
    run_single_zone_walk();

    // pipeline model counterexamples at full size
    run_replays();

    // counts into entering slots, one busy zone through a rebase at half load, and a stale
    // count in the high half of a word
    run_pending_clears();
    run_busy_zone();
    run_stale_high_half();
    run_spaced_collision();
  endtask

  // SCRIPT TASKS
  task automatic wait_script(input string what);
    longint start;
    bit busy;
    start = cycle;
    do begin
      @(posedge clk);
      busy = 0;
      for (int lane = 0; lane < 4; lane++)
        if (script_code[lane].size() > 0 || ts_valid[lane] || stream_pending[lane])
          busy = 1;
      if (busy && cycle - start > 20000) begin
        fail($sformatf("%s: scripted timestamps still waiting after 20000 cycles", what));
        break;
      end
    end while (busy);
  endtask

  function automatic void queue_codes(int lane, int zone, int code, int count);
    repeat (count) begin
      script_zone[lane].push_back(zone);
      script_code[lane].push_back(code);
    end
  endfunction

  // A list such as "44:10,45:10" queues ten timestamps at code 44, then ten at 45
  function automatic void queue_list(int lane, int zone, string list);
    int start;
    int code;
    int count;
    if (list == "-")
      return;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if ($sscanf(list.substr(start, i - 1), "%d:%d", code, count) != 2)
          fail($sformatf("replay table: cannot read \"%s\"", list));
        else
          queue_codes(lane, zone, code, count);
        start = i + 1;
      end
  endfunction

  function automatic bit contains(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key)
        return 1;
    return 0;
  endfunction

  // MURPHI REPLAYS
  // Each row of the replay table gives the stimulus of one counterexample at full size. The
  // case file must still state the setup and the code that the row uses, so a rewritten case
  // fails here until its row follows it.
  task automatic check_case_file(input string name, input int origin, input int code);
    int file;
    string line;
    string text;
    file = $fopen({"tests/cases/", name}, "r");
    if (file == 0) begin
      fail($sformatf("replay table names %s, which cannot be read", name));
      return;
    end
    text = "";
    while ($fgets(line, file) != 0)
      text = {text, line};
    $fclose(file);
    if (contains(text, "INIT_ORIGIN = ") && !contains(text, $sformatf("INIT_ORIGIN = %0d", origin)))
      fail($sformatf("%s no longer sets INIT_ORIGIN = %0d", name, origin));
    if (contains(text, "As murphi_") == contains(text, "INIT_ORIGIN = "))
      fail($sformatf("%s: INIT_ORIGIN is neither stated nor taken from another case", name));
    if (!contains(text, $sformatf("code %0d", code)))
      fail($sformatf("%s no longer names code %0d", name, code));
  endtask

  task automatic replay_case(input string name, input int origin, input string preload, input int zone,
                             input int code, input int rebase, input string vary, input int from, input int to,
                             input int first, input int period, input int count, input string after, input int limit,
                             input int other = -1);
    int value;
    logic [31:0] data;
    check_case_file(name, origin, code);
    if (vary != "shift" && vary != "period") begin
      fail($sformatf("replay table: %s varies \"%s\"", name, vary));
      return;
    end
    value = from;

    // one value of the varied parameter per lane
    while (value <= to) begin
      bit active[4];
      longint base;
      longint last_edge;
      configure(4095, origin, 11, 4);
      profile = SCRIPT;
      for (int lane = 0; lane < 4; lane++) begin
        active[lane] = (value + lane <= to);
        if (active[lane])
          queue_list(lane, zone, preload);
      end
      wait_script({name, " preload"});
      wait_cycles(20);

      base = cycle + 40;
      last_edge = base;
      for (int lane = 0; lane < 4; lane++) begin
        if (!active[lane])
          continue;
        stream_zone[lane] = zone;
        stream_code[lane] = code;
        stream_other[lane] = other;
        stream_period[lane] = (vary == "period") ? value + lane : period;
        stream_first[lane] = base + first + ((vary == "shift") ? value + lane : 0);
        stream_last[lane] = stream_first[lane] + longint'(stream_period[lane]) * count - 1;
        if (stream_last[lane] > last_edge)
          last_edge = stream_last[lane];
      end
      if (rebase)
        sync_at = base;
      while (cycle <= last_edge + 2)
        @(posedge clk);
      for (int lane = 0; lane < 4; lane++) begin
        stream_period[lane] = 0;
        stream_other[lane] = -1;
      end

      if (rebase) begin
        wait_rebase({name, " rebase"});
        read_reg(REBASE_CYCLES, data);
        if (limit > 0 && data[15:0] > limit)
          fail($sformatf("%s: REBASE_CYCLES %0d, over %0d", name, data[15:0], limit));
      end
      for (int lane = 0; lane < 4; lane++)
        if (active[lane])
          queue_list(lane, zone, after);
      wait_script({name, " traffic after the rebase"});
      profile = QUIET;
      wait_cycles(10);
      frame_end(4000);
      check_overruns();
      value += 4;
    end
  endtask

  task automatic run_replays();
    int file;
    string line;
    string name;
    string preload;
    string vary;
    string after;
    int origin;
    int zone;
    int code;
    int rebase;
    int from;
    int to;
    int first;
    int period;
    int count;
    int limit;
    int rows;
    file = $fopen(REPLAY_TABLE, "r");
    if (file == 0) begin
      fail({"cannot read ", REPLAY_TABLE});
      return;
    end
    rows = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %d %s %d %d %d %s %d %d %d %d %d %s %d", name, origin, preload, zone, code, rebase,
                  vary, from, to, first, period, count, after, limit) != 14) begin
        fail($sformatf("replay table: cannot read line \"%s\"", line));
        continue;
      end
      $display("replay %s: code %0d, %s %0d to %0d", name, code, vary, from, to);
      replay_case(name, origin, preload, zone, code, rebase, vary, from, to, first, period, count, after, limit);
      rows++;
    end
    $fclose(file);
    if (rows == 0)
      fail({REPLAY_TABLE, " holds no replay"});
  endtask

  // SINGLE-ZONE WALK (R12)
  // Every lane sends all of its timestamps to one zone at full load through a whole walk.
  // The first walk finds when the walk ends. In the second, the timestamps near the zone's
  // commit alternate between a leaving bin, the entering bin in the same ring slot, and a
  // bin far outside both windows.
  task automatic preload_walk_zones(input int origin);
    int zones[4] = '{127, 126, 127, 64};
    profile = SCRIPT;
    for (int lane = 0; lane < 4; lane++) begin
      focus_zone[lane] = zones[lane];
      if (lane < 2) begin
        queue_codes(lane, zones[lane], origin + 5, 20);
        queue_codes(lane, zones[lane], origin + 6, 20);
        queue_codes(lane, zones[lane], origin + 7, 40);
        leave_bin[lane] = origin + 1;
        enter_bin[lane] = origin + 9;
      end else begin
        queue_codes(lane, zones[lane], origin, 40);
        queue_codes(lane, zones[lane], origin + 1, 20);
        queue_codes(lane, zones[lane], origin + 2, 20);
        leave_bin[lane] = origin + 5;
        enter_bin[lane] = origin - 3;
      end
      window_from[lane] = 0;
      window_to[lane] = -1;
      walk_step[lane] = 0;
    end
    wait_script("single-zone preload");
  endtask

  task automatic run_single_zone_walk();
    logic [31:0] data;
    int walk_length;
    configure(4095, 200, 11, 4);
    preload_walk_zones(200);
    set_load(1);
    profile = WALK;
    wait_cycles(20);
    pulse(0);
    wait_rebase("single-zone walk at full load");
    read_reg(REBASE_CYCLES, data);
    walk_length = int'(data[15:0]);
    $display("single-zone walk at full load: %0d cycles", walk_length);
    profile = QUIET;
    wait_cycles(10);
    frame_end(4000);

    configure(4095, 200, 11, 4);
    preload_walk_zones(200);
    set_load(1);
    for (int lane = 0; lane < 4; lane++) begin
      longint commit_edge;
      commit_edge = cycle + 21 + longint'(walk_length) * (focus_zone[lane] + 1) / 128;
      window_from[lane] = commit_edge - 40;
      window_to[lane] = commit_edge + 40;
    end
    phase_latency_max = 0;
    profile = WALK;
    wait_cycles(20);
    pulse(0);
    wait_rebase("single-zone walk with leaving and entering bins");
    wait_cycles(60);
    $display("single-zone walk with leaving and entering bins: longest count latency %0d cycles", phase_latency_max);
    profile = QUIET;
    wait_cycles(10);
    frame_end(4000);
    check_overruns();
  endtask

  // WINDOW MOVES
  // Each zone moves by -4, -1, +1 or +4 with a count left in the leaving bin whose ring slot
  // the move clears, so a clear that misses a slot shows in the next packet.
  task automatic run_moves();
    int origins[2] = '{203, 202};
    for (int phase = 0; phase < 2; phase++) begin
      int origin;
      origin = origins[phase];
      configure(4095, origin, 11, 4);
      profile = SCRIPT;
      for (int lane = 0; lane < 4; lane++)
        for (int zone = 0; zone < 128; zone++) begin
          int densest;
          int stale;
          if (phase == 0) begin
            densest = (zone % 2 == 0) ? origin : origin + 1;
            stale = origin + 7;
          end else begin
            densest = (zone % 2 == 0) ? origin + 4 : origin + 5;
            stale = origin;
          end
          for (int i = 0; i < 3; i++)
            queue_codes(lane, zone, densest + i, 3);
          queue_codes(lane, zone, stale, 2);
        end
      wait_script("preload for window moves");
      profile = QUIET;
      wait_cycles(10);
      pulse(0);
      wait_rebase("rebase with counts in the leaving bins");
      frame_end(4000);
    end
    check_overruns();
  endtask

  // WINDOWS THAT FOLLOW A TARGET
  // Each zone's target stays on window offsets 5 to 7 (lanes 0 and 1) or 0 to 2 (lanes 2
  // and 3) of the window that it should have, so every boundary moves the window by +4 or
  // -4, frame ends included. A later subframe of a frame sends twice the counts of the one
  // before, so that it decides the frame-end move.
  function automatic int target_step(int lane);
    return (lane < 2) ? 4 : -4;
  endfunction

  task automatic queue_target(input int lane, input int window, input int weight);
    int start;
    start = window + ((lane < 2) ? 5 : 0);
    for (int zone = 0; zone < 128; zone++)
      for (int i = 0; i < 3; i++)
        queue_codes(lane, zone, code_of(start + i, scale), 2 * weight);
  endtask

  task automatic want_origins(input int origin, input int boundaries);
    for (int lane = 0; lane < 4; lane++)
      for (int zone = 0; zone < 128; zone++)
        wanted_origin[lane][zone] = origin + target_step(lane) * boundaries;
  endtask

  task automatic forget_origins();
    for (int lane = 0; lane < 4; lane++)
      for (int zone = 0; zone < 128; zone++)
        wanted_origin[lane][zone] = -1;
  endtask

  task automatic run_frames();
    int origin;
    int rebased;
    int kept;
    origin = 2000;

    // one subframe per frame
    configure(4095, origin, 11, 4);
    for (int frame = 0; frame < 4; frame++) begin
      profile = SCRIPT;
      for (int lane = 0; lane < 4; lane++)
        queue_target(lane, origin + target_step(lane) * frame, 1);
      want_origins(origin, frame);
      wait_script("target with one subframe per frame");
      profile = QUIET;
      wait_cycles(10);
      frame_end(4000);
    end
    forget_origins();

    // two subframes per frame
    configure(4095, origin, 11, 4);
    for (int frame = 0; frame < 3; frame++) begin
      for (int subframe = 0; subframe < 2; subframe++) begin
        profile = SCRIPT;
        for (int lane = 0; lane < 4; lane++)
          queue_target(lane, origin + target_step(lane) * (2 * frame + subframe), subframe + 1);
        wait_script("target with two subframes per frame");
        profile = QUIET;
        wait_cycles(10);
        if (subframe == 0) begin
          pulse(0);
          wait_rebase("rebase behind the target");
        end
      end
      want_origins(origin, 2 * frame + 1);
      frame_end(4000);
    end
    forget_origins();

    // A frame end stops the rebase partway. Zones that the rebase moved by +4 (-4) have
    // their counts on offsets 1 to 3 (4 to 6) and move back by one at the readout. The
    // others still hold them on offsets 5 to 7 (0 to 2) and move by +4 (-4).
    configure(4095, origin, 11, 4);
    profile = SCRIPT;
    for (int lane = 0; lane < 4; lane++)
      queue_target(lane, origin, 1);
    wait_script("target before a stopped rebase");
    profile = QUIET;
    wait_cycles(10);
    pulse(0);
    wait_cycles(300);
    frame_end(4000);
    rebased = 0;
    kept = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int zone = 0; zone < 128; zone++)
        if (packet_origin[lane][zone] == origin) begin
          wanted_origin[lane][zone] = origin + target_step(lane);
          kept++;
        end else begin
          wanted_origin[lane][zone] = packet_origin[lane][zone] - target_step(lane) / 4;
          rebased++;
        end
    $display("stopped rebase: %0d zones moved before the frame end, %0d at the readout only", rebased, kept);
    if (rebased == 0 || kept == 0)
      fail("the frame end did not stop the rebase partway");
    wait_cycles(20);
    frame_end(4000);
    forget_origins();
    check_overruns();

    run_late_bins();
  endtask

  // AMBIENT UNDER A MOVING WINDOW
  // One zone per lane counts eight subframes of 20 background counts in every window bin
  // and 20 outside the window, with an echo that moves the window once (lanes 0 to 2) or
  // twice (lane 3). A bin that enters late counted the background of fewer subframes,
  // and the readout must subtract only that share. Offsets are from the first origin.
  localparam int LATE_ZONE = 9;

  function automatic int late_echo(int lane, int subframe, int offset);
    case (lane)
      0: begin
        if (subframe == 3 && offset >= 4 && offset <= 6)
          return 20;
        if (subframe >= 4 && offset == 8)
          return 15;
      end
      1: begin
        if (subframe == 1 && offset >= 1 && offset <= 3)
          return 20;
        if (subframe >= 2 && offset == -1)
          return 10;
      end
      2: begin
        if (subframe == 6 && offset >= 5 && offset <= 7)
          return 25;
        if (subframe == 7 && (offset == 9 || offset == 10))
          return 40;
      end
      default: begin
        if (subframe == 1 && offset >= 4 && offset <= 6)
          return 30;
        if (subframe == 4 && offset >= 5 && offset <= 7)
          return 40;
        if (subframe >= 2 && offset == 8)
          return 15;
        if (subframe >= 5 && offset == 9)
          return 25;
      end
    endcase
    return 0;
  endfunction

  // window origin in each subframe, from the first origin
  function automatic int late_shift(int lane, int subframe);
    case (lane)
      0:       return (subframe >= 4) ? 1 : 0;
      1:       return (subframe >= 2) ? -1 : 0;
      2:       return (subframe >= 7) ? 4 : 0;
      default: return (subframe >= 5) ? 2 : (subframe >= 2) ? 1 : 0;
    endcase
  endfunction

  task automatic run_late_bins();
    int origin;
    int peak[4];
    int peak_sum[4];
    int fraction[4];
    origin = 3000;
    peak = '{6, 1, 5, 6};
    peak_sum = '{80, 80, 80, 205};
    fraction = '{128, -128, 128, 43};
    configure(4095, origin, 0, 4);
    for (int subframe = 0; subframe < 8; subframe++) begin
      profile = SCRIPT;
      for (int lane = 0; lane < 4; lane++) begin
        int window;
        window = origin + late_shift(lane, subframe);
        for (int bin = window; bin < window + 8; bin++)
          queue_codes(lane, LATE_ZONE, code_of(bin, scale), 20);
        queue_codes(lane, LATE_ZONE, code_of(origin + 200, scale), 20);
        for (int offset = -4; offset < 12; offset++)
          queue_codes(lane, LATE_ZONE, code_of(origin + offset, scale), late_echo(lane, subframe, offset));
      end
      wait_script("background and echo of a moving window");
      profile = QUIET;
      wait_cycles(10);
      if (subframe < 7) begin
        pulse(0);
        wait_rebase("rebase under background");
      end
    end
    frame_end(4000);

    // the late bins' corrected counts decide the peak
    for (int lane = 0; lane < 4; lane++) begin
      packet_t seen;
      int position;
      seen = packet_last[lane][LATE_ZONE];
      position = ((origin + late_shift(lane, 7) + peak[lane]) << 8) + fraction[lane];
      if (int'(seen[2][24:22]) != peak[lane] || int'(seen[3][17:0]) != peak_sum[lane] || int'(seen[2][21:0]) != position)
        fail($sformatf("lane %0d zone %0d after late bins: peak %0d, sum %0d, position %0d, expected %0d, %0d and %0d",
                       lane, LATE_ZONE, seen[2][24:22], seen[3][17:0], seen[2][21:0], peak[lane], peak_sum[lane], position));
    end
    check_overruns();
  endtask

  // LIMITS
  task automatic run_limits();
    logic [31:0] data;

    // origins above the clamp
    for (int trial = 0; trial < 2; trial++) begin
      configure(4095, trial == 0 ? 16383 : 16380, 11, 4);
      set_peaks(8, -6);
      set_load(2);
      profile = PEAK;
      wait_cycles(1000);
      profile = QUIET;
      wait_cycles(10);
      pulse(0);
      wait_rebase("rebase from origins above 16376");
      frame_end(4000);
    end

    // four bins at 65535 in lanes 0 and 1, an ambient count at 262143 in lanes 2 and 3
    // Saturated counts may write an unchanged word or none, so the write log is off here.
    // Each saturated bin has a zone of its own and another window offset, because the flag
    // in word 0 is formed from all eight offsets.
    configure(4095, 1000, 11, 4);
    set_tracking(0);
    for (int lane = 0; lane < 4; lane++) begin
      focus_zone[lane] = (lane * 29 + 3) % 128;
      focus_bin[lane] = -1;
    end
    set_load(1);
    profile = ONE_ZONE;
    for (int step = 0; step < 4; step++) begin
      for (int lane = 0; lane < 2; lane++) begin
        focus_zone[lane] = (lane * 29 + 3 + step * 32) % 128;
        focus_bin[lane] = 1000 + SATURATED_OFFSETS[lane][step];
      end
      wait_cycles(65600);
    end
    profile = QUIET;
    wait_cycles(20);
    set_tracking(1);
    frame_end(4000);
    focus_bin = '{-1, -1, -1, -1};

    // counts start again from zero
    set_peaks(24, -8);
    profile = PEAK;
    wait_cycles(600);
    profile = QUIET;
    wait_cycles(10);
    frame_end(4000);
    check_overruns();

    // OVERRUN.FRAME saturates. A frame end every second cycle keeps one held behind each
    // readout. None is sent near the end of a readout, because the edge at which the held
    // frame end starts the next readout is not visible at the ports.
    pulse(1);
    while (expected_overrun_frame <= 65536) begin
      @(posedge clk);
      if (readout_running && packet_index < 480 && !sync_subframe) begin
        sync_subframe <= 1'b1;
        sync_frame <= 1'b1;
      end else begin
        sync_subframe <= 1'b0;
        sync_frame <= 1'b0;
      end
    end
    @(posedge clk);
    sync_subframe <= 1'b0;
    sync_frame <= 1'b0;
    wait_readout(6000);
    check_overruns();
    write_reg(OVERRUN, 0);
    expected_overrun_frame = 0;
    expected_overrun_subframe = 0;
    check_overruns();
  endtask

  // DEFERRED CLEARS
  // Zone 5 moves from origin 100 to 104, and timestamps to one of the entering bins 108 to
  // 111 follow its commit. The write-log watch must see counts land in pending slots and
  // clears masked around them, or the runs missed the case.
  task automatic run_pending_clears();
    int counted;
    int repeated;
    int masked;
    counted = early_counts;
    repeated = early_repeats;
    masked = masked_clears;
    foreach (PENDING_CODES[i]) begin
      $display("pending clears: code %0d, shift 0 to 15", PENDING_CODES[i]);
      replay_case("pending_clear_retire.txt", 100, "105:1,106:3,107:3", 5, PENDING_CODES[i], 1, "shift", 0, 15, 0, 1, 64, "-", 0);
    end
    counted = early_counts - counted;
    repeated = early_repeats - repeated;
    masked = masked_clears - masked;
    $display("pending clears: %0d counts before a clear, %0d more while it waited, %0d masked clears", counted, repeated, masked);
    if (counted == 0 || masked == 0)
      fail("pending clears: no count reached an entering slot ahead of the clear of its word");
  endtask

  // STALE COUNT IN A HIGH HALF
  // Zone 0 moves from origin 40 to 44, and one stream takes codes 43 (leaving) and 51
  // (entering, the same ring slot 3 in the high half of word 1) in turn. One of the two
  // orders puts a code-43 count on the edge where the pending clear is set, right ahead of a
  // code-51 read of the word. The preload leaves more counts in bin 43 than any commit
  // point could move into bin 51, so a forwarded stale count matches no candidate.
  task automatic run_stale_high_half();
    for (int order = 0; order < 2; order++)
      replay_case("stale_forwarding_high_half.txt", 40, "43:5,45:10,46:10,47:10", 0, order ? 51 : 43, 1,
                  "shift", 0, 3, 0, 1, 64, "50:40", 0, order ? 43 : 51);
  endtask

  // CLEAR ON THE EDGE OF A SPACED READ
  // The collision replay holds a timestamp on every edge, so the one that reads word 0 on the
  // edge of its clear finds the word of the timestamp two slots ahead in the write history and
  // never uses the macro's read. Offered on every third edge, the timestamps leave free slots
  // that the commit takes, and the read behind it comes from the macro.
  task automatic run_spaced_collision();
    replay_case("clear_collision_spaced.txt", 41, "41:2,42:10,43:10,44:10", 0, 41, 1, "shift", 0, 15, 0, 3, 21, "-", 0);
  endtask

  // BUSY ZONE AT HALF LOAD
  // Every lane sends one timestamp every second cycle, all to zone 5, through a whole
  // rebase in which every zone moves by +4. Around zone 5's commit the timestamps rotate
  // between a leaving bin, the entering bin in the same ring slot and a far bin.
  task automatic run_busy_zone();
    logic [31:0] data;
    int origin;
    origin = 200;
    configure(4095, origin, 11, 4);
    profile = SCRIPT;
    for (int lane = 0; lane < 4; lane++) begin
      for (int zone = 0; zone < 128; zone++)
        for (int i = 5; i < 8; i++)
          queue_codes(lane, zone, origin + i, (zone == 5) ? 20 : 3);
      focus_zone[lane] = 5;
      leave_bin[lane] = origin + 1;
      enter_bin[lane] = origin + 9;
      walk_step[lane] = 0;
    end
    wait_script("busy zone preload");
    for (int lane = 0; lane < 4; lane++) begin
      window_from[lane] = cycle + 1;
      window_to[lane] = cycle + 240;
    end
    set_load(2);
    profile = WALK;
    pulse(0);
    wait_rebase("rebase with one busy zone at half load");
    read_reg(REBASE_CYCLES, data);
    $display("busy zone at half load: rebase %0d cycles", data[15:0]);
    if (data[15:0] > 1280)
      fail($sformatf("busy zone at half load: REBASE_CYCLES %0d, over 1280", data[15:0]));
    profile = QUIET;
    wait_cycles(10);
    frame_end(4000);
    check_overruns();
  endtask

  // ZONE ORIGINS
  // Loads one zone's origin in the lanes of a mask while timestamps flow. The model takes
  // the load where ready falls after it was seen high during the write.
  task automatic load_zone_origin(input logic [3:0] lanes, input int zone, input int origin);
    longint start;
    if (origin != init_origin) begin
      write_reg(INIT_ORIGIN, origin);
      init_origin = origin;
    end
    load_zone = zone;
    loaded_origin = origin;
    for (int lane = 0; lane < 4; lane++) begin
      load_pending[lane] = lanes[lane];
      load_ready_seen[lane] = 0;
    end
    write_reg(ORIGIN_LOAD, {20'b0, lanes, 1'b0, 7'(zone)});
    start = cycle;
    while ((load_pending[0] || load_pending[1] || load_pending[2] || load_pending[3]) && cycle - start < 100)
      @(posedge clk);
    for (int lane = 0; lane < 4; lane++)
      if (load_pending[lane]) begin
        fail($sformatf("load of zone %0d: lane %0d never dropped ts_ready", zone, lane));
        load_pending[lane] = 0;
      end
  endtask

  function automatic void show_zone(string what, int lane, int zone);
    packet_t words;
    words = packet_last[lane][zone];
    $display("%s: lane %0d zone %0d origin %0d, ambient %0d, peak offset %0d, peak sum %0d, position %0.2f bins (code %0.0f)",
             what, lane, zone, words[0][22:9], words[1][17:0], words[2][24:22], words[3][17:0],
             real'(words[2][21:0]) / 256.0, real'(words[2][21:0]) / 256.0 * 4096.0 / real'(scale + 1));
  endfunction

  // A target at code 8,000 lies in bin 125 at 64 codes per bin, far above the windows that
  // an initialization to origin 0 gives. Loaded origins bring it into the windows of every
  // zone but 127. Lanes 0 and 1 get origin 122 and lanes 2 and 3 origin 121.
  task automatic run_origins();
    configure(63, 0, 11, 4);
    for (int lane = 0; lane < 4; lane++)
      for (int zone = 0; zone < 128; zone++)
        peak_bin[lane][zone] = bin_of(8000, 63);
    set_load(1);
    profile = PEAK;
    wait_cycles(600);
    profile = QUIET;
    wait_cycles(10);
    frame_end(4000);
    show_zone("origin 0 from the initialization", 0, 9);

    // loads while the target is counted
    profile = PEAK;
    for (int zone = 0; zone < 127; zone++)
      load_zone_origin(4'b0011, zone, 122);
    for (int zone = 0; zone < 127; zone++)
      load_zone_origin(4'b1100, zone, 121);
    wait_cycles(600);
    profile = QUIET;
    wait_cycles(10);
    frame_end(4000);
    show_zone("loaded origin", 0, 9);
    show_zone("loaded origin", 2, 9);
    show_zone("zone not loaded", 0, 127);
    for (int lane = 0; lane < 4; lane++)
      for (int zone = 0; zone < 127; zone++)
        if (packet_last[lane][zone][0][22:9] != ((lane < 2) ? 122 : 121))
          fail($sformatf("lane %0d zone %0d reads out origin %0d, not the loaded one", lane, zone, packet_last[lane][zone][0][22:9]));

    // refused while a rebase runs, and a write without lanes, which is no command
    set_load(2);
    profile = PEAK;
    pulse(0);
    wait_cycles(40);
    write_reg(INIT_ORIGIN, 300);
    init_origin = 300;
    write_reg(ORIGIN_LOAD, 32'h0f09, 1);
    write_reg(ORIGIN_LOAD, 32'h0009, 0);
    expect_reg(ORIGIN_LOAD, 0);
    wait_rebase("rebase with a refused load");
    profile = QUIET;
    wait_cycles(10);
    frame_end(4000);
    show_zone("after a refused load", 0, 9);
    check_overruns();
    expect_reg(FRAME_COUNT, 3);
  endtask

  // COMMANDS AGAINST SYNC PULSES
  // Each case places one sync pulse at an offset in edges from the edge that presents a command write.
  // Up to offset 0 the command is refused and the pulse starts its rebase or readout, and after that
  // the command runs and the pulse is counted as an overrun.
  typedef enum int {CMD_INIT, CMD_LOAD, CMD_BIST} command_t;

  localparam int      PRESENT_TO_READY = 4;   // presenting edge to the first edge that samples ts_ready low
  localparam realtime PHASE_MARGIN = 0.25;
  localparam int      COLLISION_ZONE = 77;

  int collision_index;
  int phase_waits;

  task automatic wait_clear_phase();
    realtime phase;
    repeat (8) @(posedge pclk);
    forever begin
      @(posedge pclk);
      phase = $realtime - clk_edge_at;
      if (phase > PHASE_MARGIN && phase < clk_period - PHASE_MARGIN)
        break;
      phase_waits++;
      repeat (50) @(posedge pclk);
    end
  endtask

  // A zone load in lane 0 drops ts0_ready exactly PRESENT_TO_READY edges after the edge that presents
  // its write, which gives the presenting edge from the pins. The clocks drift by about 2 ps a pclk
  // cycle, so the load starts only with its pclk edge well clear of a clk edge, and the next write
  // then presents the same number of edges after its own setup edge.
  task automatic measure_presentation(output int edges);
    wait_clear_phase();
    ready_fell_at[0] = 0;
    load_zone_origin(4'b0001, 127, init_origin);
    edges = int'(ready_fell_at[0] - apb_setup_cycle) - PRESENT_TO_READY;
  endtask

  task automatic collision_case(input command_t command, input bit frame, input int offset);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] status;
    logic [31:0] status_mask;
    logic [31:0] status_expected;
    string       what;
    string       pulse_name;
    int          edges;
    longint      presented;
    bit          refused;
    bit          error;
    bit          abandoned;

    case (command)
      CMD_INIT: begin
        address = CTRL;
        data = 32'h3;
        what = "CTRL.INIT";
      end
      CMD_LOAD: begin
        address = ORIGIN_LOAD;
        data = {20'b0, 4'b1111, 1'b0, 7'(COLLISION_ZONE)};
        what = "ORIGIN_LOAD";
      end
      default: begin
        address = BIST_CTRL;
        data = 32'h1;
        what = "BIST_CTRL.START";
      end
    endcase
    pulse_name = "boundary";
    if (frame)
      pulse_name = "frame end";
    what = $sformatf("%s, %s sampled at offset %0d", what, pulse_name, offset);
    refused = (offset <= 0);

    // counts in the zones, then an origin that no zone has
    profile = PEAK;
    set_load(1);
    wait_cycles(100);
    set_load(0);
    profile = QUIET;
    wait_cycles(10);
    collision_index++;
    init_origin = 3000 + 16 * collision_index;
    write_reg(INIT_ORIGIN, init_origin);
    measure_presentation(edges);
    if (edges + offset < 3) begin
      fail($sformatf("%s: the write presents %0d edges after its setup edge, too early to place the pulse", what, edges));
      return;
    end

    // what the bench expects once the command is taken
    if (!refused) begin
      block_accepts();
      if (command == CMD_BIST)
        bist_running = 1;
      else
        init_running = 1;
      if (command == CMD_LOAD) begin
        load_zone = COLLISION_ZONE;
        loaded_origin = init_origin;
        for (int lane = 0; lane < 4; lane++) begin
          load_pending[lane] = 1;
          load_ready_seen[lane] = 0;
        end
      end else begin
        model.initialize(init_origin);
      end
    end

    // command and pulse
    // The write log is off until the outcome is known, so that a wrong outcome is reported by the
    // write's response and not first by the rebase checks of the log.
    set_tracking(0);
    repeat (8) @(posedge pclk);
    ready_fell_at[0] = 0;
    fork
      apb(1, address, data, unused, error, abandoned);
      begin
        @(posedge pclk);
        presented = cycle + edges;
        sync_at_frame = frame;
        sync_at = presented + offset;
      end
    join
    if (error != refused)
      fail($sformatf("%s: apb_pslverr %0d, expected %0d", what, error, refused));
    if (sync_at != 0)
      fail($sformatf("%s: the write ended before the pulse was sent", what));
    sync_at_frame = 0;

    // the pulse's run or the command's
    read_reg(STATUS, status);
    status_mask = 32'h1f;
    if (refused)
      status_expected = frame ? 32'h04 : 32'h02;
    else if (command == CMD_INIT)
      status_expected = 32'h01;
    else if (command == CMD_LOAD) begin
      status_expected = 32'h00;
      status_mask = 32'h1e;
    end else begin
      status_expected = 32'h10;
      status_mask = 32'h1e;
    end
    if ((status & status_mask) != status_expected)
      fail($sformatf("%s: STATUS 0x%02h after the write, expected 0x%02h (mask 0x%02h)", what, status, status_expected, status_mask));
    if (!refused && command != CMD_BIST && ready_fell_at[0] != presented + PRESENT_TO_READY)
      fail($sformatf("%s: ts0_ready fell at edge %0d, %0d edges after the edge %0d predicted to present the write",
                     what, ready_fell_at[0], ready_fell_at[0] - presented, presented));

    if (refused && frame) begin
      wait_readout(4000);
    end else if (refused) begin
      wait_rebase(what);
    end else begin
      if (command == CMD_BIST) begin
        wait_status(BIST_BUSY, 0, 14000, what);
        bist_running = 0;
        init_running = 1;
        expect_reg(BIST_STATUS, 32'h100);
      end
      wait_status(INIT_BUSY, 0, 1500, what);
      init_running = 0;
      accept_enabled = 1;
      for (int lane = 0; lane < 4; lane++)
        if (load_pending[lane]) begin
          fail($sformatf("%s: lane %0d never dropped ts_ready for the load", what, lane));
          load_pending[lane] = 0;
        end
    end
    set_tracking(1);

    // the zones, the overrun counts and the frames
    if (!(refused && frame))
      frame_end(4000);
    check_overruns();
    expect_reg(FRAME_COUNT, frames_done);
    expect_reg(CTRL, 1);
  endtask

  task automatic run_collisions();
    configure(4095, 1000, 11, 4);
    set_peaks(24, -8);
    collision_index = 0;
    phase_waits = 0;
    for (int frame = 0; frame < 2; frame++) begin
      for (int offset = -3; offset <= 3; offset++)
        collision_case(CMD_INIT, frame, offset);
      for (int offset = -3; offset <= 3; offset++)
        collision_case(CMD_LOAD, frame, offset);
      for (int offset = -1; offset <= 1; offset++)
        collision_case(CMD_BIST, frame, offset);
    end
    expect_reg(BIST_STATUS, 32'h100);
    $display("%0d commands against sync pulses, %0d waits of 50 pclk cycles for a pclk edge clear of clk", collision_index, phase_waits);
  endtask

  // HELD FRAME ENDS
  // Every lane is offered a timestamp in every cycle, to zones 0 to 2 on window offsets 2 to 4,
  // so no window moves and word 3 of each packet is the zone's count. A frame end F1 starts
  // readout R1 from idle, and a second one F2 is held behind it, either while R1 runs or one to
  // three edges after the last lane's ts_ready has risen at the end of R1. A third frame end F3
  // then reads out the frame after F2.
  localparam int HELD_ORIGIN = 1000;
  localparam int HELD_OFFSETS[3] = '{600, 1100, 1600};

  function automatic int zone_counts(int lane);
    int total;
    total = 0;
    for (int zone = 0; zone < 3; zone++)
      total += int'(packet_last[lane][zone][3][17:0]);
    return total;
  endfunction

  // A lane must not accept from the second edge after F1 until R1 has read word 3 of its zone 127,
  // nor from the second edge after F2 until R2 has, and must then open as many edges after that
  // read as it does in R3, which starts from idle. R2 holds what was accepted up to the edge
  // after F2, and R3 what came after.
  task automatic check_held_case(input string what, input longint first_edge, input longint held_sample,
                                 input longint last_edge, input int held_totals[4]);
    int opened[4];
    for (int lane = 0; lane < 4; lane++) begin
      longint read[3];
      longint first_late;
      longint reopened[2];
      int     late;
      int     in_held;
      int     in_next;
      opened[lane] = -1;
      if (last_zone_reads[lane].size() != 3) begin
        fail($sformatf("%s: lane %0d read word 3 of zone 127 %0d times in three readouts", what, lane,
                       last_zone_reads[lane].size()));
        continue;
      end
      foreach (read[i])
        read[i] = last_zone_reads[lane][i];
      first_late = 0;
      reopened = '{0, 0};
      late = 0;
      in_held = 0;
      in_next = 0;
      foreach (held_accepts[lane][i]) begin
        longint accepted;
        accepted = held_accepts[lane][i];
        if (accepted < first_edge + 2)
          continue;
        if (accepted <= read[0] || (accepted >= held_sample + 2 && accepted <= read[1])) begin
          if (late == 0)
            first_late = accepted;
          late++;
        end
        if (accepted <= held_sample + 1)
          in_held++;
        else if (accepted <= last_edge + 1)
          in_next++;
        if (accepted > read[1] && reopened[0] == 0)
          reopened[0] = accepted;
        if (accepted > read[2] && reopened[1] == 0)
          reopened[1] = accepted;
      end

      if (late > 0)
        fail($sformatf("%s: lane %0d accepted %0d timestamps while closed, the first at cycle %0d (F1 at %0d, F2 at %0d, R2 read zone 127 at %0d)",
                       what, lane, late, first_late, first_edge, held_sample, read[1]));
      if (reopened[0] == 0 || reopened[1] == 0 || reopened[0] - read[1] != reopened[1] - read[2])
        fail($sformatf("%s: lane %0d accepted again at cycle %0d after R2's read of zone 127 at %0d, and at %0d after R3's at %0d",
                       what, lane, reopened[0], read[1], reopened[1], read[2]));
      else
        opened[lane] = int'(reopened[0] - read[1]);
      if (held_totals[lane] != in_held)
        fail($sformatf("%s: lane %0d: R2 counts %0d timestamps in zones 0 to 2, %0d were accepted from F1 to the edge after F2",
                       what, lane, held_totals[lane], in_held));
      if (zone_counts(lane) != in_next)
        fail($sformatf("%s: lane %0d: R3 counts %0d timestamps in zones 0 to 2, %0d were accepted after F2 up to the edge after F3",
                       what, lane, zone_counts(lane), in_next));
    end
    $display("%s: R2 counts %0d, %0d, %0d and %0d timestamps, the lanes open %0d, %0d, %0d and %0d edges after R2's last bin read",
             what, held_totals[0], held_totals[1], held_totals[2], held_totals[3], opened[0], opened[1], opened[2], opened[3]);
  endtask

  task automatic held_case(input bit after_ready, input int delay);
    longint first_edge;
    longint held_sample;
    longint last_edge;
    int     held_totals[4];
    string  what;
    if (after_ready)
      what = $sformatf("F2 %0d edges after every ts_ready rose at the end of R1", delay);
    else
      what = $sformatf("F2 %0d cycles after F1", delay);
    for (int lane = 0; lane < 4; lane++) begin
      held_accepts[lane].delete();
      last_zone_reads[lane].delete();
    end
    held_watch = 1;

    // F1 from idle
    first_edge = cycle + 4;
    sync_at_frame = 1;
    sync_at = first_edge;
    while (cycle < first_edge + 4)
      @(posedge clk);
    if (!readout_running || frame_edge != first_edge)
      fail($sformatf("%s: F1 at cycle %0d did not start a readout", what, first_edge));

    // F2, held behind R1
    if (after_ready) begin
      ready_sync_after = first_edge + 2;
      ready_sync_delay = delay;
      while (ready_sync_delay > 0 && readout_running)
        @(posedge clk);
      if (ready_sync_delay > 0) begin
        fail($sformatf("%s: not every ts_ready rose before the last word of R1", what));
        ready_sync_delay = 0;
      end
      held_sample = ready_risen_edge + delay;
    end else begin
      held_sample = first_edge + delay;
      sync_at_frame = 1;
      sync_at = held_sample;
    end
    while (cycle < held_sample + 2)
      @(posedge clk);
    if (!frame_held || held_edge != held_sample)
      fail($sformatf("%s: the frame end sampled at cycle %0d was not held", what, held_sample));
    if (!after_ready)
      expect_reg(STATUS, 32'h0c, 32'h0c);
    wait_readout(8000);
    for (int lane = 0; lane < 4; lane++)
      held_totals[lane] = zone_counts(lane);

    // F3 and the frame after F2
    wait_cycles(200);
    last_edge = cycle + 4;
    sync_at_frame = 1;
    sync_at = last_edge;
    while (cycle < last_edge + 4)
      @(posedge clk);
    wait_readout(4000);
    held_watch = 0;
    check_held_case(what, first_edge, held_sample, last_edge, held_totals);
    check_overruns();
  endtask

  task automatic run_held();
    configure(4095, HELD_ORIGIN, 11, 4);
    profile = FIRST_ZONES;
    set_load(1);
    wait_cycles(300);
    foreach (HELD_OFFSETS[i])
      held_case(0, HELD_OFFSETS[i]);
    for (int delay = 1; delay <= 3; delay++)
      held_case(1, delay);
    expect_reg(FRAME_COUNT, frames_done);
  endtask

  // RESETS
  task automatic reset_case(input int kind, input bit write, input int offset, input int length);
    logic [31:0] data;
    logic [31:0] earlier;
    logic [31:0] intended;
    realtime asserted;
    bit error;
    bit abandoned;
    bit cut_clk;
    bit cut_pclk;
    int refusals;
    cut_clk = (kind != 1);
    cut_pclk = (kind != 0);
    earlier = 32'(pick(16376));
    intended = 32'(pick(16376));
    write_reg(INIT_ORIGIN, earlier);
    profile = (!cut_clk || pick(2) == 0) ? PEAK : QUIET;
    wait_cycles(pick(8));

    // reset lands in cycle offset of the transfer
    fork
      apb(write, write ? INIT_ORIGIN : REBASE_MIN, intended, data, error, abandoned);
      begin
        @(posedge pclk);
        repeat (offset) @(posedge pclk);
        #(5.0 + real'(pick(30)));
        asserted = $realtime;
        if (cut_clk) begin
          block_accepts();
          set_tracking(0);
          rst_n = 1'b0;
        end
        if (cut_pclk)
          presetn = 1'b0;
      end
    join
    if (!abandoned && apb_done_at < asserted) begin
      if (error)
        fail($sformatf("reset kind %0d after the transfer ended (cycle %0d): transfer failed", kind, offset));
    end else if (!cut_pclk && !error) begin
      fail($sformatf("rst_n in cycle %0d of a transfer: it completed without apb_pslverr", offset));
    end

    // minimum length, or longer where the transfer in flight outlasts it, then an access in the first cycle
    if ($realtime < asserted + RESET_NS)
      #(asserted + RESET_NS - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;
    apb(1, INIT_ORIGIN, 32'h1555, data, error, abandoned);
    if (!error)
      fail($sformatf("reset kind %0d: write in the first cycle after the reset completed without apb_pslverr", kind));
    apb(0, INIT_ORIGIN, 0, data, error, abandoned);
    if (error && !cut_clk)
      fail("presetn alone: second transfer after the reset completed with apb_pslverr");
    read_retry(INIT_ORIGIN, data, refusals);
    if (refusals > 1)
      fail($sformatf("reset kind %0d: %0d more refusals after the second transfer", kind, refusals));

    if (cut_clk) begin
      clear_sequence();
      model.initialize(0);
      if (data != 0)
        fail($sformatf("INIT_ORIGIN reads 0x%04h after rst_n, expected its reset value (write %0d, cycle %0d)", data, write, offset));
      wait_init("initialization after rst_n");
      expect_reg(BIN_SCALE, 32'hfff);
      expect_reg(AMBIENT_SHIFT, 11);
      expect_reg(REBASE_MIN, 4);
      expect_reg(OVERRUN, 0);
      expect_reg(CTRL, 0);
      expect_reg(INIT_ORIGIN, 0);
      resume_after_rst_n();
    end else begin
      if (data != earlier && !(write && data == intended))
        fail($sformatf("INIT_ORIGIN reads 0x%04h after presetn, expected 0x%04h%s", data, earlier,
                       write ? $sformatf(" or 0x%04h", intended) : ""));
      wait_cycles(60);
      expect_reg(INIT_ORIGIN, data);
    end
  endtask

  // The configuration of the run again, after rst_n and its initialization
  task automatic resume_after_rst_n();
    write_reg(BIN_SCALE, scale);
    write_reg(AMBIENT_SHIFT, ambient_shift);
    write_reg(REBASE_MIN, rebase_minimum);
    init_origin = 0;
    accept_enabled = 1;
    set_tracking(1);
    write_reg(CTRL, 1);
  endtask

  // A reset of one domain alone while the bridge is at rest. Counts of one to three transfers
  // leave a toggle handshake at either parity, with both toggles at 1 after an odd number.
  task automatic idle_reset(input bit clk_domain, input int count);
    logic [31:0] data;
    logic [31:0] value;
    int refusals;

    // transfers, then a reset at a random phase of both clocks
    wait_cycles(30);
    for (int index = 0; index < count; index++) begin
      value = 32'(pick(16376));
      write_reg(INIT_ORIGIN, value);
    end
    repeat (pick(4)) @(posedge pclk);
    #(real'(pick(4000)) / 100.0);

    if (clk_domain) begin
      block_accepts();
      set_tracking(0);
      rst_n = 1'b0;
    end else begin
      presetn = 1'b0;
    end
    #(real'(RESET_NS) + real'(pick(4000)) / 100.0);
    rst_n = 1'b1;
    presetn = 1'b1;

    read_retry(INIT_ORIGIN, data, refusals);
    if (clk_domain) begin
      if (data != 0)
        fail($sformatf("INIT_ORIGIN reads 0x%04h after rst_n alone at rest (%0d transfers), expected 0", data, count));
      clear_sequence();
      model.initialize(0);
      wait_init("initialization after rst_n at rest");
      expect_reg(BIN_SCALE, 32'hfff);
      expect_reg(CTRL, 0);
      expect_reg(BIST_STATUS, 0);
      resume_after_rst_n();
    end else begin
      if (data != value)
        fail($sformatf("INIT_ORIGIN reads 0x%04h after presetn alone at rest (%0d transfers), expected 0x%04h", data, count, value));
      expect_reg(BIN_SCALE, scale);
      expect_reg(CTRL, 1);
      expect_reg(BIST_STATUS, 0, 32'h200);
    end
  endtask

  // A write of REBASE_MIN whose setup phase starts at the first pclk edge after a release from which
  // transfers pass, or at the edge before it, where the write must fail and change nothing. Edge 1
  // is the first pclk edge after the release. Transfers pass from edge 2 after presetn alone, and
  // after a release of rst_n from edge 2 if the second clk edge after it comes before edge 1, else
  // from edge 3.
  task automatic release_case(input int kind, input real delay, input bit early);
    localparam string NAMES[3] = '{"rst_n alone", "presetn alone", "rst_n and presetn"};
    logic [31:0] data;
    logic [31:0] kept;
    logic [31:0] written;
    longint released_cycle;
    realtime edge_before;
    realtime released_at;
    realtime second_clk_edge;
    int first_edge;
    int setup_edge;
    bit cut_clk;
    bit cut_pclk;
    bit error;
    bit abandoned;
    string what;

    cut_clk = (kind != 1);
    cut_pclk = (kind != 0);
    kept = cut_clk ? 32'd4 : 32'(rebase_minimum);
    written = kept ^ 32'(1 + pick(65535));
    wait_cycles(30);
    #(clk_period / 2.0);

    // reset, released a set time after a pclk edge and at least 1 ns from any clk edge
    if (cut_clk) begin
      block_accepts();
      set_tracking(0);
      rst_n = 1'b0;
    end
    if (cut_pclk)
      presetn = 1'b0;
    #(RESET_NS);
    @(posedge pclk);
    edge_before = $realtime;
    #(delay);
    if ($realtime - clk_edge_at < 1.0 || clk_edge_at + clk_period - $realtime < 1.0)
      #2.0;
    released_at = $realtime;
    released_cycle = cycle;
    rst_n = 1'b1;
    presetn = 1'b1;

    // first passing edge, from the clk edges seen by edge 1
    @(posedge pclk);
    second_clk_edge = clk_edge_at + real'(2 - (cycle - released_cycle)) * clk_period;
    if (cut_clk && second_clk_edge > $realtime - 1.0 && second_clk_edge < $realtime + 1.0)
      fail($sformatf("%s: the second clk edge after the release lies within 1 ns of pclk edge 1", NAMES[kind]));
    first_edge = (cut_clk && second_clk_edge > $realtime) ? 3 : 2;
    setup_edge = early ? first_edge - 1 : first_edge;
    repeat (setup_edge - 1) @(posedge pclk);
    apb(1, REBASE_MIN, written, data, error, abandoned, 1);

    what = $sformatf("%s released %0.1f ns after a pclk edge, write with its setup phase at edge %0d (first passing edge %0d)",
                     NAMES[kind], released_at - edge_before, setup_edge, first_edge);
    if (abandoned || error != early)
      fail($sformatf("%s: apb_pslverr %0d, expected %0d", what, error, early));
    read_reg(REBASE_MIN, data);
    if (data != (early ? kept : written))
      fail($sformatf("%s: REBASE_MIN reads 0x%04h, expected 0x%04h", what, data, early ? kept : written));
    $display("%s: apb_pslverr %0d", what, error);

    if (cut_clk) begin
      clear_sequence();
      model.initialize(0);
      wait_init("initialization after a release case");
      resume_after_rst_n();
    end else begin
      write_reg(REBASE_MIN, rebase_minimum);
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int length[2];
    bit error;
    bit abandoned;

    // register map
    expect_reg(ID, 32'h4849_5354);
    expect_reg(CTRL, 0);
    expect_reg(BIN_SCALE, 32'hfff);
    expect_reg(INIT_ORIGIN, 0);
    expect_reg(AMBIENT_SHIFT, 11);
    expect_reg(REBASE_MIN, 4);
    expect_reg(STATUS, 0);
    expect_reg(OVERRUN, 0);
    expect_reg(FRAME_COUNT, 0);
    expect_reg(REBASE_CYCLES, 0);
    expect_reg(BIST_STATUS, 0);
    expect_reg(BIST_CYCLES, 0);
    expect_reg(REVISION, 32'h21);
    expect_reg(12'h030, 0);
    write_reg(12'h030, 32'hffff_ffff);
    expect_reg(12'h030, 0);
    write_reg(ID, 0);
    expect_reg(ID, 32'h4849_5354);
    write_reg(REVISION, 32'hffff_ffff);
    expect_reg(REVISION, 32'h21);
    write_reg(BIN_SCALE, 32'hffff_f123);
    expect_reg(BIN_SCALE, 32'h123);
    write_reg(INIT_ORIGIN, 32'hffff_ffff);
    expect_reg(INIT_ORIGIN, 32'h3fff);
    write_reg(AMBIENT_SHIFT, 32'hffff_fff5);
    expect_reg(AMBIENT_SHIFT, 5);
    write_reg(REBASE_MIN, 32'hfff1_2345);
    expect_reg(REBASE_MIN, 32'h2345);
    write_reg(CTRL, 32'hffff_fffc);
    expect_reg(CTRL, 0);
    write_reg(BIST_CTRL, 0);
    expect_reg(BIST_CTRL, 0);

    configure(4095, 60, 11, 4);
    set_peaks(24, -8);
    set_load(2);

    // transfer lengths in pclk cycles, from the setup edge to the completing edge
    for (int write = 0; write < 2; write++) begin
      apb(write, INIT_ORIGIN, 60, data, error, abandoned);
      length[write] = int'((apb_done_at - apb_setup_at) / PCLK_PERIOD);
      $display("APB %s takes %0d pclk cycles", write ? "write" : "read", length[write]);
    end

    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset <= length[write] + 1; offset++)
          reset_case(kind, write, offset, length[write]);

    // each reset alone at rest, after odd and even transfer counts
    for (int round = 0; round < 4; round++)
      for (int count = 1; count <= 3; count++) begin
        idle_reset(0, count);
        idle_reset(1, count);
      end

    // first transfer after each release, at the first passing edge and the one before
    for (int kind = 0; kind < 3; kind++)
      for (int phase = 0; phase < 2; phase++)
        for (int early = 1; early >= 0; early--)
          release_case(kind, phase == 0 ? 5.0 : 30.0, early);

    profile = PEAK;
    set_load(1);
    wait_cycles(600);
    frame_end(4000);
    check_overruns();
  endtask

  // MAIN
  initial begin
    model = new();
    errors = 0;
    close_entering(0);
    entries_zone = '{-1, -1, -1, -1};
    rebase_reads = 0;
    cycle = 0;
    latency_max = 0;
    count_writes = 0;
    accepts_total = 0;
    ts_valid = '0;
    for (int lane = 0; lane < 4; lane++) begin
      ts_zone[lane] = '0;
      ts_code[lane] = '0;
      load[lane] = 0;
      round_robin[lane] = lane * 32;
      focus_zone[lane] = 0;
      stream_other[lane] = -1;
    end
    profile = QUIET;
    walk_cycles = 8;
    focus_bin = '{-1, -1, -1, -1};
    sync_at = 0;
    sync_at_frame = 0;
    ready_sync_delay = 0;
    held_watch = 0;
    stall_from = 0;
    stall_until = 0;
    ready_percent = 100;
    m_axis_tready = 1'b1;
    sync_subframe = 1'b0;
    sync_frame = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    presetn = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    watchdog_ms = (test == "limits") ? 9 : 5;
    forget_origins();

    power_on();
    for (int m = 0; m < 8; m++)
      if (sram_probe_pkg::instances[m] != 1)
        fail($sformatf("macro %0d has %0d SRAM models below it, expected one", m, sram_probe_pkg::instances[m]));
    if (sram_probe_pkg::unknown_instances != 0)
      fail($sformatf("%0d SRAM models stand outside u_bin_collar<n> and u_state_collar<n>", sram_probe_pkg::unknown_instances));

    case (test)
      "workload": run_workload();
      "rebase":   run_rebase();
      "readout":  run_readout();
      "bist":     run_bist();
      "directed": run_directed();
      "resets":   run_resets();
      "limits":   run_limits();
      "origins":  run_origins();
      "frames":   run_frames();
      "held":     run_held();
      // The zone loads run ahead of the collisions, since the sign-off takes twelve runs at most.
      "collisions": begin
        run_origins();
        run_collisions();
      end
      default:    fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(40);
    finish_run();
  end

endmodule
