// State word forwarding at stage A, ambient count and state memory writes.
module lane_ambient
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [13:0] cfg_init_origin,
  input  lane_op_t    op_i2,
  input  lane_op_t    op_a,
  input  logic        in_window,

  input  logic [6:0]  result_zone,      // rebase result register
  input  logic [13:0] result_origin,
  input  logic [31:0] result_tracker,

  input  logic [31:0] st_rd_data,
  output logic        st_wr_en,
  output logic [7:0]  st_wr_addr,
  output logic [31:0] st_wr_data,

  output logic [31:0] state_word        // forwarded state word at A
);

  logic        match_write;
  logic        match_write_q;
  logic        match_older_d;
  logic        match_older;
  logic        match_oldest_d;
  logic        match_oldest;
  logic [7:0]  a_write_addr;
  logic        a_may_write;

  logic        write_en_next;
  logic [31:0] write_data_next;
  logic [17:0] ambient_plus;

  logic        older_en;
  logic [7:0]  older_addr;
  logic [31:0] older_data;
  logic [31:0] oldest_data;
  logic        older_clk;
  logic        oldest_clk;

  // I2: FORWARDING COMPARES
  // A read at E1 misses the writes of the three operations ahead, the last
  // of which lands on the same edge as the read.
  assign a_write_addr = (op_a.state_write == STATE_TRACKER) ? {result_zone, 1'b1} : op_a.state_addr;
  assign a_may_write  = op_a.valid & (op_a.state_write != STATE_KEEP);

  assign match_older_d  = st_wr_en & (st_wr_addr == op_i2.state_addr);
  assign match_oldest_d = older_en & (older_addr == op_i2.state_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_write_q <= 1'b0;
      match_older   <= 1'b0;
      match_oldest  <= 1'b0;
    end else begin
      match_write_q <= a_may_write & (a_write_addr == op_i2.state_addr);
      match_older   <= match_older_d;
      match_oldest  <= match_oldest_d;
    end
  end

  // A: FORWARDING MUX
  assign match_write = match_write_q & st_wr_en;

  always_comb begin
    if (match_write) begin
      state_word = st_wr_data;
    end else if (match_older) begin
      state_word = older_data;
    end else if (match_oldest) begin
      state_word = oldest_data;
    end else begin
      state_word = st_rd_data;
    end
  end

  // A: STATE WRITE
  assign ambient_plus = (&state_word[31:14]) ? state_word[31:14] : state_word[31:14] + 18'd1;

  always_comb begin
    write_en_next   = 1'b0;
    write_data_next = state_word;
    case (op_a.state_write)
      STATE_AMBIENT: begin
        write_en_next   = op_a.valid & ~in_window;
        write_data_next = {ambient_plus, state_word[13:0]};
      end
      STATE_COMMIT: begin
        write_en_next   = op_a.valid;
        write_data_next = {state_word[31:14], result_origin};
      end
      STATE_TRACKER: begin
        write_en_next   = op_a.valid;
        write_data_next = result_tracker;
      end
      STATE_DRAIN: begin
        write_en_next   = op_a.valid;
        write_data_next = {18'b0, state_word[13:0]};
      end
      STATE_INIT: begin
        write_en_next   = op_a.valid;
        write_data_next = op_a.state_addr[0] ? 32'b0 : {18'b0, cfg_init_origin};
      end
      default: begin
        write_en_next   = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_wr_en   <= 1'b0;
      st_wr_addr <= '0;
      st_wr_data <= '0;
    end else begin
      st_wr_en   <= write_en_next;
      st_wr_addr <= a_write_addr;
      st_wr_data <= write_data_next;
    end
  end

  // WRITE HISTORY
  // The oldest write needs no address of its own, because its compare was
  // made a cycle earlier against the older one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_en   <= 1'b0;
      older_addr <= '0;
    end else begin
      older_en   <= st_wr_en;
      older_addr <= st_wr_addr;
    end
  end

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (st_wr_en),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (older_en),
    .test_enable (scan_en),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge older_clk) begin
    older_data <= st_wr_data;
  end

  always_ff @(posedge oldest_clk) begin
    oldest_data <= older_data;
  end

endmodule
