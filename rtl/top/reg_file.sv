// APB register file in the clk domain.
module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [9:0]       reg_addr,   // word address
  input  logic [15:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  output logic             cfg_enable,
  output logic [11:0]      cfg_scale,
  output logic [13:0]      cfg_init_origin,
  output logic [3:0]       cfg_ambient_shift,
  output logic [15:0]      cfg_rebase_min,

  output logic             cmd_init,
  output logic             cmd_bist_start,
  output logic             cmd_overrun_clear,
  output logic             cmd_load,
  output logic [3:0]       cmd_load_lanes,
  output logic [6:0]       cmd_load_zone,

  input  logic             seq_idle,
  input  logic             seq_init_busy,
  input  logic             seq_rebase_busy,
  input  logic             seq_readout_busy,
  input  logic             seq_frame_held,
  input  logic [15:0]      seq_overrun_subframe,
  input  logic [15:0]      seq_overrun_frame,
  input  logic [15:0]      seq_frame_count,
  input  logic [15:0]      seq_rebase_cycles,
  input  logic             ro_paused,

  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [15:0]      bist_cycles,
  input  logic [7:0]       bist_fail,
  input  logic [7:0]       bist_fail_port,
  input  logic [7:0][8:0]  bist_fail_addr
);

  // ADDRESS MAP
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_BIN_SCALE     = 10'h002;
  localparam logic [9:0] ADDR_INIT_ORIGIN   = 10'h003;
  localparam logic [9:0] ADDR_AMBIENT_SHIFT = 10'h004;
  localparam logic [9:0] ADDR_REBASE_MIN    = 10'h005;
  localparam logic [9:0] ADDR_STATUS        = 10'h006;
  localparam logic [9:0] ADDR_OVERRUN       = 10'h007;
  localparam logic [9:0] ADDR_FRAME_COUNT   = 10'h008;
  localparam logic [9:0] ADDR_REBASE_CYCLES = 10'h009;
  localparam logic [9:0] ADDR_ORIGIN_LOAD   = 10'h00A;
  localparam logic [9:0] ADDR_REVISION      = 10'h00B;
  localparam logic [9:0] ADDR_BIST_CTRL     = 10'h010;
  localparam logic [9:0] ADDR_BIST_STATUS   = 10'h011;
  localparam logic [9:0] ADDR_BIST_CYCLES   = 10'h012;
  localparam logic [9:0] ADDR_BIST_FAIL     = 10'h020;  // eight words

  localparam logic [31:0] BLOCK_ID = 32'h4849_5354;
  localparam logic [7:0]  REVISION = 8'h21;  // major 7:4, minor 3:0

  // WRITE DECODE
  logic write;
  logic write_ctrl;
  logic init_request;
  logic bist_request;
  logic load_request;
  logic refused;

  assign write        = reg_valid && reg_write;
  assign write_ctrl   = write && (reg_addr == ADDR_CTRL);
  assign init_request = write_ctrl && reg_wdata[1];
  assign bist_request = write && (reg_addr == ADDR_BIST_CTRL) && reg_wdata[0];
  assign load_request = write && (reg_addr == ADDR_ORIGIN_LOAD) && (reg_wdata[11:8] != '0);

  // The commands need an idle sequencer, and a refused write changes nothing.
  assign refused   = (init_request || bist_request || load_request) && !seq_idle;
  assign reg_error = refused;

  assign cmd_init          = init_request && seq_idle;
  assign cmd_bist_start    = bist_request && seq_idle;
  assign cmd_load          = load_request && seq_idle;
  assign cmd_load_lanes    = reg_wdata[11:8];
  assign cmd_load_zone     = reg_wdata[6:0];
  assign cmd_overrun_clear = write && (reg_addr == ADDR_OVERRUN);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (write_ctrl && !refused) begin
      cfg_enable <= reg_wdata[0];
    end
  end

  // CONFIGURATION
  logic scale_clk;
  logic init_origin_clk;
  logic ambient_shift_clk;
  logic rebase_min_clk;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (write && (reg_addr == ADDR_BIN_SCALE)),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_scale <= 12'hFFF;
    end else begin
      cfg_scale <= reg_wdata[11:0];
    end
  end

  clock_gate u_init_origin_gate (
    .clk         (clk),
    .enable      (write && (reg_addr == ADDR_INIT_ORIGIN)),
    .test_enable (scan_en),
    .gated_clk   (init_origin_clk)
  );

  always_ff @(posedge init_origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_init_origin <= '0;
    end else begin
      cfg_init_origin <= reg_wdata[13:0];
    end
  end

  clock_gate u_ambient_shift_gate (
    .clk         (clk),
    .enable      (write && (reg_addr == ADDR_AMBIENT_SHIFT)),
    .test_enable (scan_en),
    .gated_clk   (ambient_shift_clk)
  );

  always_ff @(posedge ambient_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ambient_shift <= 4'd11;
    end else begin
      cfg_ambient_shift <= reg_wdata[3:0];
    end
  end

  clock_gate u_rebase_min_gate (
    .clk         (clk),
    .enable      (write && (reg_addr == ADDR_REBASE_MIN)),
    .test_enable (scan_en),
    .gated_clk   (rebase_min_clk)
  );

  always_ff @(posedge rebase_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rebase_min <= 16'd4;
    end else begin
      cfg_rebase_min <= reg_wdata[15:0];
    end
  end

  // REVISION
  // Each bit comes from its own tie cell, so a metal-only change can set a new revision.
  logic [7:0] revision;

  tie_bit #(.VALUE(REVISION[0])) u_revision_bit0 (.value(revision[0]));
  tie_bit #(.VALUE(REVISION[1])) u_revision_bit1 (.value(revision[1]));
  tie_bit #(.VALUE(REVISION[2])) u_revision_bit2 (.value(revision[2]));
  tie_bit #(.VALUE(REVISION[3])) u_revision_bit3 (.value(revision[3]));
  tie_bit #(.VALUE(REVISION[4])) u_revision_bit4 (.value(revision[4]));
  tie_bit #(.VALUE(REVISION[5])) u_revision_bit5 (.value(revision[5]));
  tie_bit #(.VALUE(REVISION[6])) u_revision_bit6 (.value(revision[6]));
  tie_bit #(.VALUE(REVISION[7])) u_revision_bit7 (.value(revision[7]));

  // READ MUX
  logic [2:0] fail_index;

  assign fail_index = reg_addr[2:0];

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID:            reg_rdata = BLOCK_ID;
      ADDR_CTRL:          reg_rdata[0] = cfg_enable;
      ADDR_BIN_SCALE:     reg_rdata[11:0] = cfg_scale;
      ADDR_INIT_ORIGIN:   reg_rdata[13:0] = cfg_init_origin;
      ADDR_AMBIENT_SHIFT: reg_rdata[3:0] = cfg_ambient_shift;
      ADDR_REBASE_MIN:    reg_rdata[15:0] = cfg_rebase_min;
      ADDR_STATUS:        reg_rdata[5:0] = {ro_paused, bist_busy, seq_frame_held, seq_readout_busy, seq_rebase_busy, seq_init_busy};
      ADDR_OVERRUN:       reg_rdata = {seq_overrun_frame, seq_overrun_subframe};
      ADDR_FRAME_COUNT:   reg_rdata[15:0] = seq_frame_count;
      ADDR_REBASE_CYCLES: reg_rdata[15:0] = seq_rebase_cycles;
      ADDR_REVISION:      reg_rdata[7:0] = revision;
      ADDR_BIST_STATUS:   reg_rdata[9:0] = {bist_busy, bist_done, bist_fail};
      ADDR_BIST_CYCLES:   reg_rdata[15:0] = bist_cycles;
      default: begin
        if (reg_addr[9:3] == ADDR_BIST_FAIL[9:3]) begin
          reg_rdata[31] = bist_fail[fail_index];
          reg_rdata[16] = bist_fail_port[fail_index];
          reg_rdata[8:0] = bist_fail_addr[fail_index];
        end
      end
    endcase
  end

endmodule
