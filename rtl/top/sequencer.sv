// Subframe sequencer: starts rebase, readout, initialization and BIST in the four lanes.
module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sync_subframe,
  input  logic        sync_frame,

  input  logic        cmd_init,
  input  logic        cmd_bist_start,
  input  logic        cmd_overrun_clear,
  input  logic        cmd_load,
  input  logic [3:0]  cmd_load_lanes,
  input  logic [6:0]  cmd_load_zone,
  input  logic        bist_finish,

  input  logic [3:0]  lane_init_busy,
  input  logic [3:0]  lane_rebase_busy,
  input  logic [3:0]  lane_readout_busy,

  output logic        ctl_init,
  output logic        ctl_readout,
  output logic        idle_next,        // next-state flags for the start registers beside each lane
  output logic        rebase_next,
  output logic        restart_next,
  output logic        ctl_hold,
  output logic [3:0]  ctl_load,         // one bit per lane
  output logic [6:0]  ctl_load_zone,
  output logic [2:0]  ctl_subframe,     // subframe index within the frame

  output logic        idle,
  output logic        init_busy,
  output logic        rebase_busy,
  output logic        readout_busy,
  output logic        frame_held,
  output logic        input_hold,       // closes the lanes' inputs from a held frame end to its readout
  output logic [15:0] overrun_subframe,
  output logic [15:0] overrun_frame,
  output logic [15:0] frame_count,
  output logic [15:0] rebase_cycles
);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    REBASE,
    READOUT,
    BIST
  } state_t;

  // SYNC PIN REGISTERS
  logic subframe_q;
  logic frame_q;
  logic boundary;
  logic frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subframe_q <= 1'b0;
      frame_q    <= 1'b0;
    end else begin
      subframe_q <= sync_subframe;
      frame_q    <= sync_frame;
    end
  end

  assign boundary  = subframe_q && !frame_q;
  assign frame_end = subframe_q && frame_q;

  // LANE COMPLETION
  // The lanes raise their busy flags a cycle or two after a start pulse, so the flags are
  // ignored until the guard count has run out.
  localparam logic [1:0] GUARD_CYCLES = 2'd3;

  state_t     state;
  logic [1:0] guard;
  logic       lanes_busy;
  logic       lanes_done;

  always_comb begin
    case (state)
      INIT:    lanes_busy = |lane_init_busy;
      REBASE:  lanes_busy = |lane_rebase_busy;
      READOUT: lanes_busy = |lane_readout_busy;
      default: lanes_busy = 1'b0;
    endcase
  end

  assign lanes_done = (guard == 2'd0) && !lanes_busy;

  // START PULSES
  // ctl_rebase and ctl_readout are decoded from the pin registers rather than registered again,
  // because ts_ready must be low from the second edge after the pin register samples a frame end.
  // A sync pulse wins over a command on the same edge, so no APB decode lies on these paths to the lanes.
  logic start_readout;
  logic start_rebase;
  logic readout_restart;  // held frame end, started when the running readout ends

  assign start_readout = frame_end && ((state == IDLE) || (state == REBASE));
  assign start_rebase  = boundary && (state == IDLE);
  assign ctl_readout   = start_readout || readout_restart;

  // STATE
  logic held_next;
  logic readout_done;
  logic rebase_done;
  logic count_subframe;
  logic count_frame;

  assign held_next    = frame_held || frame_end;
  assign readout_done = (state == READOUT) && lanes_done;
  assign rebase_done  = (state == REBASE) && (lanes_done || frame_end);

  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      INIT: begin
        if (lanes_done)
          state_next = IDLE;
      end

      IDLE: begin
        if (start_readout)
          state_next = READOUT;
        else if (start_rebase)
          state_next = REBASE;
        else if (cmd_bist_start)
          state_next = BIST;
        else if (cmd_init || cmd_load)
          state_next = INIT;
      end

      REBASE: begin
        if (start_readout)
          state_next = READOUT;
        else if (lanes_done)
          state_next = IDLE;
      end

      READOUT: begin
        if (lanes_done && !held_next)
          state_next = IDLE;
      end

      BIST: begin
        if (bist_finish)
          state_next = INIT;
      end

      default: begin
        state_next = INIT;
      end
    endcase
  end

  assign idle_next    = (state_next == IDLE);
  assign rebase_next  = (state_next == REBASE);
  assign restart_next = (state == READOUT) && lanes_done && held_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= INIT;
      guard           <= GUARD_CYCLES;
      frame_held      <= 1'b0;
      readout_restart <= 1'b0;
      ctl_init        <= 1'b0;
      ctl_hold        <= 1'b0;
      ctl_load        <= '0;
    end else begin
      state           <= state_next;
      ctl_init        <= 1'b0;
      ctl_load        <= '0;
      readout_restart <= restart_next;

      if (guard != 2'd0) begin
        guard <= guard - 2'd1;
      end

      case (state)
        IDLE: begin
          if (start_readout || start_rebase) begin
            guard <= GUARD_CYCLES;
          end else if (cmd_bist_start) begin
            ctl_hold <= 1'b1;
          end else if (cmd_init) begin
            guard    <= GUARD_CYCLES;
            ctl_init <= 1'b1;
          end else if (cmd_load) begin
            guard    <= GUARD_CYCLES;
            ctl_load <= cmd_load_lanes;
          end
        end

        REBASE: begin
          if (start_readout) begin
            guard <= GUARD_CYCLES;
          end
        end

        READOUT: begin
          if (lanes_done && held_next) begin
            guard           <= GUARD_CYCLES;
            frame_held      <= 1'b0;
          end else if (!lanes_done) begin
            frame_held <= held_next;
          end
        end

        BIST: begin
          if (bist_finish) begin
            guard    <= GUARD_CYCLES;
            ctl_hold <= 1'b0;
            ctl_init <= 1'b1;
          end
        end

        default: ;
      endcase
    end
  end

  // LOADED ZONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_load_zone <= '0;
    end else if (cmd_load) begin
      ctl_load_zone <= cmd_load_zone;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
    end else begin
      init_busy <= |lane_init_busy;
    end
  end

  // Commands are taken only in the idle state with no pulse at the pin register.
  assign idle         = (state == IDLE) && !subframe_q;
  assign rebase_busy  = (state == REBASE);
  assign readout_busy = (state == READOUT);

  // A frame end sampled during a readout is held, and the lanes hear of it only when its readout starts.
  // Their inputs are closed from the edge after the sample, as for a frame end that starts a readout.
  assign input_hold = held_next && readout_busy;

  // OVERRUN COUNTERS
  assign count_subframe = boundary && (state != IDLE);
  assign count_frame    = frame_end && ((state == READOUT) || (state == BIST) || (state == INIT));

  logic subframe_clk;
  logic frame_clk;

  clock_gate u_subframe_gate (
    .clk         (clk),
    .enable      (count_subframe || cmd_overrun_clear),
    .test_enable (scan_en),
    .gated_clk   (subframe_clk)
  );

  always_ff @(posedge subframe_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_subframe <= '0;
    end else if (cmd_overrun_clear) begin
      overrun_subframe <= '0;
    end else if (overrun_subframe != 16'hFFFF) begin
      overrun_subframe <= overrun_subframe + 16'd1;
    end
  end

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (count_frame || cmd_overrun_clear),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_frame <= '0;
    end else if (cmd_overrun_clear) begin
      overrun_frame <= '0;
    end else if (overrun_frame != 16'hFFFF) begin
      overrun_frame <= overrun_frame + 16'd1;
    end
  end

  // SUBFRAME INDEX
  // Counts every boundary of the frame, ignored ones too, and restarts at every
  // frame end. It stops at 7, so the eighth and later subframes share index 7.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_subframe <= '0;
    end else if (frame_end) begin
      ctl_subframe <= '0;
    end else if (boundary && (ctl_subframe != 3'd7)) begin
      ctl_subframe <= ctl_subframe + 3'd1;
    end
  end

  // FRAME COUNT
  logic frame_count_clk;

  clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (readout_done),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // REBASE LENGTH
  // The count starts at 1 to include the cycle of the sync pin register.
  logic [15:0] rebase_count;
  logic        rebase_count_clk;
  logic        rebase_cycles_clk;

  clock_gate u_rebase_count_gate (
    .clk         (clk),
    .enable      (start_rebase || (state == REBASE)),
    .test_enable (scan_en),
    .gated_clk   (rebase_count_clk)
  );

  always_ff @(posedge rebase_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase_count <= '0;
    end else if (start_rebase) begin
      rebase_count <= 16'd1;
    end else if (rebase_count != 16'hFFFF) begin
      rebase_count <= rebase_count + 16'd1;
    end
  end

  clock_gate u_rebase_cycles_gate (
    .clk         (clk),
    .enable      (rebase_done),
    .test_enable (scan_en),
    .gated_clk   (rebase_cycles_clk)
  );

  always_ff @(posedge rebase_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase_cycles <= '0;
    end else begin
      rebase_cycles <= rebase_count;
    end
  end

endmodule
