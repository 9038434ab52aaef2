// Lane activity sequencing, memory initialization walk and status flags.
module lane_control
  import lane_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cfg_enable,
  input  logic       ctl_init,
  input  logic       ctl_rebase,
  input  logic       ctl_readout,
  input  logic       ctl_hold,
  input  logic       ctl_load,          // initialize one zone, ctl_load_zone
  input  logic [6:0] ctl_load_zone,

  input  logic       rebase_done,
  input  logic       readout_reads_done,
  input  logic       readout_done,
  input  logic       init_taken,

  output logic       hold,              // registered ctl_hold, blocks every issue
  output logic       init_start,        // abort rebase and readout, flush the input
  output logic       rebase_start,
  output logic       rebase_stop,
  output logic       readout_start,
  output logic       mode_init,
  output logic       mode_rebase,
  output logic       mode_readout,
  output logic       ready_allow,
  output lane_op_t   init_op,

  output logic       sts_init_busy,
  output logic       sts_rebase_busy,
  output logic       sts_readout_busy
);

  typedef enum logic [1:0] {
    IDLE,
    INIT,
    REBASE,
    READOUT
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic       init_request;
  logic       load_request;
  logic       load_start;
  logic [6:0] load_zone;
  logic       zone_only;         // the running initialization covers load_zone alone
  logic       readout_request;
  logic       readout_request_next;
  logic       readout_lock;
  logic       readout_lock_next;
  logic [8:0] init_index;
  logic       init_last;
  logic       hold_release;

  // HOLD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= ctl_hold;
    end
  end

  // INITIALIZATION REQUEST
  // The lane initializes on its own when BIST releases the memories, so the
  // input never opens between the end of BIST and a later ctl_init.
  assign hold_release = hold & ~ctl_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_request <= 1'b1;
    end else if (ctl_init | hold_release) begin
      init_request <= 1'b1;
    end else if (init_start) begin
      init_request <= 1'b0;
    end
  end

  assign init_start = init_request & ~ctl_hold & ~hold;

  // ZONE LOAD REQUEST
  // A load runs the initialization walk over the four bin words and two state
  // words of one zone. It keeps a timestamp held in the input register, which
  // issues ahead of the load because timestamps win the slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request <= 1'b0;
    end else if (ctl_load) begin
      load_request <= 1'b1;
    end else if (init_start | load_start) begin
      load_request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_zone <= '0;
    end else if (ctl_load) begin
      load_zone <= ctl_load_zone;
    end
  end

  assign load_start = load_request & ~init_request & ~ctl_hold & ~hold & (mode == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_only <= 1'b0;
    end else if (init_start) begin
      zone_only <= 1'b0;
    end else if (load_start) begin
      zone_only <= 1'b1;
    end
  end

  assign init_last = init_taken & (zone_only ? (init_index[1:0] == 2'd3) : (init_index == 9'd511));

  // MODE
  always_comb begin
    mode_next = mode;
    if (init_start | load_start) begin
      mode_next = INIT;
    end else begin
      case (mode)
        INIT: begin
          if (init_last) begin
            mode_next = IDLE;
          end
        end
        IDLE: begin
          if (readout_request | ctl_readout) begin
            mode_next = READOUT;
          end else if (ctl_rebase) begin
            mode_next = REBASE;
          end
        end
        REBASE: begin
          if (rebase_done & (readout_request | ctl_readout)) begin
            mode_next = READOUT;
          end else if (rebase_done) begin
            mode_next = IDLE;
          end
        end
        READOUT: begin
          if (readout_done) begin
            mode_next = IDLE;
          end
        end
        default: mode_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
    end else begin
      mode <= mode_next;
    end
  end

  assign rebase_start  = ~init_start & (mode == IDLE) & (mode_next == REBASE);
  assign readout_start = ~init_start & (mode != READOUT) & (mode_next == READOUT);
  assign rebase_stop   = (mode == REBASE) & ctl_readout;

  assign mode_init    = (mode == INIT);
  assign mode_rebase  = (mode == REBASE);
  assign mode_readout = (mode == READOUT);

  // FRAME END REQUEST AND INPUT LOCK
  // A frame end is kept until its readout starts. A second one during a
  // readout waits for it, and the input stays closed until its last zone.
  always_comb begin
    readout_request_next = readout_request;
    if (init_start) begin
      readout_request_next = 1'b0;
    end else if (readout_start) begin
      readout_request_next = 1'b0;
    end else if (ctl_readout) begin
      readout_request_next = 1'b1;
    end
  end

  always_comb begin
    readout_lock_next = readout_lock;
    if (init_start) begin
      readout_lock_next = 1'b0;
    end else if (ctl_readout) begin
      readout_lock_next = 1'b1;
    end else if (readout_reads_done & ~readout_request) begin
      readout_lock_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_request <= 1'b0;
      readout_lock    <= 1'b0;
    end else begin
      readout_request <= readout_request_next;
      readout_lock    <= readout_lock_next;
    end
  end

  assign ready_allow = cfg_enable & ~ctl_hold & ~hold & ~init_request & ~load_request
                     & (mode_next != INIT) & ~readout_lock_next;

  // INITIALIZATION WALK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_index <= '0;
    end else if (init_start | load_start) begin
      init_index <= '0;
    end else if (init_taken) begin
      init_index <= init_index + 9'd1;
    end
  end

  always_comb begin
    init_op          = '0;
    init_op.valid    = mode_init;
    init_op.word     = init_index[1:0];
    init_op.bin_zero = 1'b1;
    if (zone_only) begin
      init_op.zone       = load_zone;
      init_op.state_addr = {load_zone, init_index[0]};
      if (!init_index[1]) begin
        init_op.state_write = STATE_INIT;
      end
    end else begin
      init_op.zone       = init_index[8:2];
      init_op.state_addr = init_index[7:0];
      if (!init_index[8]) begin
        init_op.state_write = STATE_INIT;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_init_busy    <= 1'b1;
      sts_rebase_busy  <= 1'b0;
      sts_readout_busy <= 1'b0;
    end else begin
      sts_init_busy    <= (mode_next == INIT) | (init_request & ~init_start) | (load_request & ~load_start)
                        | ctl_init | ctl_load | hold_release;
      sts_rebase_busy  <= (mode_next == REBASE);
      sts_readout_busy <= (mode_next == READOUT) | readout_request_next;
    end
  end

endmodule
