// Histogram engine top: four lanes, eight collared SRAMs and the shared control units.
module hist_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        ts0_valid,
  input  logic [6:0]  ts0_zone,
  input  logic [13:0] ts0_code,
  output logic        ts0_ready,
  input  logic        ts1_valid,
  input  logic [6:0]  ts1_zone,
  input  logic [13:0] ts1_code,
  output logic        ts1_ready,
  input  logic        ts2_valid,
  input  logic [6:0]  ts2_zone,
  input  logic [13:0] ts2_code,
  output logic        ts2_ready,
  input  logic        ts3_valid,
  input  logic [6:0]  ts3_zone,
  input  logic [13:0] ts3_code,
  output logic        ts3_ready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        sync_subframe,
  input  logic        sync_frame,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS
  logic clk_rst_n;

  reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_rst_n)
  );

  // APB BRIDGE AND REGISTER FILE
  logic        reg_valid;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic        cfg_enable;
  logic [11:0] cfg_scale;
  logic [13:0] cfg_init_origin;
  logic [3:0]  cfg_ambient_shift;
  logic [15:0] cfg_rebase_min;

  logic        cmd_init;
  logic        cmd_bist_start;
  logic        cmd_overrun_clear;
  logic        cmd_load;
  logic [3:0]  cmd_load_lanes;
  logic [6:0]  cmd_load_zone;

  apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .clk         (clk),
    .clk_rst_n   (clk_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata[15:0]),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  logic        seq_idle;
  logic        seq_init_busy;
  logic        seq_rebase_busy;
  logic        seq_readout_busy;
  logic        seq_frame_held;
  logic        seq_input_hold;
  logic        lane_enable;
  logic [15:0] seq_overrun_subframe;
  logic [15:0] seq_overrun_frame;
  logic [15:0] seq_frame_count;
  logic [15:0] seq_rebase_cycles;
  logic        ro_paused;

  logic             bist_busy;
  logic             bist_done;
  logic             bist_finish;
  logic [15:0]      bist_cycles;
  logic [7:0]       bist_fail;
  logic [7:0]       bist_fail_port;
  logic [7:0][8:0]  bist_fail_addr;

  reg_file u_reg_file (
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .scan_en              (scan_en),
    .reg_valid            (reg_valid),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .cfg_enable           (cfg_enable),
    .cfg_scale            (cfg_scale),
    .cfg_init_origin      (cfg_init_origin),
    .cfg_ambient_shift    (cfg_ambient_shift),
    .cfg_rebase_min       (cfg_rebase_min),
    .cmd_init             (cmd_init),
    .cmd_bist_start       (cmd_bist_start),
    .cmd_overrun_clear    (cmd_overrun_clear),
    .cmd_load             (cmd_load),
    .cmd_load_lanes       (cmd_load_lanes),
    .cmd_load_zone        (cmd_load_zone),
    .seq_idle             (seq_idle),
    .seq_init_busy        (seq_init_busy),
    .seq_rebase_busy      (seq_rebase_busy),
    .seq_readout_busy     (seq_readout_busy),
    .seq_frame_held       (seq_frame_held),
    .seq_overrun_subframe (seq_overrun_subframe),
    .seq_overrun_frame    (seq_overrun_frame),
    .seq_frame_count      (seq_frame_count),
    .seq_rebase_cycles    (seq_rebase_cycles),
    .ro_paused            (ro_paused),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_cycles          (bist_cycles),
    .bist_fail            (bist_fail),
    .bist_fail_port       (bist_fail_port),
    .bist_fail_addr       (bist_fail_addr)
  );

  // SEQUENCER
  logic       ctl_init;
  logic       ctl_readout;
  logic       ctl_hold;
  logic [3:0] ctl_load;
  logic [6:0] ctl_load_zone;
  logic [2:0] ctl_subframe;
  logic [3:0] lane_init_busy;
  logic [3:0] lane_rebase_busy;
  logic [3:0] lane_readout_busy;
  logic [3:0] lane_ro_paused;

  logic       seq_idle_next;
  logic       seq_rebase_next;
  logic       seq_restart_next;

  sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .sync_subframe     (sync_subframe),
    .sync_frame        (sync_frame),
    .cmd_init          (cmd_init),
    .cmd_bist_start    (cmd_bist_start),
    .cmd_overrun_clear (cmd_overrun_clear),
    .cmd_load          (cmd_load),
    .cmd_load_lanes    (cmd_load_lanes),
    .cmd_load_zone     (cmd_load_zone),
    .bist_finish       (bist_finish),
    .lane_init_busy    (lane_init_busy),
    .lane_rebase_busy  (lane_rebase_busy),
    .lane_readout_busy (lane_readout_busy),
    .ctl_init          (ctl_init),
    .ctl_readout       (ctl_readout),
    .ctl_hold          (ctl_hold),
    .ctl_load          (ctl_load),
    .ctl_load_zone     (ctl_load_zone),
    .ctl_subframe      (ctl_subframe),
    .idle_next         (seq_idle_next),
    .rebase_next       (seq_rebase_next),
    .restart_next      (seq_restart_next),
    .idle              (seq_idle),
    .init_busy         (seq_init_busy),
    .rebase_busy       (seq_rebase_busy),
    .readout_busy      (seq_readout_busy),
    .frame_held        (seq_frame_held),
    .input_hold        (seq_input_hold),
    .overrun_subframe  (seq_overrun_subframe),
    .overrun_frame     (seq_overrun_frame),
    .frame_count       (seq_frame_count),
    .rebase_cycles     (seq_rebase_cycles)
  );

  assign lane_enable = cfg_enable && !seq_input_hold;

  // LANE START PULSES
  // Each lane's rebase and readout pulses are decoded beside it, so the 2.5 mm to the far lane lies before a
  // register and not on the path into the lane.
  logic [3:0] lane_ctl_rebase;
  logic [3:0] lane_ctl_readout;


  lane_start u_start0 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sync_subframe (sync_subframe),
    .sync_frame    (sync_frame),
    .idle_next     (seq_idle_next),
    .rebase_next   (seq_rebase_next),
    .restart_next  (seq_restart_next),
    .ctl_rebase    (lane_ctl_rebase[0]),
    .ctl_readout   (lane_ctl_readout[0])
  );

  lane_start u_start1 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sync_subframe (sync_subframe),
    .sync_frame    (sync_frame),
    .idle_next     (seq_idle_next),
    .rebase_next   (seq_rebase_next),
    .restart_next  (seq_restart_next),
    .ctl_rebase    (lane_ctl_rebase[1]),
    .ctl_readout   (lane_ctl_readout[1])
  );

  lane_start u_start2 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sync_subframe (sync_subframe),
    .sync_frame    (sync_frame),
    .idle_next     (seq_idle_next),
    .rebase_next   (seq_rebase_next),
    .restart_next  (seq_restart_next),
    .ctl_rebase    (lane_ctl_rebase[2]),
    .ctl_readout   (lane_ctl_readout[2])
  );

  lane_start u_start3 (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .sync_subframe (sync_subframe),
    .sync_frame    (sync_frame),
    .idle_next     (seq_idle_next),
    .rebase_next   (seq_rebase_next),
    .restart_next  (seq_restart_next),
    .ctl_rebase    (lane_ctl_rebase[3]),
    .ctl_readout   (lane_ctl_readout[3])
  );

  // READOUT MERGER
  logic [3:0]       ro_valid;
  logic [3:0][31:0] ro_data;
  logic [3:0]       ro_last;
  logic [3:0]       ro_ready;

  merger u_merger (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .ro_valid      (ro_valid),
    .ro_data       (ro_data),
    .ro_last       (ro_last),
    .ro_ready      (ro_ready),
    .readout_start (ctl_readout),
    .lane_ro_paused(lane_ro_paused),
    .ro_paused     (ro_paused),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // BIST CONTROLLER
  logic       bist_select;
  logic       bist_clear;
  logic       bist_read0;
  logic       bist_read1;
  logic       bist_write;
  logic [8:0] bist_addr;
  logic       bist_value;

  bist_ctrl u_bist_ctrl (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .start       (cmd_bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .finish      (bist_finish),
    .cycles      (bist_cycles),
    .bist_select (bist_select),
    .bist_clear  (bist_clear),
    .bist_read0  (bist_read0),
    .bist_read1  (bist_read1),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value)
  );

  // LANES
  logic [3:0]       bin_rd_en;
  logic [3:0][8:0]  bin_rd_addr;
  logic [3:0][31:0] bin_rd_data;
  logic [3:0]       bin_wr_en;
  logic [3:0][8:0]  bin_wr_addr;
  logic [3:0][3:0]  bin_wr_mask;
  logic [3:0][31:0] bin_wr_data;
  logic [3:0]       st_rd_en;
  logic [3:0][7:0]  st_rd_addr;
  logic [3:0][31:0] st_rd_data;
  logic [3:0]       st_wr_en;
  logic [3:0][7:0]  st_wr_addr;
  logic [3:0][31:0] st_wr_data;

  hist_lane u_lane0 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .ts_valid          (ts0_valid),
    .ts_zone           (ts0_zone),
    .ts_code           (ts0_code),
    .ts_ready          (ts0_ready),
    .cfg_enable        (lane_enable),
    .cfg_scale         (cfg_scale),
    .cfg_init_origin   (cfg_init_origin),
    .cfg_ambient_shift (cfg_ambient_shift),
    .cfg_rebase_min    (cfg_rebase_min),
    .ctl_init          (ctl_init),
    .ctl_rebase        (lane_ctl_rebase[0]),
    .ctl_readout       (lane_ctl_readout[0]),
    .ctl_hold          (ctl_hold),
    .ctl_load          (ctl_load[0]),
    .ctl_load_zone     (ctl_load_zone),
    .ctl_subframe      (ctl_subframe),
    .sts_init_busy     (lane_init_busy[0]),
    .sts_rebase_busy   (lane_rebase_busy[0]),
    .sts_readout_busy  (lane_readout_busy[0]),
    .sts_ro_paused     (lane_ro_paused[0]),
    .bin_rd_en         (bin_rd_en[0]),
    .bin_rd_addr       (bin_rd_addr[0]),
    .bin_rd_data       (bin_rd_data[0]),
    .bin_wr_en         (bin_wr_en[0]),
    .bin_wr_addr       (bin_wr_addr[0]),
    .bin_wr_mask       (bin_wr_mask[0]),
    .bin_wr_data       (bin_wr_data[0]),
    .st_rd_en          (st_rd_en[0]),
    .st_rd_addr        (st_rd_addr[0]),
    .st_rd_data        (st_rd_data[0]),
    .st_wr_en          (st_wr_en[0]),
    .st_wr_addr        (st_wr_addr[0]),
    .st_wr_data        (st_wr_data[0]),
    .ro_valid          (ro_valid[0]),
    .ro_data           (ro_data[0]),
    .ro_last           (ro_last[0]),
    .ro_ready          (ro_ready[0])
  );

  hist_lane u_lane1 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .ts_valid          (ts1_valid),
    .ts_zone           (ts1_zone),
    .ts_code           (ts1_code),
    .ts_ready          (ts1_ready),
    .cfg_enable        (lane_enable),
    .cfg_scale         (cfg_scale),
    .cfg_init_origin   (cfg_init_origin),
    .cfg_ambient_shift (cfg_ambient_shift),
    .cfg_rebase_min    (cfg_rebase_min),
    .ctl_init          (ctl_init),
    .ctl_rebase        (lane_ctl_rebase[1]),
    .ctl_readout       (lane_ctl_readout[1]),
    .ctl_hold          (ctl_hold),
    .ctl_load          (ctl_load[1]),
    .ctl_load_zone     (ctl_load_zone),
    .ctl_subframe      (ctl_subframe),
    .sts_init_busy     (lane_init_busy[1]),
    .sts_rebase_busy   (lane_rebase_busy[1]),
    .sts_readout_busy  (lane_readout_busy[1]),
    .sts_ro_paused     (lane_ro_paused[1]),
    .bin_rd_en         (bin_rd_en[1]),
    .bin_rd_addr       (bin_rd_addr[1]),
    .bin_rd_data       (bin_rd_data[1]),
    .bin_wr_en         (bin_wr_en[1]),
    .bin_wr_addr       (bin_wr_addr[1]),
    .bin_wr_mask       (bin_wr_mask[1]),
    .bin_wr_data       (bin_wr_data[1]),
    .st_rd_en          (st_rd_en[1]),
    .st_rd_addr        (st_rd_addr[1]),
    .st_rd_data        (st_rd_data[1]),
    .st_wr_en          (st_wr_en[1]),
    .st_wr_addr        (st_wr_addr[1]),
    .st_wr_data        (st_wr_data[1]),
    .ro_valid          (ro_valid[1]),
    .ro_data           (ro_data[1]),
    .ro_last           (ro_last[1]),
    .ro_ready          (ro_ready[1])
  );

  hist_lane u_lane2 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .ts_valid          (ts2_valid),
    .ts_zone           (ts2_zone),
    .ts_code           (ts2_code),
    .ts_ready          (ts2_ready),
    .cfg_enable        (lane_enable),
    .cfg_scale         (cfg_scale),
    .cfg_init_origin   (cfg_init_origin),
    .cfg_ambient_shift (cfg_ambient_shift),
    .cfg_rebase_min    (cfg_rebase_min),
    .ctl_init          (ctl_init),
    .ctl_rebase        (lane_ctl_rebase[2]),
    .ctl_readout       (lane_ctl_readout[2]),
    .ctl_hold          (ctl_hold),
    .ctl_load          (ctl_load[2]),
    .ctl_load_zone     (ctl_load_zone),
    .ctl_subframe      (ctl_subframe),
    .sts_init_busy     (lane_init_busy[2]),
    .sts_rebase_busy   (lane_rebase_busy[2]),
    .sts_readout_busy  (lane_readout_busy[2]),
    .sts_ro_paused     (lane_ro_paused[2]),
    .bin_rd_en         (bin_rd_en[2]),
    .bin_rd_addr       (bin_rd_addr[2]),
    .bin_rd_data       (bin_rd_data[2]),
    .bin_wr_en         (bin_wr_en[2]),
    .bin_wr_addr       (bin_wr_addr[2]),
    .bin_wr_mask       (bin_wr_mask[2]),
    .bin_wr_data       (bin_wr_data[2]),
    .st_rd_en          (st_rd_en[2]),
    .st_rd_addr        (st_rd_addr[2]),
    .st_rd_data        (st_rd_data[2]),
    .st_wr_en          (st_wr_en[2]),
    .st_wr_addr        (st_wr_addr[2]),
    .st_wr_data        (st_wr_data[2]),
    .ro_valid          (ro_valid[2]),
    .ro_data           (ro_data[2]),
    .ro_last           (ro_last[2]),
    .ro_ready          (ro_ready[2])
  );

  hist_lane u_lane3 (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .ts_valid          (ts3_valid),
    .ts_zone           (ts3_zone),
    .ts_code           (ts3_code),
    .ts_ready          (ts3_ready),
    .cfg_enable        (lane_enable),
    .cfg_scale         (cfg_scale),
    .cfg_init_origin   (cfg_init_origin),
    .cfg_ambient_shift (cfg_ambient_shift),
    .cfg_rebase_min    (cfg_rebase_min),
    .ctl_init          (ctl_init),
    .ctl_rebase        (lane_ctl_rebase[3]),
    .ctl_readout       (lane_ctl_readout[3]),
    .ctl_hold          (ctl_hold),
    .ctl_load          (ctl_load[3]),
    .ctl_load_zone     (ctl_load_zone),
    .ctl_subframe      (ctl_subframe),
    .sts_init_busy     (lane_init_busy[3]),
    .sts_rebase_busy   (lane_rebase_busy[3]),
    .sts_readout_busy  (lane_readout_busy[3]),
    .sts_ro_paused     (lane_ro_paused[3]),
    .bin_rd_en         (bin_rd_en[3]),
    .bin_rd_addr       (bin_rd_addr[3]),
    .bin_rd_data       (bin_rd_data[3]),
    .bin_wr_en         (bin_wr_en[3]),
    .bin_wr_addr       (bin_wr_addr[3]),
    .bin_wr_mask       (bin_wr_mask[3]),
    .bin_wr_data       (bin_wr_data[3]),
    .st_rd_en          (st_rd_en[3]),
    .st_rd_addr        (st_rd_addr[3]),
    .st_rd_data        (st_rd_data[3]),
    .st_wr_en          (st_wr_en[3]),
    .st_wr_addr        (st_wr_addr[3]),
    .st_wr_data        (st_wr_data[3]),
    .ro_valid          (ro_valid[3]),
    .ro_data           (ro_data[3]),
    .ro_last           (ro_last[3]),
    .ro_ready          (ro_ready[3])
  );

  // BIN BANK COLLARS
  sram_collar_bin u_bin_collar0 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .rd_en          (bin_rd_en[0]),
    .rd_addr        (bin_rd_addr[0]),
    .rd_data        (bin_rd_data[0]),
    .wr_en          (bin_wr_en[0]),
    .wr_addr        (bin_wr_addr[0]),
    .wr_mask        (bin_wr_mask[0]),
    .wr_data        (bin_wr_data[0]),
    .bist_select    (bist_select),
    .bist_clear     (bist_clear),
    .bist_read0     (bist_read0),
    .bist_read1     (bist_read1),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .fail           (bist_fail[0]),
    .fail_port      (bist_fail_port[0]),
    .fail_addr      (bist_fail_addr[0])
  );

  sram_collar_bin u_bin_collar1 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .rd_en          (bin_rd_en[1]),
    .rd_addr        (bin_rd_addr[1]),
    .rd_data        (bin_rd_data[1]),
    .wr_en          (bin_wr_en[1]),
    .wr_addr        (bin_wr_addr[1]),
    .wr_mask        (bin_wr_mask[1]),
    .wr_data        (bin_wr_data[1]),
    .bist_select    (bist_select),
    .bist_clear     (bist_clear),
    .bist_read0     (bist_read0),
    .bist_read1     (bist_read1),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .fail           (bist_fail[1]),
    .fail_port      (bist_fail_port[1]),
    .fail_addr      (bist_fail_addr[1])
  );

  sram_collar_bin u_bin_collar2 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .rd_en          (bin_rd_en[2]),
    .rd_addr        (bin_rd_addr[2]),
    .rd_data        (bin_rd_data[2]),
    .wr_en          (bin_wr_en[2]),
    .wr_addr        (bin_wr_addr[2]),
    .wr_mask        (bin_wr_mask[2]),
    .wr_data        (bin_wr_data[2]),
    .bist_select    (bist_select),
    .bist_clear     (bist_clear),
    .bist_read0     (bist_read0),
    .bist_read1     (bist_read1),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .fail           (bist_fail[2]),
    .fail_port      (bist_fail_port[2]),
    .fail_addr      (bist_fail_addr[2])
  );

  sram_collar_bin u_bin_collar3 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .rd_en          (bin_rd_en[3]),
    .rd_addr        (bin_rd_addr[3]),
    .rd_data        (bin_rd_data[3]),
    .wr_en          (bin_wr_en[3]),
    .wr_addr        (bin_wr_addr[3]),
    .wr_mask        (bin_wr_mask[3]),
    .wr_data        (bin_wr_data[3]),
    .bist_select    (bist_select),
    .bist_clear     (bist_clear),
    .bist_read0     (bist_read0),
    .bist_read1     (bist_read1),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .fail           (bist_fail[3]),
    .fail_port      (bist_fail_port[3]),
    .fail_addr      (bist_fail_addr[3])
  );

  // STATE MEMORY COLLARS
  sram_collar_state u_state_collar0 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .rd_en          (st_rd_en[0]),
    .rd_addr        (st_rd_addr[0]),
    .rd_data        (st_rd_data[0]),
    .wr_en          (st_wr_en[0]),
    .wr_addr        (st_wr_addr[0]),
    .wr_data        (st_wr_data[0]),
    .bist_select    (bist_select),
    .bist_clear     (bist_clear),
    .bist_read0     (bist_read0),
    .bist_read1     (bist_read1),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .fail           (bist_fail[4]),
    .fail_port      (bist_fail_port[4]),
    .fail_addr      (bist_fail_addr[4][7:0])
  );

  sram_collar_state u_state_collar1 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .rd_en          (st_rd_en[1]),
    .rd_addr        (st_rd_addr[1]),
    .rd_data        (st_rd_data[1]),
    .wr_en          (st_wr_en[1]),
    .wr_addr        (st_wr_addr[1]),
    .wr_data        (st_wr_data[1]),
    .bist_select    (bist_select),
    .bist_clear     (bist_clear),
    .bist_read0     (bist_read0),
    .bist_read1     (bist_read1),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .fail           (bist_fail[5]),
    .fail_port      (bist_fail_port[5]),
    .fail_addr      (bist_fail_addr[5][7:0])
  );

  sram_collar_state u_state_collar2 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .rd_en          (st_rd_en[2]),
    .rd_addr        (st_rd_addr[2]),
    .rd_data        (st_rd_data[2]),
    .wr_en          (st_wr_en[2]),
    .wr_addr        (st_wr_addr[2]),
    .wr_data        (st_wr_data[2]),
    .bist_select    (bist_select),
    .bist_clear     (bist_clear),
    .bist_read0     (bist_read0),
    .bist_read1     (bist_read1),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .fail           (bist_fail[6]),
    .fail_port      (bist_fail_port[6]),
    .fail_addr      (bist_fail_addr[6][7:0])
  );

  sram_collar_state u_state_collar3 (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .rd_en          (st_rd_en[3]),
    .rd_addr        (st_rd_addr[3]),
    .rd_data        (st_rd_data[3]),
    .wr_en          (st_wr_en[3]),
    .wr_addr        (st_wr_addr[3]),
    .wr_data        (st_wr_data[3]),
    .bist_select    (bist_select),
    .bist_clear     (bist_clear),
    .bist_read0     (bist_read0),
    .bist_read1     (bist_read1),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .fail           (bist_fail[7]),
    .fail_port      (bist_fail_port[7]),
    .fail_addr      (bist_fail_addr[7][7:0])
  );

  assign bist_fail_addr[4][8] = 1'b0;
  assign bist_fail_addr[5][8] = 1'b0;
  assign bist_fail_addr[6][8] = 1'b0;
  assign bist_fail_addr[7][8] = 1'b0;

  // TOP SCAN CHAINS
  // The top's own four chains are stitched during scan insertion, so the RTL ties their outputs low.
  assign scan_out[19:16] = 4'b0000;

  // No register field above bit 15 is writable.
  logic unused_inputs;
  assign unused_inputs = ^{apb_paddr[1:0], apb_pwdata[31:16], scan_in[19:16]};

endmodule
