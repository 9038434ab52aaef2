// Densest three-bin run of one zone and the window move that follows it.
module lane_rebase_calc (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         load,            // zone complete in the collector
  input  logic [127:0] window_bins,
  input  logic [13:0]  origin,
  input  logic [15:0]  rebase_min,

  output logic [13:0]  new_origin,      // valid in the cycle after load
  output logic [7:0]   clear_mask,
  output logic [7:0]   tracker,         // run sum reached, move, k*
  output logic         moved
);

  localparam logic [13:0] ORIGIN_MAX = 14'd16376;

  logic [15:0] count       [8];
  logic [17:0] run_sum_d   [6];
  logic [17:0] run_sum     [6];
  logic [13:0] base_origin;
  logic        sum_clk;

  logic [5:0]  beats       [6];   // beats[k][j]: run k strictly above run j
  logic [5:0]  densest;           // one-hot k*
  logic [5:0]  meets_min;

  logic [13:0] candidate      [6];
  logic [7:0]  candidate_mask [6];
  logic [3:0]  candidate_move [6];
  logic [13:0] chosen_origin  [6];
  logic [7:0]  chosen_mask    [6];
  logic [7:0]  chosen_tracker [6];

  // RUN SUMS
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count[i] = window_bins[16*i +: 16];
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      run_sum_d[k] = 18'(count[k]) + 18'(count[k+1]) + 18'(count[k+2]);
    end
  end

  // SUM REGISTER
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int k = 0; k < 6; k++) begin
      run_sum[k] <= run_sum_d[k];
    end
    base_origin <= origin;
  end

  // DENSEST RUN
  // One comparator per pair, used by both runs of the pair, keeps the
  // selection one compare deep after the sum register.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      beats[k] = '0;
      for (int j = 0; j < 6; j++) begin
        if (tie_rank(j) < tie_rank(k)) begin
          beats[k][j] = run_sum[k] > run_sum[j];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      densest[k] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (tie_rank(j) < tie_rank(k)) begin
          densest[k] = densest[k] & beats[k][j];
        end else if (tie_rank(j) > tie_rank(k)) begin
          densest[k] = densest[k] & !beats[j][k];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      meets_min[k] = run_sum[k] >= 18'(rebase_min);
    end
  end

  // CANDIDATE MOVES
  // Worked out for every run, threshold included, so only the one-hot select
  // follows the compare. The move is the low four bits of the origin
  // difference, which is exact for the -7 to +4 that the clamp allows.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      candidate[k]      = clamp_origin(base_origin, run_move(k));
      candidate_mask[k] = entering_slots(base_origin, candidate[k]);
      candidate_move[k] = candidate[k][3:0] - base_origin[3:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      chosen_origin[k]  = meets_min[k] ? candidate[k] : base_origin;
      chosen_mask[k]    = meets_min[k] ? candidate_mask[k] : 8'd0;
      chosen_tracker[k] = {meets_min[k], meets_min[k] ? candidate_move[k] : 4'd0, 3'(k)};
    end
  end

  // SELECT
  always_comb begin
    new_origin = '0;
    clear_mask = '0;
    tracker    = '0;
    moved      = 1'b0;
    for (int k = 0; k < 6; k++) begin
      new_origin = new_origin | ({14{densest[k]}} & chosen_origin[k]);
      clear_mask = clear_mask | ({8{densest[k]}} & chosen_mask[k]);
      tracker    = tracker | ({8{densest[k]}} & chosen_tracker[k]);
      moved      = moved | (densest[k] & (|chosen_mask[k]));
    end
  end

  // FUNCTIONS
  // Tie order 2, 3, 1, 4, 0, 5 as a rank per run, lower rank wins a tie
  function automatic int tie_rank(input int run);
    case (run)
      0:       return 4;
      1:       return 2;
      2:       return 0;
      3:       return 1;
      4:       return 3;
      default: return 5;
    endcase
  endfunction

  function automatic logic signed [3:0] run_move(input int run);
    case (run)
      0:       return -4'sd4;
      1:       return -4'sd1;
      4:       return 4'sd1;
      5:       return 4'sd4;
      default: return 4'sd0;
    endcase
  endfunction

  function automatic logic [13:0] clamp_origin(input logic [13:0] base, input logic signed [3:0] step);
    logic signed [15:0] target;
    target = $signed({2'b00, base}) + $signed({{12{step[3]}}, step});
    if (target < 0) begin
      return 14'd0;
    end else if (target > $signed({2'b00, ORIGIN_MAX})) begin
      return ORIGIN_MAX;
    end else begin
      return target[13:0];
    end
  endfunction

  // Ring slots of the bins that enter: |delta| slots from the lower of the
  // two origins. A clamp can make delta anything from -7 to +4.
  function automatic logic [7:0] entering_slots(input logic [13:0] old_origin, input logic [13:0] next_origin);
    logic [2:0]  lower_slot;
    logic [3:0]  span;
    logic [15:0] run_bits;
    if (next_origin < old_origin) begin
      lower_slot = next_origin[2:0];
      span  = 4'(old_origin - next_origin);
    end else begin
      lower_slot = old_origin[2:0];
      span  = 4'(next_origin - old_origin);
    end
    run_bits = {8'h00, 8'((9'd1 << span) - 9'd1)};
    run_bits = {run_bits[7:0], run_bits[7:0]} << lower_slot;
    return run_bits[15:8];
  endfunction

endmodule
