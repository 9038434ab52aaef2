// Bin word forwarding, saturating increment, bin writes and pending clears.
module lane_rmw
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  lane_op_t    op_a,
  input  logic        in_window,
  input  logic [8:0]  a_addr,
  input  logic        a_half,
  input  logic        a_reads,          // stage A may read a_addr at this edge

  input  logic [6:0]  commit_zone,      // rebase result register, read at A
  input  logic [7:0]  commit_mask,
  input  logic        pending_flush,
  output logic [2:0]  pending_words,

  input  logic [31:0] bin_rd_data,
  output logic        bin_wr_en,
  output logic [8:0]  bin_wr_addr,
  output logic [3:0]  bin_wr_mask,
  output logic [31:0] bin_wr_data,

  output logic [31:0] bin_word            // forwarded bin word at W
);

  // R stage
  logic        r_count;
  logic        r_zero;
  logic        r_carrier;
  logic [8:0]  r_addr;
  logic        r_half;
  logic        r_commit;
  logic [6:0]  r_commit_zone;
  logic [7:0]  r_commit_mask;

  // W stage
  logic        w_count;
  logic        w_zero;
  logic        w_carrier;
  logic [8:0]  w_addr;
  logic        w_half;
  logic [1:0]  w_hit_newer;
  logic [1:0]  w_hit_older;
  logic [1:0]  w_cleared;

  // pending clear
  logic [6:0]  pending_zone;
  logic [7:0]  pending_mask;
  logic [7:0]  clear_allowed;
  logic [1:0]  clear_word;
  logic [1:0]  clear_halves;
  logic        clear_any;

  // writes of the two operations ahead
  logic        newer_en;
  logic [8:0]  newer_addr;
  logic [1:0]  newer_known;
  logic [31:0] newer_data;
  logic [31:0] older_data;
  logic        newer_clk;
  logic        older_clk;

  logic [1:0]  write_halves;
  logic [1:0]  known_halves;
  logic [1:0]  stale_halves;
  logic [31:0] written_word;
  logic [1:0]  hit_newer_d;
  logic [1:0]  hit_older_d;
  logic [1:0]  cleared_d;
  logic [15:0] count_half;
  logic [15:0] count_next;

  // A TO R
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_count       <= 1'b0;
      r_zero        <= 1'b0;
      r_carrier     <= 1'b0;
      r_addr        <= '0;
      r_half        <= 1'b0;
      r_commit      <= 1'b0;
      r_commit_zone <= '0;
      r_commit_mask <= '0;
    end else begin
      r_count       <= op_a.valid & op_a.timestamp & in_window;
      r_zero        <= op_a.valid & op_a.bin_zero;
      r_carrier     <= op_a.valid & op_a.rebase;
      r_addr        <= a_addr;
      r_half        <= a_half;
      r_commit      <= op_a.valid & (op_a.state_write == STATE_COMMIT) & ~pending_flush;
      r_commit_zone <= commit_zone;
      r_commit_mask <= commit_mask;
    end
  end

  // W: CLEAR SELECT
  // A rebase slot never writes the bin bank, so its write port takes the
  // lowest word that still has slots to clear. A clear writes only some
  // halves and does not know the others, so it skips the word that stage A
  // reads on the same edge, where the macro would return an undefined word.
  always_comb begin
    clear_allowed = pending_mask;
    if (a_reads & (a_addr[8:2] == pending_zone)) begin
      clear_allowed[{a_addr[1:0], 1'b0} +: 2] = 2'b00;
    end
  end

  always_comb begin
    if (clear_allowed[1:0] != '0) begin
      clear_word = 2'd0;
    end else if (clear_allowed[3:2] != '0) begin
      clear_word = 2'd1;
    end else if (clear_allowed[5:4] != '0) begin
      clear_word = 2'd2;
    end else begin
      clear_word = 2'd3;
    end
  end

  assign clear_any    = (clear_allowed != '0);
  assign clear_halves = clear_allowed[{clear_word, 1'b0} +: 2];

  // W: WRITE
  // A count knows the whole word it read, so its history entry holds the
  // merged word and covers both halves.
  always_comb begin
    bin_wr_en    = 1'b0;
    bin_wr_addr  = w_addr;
    write_halves = 2'b00;
    known_halves = 2'b00;
    written_word = 32'b0;
    if (w_count) begin
      bin_wr_en    = 1'b1;
      write_halves = w_half ? 2'b10 : 2'b01;
      known_halves = 2'b11;
      written_word = w_half ? {count_next, bin_word[15:0]} : {bin_word[31:16], count_next};
    end else if (w_zero) begin
      bin_wr_en    = 1'b1;
      write_halves = 2'b11;
      known_halves = 2'b11;
    end else if (w_carrier & clear_any) begin
      bin_wr_en    = 1'b1;
      bin_wr_addr  = {pending_zone, clear_word};
      write_halves = clear_halves;
      known_halves = clear_halves;
    end
  end

  assign bin_wr_mask = {write_halves[1], write_halves[1], write_halves[0], write_halves[0]};
  assign bin_wr_data = w_count ? {count_next, count_next} : 32'b0;

  // R: FORWARDING COMPARES
  // A word read at E3 misses the write of the operation ahead and the one
  // that lands on its own read edge.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      hit_newer_d[half] = bin_wr_en & (bin_wr_addr == r_addr) & known_halves[half];
      hit_older_d[half] = newer_en & (newer_addr == r_addr) & newer_known[half];
      cleared_d[half]   = (pending_zone == r_addr[8:2]) & pending_mask[{r_addr[1:0], half[0]}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_count     <= 1'b0;
      w_zero      <= 1'b0;
      w_carrier   <= 1'b0;
      w_addr      <= '0;
      w_half      <= 1'b0;
      w_hit_newer <= '0;
      w_hit_older <= '0;
      w_cleared   <= '0;
    end else begin
      w_count     <= r_count;
      w_zero      <= r_zero;
      w_carrier   <= r_carrier;
      w_addr      <= r_addr;
      w_half      <= r_half;
      w_hit_newer <= hit_newer_d;
      w_hit_older <= hit_older_d;
      w_cleared   <= cleared_d;
    end
  end

  // W: FORWARDING MUX
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (w_hit_newer[half]) begin
        bin_word[16*half +: 16] = newer_data[16*half +: 16];
      end else if (w_hit_older[half]) begin
        bin_word[16*half +: 16] = older_data[16*half +: 16];
      end else if (w_cleared[half]) begin
        bin_word[16*half +: 16] = 16'b0;
      end else begin
        bin_word[16*half +: 16] = bin_rd_data[16*half +: 16];
      end
    end
  end

  // W: SATURATING INCREMENT
  assign count_half = w_half ? bin_word[31:16] : bin_word[15:0];
  assign count_next = (&count_half) ? count_half : count_half + 16'd1;

  // PENDING CLEAR
  // Set at the end of the commit's stage R, on the edge where its origin is
  // written. Every older count has landed by then, also one to a leaving bin,
  // and the clear discards it with that bin. Any later write to a slot, by a
  // clear or by a count that started from zero, retires it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_zone <= '0;
      pending_mask <= '0;
    end else if (pending_flush) begin
      pending_mask <= '0;
    end else if (r_commit) begin
      pending_zone <= r_commit_zone;
      pending_mask <= r_commit_mask;
    end else if (bin_wr_en & (bin_wr_addr[8:2] == pending_zone)) begin
      for (int slot = 0; slot < 8; slot++) begin
        if ((slot / 2) == int'(bin_wr_addr[1:0]) && write_halves[slot % 2]) begin
          pending_mask[slot] <= 1'b0;
        end
      end
    end
  end

  assign pending_words = 3'(pending_mask[1:0] != '0) + 3'(pending_mask[3:2] != '0)
                       + 3'(pending_mask[5:4] != '0) + 3'(pending_mask[7:6] != '0);

  // WRITE HISTORY
  // An older count that lands on the edge where the pending clear is set
  // holds a leaving bin. Its entry drops the halves of the entering slots, so
  // the next read takes zero there instead of that count.
  assign stale_halves = (r_commit & (bin_wr_addr[8:2] == r_commit_zone))
                      ? r_commit_mask[{bin_wr_addr[1:0], 1'b0} +: 2] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_en    <= 1'b0;
      newer_addr  <= '0;
      newer_known <= '0;
    end else begin
      newer_en    <= bin_wr_en;
      newer_addr  <= bin_wr_addr;
      newer_known <= known_halves & ~stale_halves;
    end
  end

  clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (bin_wr_en),
    .test_enable (scan_en),
    .gated_clk   (newer_clk)
  );

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (newer_en),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge newer_clk) begin
    newer_data <= written_word;
  end

  always_ff @(posedge older_clk) begin
    older_data <= newer_data;
  end

endmodule
