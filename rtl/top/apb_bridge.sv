// APB3 slave in the pclk domain, carrying each transfer to the clk domain by a toggle handshake.
module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        clk_rst_n,  // clk domain reset, already synchronized
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [11:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // SIDE RESETS
  // Each side is held in reset by either domain, so both toggles, the clk-side copy and the
  // holding registers restart equal. The clk side always leaves reset first.
  logic side_rst_in_n;
  logic pclk_side_rst_n;
  logic clk_side_rst_n;

  assign side_rst_in_n = presetn & clk_rst_n;

  reset_sync u_pclk_side_reset (
    .clk       (pclk),
    .rst_in_n  (side_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (pclk_side_rst_n)
  );

  reset_sync u_clk_side_reset (
    .clk       (clk),
    .rst_in_n  (side_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (clk_side_rst_n)
  );

  // PCLK SIDE
  logic        request;       // toggles once per transfer
  logic        pending;
  logic        acknowledge_sync;
  logic        response;
  logic        setup;
  logic        orphan;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] response_data;
  logic        response_error;

  assign setup    = apb_psel && !apb_penable && !pending && !pready_q;
  assign response = pending && (acknowledge_sync == request);

  // An access phase without a setup that this side saw began before the reset ended.
  assign orphan = apb_psel && apb_penable && !pending && !pready_q;

  always_ff @(posedge pclk or negedge pclk_side_rst_n) begin
    if (!pclk_side_rst_n) begin
      request   <= 1'b0;
      pending   <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;

      if (setup) begin
        request <= !request;
        pending <= 1'b1;
      end

      if (response) begin
        pending   <= 1'b0;
        pready_q  <= 1'b1;
        pslverr_q <= response_error;
        prdata_q  <= reg_write ? 32'd0 : response_data;
      end

      if (orphan) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
      end
    end
  end

  // HOLDING REGISTERS
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (setup),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge pclk_side_rst_n) begin
    if (!pclk_side_rst_n) begin
      reg_write <= 1'b0;
      reg_addr  <= '0;
      reg_wdata <= '0;
    end else begin
      reg_write <= apb_pwrite;
      reg_addr  <= apb_paddr;
      reg_wdata <= apb_pwdata;
    end
  end

  // While this side is in reset, every access completes at once with an error.
  assign apb_pready  = pready_q || !pclk_side_rst_n;
  assign apb_pslverr = pslverr_q || !pclk_side_rst_n;
  assign apb_prdata  = prdata_q;

  // CLK SIDE
  logic request_sync;
  logic acknowledge;      // the clk-side copy of the request toggle

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (clk_side_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The holding registers have been stable for two clk cycles when reg_valid rises.
  assign reg_valid = request_sync ^ acknowledge;

  always_ff @(posedge clk or negedge clk_side_rst_n) begin
    if (!clk_side_rst_n) begin
      acknowledge    <= 1'b0;
      response_error <= 1'b0;
    end else if (reg_valid) begin
      acknowledge    <= request_sync;
      response_error <= reg_error;
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge clk_side_rst_n) begin
    if (!clk_side_rst_n) begin
      response_data <= '0;
    end else begin
      response_data <= reg_rdata;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (pclk_side_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

endmodule
