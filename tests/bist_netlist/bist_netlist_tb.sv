`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CLK_HALF_NS  = 6.6665;
  localparam real PCLK_HALF_NS = 20.0;
  localparam real RESET_NS     = 160.0;      // 4 pclk cycles, the shortest legal reset
  localparam int  BIST_LIMIT   = 12000;      // cycles from the start to DONE
  localparam int  WATCHDOG     = 20000;      // clk cycles for any one wait

  localparam logic [11:0] STATUS      = 12'h018;
  localparam logic [11:0] BIST_CTRL   = 12'h040;
  localparam logic [11:0] BIST_STATUS = 12'h044;
  localparam logic [11:0] BIST_CYCLES = 12'h048;
  localparam logic [11:0] BIST_FAIL   = 12'h080;

  localparam int INIT_BUSY = 0;
  localparam int BIST_DONE = 8;
  localparam int BIST_BUSY = 9;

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

  logic [3:0]  ts_ready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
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
    .ts0_valid     (1'b0),
    .ts0_zone      (7'd0),
    .ts0_code      (14'd0),
    .ts0_ready     (ts_ready[0]),
    .ts1_valid     (1'b0),
    .ts1_zone      (7'd0),
    .ts1_code      (14'd0),
    .ts1_ready     (ts_ready[1]),
    .ts2_valid     (1'b0),
    .ts2_zone      (7'd0),
    .ts2_code      (14'd0),
    .ts2_ready     (ts_ready[2]),
    .ts3_valid     (1'b0),
    .ts3_zone      (7'd0),
    .ts3_code      (14'd0),
    .ts3_ready     (ts_ready[3]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .sync_subframe (1'b0),
    .sync_frame    (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS AND RESET
  // clk starts at 3 ns so that no clk edge meets the reset release at 160 ns.
  int clk_cycle;

  initial begin
    clk = 1'b0;
    clk_cycle = 0;
    #3.0;
    forever begin
      clk = 1'b1;
      clk_cycle++;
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

  // CHECKS
  int passed;
  int failed;

  task automatic check(input bit good, input string text);
    if (good) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // APB MASTER
  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 32);
    read_data = apb_prdata;
    error = (apb_pready !== 1'b1) || (apb_pslverr !== 1'b0);
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if (error)
      check(1'b0, $sformatf("read of 0x%03h completes without error", address));
  endtask

  // Polls a bit until it reads the given value, at most WATCHDOG clk cycles.
  task automatic wait_bit(input logic [11:0] address, input int position, input bit value, input string text);
    logic [31:0] data;
    int          start;
    start = clk_cycle;
    do begin
      read_reg(address, data);
    end while (data[position] !== value && clk_cycle - start < WATCHDOG);
    if (data[position] !== value) begin
      check(1'b0, $sformatf("%s within %0d cycles", text, WATCHDOG));
      finish_run();
    end
  endtask

  // EXPECTED RESULTS FROM THE FAULT TABLE
  bit expect_fail [8];
  int expect_word [8];
  int expect_port [8];
  int table_rows;

  task automatic read_fault_table(input string set_name, input string table_path);
    string line;
    string row_set;
    int    file;
    int    row_macro;
    int    row_word;
    int    row_bit;
    int    row_value;
    int    row_port;
    for (int m = 0; m < 8; m++)
      expect_fail[m] = 1'b0;
    table_rows = 0;
    if (set_name == "none")
      return;
    file = $fopen(table_path, "r");
    if (file == 0) begin
      check(1'b0, {"fault table ", table_path, " can be read"});
      finish_run();
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %d %d %d %d %d", row_set, row_macro, row_word, row_bit, row_value, row_port) != 6)
        continue;
      if (row_set != set_name)
        continue;
      table_rows++;
      if (row_macro < 0 || row_macro > 7 || expect_fail[row_macro]) begin
        check(1'b0, $sformatf("fault set %s holds one fault per macro (macro %0d)", set_name, row_macro));
        continue;
      end
      expect_fail[row_macro] = 1'b1;
      expect_word[row_macro] = row_word;
      expect_port[row_macro] = row_port;
    end
    $fclose(file);
    check(table_rows == 8, $sformatf("fault set %s has 8 faults (%0d)", set_name, table_rows));
  endtask

  // RUN
  // +bist_faults names the set that the SRAM models inject, +expect_faults the set that the results are
  // checked against (the same by default).
  string set_name;
  string expect_name;
  string table_path;

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    int          cycles;
    int          started;
    int          fail_mask;
    int          polls;
    int          done_polls;
    logic        first_done;

    passed = 0;
    failed = 0;
    apb_idle();
    if (!$value$plusargs("bist_faults=%s", set_name))
      set_name = "none";
    if (!$value$plusargs("expect_faults=%s", expect_name))
      expect_name = set_name;
    if (!$value$plusargs("fault_table=%s", table_path)) begin
      check(1'b0, "+fault_table given");
      finish_run();
    end
    read_fault_table(expect_name, table_path);

    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Both sides of the APB bridge answer with an error until their reset synchronizers release.
    repeat (20) @(posedge pclk);
    wait_bit(STATUS, INIT_BUSY, 1'b0, "power-on initialization ends");
    $display("NOTE initialization done at clk cycle %0d", clk_cycle);

    apb_transfer(1'b1, BIST_CTRL, 32'd1, data, error);
    started = clk_cycle;
    check(!error, "BIST_CTRL.START accepted");
    if (error)
      finish_run();
    wait_bit(BIST_STATUS, BIST_BUSY, 1'b0, "BIST_STATUS.BUSY falls");
    $display("NOTE BUSY read low %0d clk cycles after the start", clk_cycle - started);

    // The sequencer stays in BIST until the lanes have initialized their memories again.
    wait_bit(STATUS, INIT_BUSY, 1'b0, "initialization after BIST ends");

    // RESULTS
    read_reg(BIST_CYCLES, data);
    cycles = data[15:0];
    $display("FIGURE bist_cycles %0d", cycles);
    check(cycles > 10240 && cycles <= BIST_LIMIT, $sformatf("BIST_CYCLES %0d within %0d", cycles, BIST_LIMIT));

    read_reg(BIST_STATUS, status);
    fail_mask = 0;
    for (int m = 0; m < 8; m++)
      if (expect_fail[m])
        fail_mask |= 1 << m;
    check(status === {22'd0, 1'b0, 1'b1, 8'(fail_mask)},
          $sformatf("BIST_STATUS %08h, expected DONE with FAIL %02h", status, fail_mask));

    for (int m = 0; m < 8; m++) begin
      logic [31:0] expected;
      string       result;
      read_reg(BIST_FAIL + 12'(4 * m), data);
      expected = expect_fail[m] ? {1'b1, 14'd0, 1'(expect_port[m]), 7'd0, 9'(expect_word[m])} : 32'd0;
      if (data[31])
        result = $sformatf("fails on port %0d at word %0d", data[16], data[8:0]);
      else
        result = "passes";
      if (expect_fail[m])
        check(data === expected, $sformatf("macro %0d %s, expected port %0d word %0d (BIST_FAIL_ADDR %08h)", m,
                                           result, expect_port[m], expect_word[m], data));
      else
        check(data === expected, $sformatf("macro %0d %s, expected to pass (BIST_FAIL_ADDR %08h)", m, result,
                                           data));
    end

    // SECOND RUN
    // DONE belongs to the last run started, so it must read 0 from the first read after this start until
    // BUSY falls, and then 1 with the same results.
    apb_transfer(1'b1, BIST_CTRL, 32'd1, data, error);
    started = clk_cycle;
    check(!error, "second BIST_CTRL.START accepted");
    if (error)
      finish_run();
    polls = 0;
    done_polls = 0;
    first_done = 1'bx;
    do begin
      read_reg(BIST_STATUS, status);
      if (polls == 0)
        first_done = status[BIST_DONE];
      if (status[BIST_BUSY] !== 1'b0) begin
        polls++;
        if (status[BIST_DONE] !== 1'b0)
          done_polls++;
      end
    end while (status[BIST_BUSY] !== 1'b0 && clk_cycle - started < WATCHDOG);
    check(polls > 0 && first_done === 1'b0,
          $sformatf("BIST_STATUS.DONE reads %b in the first read after the second start", first_done));
    check(done_polls == 0,
          $sformatf("BIST_STATUS.DONE reads 0 while the second run is busy (%0d of %0d reads give 1)", done_polls,
                    polls));
    check(status === {22'd0, 1'b0, 1'b1, 8'(fail_mask)},
          $sformatf("BIST_STATUS %08h when the second run ends, expected DONE with FAIL %02h", status, fail_mask));
    wait_bit(STATUS, INIT_BUSY, 1'b0, "initialization after the second run ends");
    read_reg(BIST_CYCLES, data);
    check(data[15:0] == cycles, $sformatf("second run's BIST_CYCLES %0d equals the first's", data[15:0]));
    for (int m = 0; m < 8; m++) begin
      logic [31:0] expected;
      read_reg(BIST_FAIL + 12'(4 * m), data);
      expected = expect_fail[m] ? {1'b1, 14'd0, 1'(expect_port[m]), 7'd0, 9'(expect_word[m])} : 32'd0;
      check(data === expected, $sformatf("macro %0d after the second run: BIST_FAIL_ADDR %08h, expected %08h", m, data,
                                         expected));
    end
    finish_run();
  end

endmodule
