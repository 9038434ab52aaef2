// Absolute bin from the TDC code, window test and bin bank read address.
module lane_bin_address
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] cfg_scale,
  input  logic [13:0] head_code,
  input  lane_op_t    op_i2,
  input  lane_op_t    op_a,
  input  logic [13:0] origin,         // forwarded origin at A

  output logic        in_window,
  output logic        bin_rd_en,
  output logic [8:0]  bin_rd_addr,
  output logic        a_half          // half of the word that holds the bin
);

  logic [19:0] product_low;
  logic [18:0] product_high;
  logic [19:0] product_low_q;
  logic [18:0] product_high_q;
  logic [13:0] bin_i2;
  logic [13:0] bin_a;
  logic [8:0]  addr_a;

  // fraction bits of the product and low bits of the offset are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] product;
  logic [14:0] offset;
  /* verilator lint_on UNUSEDSIGNAL */

  // I1: PARTIAL PRODUCTS
  // The scale register holds the factor minus one, so the code is added once.
  assign product_low  = {13'b0, head_code[6:0]} * {8'b0, cfg_scale} + {6'b0, head_code};
  assign product_high = {12'b0, head_code[13:7]} * {7'b0, cfg_scale};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low_q  <= '0;
      product_high_q <= '0;
    end else begin
      product_low_q  <= product_low;
      product_high_q <= product_high;
    end
  end

  // I2: ABSOLUTE BIN
  assign product = {1'b0, product_high_q, 7'b0} + 27'(product_low_q);
  assign bin_i2  = product[25:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_a  <= '0;
      addr_a <= '0;
    end else begin
      bin_a  <= bin_i2;
      addr_a <= op_i2.timestamp ? {op_i2.zone, bin_i2[2:1]} : {op_i2.zone, op_i2.word};
    end
  end

  // A: WINDOW TEST
  // The ring slot is the bin modulo 8, so the read address never waits for
  // the origin. Only the enable depends on the window test.
  assign offset    = {1'b0, bin_a} - {1'b0, origin};
  assign in_window = ~offset[14] & (offset[13:3] == '0);

  assign bin_rd_en   = op_a.valid & (op_a.timestamp ? in_window : op_a.bin_read);
  assign bin_rd_addr = addr_a;
  assign a_half      = bin_a[0];

endmodule
