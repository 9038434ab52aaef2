// BIST collar of one bin bank: port muxes, read registers and the macro's test result.
module sram_collar_bin (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [3:0]  wr_mask,
  input  logic [31:0] wr_data,

  input  logic        bist_select,
  input  logic        bist_clear,
  input  logic        bist_read0,
  input  logic        bist_read1,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_value,
  output logic        fail,
  output logic        fail_port,
  output logic [8:0]  fail_addr
);

  // SEQUENCING REGISTERS
  logic       test_select;
  logic       test_clear;
  logic       test_port0;  // port 0 read or write
  logic       test_read0;
  logic       test_read1;
  logic [8:0] test_addr;
  logic       test_value;  // write data or expected read data

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_select <= 1'b0;
      test_clear  <= 1'b0;
      test_port0  <= 1'b0;
      test_read0  <= 1'b0;
      test_read1  <= 1'b0;
      test_addr   <= '0;
      test_value  <= 1'b0;
    end else begin
      test_select <= bist_select;
      test_clear  <= bist_clear;
      test_port0  <= bist_read0 | bist_write;
      test_read0  <= bist_read0;
      test_read1  <= bist_read1;
      test_addr   <= bist_addr;
      test_value  <= bist_value;
    end
  end

  // PORT MUXES
  logic        csb0;
  logic        web0;
  logic [3:0]  wmask0;
  logic [8:0]  addr0;
  logic [31:0] din0;
  logic [31:0] dout0;
  logic        csb1;
  logic [8:0]  addr1;
  logic [31:0] dout1;

  assign csb0   = !(test_select ? test_port0 : wr_en);
  assign wmask0 = test_select ? 4'b1111 : wr_mask;
  assign addr0  = test_select ? test_addr : wr_addr;
  assign din0   = test_select ? {32{test_value}} : wr_data;
  assign csb1   = !(test_select ? test_read1 : rd_en);
  assign addr1  = test_select ? test_addr : rd_addr;

  // Port 0 only writes in functional operation, and test_read0 is low outside BIST.
  assign web0 = test_read0;

  sram_bin u_ram (
    .clk    (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // ACCESS TRACKING
  logic       read1_taken;
  logic       check0;
  logic       check1;
  logic       check_value;
  logic [8:0] check_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_taken <= 1'b0;
      check0      <= 1'b0;
      check1      <= 1'b0;
      check_value <= 1'b0;
      check_addr  <= '0;
    end else begin
      read1_taken <= !csb1;
      check0      <= test_read0;
      check1      <= test_select & test_read1;
      check_value <= test_value;
      check_addr  <= test_addr;
    end
  end

  // READ REGISTERS
  // Both take the macro outputs with nothing in front, so a clock gate opened by the
  // access tracking loads them on the edge after a read instead of a load mux.
  logic        read1_clk;
  logic        read0_clk;
  logic [31:0] dout0_q;

  clock_gate u_read1_gate (
    .clk         (clk),
    .enable      (read1_taken),
    .test_enable (scan_en),
    .gated_clk   (read1_clk)
  );

  always_ff @(posedge read1_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= dout1;
    end
  end

  clock_gate u_read0_gate (
    .clk         (clk),
    .enable      (check0),
    .test_enable (scan_en),
    .gated_clk   (read0_clk)
  );

  always_ff @(posedge read0_clk) begin
    dout0_q <= dout0;
  end

  // COMPARE
  logic       compare0;
  logic       compare1;
  logic       compare_value;
  logic [8:0] compare_addr;
  logic       mismatch0;
  logic       mismatch1;
  logic       record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare0      <= 1'b0;
      compare1      <= 1'b0;
      compare_value <= 1'b0;
      compare_addr  <= '0;
    end else begin
      compare0      <= check0;
      compare1      <= check1;
      compare_value <= check_value;
      compare_addr  <= check_addr;
    end
  end

  assign mismatch0 = compare0 & (dout0_q != {32{compare_value}});
  assign mismatch1 = compare1 & (rd_data != {32{compare_value}});
  assign record    = (mismatch0 | mismatch1) & !fail;

  // RESULT
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (test_clear | record),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      fail_port <= 1'b0;
      fail_addr <= '0;
    end else if (test_clear) begin
      fail      <= 1'b0;
      fail_port <= 1'b0;
      fail_addr <= '0;
    end else begin
      fail      <= 1'b1;
      fail_port <= mismatch1;
      fail_addr <= compare_addr;
    end
  end

endmodule
