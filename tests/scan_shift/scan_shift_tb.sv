`timescale 1ns/1ps

module scan_shift_tb;

`ifdef HIST_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real HALF_NS   = 25.0;         // 20 MHz shift clock
  localparam int  MAX_CHAIN = 4096;

  // DUT PORTS
  logic              clk;
  logic              rst_n;
  logic              presetn;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef HIST_TOP
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  // Every functional input is held low, as a tester holds it during shift.
  hist_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (clk),
    .presetn       (presetn),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .ts0_valid     (1'b0),
    .ts0_zone      (7'd0),
    .ts0_code      (14'd0),
    .ts0_ready     (),
    .ts1_valid     (1'b0),
    .ts1_zone      (7'd0),
    .ts1_code      (14'd0),
    .ts1_ready     (),
    .ts2_valid     (1'b0),
    .ts2_zone      (7'd0),
    .ts2_code      (14'd0),
    .ts2_ready     (),
    .ts3_valid     (1'b0),
    .ts3_zone      (7'd0),
    .ts3_code      (14'd0),
    .ts3_ready     (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .sync_subframe (1'b0),
    .sync_frame    (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  hist_lane dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ts_valid          (1'b0),
    .ts_zone           (7'd0),
    .ts_code           (14'd0),
    .ts_ready          (),
    .cfg_enable        (1'b0),
    .cfg_scale         (12'd0),
    .cfg_init_origin   (14'd0),
    .cfg_ambient_shift (4'd0),
    .cfg_rebase_min    (16'd0),
    .ctl_init          (1'b0),
    .ctl_rebase        (1'b0),
    .ctl_readout       (1'b0),
    .ctl_hold          (1'b0),
    .sts_init_busy     (),
    .sts_rebase_busy   (),
    .sts_readout_busy  (),
    .sts_ro_paused     (),
    .bin_rd_en         (),
    .bin_rd_addr       (),
    .bin_rd_data       (32'd0),
    .bin_wr_en         (),
    .bin_wr_addr       (),
    .bin_wr_mask       (),
    .bin_wr_data       (),
    .st_rd_en          (),
    .st_rd_addr        (),
    .st_rd_data        (32'd0),
    .st_wr_en          (),
    .st_wr_addr        (),
    .st_wr_data        (),
    .ro_valid          (),
    .ro_data           (),
    .ro_last           (),
    .ro_ready          (1'b0)
  );
`endif

  // CHAIN LIST
  int length [CHAINS];
  int longest;

  initial begin
    string path;
    int file;
    int index;
    int flops;
    int listed;
    for (int c = 0; c < CHAINS; c++) length[c] = -1;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    listed = 0;
    while ($fscanf(file, "%d %d\n", index, flops) == 2) begin
      if (index < 0 || index >= CHAINS || flops < 1 || flops > MAX_CHAIN) begin
        $display("FAIL chain list entry %0d %0d out of range", index, flops);
        $finish;
      end
      length[index] = flops;
      listed++;
    end
    $fclose(file);
    if (listed != CHAINS) begin
      $display("FAIL %s lists %0d chains, the netlist has %0d", path, listed, CHAINS);
      $finish;
    end
  end

  // PATTERN
  // A walking one, then as many zeros as the chain holds, then 0011 repeated. After edge k the chain
  // must show bit k - length, so the one comes out on exactly the listed edge and every later bit follows.
  function automatic logic pattern(int chain, int step);
    if (step == 0) return 1'b1;
    if (step <= length[chain]) return 1'b0;
    if (step <= 2 * length[chain] + 4) return step[1];
    return 1'b0;
  endfunction

  initial begin
    clk = 1'b0;
    forever #(HALF_NS) clk = ~clk;
  end

`ifdef HIST_TOP
  // RESET PINS TO THE APB OUTPUTS
  // In the test modes both reset pins reach the APB outputs through gates alone, and the test constraints
  // give those paths two cycles. The tester therefore changes a reset pin at a falling edge and strobes
  // the outputs at a rising edge of pclk, never the first one after the change. +early_strobe breaks that
  // rule, and reset_strobe_check must report every such strobe.
  logic strobe;
  bit   early_strobe;
  int   wrong;

  reset_strobe_check check (
    .pclk      (clk),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .strobe    (strobe)
  );

  task automatic strobe_apb(string step, logic pready, logic pslverr, logic [31:0] prdata);
    strobe = 1'b1;
    @(posedge clk);
    if (apb_pready !== pready || apb_pslverr !== pslverr || apb_prdata !== prdata) begin
      wrong++;
      $display("NOTE %s: pready %b pslverr %b prdata %h, expected %b %b %h", step, apb_pready, apb_pslverr,
               apb_prdata, pready, pslverr, prdata);
    end
    @(negedge clk);
    strobe = 1'b0;
  endtask

  task automatic drive_reset(string pin, logic value);
    if (pin == "rst_n")
      rst_n = value;
    else
      presetn = value;
    if (!early_strobe)
      @(negedge clk);
  endtask

  // Ones shifted through the pclk chain set every APB output register, so the reset visibly clears them.
  // The release is taken in capture mode, where those registers load 0 with no transfer on the bus.
  task automatic pulse_reset(string pin);
    scan_en     = 1'b1;
    scan_in[19] = 1'b1;
    repeat (length[19] + 1) @(negedge clk);
    strobe_apb({pin, " high, pclk chain loaded with ones"}, 1'b1, 1'b1, 32'hffff_ffff);

    drive_reset(pin, 1'b0);
    strobe_apb({pin, " low"}, 1'b1, 1'b1, 32'd0);

    scan_en = 1'b0;
    @(negedge clk);
    drive_reset(pin, 1'b1);
    strobe_apb({pin, " released"}, 1'b0, 1'b0, 32'd0);
  endtask

  initial begin
    strobe = 1'b0;
    wrong  = 0;
    early_strobe = $test$plusargs("early_strobe");
  end
`endif

  // SHIFT AND COMPARE
  int checked [CHAINS];
  int misses [CHAINS];
  int first_one [CHAINS];
  int passed;
  int failed;

  initial begin
    int edges;
    logic expected;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    #1;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c]   = 0;
      misses[c]    = 0;
      first_one[c] = -1;
      if (length[c] > longest) longest = length[c];
    end
    edges = 3 * longest + 5;

    // Inputs change on the falling edge, and outputs are read there too.
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern(c, 0);
    for (int k = 1; k <= edges; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (first_one[c] < 0 && scan_out[c] === 1'b1) first_one[c] = k;
        if (k >= length[c] && k - length[c] <= 2 * length[c] + 4) begin
          expected = pattern(c, k - length[c]);
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (misses[c] < 3) begin
              $display("NOTE chain %0d: edge %0d gave %b, expected %b", c, k, scan_out[c], expected);
            end
            misses[c]++;
          end
        end
        scan_in[c] = pattern(c, k);
      end
    end

`ifdef HIST_TOP
    pulse_reset("presetn");
    pulse_reset("rst_n");
`endif

    // VERDICT
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (misses[c] == 0 && checked[c] == 2 * length[c] + 5) begin
        $display("PASS chain %0d: %0d flops, walking one out after %0d edges, %0d bits checked",
                 c, length[c], first_one[c], checked[c]);
        passed++;
      end else begin
        $display("FAIL chain %0d: %0d flops listed, walking one out after %0d edges, %0d of %0d bits wrong",
                 c, length[c], first_one[c], misses[c], checked[c]);
        failed++;
      end
    end
`ifdef HIST_TOP
    $display("%s reset pins to APB outputs: %0d strobes, %0d first after a reset pin change, %0d early, %0d wrong",
             (check.early == 0 && wrong == 0 && check.first_strobes == 4) ? "PASS" : "FAIL",
             check.strobes, check.first_strobes, check.early, wrong);
`endif
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
