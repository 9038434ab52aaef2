// Frame readout of one zone record into five words of the readout FIFO.
module lane_readout #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   cfg_ambient_shift,

  input  logic         rec_valid,
  input  logic [6:0]   rec_zone,
  input  logic [13:0]  rec_origin,
  input  logic [17:0]  rec_ambient,
  input  logic [31:0]  rec_tracker,
  input  logic [127:0] rec_bins,
  output logic         rec_room,

  output logic         ro_valid,
  output logic [31:0]  ro_data,
  output logic         ro_last,
  input  logic         ro_ready
);

  localparam int FREE_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam logic [17:0] AMBIENT_FULL = 18'h3FFFF;
  localparam logic [15:0] BIN_FULL     = 16'hFFFF;

  // Schedule steps after the record is captured
  localparam logic [3:0] STEP_WORD0   = 4'd0;    // also ambient estimate
  localparam logic [3:0] STEP_WORD1   = 4'd1;    // also corrected counts
  localparam logic [3:0] STEP_SELECT  = 4'd3;    // peak operands, divider start
  localparam logic [3:0] STEP_DIVLAST = 4'd12;   // ninth quotient bit
  localparam logic [3:0] STEP_WORD2   = 4'd13;
  localparam logic [3:0] STEP_WORD3   = 4'd14;
  localparam logic [3:0] STEP_WORD4   = 4'd15;

  // CONTROL
  logic       busy;
  logic [3:0] step;
  logic [2:0] owed_words;          // words of the current record not yet pushed

  // RECORD
  logic [6:0]  zone_q;
  logic [13:0] origin_q;
  logic [17:0] ambient_q;
  logic [31:0] tracker_q;
  logic [15:0] count [8];          // raw until step 1, then corrected

  // ARITHMETIC
  logic [17:0] ambient_shifted;
  logic [15:0] estimate;
  logic [16:0] excess [8];         // count less estimate, borrow on top
  logic [15:0] corrected [8];
  logic [17:0] peak_window [6];    // window k is centred on offset k + 1
  logic [5:0]  window_beats [6];
  logic [5:0]  peak_onehot_next;
  logic [5:0]  peak_onehot;
  logic [15:0] lower_count;
  logic [15:0] middle_count;
  logic [15:0] upper_count;
  logic [16:0] rising;
  logic [15:0] falling;
  logic [2:0]  peak_offset_next;

  logic [17:0] peak_sum;
  logic [2:0]  peak_offset;
  logic        negative;
  logic        sum_zero;

  logic [17:0] remainder;
  logic        low_bit;
  logic [8:0]  quotient;
  logic [18:0] shifted;
  logic [19:0] trial;
  logic        fits;

  logic [13:0] peak_bin;
  logic [21:0] position;
  logic        bin_saturated;

  // FIFO SIDE
  logic                  push;
  logic [32:0]           push_data;
  logic [32:0]           pop_data;
  logic                  fifo_empty;
  logic [FREE_WIDTH-1:0] free_count;

  logic record_clk;
  logic count_clk;
  logic peak_clk;
  logic divide_clk;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (rec_valid) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != STEP_WORD4);
      step <= step + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_words <= '0;
    end else if (rec_valid) begin
      owed_words <= 3'd5;
    end else if (push) begin
      owed_words <= owed_words - 1'b1;
    end
  end

  // Room for the record that is issued now, after the words still owed. The
  // lane must not issue again before that record has arrived.
  assign rec_room = ({1'b0, free_count} >= (FREE_WIDTH + 1)'(owed_words) + (FREE_WIDTH + 1)'(5));

  // RECORD CAPTURE
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rec_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    zone_q    <= rec_zone;
    origin_q  <= rec_origin;
    ambient_q <= rec_ambient;
    tracker_q <= rec_tracker;
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rec_valid || (busy && step == STEP_WORD1)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int i = 0; i < 8; i++) begin
      count[i] <= rec_valid ? rec_bins[16*i +: 16] : corrected[i];
    end
  end

  // AMBIENT ESTIMATE
  assign ambient_shifted = ambient_q >> cfg_ambient_shift;

  always_ff @(posedge clk) begin
    estimate <= (|ambient_shifted[17:16]) ? 16'hFFFF : ambient_shifted[15:0];
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      excess[i]    = {1'b0, count[i]} - {1'b0, estimate};
      corrected[i] = excess[i][16] ? 16'd0 : excess[i][15:0];
    end
  end

  always_comb begin
    bin_saturated = 1'b0;
    for (int i = 0; i < 8; i++) begin
      bin_saturated = bin_saturated | (count[i] == BIN_FULL);
    end
  end

  // PEAK WINDOW
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      peak_window[k] = 18'(count[k]) + 18'(count[k+1]) + 18'(count[k+2]);
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      window_beats[k] = '0;
      for (int j = 0; j < k; j++) begin
        window_beats[k][j] = peak_window[k] > peak_window[j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      peak_onehot_next[k] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (j < k) begin
          peak_onehot_next[k] = peak_onehot_next[k] & window_beats[k][j];
        end else if (j > k) begin
          peak_onehot_next[k] = peak_onehot_next[k] & !window_beats[j][k];
        end
      end
    end
  end

  // Loaded every cycle and used only in the select step, when the counts
  // have been corrected for a full cycle.
  always_ff @(posedge clk) begin
    peak_onehot <= peak_onehot_next;
  end

  // PEAK OPERANDS
  always_comb begin
    lower_count      = '0;
    middle_count     = '0;
    upper_count      = '0;
    peak_offset_next = '0;
    for (int k = 0; k < 6; k++) begin
      lower_count      = lower_count | ({16{peak_onehot[k]}} & count[k]);
      middle_count     = middle_count | ({16{peak_onehot[k]}} & count[k+1]);
      upper_count      = upper_count | ({16{peak_onehot[k]}} & count[k+2]);
      peak_offset_next = peak_offset_next | ({3{peak_onehot[k]}} & 3'(k + 1));
    end
  end

  assign rising  = {1'b0, upper_count} - {1'b0, lower_count};
  assign falling = lower_count - upper_count;

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (busy && step == STEP_SELECT),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_sum    <= 18'(lower_count) + 18'(middle_count) + 18'(upper_count);
    peak_offset <= peak_offset_next;
    negative    <= rising[16];
    sum_zero    <= (lower_count == '0) && (middle_count == '0) && (upper_count == '0);
  end

  // CENTROID DIVIDER
  // Restoring divide of 256 * |upper - lower| by the peak sum. The magnitude
  // never exceeds the sum, so the quotient fits in 9 bits and the dividend
  // enters as the magnitude halved plus its low bit.
  assign shifted = {remainder, low_bit};
  assign trial = {1'b0, shifted} - {2'b00, peak_sum};
  assign fits  = !trial[19];

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (busy && step >= STEP_SELECT && step <= STEP_DIVLAST),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (step == STEP_SELECT) begin
      remainder <= rising[16] ? 18'(falling[15:1]) : 18'(rising[15:1]);
      low_bit   <= rising[16] ? falling[0] : rising[0];
      quotient  <= '0;
    end else begin
      remainder <= 18'(fits ? trial : {1'b0, shifted});
      low_bit   <= 1'b0;
      quotient  <= {quotient[7:0], fits};
    end
  end

  // POSITION
  // Both wrap at 22 bits, as the word field does, for an origin near the top
  // of the range.
  assign peak_bin = origin_q + 14'(peak_offset);
  assign position = negative ? {peak_bin, 8'h00} - 22'(quotient) : {peak_bin, 8'h00} + 22'(quotient);

  // WORD PUSH
  assign push = busy && (step == STEP_WORD0 || step == STEP_WORD1 || step >= STEP_WORD2);

  always_comb begin
    case (step)
      STEP_WORD0: push_data = {1'b0, 2'b00, zone_q, origin_q, ambient_q == AMBIENT_FULL, bin_saturated, 7'd0};
      STEP_WORD1: push_data = {1'b0, 14'd0, ambient_q};
      STEP_WORD2: push_data = sum_zero ? 33'd0 : {1'b0, 7'd0, peak_offset, position};
      STEP_WORD3: push_data = {1'b0, 14'd0, peak_sum};
      default:    push_data = {1'b1, tracker_q};
    endcase
  end

  // READOUT FIFO
  lane_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (33)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .pop        (ro_ready),
    .pop_data   (pop_data),
    .full       (),
    .empty      (fifo_empty),
    .free_count (free_count)
  );

  assign ro_valid = !fifo_empty;
  assign ro_data  = pop_data[31:0];
  assign ro_last  = ro_valid && pop_data[32];

endmodule
