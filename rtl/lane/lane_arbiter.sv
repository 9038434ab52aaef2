// Slot plan and issue select between timestamps and the lane's own walks.
module lane_arbiter
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hold,
  input  logic        mode_init,
  input  logic        mode_rebase,
  input  logic        mode_readout,

  input  logic        head_valid,
  input  logic [6:0]  head_zone,

  input  lane_op_t    init_op,
  input  lane_op_t    rebase_op,
  input  lane_op_t    readout_op,

  output logic        reserve_next,
  output logic        pop,
  output logic        init_taken,
  output logic        rebase_taken,
  output logic        readout_taken,
  output lane_op_t    issue_op,

  output logic        st_rd_en,
  output logic [7:0]  st_rd_addr
);

  logic     reserved;
  logic     slot_is_timestamp;
  logic     other_taken;
  lane_op_t timestamp_op;
  lane_op_t other_op;

  // SLOT PLAN
  // While the rebase runs it owns every second slot.
  assign reserve_next = mode_rebase & ~reserved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 1'b0;
    end else begin
      reserved <= reserve_next;
    end
  end

  // ISSUE
  always_comb begin
    timestamp_op             = '0;
    timestamp_op.valid       = 1'b1;
    timestamp_op.timestamp   = 1'b1;
    timestamp_op.zone        = head_zone;
    timestamp_op.state_read  = 1'b1;
    timestamp_op.state_addr  = {head_zone, 1'b0};
    timestamp_op.state_write = STATE_AMBIENT;
  end

  always_comb begin
    other_op = '0;
    if (mode_init) begin
      other_op = init_op;
    end else if (mode_rebase) begin
      other_op = rebase_op;
    end else if (mode_readout) begin
      other_op = readout_op;
    end
  end

  assign slot_is_timestamp = head_valid & ~reserved & ~hold;
  assign other_taken       = ~slot_is_timestamp & ~hold & other_op.valid;

  assign pop           = slot_is_timestamp;
  assign init_taken    = other_taken & mode_init;
  assign rebase_taken  = other_taken & mode_rebase;
  assign readout_taken = other_taken & mode_readout;

  always_comb begin
    issue_op = '0;
    if (slot_is_timestamp) begin
      issue_op = timestamp_op;
    end else if (other_taken) begin
      issue_op = other_op;
    end
  end

  // STATE READ PORT
  assign st_rd_en   = issue_op.valid & issue_op.state_read;
  assign st_rd_addr = issue_op.state_addr;

endmodule
