// Rebase walk: zone reads, result register, commits, tracker writes and clear slots.
module lane_rebase_ctrl
  import lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         stop,
  input  logic         abort,
  input  logic         taken,
  input  logic [15:0]  cfg_rebase_min,
  input  logic [2:0]   subframe,        // subframe index from the sequencer

  input  lane_op_t     issue_op,
  input  lane_op_t     op_i2,
  input  lane_op_t     op_a,
  input  lane_op_t     op_r,
  input  lane_op_t     op_w,

  input  logic [127:0] window_bins,
  input  logic [13:0]  rebase_origin,
  input  logic [23:0]  rebase_entries,
  output logic         origin_parity,
  input  logic [2:0]   pending_words,

  output lane_op_t     rebase_op,
  output logic         done,

  output logic [6:0]   result_zone,
  output logic [13:0]  result_origin,
  output logic [7:0]   result_mask,
  output logic [31:0]  result_tracker
);

  logic        active;
  logic        stopping;
  logic [6:0]  walk_zone;
  logic [1:0]  walk_word;
  logic        walk_end;
  logic [1:0]  zones_open;
  logic        collect_full;
  logic [6:0]  full_zone;
  logic        commit_due;
  logic        tracker_due;
  logic        commit_ok;

  logic        result_busy;
  logic        evaluate;
  logic        evaluating;
  logic        settle;             // readout record complete in the collector
  logic        settling;
  logic        can_read;
  logic        commit_now;
  logic        tracker_now;
  logic        entries_now;        // this read also reads state word 1
  logic        entries_done;       // state word 1 of the walk zone read
  logic        need_carrier;
  logic [2:0]  carriers;
  logic        in_flight;
  logic        zone_opens;

  logic [13:0] calc_origin;
  logic [7:0]  calc_mask;
  logic [7:0]  calc_tracker;
  logic        calc_moved;
  logic        result_clk;
  logic [23:0] entries;
  logic        started;
  logic [2:0]  entry_subframe;

  logic        commit_ahead;
  logic        commit_ok_next;

  function automatic logic is_commit(lane_op_t op);
    return op.valid & (op.state_write == STATE_COMMIT);
  endfunction

  function automatic logic holds_result(lane_op_t op);
    return op.valid & ((op.state_write == STATE_COMMIT) | (op.state_write == STATE_TRACKER));
  endfunction

  function automatic logic is_rebase(lane_op_t op);
    return op.valid & op.rebase;
  endfunction

  // ZONE EVALUATION
  // The run sums are registered on the cycle that frees the collector, and
  // the result register loads from the compare one cycle later. The readout
  // moves each window at the frame end with the same calculation, which is
  // free then because a readout never overlaps a rebase.
  lane_rebase_calc u_calc (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (evaluate | settle),
    .window_bins (window_bins),
    .origin      (rebase_origin),
    .rebase_min  (cfg_rebase_min),
    .new_origin  (calc_origin),
    .clear_mask  (calc_mask),
    .tracker     (calc_tracker),
    .moved       (calc_moved)
  );

  assign origin_parity = full_zone[0];

  // The result register is read at stage A by its commit and tracker write,
  // so it stays busy until both have left stage I2.
  assign result_busy = commit_due | tracker_due | evaluating | holds_result(op_i2);
  assign evaluate    = active & ~stopping & collect_full & ~result_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluating <= 1'b0;
      settle     <= 1'b0;
      settling   <= 1'b0;
    end else begin
      evaluating <= evaluate & ~abort & ~start;
      settle     <= op_w.valid & op_w.last & op_w.bin_zero;
      settling   <= settle & ~abort;
    end
  end

  // ENTRY SUBFRAME
  // The sequencer counts the boundary on the edge that starts the rebase, so
  // its index is taken one edge later. Every bin that enters in this walk is
  // marked with it, also after a boundary that the walk ignores.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started        <= 1'b0;
      entry_subframe <= '0;
    end else begin
      started <= start;
      if (started) begin
        entry_subframe <= subframe;
      end
    end
  end

  // State word 1 keeps the entry subframe of every ring slot. The readout
  // starts every slot again at zero.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (settling) begin
        entries[3*slot +: 3] = 3'd0;
      end else if (calc_mask[slot]) begin
        entries[3*slot +: 3] = entry_subframe;
      end else begin
        entries[3*slot +: 3] = rebase_entries[3*slot +: 3];
      end
    end
  end

  // RESULT REGISTER
  // full_zone still names the evaluated zone here, because the next zone's
  // fourth read reaches W at least three cycles after the collector frees.
  // The readout has written zeros over every bin of its zone, so its move
  // clears nothing.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (evaluating | settling),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_zone    <= full_zone;
    result_origin  <= calc_origin;
    result_mask    <= settling ? 8'd0 : calc_mask;
    result_tracker <= {calc_tracker, entries};
  end

  // OFFERED OPERATION
  // A zone's reads start only while at most one older zone is open and the
  // result register is free for it, so the collector is never overwritten
  // before its zone is evaluated. A commit needs the state read port, which
  // the second read of a zone uses for the origin. State word 1 is read in
  // the first of the other reads that carries no commit. The fourth read
  // keeps the port for it only when commits took the first and the third.
  assign can_read = active & ~stopping & ~walk_end
                  & ((walk_word != 2'd0) | (zones_open == 2'd0) | ((zones_open == 2'd1) & ~result_busy));

  assign commit_now  = commit_due & commit_ok
                     & ~(can_read & ((walk_word == 2'd1) | ((walk_word == 2'd3) & ~entries_done)));
  assign tracker_now = tracker_due & ~commit_now;
  assign entries_now = can_read & (walk_word != 2'd1) & ~entries_done & ~commit_now;

  assign carriers = 3'(is_rebase(op_i2)) + 3'(is_rebase(op_a)) + 3'(is_rebase(op_r)) + 3'(is_rebase(op_w));
  assign need_carrier = (pending_words > carriers);

  always_comb begin
    rebase_op           = '0;
    rebase_op.valid     = active & (can_read | commit_now | tracker_now | need_carrier);
    rebase_op.rebase    = 1'b1;
    rebase_op.zone      = walk_zone;
    rebase_op.word      = walk_word;
    rebase_op.bin_read  = can_read;
    rebase_op.grab_bins = can_read;
    rebase_op.last      = can_read & (walk_word == 2'd3);
    rebase_op.state_addr = {result_zone, 1'b1};
    if (commit_now) begin
      rebase_op.state_read  = 1'b1;
      rebase_op.state_addr  = {result_zone, 1'b0};
      rebase_op.state_write = STATE_COMMIT;
    end else begin
      if (can_read & (walk_word == 2'd1)) begin
        rebase_op.state_read  = 1'b1;
        rebase_op.state_addr  = {walk_zone, 1'b0};
        rebase_op.grab_origin = 1'b1;
      end
      if (entries_now) begin
        rebase_op.state_read  = 1'b1;
        rebase_op.state_addr  = {walk_zone, 1'b1};
        rebase_op.grab_state1 = 1'b1;
      end
      if (tracker_now) begin
        rebase_op.state_write = STATE_TRACKER;
      end
    end
  end

  // COMMIT SPACING
  // The pending-clear register holds one zone, so a commit waits until the
  // previous one has set it and every slot of it has been cleared. The check
  // is made for the next slot, and a commit sets the register at the end of
  // its stage R.
  assign commit_ahead   = is_commit(issue_op) | is_commit(op_i2) | is_commit(op_a) | is_commit(op_r);
  assign commit_ok_next = ~commit_ahead & (pending_words == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ok <= 1'b0;
    end else begin
      commit_ok <= commit_ok_next;
    end
  end

  // WALK
  assign in_flight = is_rebase(issue_op) | is_rebase(op_i2) | is_rebase(op_a)
                   | is_rebase(op_r) | is_rebase(op_w);

  assign zone_opens = taken & can_read & (walk_word == 2'd0);

  assign done = active & ((walk_end & (zones_open == 2'd0)) | stopping)
              & ~evaluating & ~commit_due & ~tracker_due & (pending_words == 3'd0) & ~in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      stopping     <= 1'b0;
      walk_zone    <= '0;
      walk_word    <= '0;
      walk_end     <= 1'b0;
      zones_open   <= '0;
      collect_full <= 1'b0;
      full_zone    <= '0;
      commit_due   <= 1'b0;
      tracker_due  <= 1'b0;
      entries_done <= 1'b0;
    end else if (abort | start | done) begin
      active       <= start & ~abort;
      stopping     <= 1'b0;
      entries_done <= 1'b0;
      walk_zone    <= '0;
      walk_word    <= '0;
      walk_end     <= 1'b0;
      zones_open   <= '0;
      collect_full <= 1'b0;
      commit_due   <= 1'b0;
      tracker_due  <= 1'b0;
    end else begin
      if (stop & active) begin
        stopping <= 1'b1;
      end

      if (taken & can_read) begin
        walk_word    <= walk_word + 2'd1;
        entries_done <= (entries_done | entries_now) & (walk_word != 2'd3);
        if (walk_word == 2'd3) begin
          walk_zone <= walk_zone + 7'd1;
          walk_end  <= (walk_zone == 7'd127);
        end
      end

      zones_open <= zones_open + {1'b0, zone_opens} - {1'b0, evaluate};

      if (op_w.valid & op_w.last) begin
        full_zone <= op_w.zone;
      end

      if (op_w.valid & op_w.rebase & op_w.last) begin
        collect_full <= 1'b1;
      end else if (evaluate) begin
        collect_full <= 1'b0;
      end

      if (evaluating) begin
        commit_due  <= calc_moved;
        tracker_due <= 1'b1;
      end else begin
        if (taken & commit_now) begin
          commit_due <= 1'b0;
        end
        if (taken & tracker_now) begin
          tracker_due <= 1'b0;
        end
      end
    end
  end

endmodule
