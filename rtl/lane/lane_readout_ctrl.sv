// Readout walk: one zone every 20 cycles, read, cleared and moved through the pipeline.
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
  output logic     reads_done,        // last operation of the walk issued
  output logic     done,
  output logic     rec_valid,
  output logic     sts_ro_paused
);

  localparam int unsigned ZONE_PERIOD = 20;

  // Steps of one zone after its four reads
  localparam logic [2:0] STEP_RECORD  = 3'd4;    // waits for the record and its move
  localparam logic [2:0] STEP_COMMIT  = 3'd5;
  localparam logic [2:0] STEP_TRACKER = 3'd6;

  logic       active;
  logic [6:0] zone;
  logic [2:0] step;
  logic       reads_end;
  logic [4:0] gap;
  logic       zone_due;
  logic       waiting;
  logic       waiting_q;
  logic       in_flight;

  // Every operation of a readout issues in readout mode, and the rebase has
  // left the pipeline before that mode starts.
  function automatic logic is_readout(lane_op_t op);
    return op.valid & ~op.timestamp & ~op.rebase;
  endfunction

  // OFFERED OPERATION
  // The first read of a zone waits for the spacing and for room in the
  // readout unit. The other three follow it without a check. The commit
  // waits for the record, whose move is in the result register two cycles
  // later, by the time the commit reaches stage A.
  assign zone_due = active & ~reads_end & (step == 3'd0) & (gap == '0);
  assign waiting  = zone_due & ~rec_room;

  always_comb begin
    readout_op       = '0;
    readout_op.zone  = zone;
    readout_op.word  = step[1:0];
    case (step)
      3'd0: begin
        readout_op.valid       = zone_due & rec_room;
        readout_op.bin_read    = 1'b1;
        readout_op.bin_zero    = 1'b1;
        readout_op.grab_bins   = 1'b1;
        readout_op.state_read  = 1'b1;
        readout_op.state_addr  = {zone, 1'b0};
        readout_op.state_write = STATE_DRAIN;
        readout_op.grab_state0 = 1'b1;
      end
      3'd1: begin
        readout_op.valid       = active;
        readout_op.bin_read    = 1'b1;
        readout_op.bin_zero    = 1'b1;
        readout_op.grab_bins   = 1'b1;
        readout_op.state_read  = 1'b1;
        readout_op.state_addr  = {zone, 1'b1};
        readout_op.grab_state1 = 1'b1;
      end
      3'd2: begin
        readout_op.valid     = active;
        readout_op.bin_read  = 1'b1;
        readout_op.bin_zero  = 1'b1;
        readout_op.grab_bins = 1'b1;
      end
      3'd3: begin
        readout_op.valid     = active;
        readout_op.bin_read  = 1'b1;
        readout_op.bin_zero  = 1'b1;
        readout_op.grab_bins = 1'b1;
        readout_op.last      = 1'b1;
      end
      STEP_COMMIT: begin
        readout_op.valid       = active;
        readout_op.state_read  = 1'b1;
        readout_op.state_addr  = {zone, 1'b0};
        readout_op.state_write = STATE_COMMIT;
      end
      STEP_TRACKER: begin
        readout_op.valid       = active;
        readout_op.state_addr  = {zone, 1'b1};
        readout_op.state_write = STATE_TRACKER;
      end
      default: begin
        readout_op.valid = 1'b0;
      end
    endcase
  end

  // WALK
  assign reads_done = taken & (step == STEP_TRACKER) & (zone == 7'd127);

  assign in_flight = is_readout(issue_op) | is_readout(op_i2) | is_readout(op_a)
                   | is_readout(op_r) | is_readout(op_w);
  assign done      = active & reads_end & ~in_flight & ~rec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      zone      <= '0;
      step      <= '0;
      reads_end <= 1'b0;
    end else if (abort | start | done) begin
      active    <= start & ~abort;
      zone      <= '0;
      step      <= '0;
      reads_end <= 1'b0;
    end else if (step == STEP_RECORD) begin
      if (rec_valid) begin
        step <= STEP_COMMIT;
      end
    end else if (taken) begin
      if (step == STEP_TRACKER) begin
        step      <= '0;
        zone      <= zone + 7'd1;
        reads_end <= (zone == 7'd127);
      end else begin
        step <= step + 3'd1;
      end
    end
  end

  // ZONE SPACING
  // The counter keeps running across readouts, so a held frame end that
  // starts at once still leaves 20 cycles after the last zone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (taken & (step == 3'd0)) begin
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
