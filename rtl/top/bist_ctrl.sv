// March C- sequencer shared by the eight SRAM collars.
module bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        busy,
  output logic        done,     // the last run started has ended
  output logic        finish,   // one cycle at the end of a run
  output logic [15:0] cycles,

  output logic        bist_select,
  output logic        bist_clear,
  output logic        bist_read0,
  output logic        bist_read1,
  output logic        bist_write,
  output logic [8:0]  bist_addr,
  output logic        bist_value
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    FLUSH
  } state_t;

  // Lanes see ctl_hold two cycles after the start and need six more to empty their pipelines.
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // Last operation to result register: broadcast, collar, macro, capture, compare.
  localparam logic [3:0] FLUSH_CYCLES = 4'd7;

  state_t     state;
  logic [3:0] wait_count;
  logic       pass;      // 0: port 0 only, 1: writes on port 0 and reads on port 1
  logic [2:0] element;
  logic       second;    // write half of a read-write element
  logic [8:0] addr;

  // MARCH ELEMENT DECODE
  logic pair;
  logic down;
  logic op_write;
  logic read_value;
  logic write_value;
  logic last_addr;
  logic next_down;

  assign pair         = (element != 3'd0) && (element != 3'd5);
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign next_down    = (element == 3'd2) || (element == 3'd3);
  assign op_write     = (element == 3'd0) || second;
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign write_value  = (element == 3'd1) || (element == 3'd3);
  assign last_addr    = down ? (addr == 9'd0) : (addr == 9'd511);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      pass       <= 1'b0;
      element    <= '0;
      second     <= 1'b0;
      addr       <= '0;
      busy       <= 1'b0;
      done       <= 1'b0;
      finish     <= 1'b0;
    end else begin
      finish <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state      <= DRAIN;
            wait_count <= DRAIN_CYCLES;
            busy       <= 1'b1;
          end
        end

        DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state   <= RUN;
            pass    <= 1'b0;
            element <= '0;
            second  <= 1'b0;
            addr    <= '0;
          end
        end

        RUN: begin
          if (pair && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_addr) begin
              addr <= down ? addr - 9'd1 : addr + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              addr    <= next_down ? 9'd511 : 9'd0;
            end else if (!pass) begin
              pass    <= 1'b1;
              element <= '0;
              addr    <= '0;
            end else begin
              state      <= FLUSH;
              wait_count <= FLUSH_CYCLES;
            end
          end
        end

        FLUSH: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state  <= IDLE;
            busy   <= 1'b0;
            done   <= 1'b1;
            finish <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // An accepted start clears DONE after the case, so that it overrides every state's assignment.
      if ((state == IDLE) && start) begin
        done <= 1'b0;
      end
    end
  end

  // BROADCAST TO THE COLLARS
  logic running;

  assign running = (state == RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      bist_clear  <= 1'b0;
      bist_read0  <= 1'b0;
      bist_read1  <= 1'b0;
      bist_write  <= 1'b0;
      bist_addr   <= '0;
      bist_value  <= 1'b0;
    end else begin
      bist_select <= (state == RUN) || (state == FLUSH);
      bist_clear  <= (state == IDLE) && start;
      bist_read0  <= running && !op_write && !pass;
      bist_read1  <= running && !op_write && pass;
      bist_write  <= running && op_write;
      bist_addr   <= addr;
      bist_value  <= op_write ? write_value : read_value;
    end
  end

  // RUN LENGTH
  logic cycles_clk;

  clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (busy || start),
    .test_enable (scan_en),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (!busy) begin
      cycles <= '0;
    end else begin
      cycles <= cycles + 16'd1;
    end
  end

endmodule
