// Histogram lane partition: one quadrant of 128 zones.
module hist_lane
  import lane_pkg::*;
#(
  parameter int READOUT_FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  output logic [3:0]  scan_out,

  input  logic        ts_valid,
  input  logic [6:0]  ts_zone,
  input  logic [13:0] ts_code,
  output logic        ts_ready,

  input  logic        cfg_enable,
  input  logic [11:0] cfg_scale,
  input  logic [13:0] cfg_init_origin,
  input  logic [3:0]  cfg_ambient_shift,
  input  logic [15:0] cfg_rebase_min,

  input  logic        ctl_init,
  input  logic        ctl_rebase,
  input  logic        ctl_readout,
  input  logic        ctl_hold,
  input  logic [2:0]  ctl_subframe,
  input  logic        ctl_load,
  input  logic [6:0]  ctl_load_zone,

  output logic        sts_init_busy,
  output logic        sts_rebase_busy,
  output logic        sts_readout_busy,
  output logic        sts_ro_paused,

  output logic        bin_rd_en,
  output logic [8:0]  bin_rd_addr,
  input  logic [31:0] bin_rd_data,
  output logic        bin_wr_en,
  output logic [8:0]  bin_wr_addr,
  output logic [3:0]  bin_wr_mask,
  output logic [31:0] bin_wr_data,

  output logic        st_rd_en,
  output logic [7:0]  st_rd_addr,
  input  logic [31:0] st_rd_data,
  output logic        st_wr_en,
  output logic [7:0]  st_wr_addr,
  output logic [31:0] st_wr_data,

  output logic        ro_valid,
  output logic [31:0] ro_data,
  output logic        ro_last,
  input  logic        ro_ready
);

  // INGRESS AND CONTROL
  logic        head_valid;
  logic [6:0]  head_zone;
  logic [13:0] head_code;
  logic        ready_allow;
  logic        reserve_next;
  logic        pop;
  logic        hold;
  logic        init_start;
  logic        rebase_start;
  logic        rebase_stop;
  logic        readout_start;
  logic        mode_init;
  logic        mode_rebase;
  logic        mode_readout;

  // ISSUE AND PIPELINE
  lane_op_t    init_op;
  lane_op_t    rebase_op;
  lane_op_t    readout_op;
  lane_op_t    issue_op;
  lane_op_t    op_i2;
  lane_op_t    op_a;
  lane_op_t    op_r;
  lane_op_t    op_w;
  logic        init_taken;
  logic        rebase_taken;
  logic        readout_taken;

  // STAGE A AND W
  logic        in_window;
  logic        a_half;
  logic [31:0] state_word;
  logic [31:0] bin_word;
  logic [2:0]  pending_words;

  // REBASE AND READOUT
  logic         rebase_done;
  logic [6:0]   result_zone;
  logic [13:0]  result_origin;
  logic [7:0]   result_mask;
  logic [31:0]  result_tracker;
  logic         origin_parity;
  logic [127:0] window_bins;
  logic [13:0]  rebase_origin;
  logic [23:0]  rebase_entries;
  logic [6:0]   record_zone;
  logic [31:0]  record_state;
  logic [31:0]  record_tracker;
  logic         readout_reads_done;
  logic         readout_done;
  logic         rec_valid;
  logic         rec_room;

  assign scan_out = '0;

  lane_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .ts_valid     (ts_valid),
    .ts_zone      (ts_zone),
    .ts_code      (ts_code),
    .ts_ready     (ts_ready),
    .allow        (ready_allow),
    .reserve_next (reserve_next),
    .pop          (pop),
    .flush        (init_start),
    .head_valid   (head_valid),
    .head_zone    (head_zone),
    .head_code    (head_code)
  );

  lane_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_enable         (cfg_enable),
    .ctl_init           (ctl_init),
    .ctl_rebase         (ctl_rebase),
    .ctl_readout        (ctl_readout),
    .ctl_hold           (ctl_hold),
    .ctl_load           (ctl_load),
    .ctl_load_zone      (ctl_load_zone),
    .rebase_done        (rebase_done),
    .readout_reads_done (readout_reads_done),
    .readout_done       (readout_done),
    .init_taken         (init_taken),
    .hold               (hold),
    .init_start         (init_start),
    .rebase_start       (rebase_start),
    .rebase_stop        (rebase_stop),
    .readout_start      (readout_start),
    .mode_init          (mode_init),
    .mode_rebase        (mode_rebase),
    .mode_readout       (mode_readout),
    .ready_allow        (ready_allow),
    .init_op            (init_op),
    .sts_init_busy      (sts_init_busy),
    .sts_rebase_busy    (sts_rebase_busy),
    .sts_readout_busy   (sts_readout_busy)
  );

  lane_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (hold),
    .mode_init     (mode_init),
    .mode_rebase   (mode_rebase),
    .mode_readout  (mode_readout),
    .head_valid    (head_valid),
    .head_zone     (head_zone),
    .init_op       (init_op),
    .rebase_op     (rebase_op),
    .readout_op    (readout_op),
    .reserve_next  (reserve_next),
    .pop           (pop),
    .init_taken    (init_taken),
    .rebase_taken  (rebase_taken),
    .readout_taken (readout_taken),
    .issue_op      (issue_op),
    .st_rd_en      (st_rd_en),
    .st_rd_addr    (st_rd_addr)
  );

  lane_op_pipe u_pipe (
    .clk      (clk),
    .rst_n    (rst_n),
    .issue_op (issue_op),
    .op_i2    (op_i2),
    .op_a     (op_a),
    .op_r     (op_r),
    .op_w     (op_w)
  );

  // DATA PATH
  lane_bin_address u_bin_address (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_scale   (cfg_scale),
    .head_code   (head_code),
    .op_i2       (op_i2),
    .op_a        (op_a),
    .origin      (state_word[13:0]),
    .in_window   (in_window),
    .bin_rd_en   (bin_rd_en),
    .bin_rd_addr (bin_rd_addr),
    .a_half      (a_half)
  );

  lane_ambient u_ambient (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_init_origin (cfg_init_origin),
    .op_i2           (op_i2),
    .op_a            (op_a),
    .in_window       (in_window),
    .result_zone     (result_zone),
    .result_origin   (result_origin),
    .result_tracker  (result_tracker),
    .st_rd_data      (st_rd_data),
    .st_wr_en        (st_wr_en),
    .st_wr_addr      (st_wr_addr),
    .st_wr_data      (st_wr_data),
    .state_word      (state_word)
  );

  lane_rmw u_rmw (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .op_a          (op_a),
    .in_window     (in_window),
    .a_addr        (bin_rd_addr),
    .a_half        (a_half),
    .a_reads       (op_a.valid & (op_a.timestamp | op_a.bin_read)),
    .commit_zone   (result_zone),
    .commit_mask   (result_mask),
    .pending_flush (init_start),
    .pending_words (pending_words),
    .bin_rd_data   (bin_rd_data),
    .bin_wr_en     (bin_wr_en),
    .bin_wr_addr   (bin_wr_addr),
    .bin_wr_mask   (bin_wr_mask),
    .bin_wr_data   (bin_wr_data),
    .bin_word      (bin_word)
  );

  lane_collect u_collect (
    .clk            (clk),
    .scan_en        (scan_en),
    .op_a           (op_a),
    .state_word     (state_word),
    .op_w           (op_w),
    .bin_word       (bin_word),
    .rebase_view    (mode_rebase),
    .origin_parity  (origin_parity),
    .window_bins    (window_bins),
    .rebase_origin  (rebase_origin),
    .rebase_entries (rebase_entries),
    .record_zone    (record_zone),
    .record_state   (record_state),
    .record_tracker (record_tracker)
  );

  // REBASE
  lane_rebase_ctrl u_rebase (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (rebase_start),
    .stop           (rebase_stop),
    .abort          (init_start),
    .taken          (rebase_taken),
    .cfg_rebase_min (cfg_rebase_min),
    .subframe       (ctl_subframe),
    .issue_op       (issue_op),
    .op_i2          (op_i2),
    .op_a           (op_a),
    .op_r           (op_r),
    .op_w           (op_w),
    .window_bins    (window_bins),
    .rebase_origin  (rebase_origin),
    .rebase_entries (rebase_entries),
    .origin_parity  (origin_parity),
    .pending_words  (pending_words),
    .rebase_op      (rebase_op),
    .done           (rebase_done),
    .result_zone    (result_zone),
    .result_origin  (result_origin),
    .result_mask    (result_mask),
    .result_tracker (result_tracker)
  );

  // READOUT
  lane_readout_ctrl u_readout_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (readout_start),
    .abort         (init_start),
    .taken         (readout_taken),
    .rec_room      (rec_room),
    .issue_op      (issue_op),
    .op_i2         (op_i2),
    .op_a          (op_a),
    .op_r          (op_r),
    .op_w          (op_w),
    .readout_op    (readout_op),
    .reads_done    (readout_reads_done),
    .done          (readout_done),
    .rec_valid     (rec_valid),
    .sts_ro_paused (sts_ro_paused)
  );

  lane_readout #(
    .FIFO_DEPTH (READOUT_FIFO_DEPTH)
  ) u_readout (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_ambient_shift (cfg_ambient_shift),
    .frame_end         (ctl_readout),
    .subframe          (ctl_subframe),
    .state_valid       (op_a.valid & op_a.grab_state0),
    .rec_valid         (rec_valid),
    .rec_zone          (record_zone),
    .rec_origin        (record_state[13:0]),
    .rec_ambient       (record_state[31:14]),
    .rec_tracker       (record_tracker),
    .rec_bins          (window_bins),
    .rec_room          (rec_room),
    .ro_valid          (ro_valid),
    .ro_data           (ro_data),
    .ro_last           (ro_last),
    .ro_ready          (ro_ready)
  );

endmodule
