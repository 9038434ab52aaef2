// Readout walk: one zone every 20 cycles, read and cleared through the pipeline.
module lane_readout_ctrl
  import lane_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,

  input  logic     start,
  input  logic     abort,
  input  logic     taken,
  input  logic     rec_room,

  input  lane_op_t issue_op,
  input  lane_op_t op_i2,
  input  lane_op_t op_a,
  input  lane_op_t op_r,
  input  lane_op_t op_w,

  output lane_op_t readout_op,
  output logic     reads_done,
  output logic     done,
  output logic     rec_valid,
  output logic     sts_ro_paused
);

  localparam int unsigned ZONE_PERIOD = 20;

  logic       active;
  logic [6:0] zone;
  logic [1:0] word;
  logic       reads_end;
  logic [4:0] gap;
  logic       zone_due;
  logic       waiting;
  logic       waiting_q;
  logic       in_flight;

  function automatic logic is_readout(lane_op_t op);
    return op.valid & op.bin_read & op.bin_zero;
  endfunction

  // OFFERED OPERATION
  // The first read of a zone waits for the spacing and for room in the
  // readout unit. The other three follow it without a check.
  assign zone_due = active & ~reads_end & (word == 2'd0) & (gap == '0);
  assign waiting  = zone_due & ~rec_room;

  always_comb begin
    readout_op           = '0;
    readout_op.valid     = active & ~reads_end & ((word != 2'd0) | (zone_due & rec_room));
    readout_op.zone      = zone;
    readout_op.word      = word;
    readout_op.bin_read  = 1'b1;
    readout_op.bin_zero  = 1'b1;
    readout_op.grab_bins = 1'b1;
    readout_op.last      = (word == 2'd3);
    if (word == 2'd0) begin
      readout_op.state_read  = 1'b1;
      readout_op.state_addr  = {zone, 1'b0};
      readout_op.state_write = STATE_DRAIN;
      readout_op.grab_state0 = 1'b1;
    end else if (word == 2'd1) begin
      readout_op.state_read  = 1'b1;
      readout_op.state_addr  = {zone, 1'b1};
      readout_op.grab_state1 = 1'b1;
    end
  end

  // WALK
  assign reads_done = taken & (word == 2'd3) & (zone == 7'd127);

  assign in_flight = is_readout(issue_op) | is_readout(op_i2) | is_readout(op_a)
                   | is_readout(op_r) | is_readout(op_w);
  assign done      = active & reads_end & ~in_flight & ~rec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      zone      <= '0;
      word      <= '0;
      reads_end <= 1'b0;
    end else if (abort | start | done) begin
      active    <= start & ~abort;
      zone      <= '0;
      word      <= '0;
      reads_end <= 1'b0;
    end else if (taken) begin
      word <= word + 2'd1;
      if (word == 2'd3) begin
        zone      <= zone + 7'd1;
        reads_end <= (zone == 7'd127);
      end
    end
  end

  // ZONE SPACING
  // The counter keeps running across readouts, so a held frame end that
  // starts at once still leaves 20 cycles after the last zone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (taken & (word == 2'd0)) begin
      gap <= 5'(ZONE_PERIOD - 1);
    end else if (gap != '0) begin
      gap <= gap - 5'd1;
    end
  end

  // RECORD AND PAUSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid     <= 1'b0;
      waiting_q     <= 1'b0;
      sts_ro_paused <= 1'b0;
    end else begin
      rec_valid     <= op_w.valid & op_w.bin_zero & op_w.bin_read & op_w.last;
      waiting_q     <= waiting;
      sts_ro_paused <= waiting & ~waiting_q;
    end
  end

endmodule
