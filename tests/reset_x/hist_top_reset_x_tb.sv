`timescale 1ns/1ps

module hist_top_reset_x_tb;

  localparam real CLK_HALF_NS  = 6.6665;
  localparam real PCLK_HALF_NS = 20.0;
  localparam real RESET_NS     = 160.0;      // 4 pclk cycles, the shortest legal reset
  localparam int  SYNC_EDGES   = 3;          // two synchronizer stages and one for the output register
  localparam int  SHOWN_MISSES = 3;

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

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

  // CLOCKS
  // clk starts at 3 ns so that no clk edge meets the reset release at 160 ns.
  initial begin
    clk = 1'b0;
    #3.0;
    forever begin
      clk = 1'b1;
      #(CLK_HALF_NS);
      clk = 1'b0;
      #(CLK_HALF_NS);
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #(PCLK_HALF_NS);
      pclk = ~pclk;
    end
  end

  // CHECK RECORDS
  localparam int CHECKS = 15;

  string   check_name [CHECKS];
  int      check_edges [CHECKS];
  int      check_misses [CHECKS];
  realtime check_first [CHECKS];
  realtime check_last [CHECKS];
  bit      check_seen_low [CHECKS];
  bit      check_seen_high [CHECKS];

  localparam int READY_IN_RESET  = 0;       // four lanes
  localparam int TVALID_IN_RESET = 4;
  localparam int APB_IN_RESET    = 5;
  localparam int READY_KNOWN     = 6;       // four lanes
  localparam int TVALID_KNOWN    = 10;
  localparam int TLAST_KNOWN     = 11;
  localparam int SCAN_OUT_KNOWN  = 12;
  localparam int PREADY_KNOWN    = 13;
  localparam int PSLVERR_KNOWN   = 14;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      check_name[READY_IN_RESET + lane] = $sformatf("ts%0d_ready low through reset", lane);
      check_name[READY_KNOWN + lane]    = $sformatf("ts%0d_ready known", lane);
    end
    check_name[TVALID_IN_RESET] = "m_axis_tvalid low through reset";
    check_name[APB_IN_RESET]    = "apb error response in reset";
    check_name[TVALID_KNOWN]    = "m_axis_tvalid known";
    check_name[TLAST_KNOWN]     = "m_axis_tlast known";
    check_name[SCAN_OUT_KNOWN]  = "scan_out known";
    check_name[PREADY_KNOWN]    = "apb_pready known";
    check_name[PSLVERR_KNOWN]   = "apb_pslverr known";
  end

  // A sample passes when every bit is 0 or 1 and, with exact set, when it equals expected.
  task automatic sample(input int index, input logic [31:0] value, input int width,
                        input bit exact, input logic [31:0] expected);
    logic [31:0] mask;
    bit          good;
    string       text;
    mask = (width == 32) ? 32'hffff_ffff : ((32'd1 << width) - 32'd1);
    good = !$isunknown(value & mask);
    if (exact)
      good = good && ((value & mask) === (expected & mask));
    if (check_edges[index] == 0)
      check_first[index] = $realtime;
    check_last[index] = $realtime;
    check_edges[index]++;
    if (good && (value & mask) == 0)
      check_seen_low[index] = 1'b1;
    if (good && (value & mask) != 0)
      check_seen_high[index] = 1'b1;
    if (!good) begin
      check_misses[index]++;
      if (check_misses[index] <= SHOWN_MISSES) begin
        text = "";
        for (int b = width - 1; b >= 0; b--)
          text = $sformatf("%s%b", text, value[b]);
        $display("FAIL %s at %0.3f ns: %s", check_name[index], $realtime, text);
      end
    end
  endtask

  // RESETS
  bit      released;
  bit      settled_clk;
  bit      settled_pclk;

  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    rst_n   <= 1'b0;
    presetn <= 1'b0;
    #(RESET_NS);
    rst_n   <= 1'b1;
    presetn <= 1'b1;
    released = 1'b1;
  end

  initial begin
    wait (released);
    repeat (SYNC_EDGES) @(posedge clk);
    settled_clk = 1'b1;
  end

  initial begin
    wait (released);
    repeat (SYNC_EDGES) @(posedge pclk);
    settled_pclk = 1'b1;
  end

  // CLK DOMAIN SAMPLES
  // Samples are taken in the active region of each rising edge, so they show the value that the edge captures.
  always @(posedge clk) begin
    if (!settled_clk) begin
      for (int lane = 0; lane < 4; lane++)
        sample(READY_IN_RESET + lane, ts_ready[lane], 1, 1'b1, 32'd0);
      sample(TVALID_IN_RESET, m_axis_tvalid, 1, 1'b1, 32'd0);
    end else begin
      for (int lane = 0; lane < 4; lane++)
        sample(READY_KNOWN + lane, ts_ready[lane], 1, 1'b0, 32'd0);
      sample(TVALID_KNOWN, m_axis_tvalid, 1, 1'b0, 32'd0);
      sample(TLAST_KNOWN, m_axis_tlast, 1, 1'b0, 32'd0);
      if (scan_en === 1'b0)
        sample(SCAN_OUT_KNOWN, scan_out, 20, 1'b0, 32'd0);
    end
  end

  // PCLK DOMAIN SAMPLES
  always @(posedge pclk) begin
    if (settled_pclk) begin
      sample(PREADY_KNOWN, apb_pready, 1, 1'b0, 32'd0);
      sample(PSLVERR_KNOWN, apb_pslverr, 1, 1'b0, 32'd0);
    end
  end

  // APB MASTER
  // Address, data and direction are X whenever psel is low, as the protocol allows.
  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'bx;
    apb_paddr   = 'x;
    apb_pwrite  = 1'bx;
    apb_pwdata  = 'x;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 32);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1)
      $display("NOTE apb transfer to 0x%03h got no pready in 32 pclk cycles", address);
    @(negedge pclk);
    apb_idle();
  endtask

  // One transfer completes during the reset. The bridge must answer it in its first access cycle
  // with pslverr high and prdata zero.
  logic [31:0] reset_rdata;

  initial begin
    apb_psel    = 1'bx;
    apb_penable = 1'bx;
    apb_paddr   = 'x;
    apb_pwrite  = 1'bx;
    apb_pwdata  = 'x;
    #50.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = 12'h004;
    apb_pwrite  = 1'b0;
    #40.0;
    apb_penable = 1'b1;
    @(posedge pclk);
    reset_rdata = apb_prdata;
    sample(APB_IN_RESET, {apb_pready, apb_pslverr, |reset_rdata}, 3, 1'b1, 32'b110);
    #10.0;
    apb_idle();
  end

  // TIMESTAMP SOURCES
  // Zone and code are X whenever valid is low.
  logic [31:0] lfsr [4];
  bit          traffic_on;

  function automatic logic [31:0] step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      ts_valid[lane] = 1'bx;
      ts_zone[lane]  = 'x;
      ts_code[lane]  = 'x;
      lfsr[lane]     = 32'h1234_5678 + 32'h0101_0101 * lane;
    end
    sync_subframe = 1'bx;
    sync_frame    = 1'bx;
    m_axis_tready = 1'bx;
    scan_in       = 'x;
    #(RESET_NS - 10.0);
    ts_valid      = '0;
    sync_subframe = 1'b0;
    sync_frame    = 1'b0;
    m_axis_tready = 1'b0;
  end

  always @(negedge clk) begin
    if (traffic_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (ts_valid[lane] !== 1'b1 || ts_ready[lane] === 1'b1) begin
          lfsr[lane] = step(lfsr[lane]);
          ts_valid[lane] = lfsr[lane][3:0] < 4'd10;
          ts_zone[lane]  = ts_valid[lane] ? lfsr[lane][10:4] : 7'bx;
          ts_code[lane]  = ts_valid[lane] ? lfsr[lane][24:11] : 14'bx;
        end
      end
    end
  end

  // OUTPUT SINK
  bit          stream_on;
  logic [31:0] sink_lfsr;
  int          words;
  int          frames;

  initial sink_lfsr = 32'h0bad_cafe;

  always @(negedge clk) begin
    if (stream_on) begin
      sink_lfsr = step(sink_lfsr);
      m_axis_tready = sink_lfsr[1:0] != 2'b00;
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      words++;
      if (m_axis_tlast === 1'b1)
        frames++;
    end
  end

  // SEQUENCE
  int          cycles;
  logic [31:0] read_data;
  logic        read_error;

  task automatic sync_pulse(input bit frame_end);
    @(negedge clk);
    sync_subframe = 1'b1;
    sync_frame    = frame_end;
    @(negedge clk);
    sync_subframe = 1'b0;
    sync_frame    = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("readout_cycles=%d", cycles))
      cycles = 4000;

    wait (settled_pclk);
    repeat (2) @(posedge pclk);
    apb_transfer(1'b0, 12'h000, 32'd0, read_data, read_error);
    $display("NOTE ID reads 0x%08h, pslverr %b", read_data, read_error);
    apb_transfer(1'b1, 12'h004, 32'd1, read_data, read_error);
    apb_transfer(1'b1, 12'h0fc, 32'hffff_ffff, read_data, read_error);

    traffic_on = 1'b1;
    repeat (900) @(posedge clk);
    sync_pulse(1'b0);
    repeat (1400) @(posedge clk);
    apb_transfer(1'b0, 12'h024, 32'd0, read_data, read_error);
    $display("NOTE REBASE_CYCLES reads %0d", read_data);

    sync_pulse(1'b1);
    stream_on = 1'b1;
    apb_transfer(1'b1, 12'h040, 32'd1, read_data, read_error);
    $display("NOTE BIST start during readout gives pslverr %b", read_error);
    while (cycles > 0 && frames == 0) begin
      @(posedge clk);
      cycles--;
    end
    repeat (16) @(posedge clk);
    report_and_finish();
  end

  // WATCHDOG
  bit watchdog_fired;

  initial begin
    #2_000_000.0;
    $display("FAIL watchdog at %0.3f ns", $realtime);
    watchdog_fired = 1'b1;
    report_and_finish();
  end

  // SUMMARY
  task automatic report_and_finish();
    int    passed;
    int    failed;
    string seen;
    passed = 0;
    failed = 0;
    $display("NOTE %0d words and %0d frames left the stream", words, frames);
    for (int index = 0; index < CHECKS; index++) begin
      if (check_edges[index] == 0) begin
        $display("FAIL %s was never sampled", check_name[index]);
        failed++;
      end else if (check_misses[index] > 0) begin
        $display("FAIL %s at %0d of %0d edges from %0.3f to %0.3f ns", check_name[index],
                 check_misses[index], check_edges[index], check_first[index], check_last[index]);
        failed++;
      end else begin
        seen = check_seen_high[index] ? "0 and nonzero" : "0";
        if (!check_seen_low[index])
          seen = "nonzero";
        $display("PASS %s at %0d edges from %0.3f to %0.3f ns, values seen %s", check_name[index],
                 check_edges[index], check_first[index], check_last[index], seen);
        passed++;
      end
    end
    if (watchdog_fired)
      failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
