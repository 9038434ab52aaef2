// Rebase and readout start pulses for one lane, decoded beside it from copies of the sequencer's registers.
(* keep_hierarchy *)  // one copy for each lane, which synthesis would otherwise merge
module lane_start (
  input  logic clk,
  input  logic rst_n,

  input  logic sync_subframe,
  input  logic sync_frame,
  input  logic idle_next,
  input  logic rebase_next,
  input  logic restart_next,

  output logic ctl_rebase,
  output logic ctl_readout
);

  // REGISTER COPIES
  // Each matches its sequencer register on every edge, so the pulses equal the sequencer's own.
  logic subframe_q;
  logic frame_q;
  logic idle;
  logic rebase;
  logic restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subframe_q <= 1'b0;
      frame_q    <= 1'b0;
      idle       <= 1'b0;
      rebase     <= 1'b0;
      restart    <= 1'b0;
    end else begin
      subframe_q <= sync_subframe;
      frame_q    <= sync_frame;
      idle       <= idle_next;
      rebase     <= rebase_next;
      restart    <= restart_next;
    end
  end

  // PULSES
  assign ctl_rebase  = subframe_q && !frame_q && idle;
  assign ctl_readout = (subframe_q && frame_q && (idle || rebase)) || restart;

endmodule
