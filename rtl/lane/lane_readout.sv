// Frame readout of one zone record into five words of the readout FIFO.
module lane_readout #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   cfg_ambient_shift,
  input  logic         frame_end,        // ctl_readout: frame length taken
  input  logic [2:0]   subframe,         // sequencer's subframe index
  input  logic         state_valid,      // zone's state word 0 into the collector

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
  localparam logic [4:0] STEP_WORD0    = 5'd0;    // also estimates for offsets 0 and 1
  localparam logic [4:0] STEP_WORD1    = 5'd1;
  localparam logic [4:0] STEP_FIRSTFIX = 5'd1;    // offsets 0 and 1 corrected
  localparam logic [4:0] STEP_LASTFIX  = 5'd4;    // offsets 6 and 7 corrected
  localparam logic [4:0] STEP_SELECT   = 5'd6;    // peak operands, divider start
  localparam logic [4:0] STEP_DIVLAST  = 5'd15;   // ninth quotient bit
  localparam logic [4:0] STEP_WORD2    = 5'd16;
  localparam logic [4:0] STEP_WORD3    = 5'd17;
  localparam logic [4:0] STEP_WORD4    = 5'd18;

  // CONTROL
  logic       busy;
  logic [4:0] step;
  logic [2:0] owed_words;          // words of the current record not yet pushed

  // RECORD
  logic [6:0]  zone_q;
  logic [13:0] origin_q;
  logic [17:0] ambient_q;
  logic [31:0] tracker_q;
  logic [15:0] count [8];          // raw, rotated through the correction, then corrected

  // AMBIENT SHARE
  logic [2:0]  last_subframe;
  logic [3:0]  frame_length;       // subframes in the frame, N
  logic        state_ready;
  logic        dividing;
  logic [1:0]  divide_round;
  logic [17:0] ambient_shifted;
  logic [15:0] share_quotient;     // a, then a / N
  logic [2:0]  share_residue;      // a mod N
  logic [15:0] quotient_next;
  logic [2:0]  residue_next;
  logic [3:0]  share_trial [4];    // residue with the next dividend bit
  logic [2:0]  fix_offset [2];
  logic [2:0]  fix_slot [2];
  logic [2:0]  fix_entry [2];
  logic [15:0] fix_estimate [2];
  logic [15:0] fix_estimate_q [2]; // for the offsets corrected in the next step
  logic [16:0] fix_excess [2];     // count less its estimate, borrow on top
  logic [15:0] fix_count [2];
  logic        estimating;
  logic        fixing;

  // ARITHMETIC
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
  logic share_clk;
  logic estimate_clk;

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
      step <= step + 5'd1;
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

  // The count bank moves down by two offsets in each correction step, so
  // the two correction units always take count[0] and count[1].
  assign fixing = busy && (step >= STEP_FIRSTFIX) && (step <= STEP_LASTFIX);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rec_valid || fixing),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int i = 0; i < 6; i++) begin
      count[i] <= rec_valid ? rec_bins[16*i +: 16] : count[i+2];
    end
    count[6] <= rec_valid ? rec_bins[111:96] : fix_count[0];
    count[7] <= rec_valid ? rec_bins[127:112] : fix_count[1];
  end

  // FRAME LENGTH
  // Taken with the frame-end pulse, before the sequencer restarts its index.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_subframe <= '0;
    end else if (frame_end) begin
      last_subframe <= subframe;
    end
  end

  assign frame_length = {1'b0, last_subframe} + 4'd1;

  // AMBIENT PER SUBFRAME
  // a / N and a mod N are worked out while the zone's bins are still being
  // read, four quotient bits a cycle, and are ready one cycle before the
  // record arrives. The quotient replaces a bit by bit in one register.
  assign ambient_shifted = rec_ambient >> cfg_ambient_shift;

  always_comb begin
    quotient_next = share_quotient;
    residue_next  = share_residue;
    for (int i = 0; i < 4; i++) begin
      share_trial[i] = {residue_next, quotient_next[15]};
      quotient_next  = {quotient_next[14:0], 1'b0};
      if (share_trial[i] >= frame_length) begin
        residue_next     = 3'(share_trial[i] - frame_length);
        quotient_next[0] = 1'b1;
      end else begin
        residue_next = share_trial[i][2:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_ready  <= 1'b0;
      dividing     <= 1'b0;
      divide_round <= '0;
    end else begin
      state_ready <= state_valid;
      if (state_ready) begin
        dividing     <= 1'b1;
        divide_round <= '0;
      end else if (dividing) begin
        dividing     <= (divide_round != 2'd3);
        divide_round <= divide_round + 2'd1;
      end
    end
  end

  clock_gate u_share_gate (
    .clk         (clk),
    .enable      (state_ready || dividing),
    .test_enable (scan_en),
    .gated_clk   (share_clk)
  );

  always_ff @(posedge share_clk) begin
    if (state_ready) begin
      share_quotient <= (|ambient_shifted[17:16]) ? 16'hFFFF : ambient_shifted[15:0];
      share_residue  <= '0;
    end else begin
      share_quotient <= quotient_next;
      share_residue  <= residue_next;
    end
  end

  // AMBIENT CORRECTION
  // A bin that entered in subframe e counted for N - e of the N subframes,
  // and loses floor(a * (N - e) / N), formed as (N - e) * (a / N) plus
  // floor((N - e) * (a mod N) / N). Entries are kept per ring slot.
  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      fix_offset[unit]   = {step[1:0], 1'(unit)};
      fix_slot[unit]     = origin_q[2:0] + fix_offset[unit];
      fix_entry[unit]    = tracker_q[3*fix_slot[unit] +: 3];
      fix_estimate[unit] = ambient_share(fix_entry[unit], share_quotient, share_residue, frame_length);
    end
  end

  // The estimates are registered one step ahead of the subtraction, because
  // the entry select, the estimate and the subtraction do not fit in one
  // cycle at the slow corner.
  assign estimating = busy && (step < STEP_LASTFIX);

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimating),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      fix_estimate_q[unit] <= fix_estimate[unit];
    end
  end

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      fix_excess[unit] = {1'b0, count[unit]} - {1'b0, fix_estimate_q[unit]};
      fix_count[unit]  = fix_excess[unit][16] ? 16'd0 : fix_excess[unit][15:0];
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

  // FUNCTIONS
  // A bin that counted since the frame began (e = 0) loses a itself. An entry
  // beyond the frame's last subframe cannot occur and counts as none.
  function automatic logic [15:0] ambient_share(input logic [2:0] entry, input logic [15:0] quotient,
                                                input logic [2:0] residue, input logic [3:0] length);
    logic [3:0]  share;
    logic [15:0] whole;
    logic [5:0]  spread;
    share  = ({1'b0, entry} < length) ? length - {1'b0, entry} : 4'd0;
    whole  = share[3] ? {quotient[12:0], 3'b000}
           : ((share[2] ? {quotient[13:0], 2'b00} : 16'd0)
            + (share[1] ? {quotient[14:0], 1'b0} : 16'd0)
            + (share[0] ? quotient : 16'd0));
    spread = 6'(share) * 6'(residue);
    return whole + 16'(spread / 6'(length));
  endfunction

endmodule
