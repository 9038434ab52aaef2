// Timestamp input register and the planned ready flag.
module lane_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ts_valid,
  input  logic [6:0]  ts_zone,
  input  logic [13:0] ts_code,
  output logic        ts_ready,

  input  logic        allow,          // lane state lets timestamps in next cycle
  input  logic        reserve_next,   // next slot belongs to the rebase
  input  logic        pop,            // head issued in this slot
  input  logic        flush,          // initialization drops the held timestamp

  output logic        head_valid,
  output logic [6:0]  head_zone,
  output logic [13:0] head_code
);

  logic       accept;
  logic       held_after;
  logic       predicted_full;
  logic       next_slot_free;
  logic       ready_next;

  assign accept = ts_valid & ts_ready;

  // HEAD REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
    end else if (accept) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_zone <= '0;
      head_code <= '0;
    end else if (accept) begin
      head_zone <= ts_zone;
      head_code <= ts_code;
    end
  end

  // READY PLAN
  // The plan assumes that a timestamp arrives whenever ready is high, so it
  // never depends on ts_valid. One entry is enough because the next slot is
  // known when ready is set: a timestamp accepted behind a rebase slot issues
  // in the slot after it.
  assign held_after     = head_valid & ~pop;
  assign predicted_full = held_after | ts_ready;
  assign next_slot_free = ~reserve_next;
  assign ready_next     = allow & ~held_after & (~predicted_full | next_slot_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_ready <= 1'b0;
    end else begin
      ts_ready <= ready_next;
    end
  end

endmodule
