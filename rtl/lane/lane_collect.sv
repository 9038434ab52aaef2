// Zone collector shared by rebase and readout, with the ring-to-window rotation.
module lane_collect
  import lane_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  input  lane_op_t     op_a,
  input  logic [31:0]  state_word,
  input  lane_op_t     op_w,
  input  logic [31:0]  bin_word,

  input  logic         rebase_view,     // rotate with the rebase origin
  input  logic         origin_parity,   // zone parity of the rebase zone

  output logic [127:0] window_bins,     // raw count of offset i at bits 16i+15:16i
  output logic [13:0]  rebase_origin,   // origin of the zone under evaluation
  output logic [23:0]  rebase_entries,  // its entry subframes
  output logic [6:0]   record_zone,
  output logic [31:0]  record_state,
  output logic [31:0]  record_tracker
);

  logic [127:0] ring_bins;
  logic [2:0]   rotate;
  logic [3:0]   word_clk;
  logic [1:0]   origin_clk;
  logic [1:0]   tracker_clk;
  logic         state_clk;

  // BIN WORDS
  for (genvar word = 0; word < 4; word++) begin : g_word
    clock_gate u_gate (
      .clk         (clk),
      .enable      (op_w.valid & op_w.grab_bins & (op_w.word == 2'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );

    logic [31:0] data;

    always_ff @(posedge word_clk[word]) begin
      data <= bin_word;
    end
  end

  // REBASE ORIGINS
  // Two zones can be open in the rebase, so the origin is kept per zone
  // parity until the older zone has been evaluated.
  for (genvar parity = 0; parity < 2; parity++) begin : g_origin
    clock_gate u_gate (
      .clk         (clk),
      .enable      (op_a.valid & op_a.grab_origin & (op_a.zone[0] == 1'(parity))),
      .test_enable (scan_en),
      .gated_clk   (origin_clk[parity])
    );

    logic [13:0] origin;

    always_ff @(posedge origin_clk[parity]) begin
      origin <= state_word[13:0];
    end
  end

  // READOUT STATE WORD 0
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (op_a.valid & op_a.grab_state0),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    record_state <= state_word;
    record_zone  <= op_a.zone;
  end

  // STATE WORD 1
  // Kept per zone parity like the origin, because the rebase reads it for
  // its entry subframes while the zone before may still wait for evaluation.
  for (genvar parity = 0; parity < 2; parity++) begin : g_tracker
    clock_gate u_gate (
      .clk         (clk),
      .enable      (op_a.valid & op_a.grab_state1 & (op_a.zone[0] == 1'(parity))),
      .test_enable (scan_en),
      .gated_clk   (tracker_clk[parity])
    );

    logic [31:0] word;

    always_ff @(posedge tracker_clk[parity]) begin
      word <= state_word;
    end
  end

  assign record_tracker = record_zone[0] ? g_tracker[1].word : g_tracker[0].word;

  // ROTATION
  // Absolute bin origin + i sits in ring slot (origin + i) mod 8. The readout
  // evaluates its zone's move with the same calculation as the rebase, so the
  // record's origin takes the place of the rebase origin.
  always_comb begin
    if (!rebase_view) begin
      rebase_origin = record_state[13:0];
    end else if (origin_parity) begin
      rebase_origin = g_origin[1].origin;
    end else begin
      rebase_origin = g_origin[0].origin;
    end
  end

  assign rebase_entries = origin_parity ? g_tracker[1].word[23:0] : g_tracker[0].word[23:0];

  assign rotate    = rebase_origin[2:0];
  assign ring_bins = {g_word[3].data, g_word[2].data, g_word[1].data, g_word[0].data};

  always_comb begin
    for (int offset = 0; offset < 8; offset++) begin
      window_bins[16*offset +: 16] = ring_bins[16*((offset + int'(rotate)) % 8) +: 16];
    end
  end

endmodule
