// Jerez-OGF occupancy grid filter

module jerez_ogf
  import ogf_pkg::*;
#(
  parameter int SPLAT_WEIGHT_BITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // old grid in
  input  logic         grid_in_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] grid_in_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   grid_in_tuser,

  // measurements in
  input  logic         meas_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  meas_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         meas_tuser,

  // updated grid out
  output logic         grid_out_tvalid,
  output logic [127:0] grid_out_tdata,
  output logic [3:0]   grid_out_tuser,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                  rst;
  logic                  pclk_rst;

  logic                  grid_valid_q;
  logic [GRID_USED-1:0]  grid_word_q;
  logic [3:0]            grid_user_q;
  logic                  meas_valid_q;
  logic [MEAS_USED-1:0]  meas_word_q;
  logic                  meas_user_q;

  logic                  lane_clk;
  logic                  window_clk;
  logic                  table_clk;
  logic                  core_clock_enable;
  logic                  table_clock_enable;

  // sequencer
  logic                  kill;
  logic                  bin_valid;
  logic [8:0]            bin_row;
  logic [6:0]            bin_col;
  logic [15:0]           frame_ego_x;
  logic [15:0]           frame_ego_y;
  logic [15:0]           frame_yaw;
  logic                  frame_layout;
  logic                  drain_valid;
  logic [8:0]            drain_row;
  logic [6:0]            drain_col;
  logic                  clear_start;
  logic                  clear_busy;
  logic [7:0]            frame_alpha;
  logic [7:0]            frame_beta;
  logic [7:0]            frame_gamma;
  logic [8:0]            frame_det_min;
  logic [2:0]            frame_sensor;
  logic                  error_event;
  logic [2:0]            error_cause;
  logic                  frame_active;
  logic                  ready;

  // register file
  logic [15:0]           committed_ego_x;
  logic [15:0]           committed_ego_y;
  logic [15:0]           committed_yaw;
  logic                  committed_layout;
  logic [7:0]            committed_alpha;
  logic [7:0]            committed_beta;
  logic [7:0]            committed_gamma;
  logic [8:0]            committed_det_min;
  logic                  table_busy;
  logic                  tbl_en;
  logic                  tbl_we;
  logic [7:0]            tbl_addr;
  logic [31:0]           tbl_wdata;
  logic [31:0]           tbl_rdata;

  // crossing
  logic                  request;
  logic                  hold_write;
  logic [9:0]            hold_address;
  logic [31:0]           hold_wdata;
  logic                  acknowledge;
  logic [31:0]           response_data;
  logic                  response_error;

  // lane to window
  logic [3:0]            ct_valid;
  logic [3:0]            ct_self;
  logic [6:0]            ct_self_lowest;
  logic [3:0][8:0]       ct_row;
  logic [3:0][6:0]       ct_col;
  logic [3:0][63:0]      ct_word;
  logic                  ct_bin_valid;
  logic [8:0]            ct_src_row;
  logic [6:0]            ct_src_col;
  logic                  invalid_bin;

  // window to update
  logic                  dr_valid;
  logic [8:0]            dr_row;
  logic [6:0]            dr_col;
  logic [63:0]           dr_word;
  logic [4:0]            sat_events;
  logic [1:0]            fallback_events;
  logic                  conflict_event;
  logic                  invalid_meas_event;
  logic                  frame_done_event;

  // Synchronize the resets
  ogf_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  ogf_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .rst       (pclk_rst)
  );

  // Register the inputs (P1)
  always_ff @(posedge clk) begin
    if (rst) begin
      grid_valid_q <= 1'b0;
      meas_valid_q <= 1'b0;
    end else begin
      grid_valid_q <= grid_in_tvalid;
      meas_valid_q <= meas_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    grid_word_q <= grid_in_tdata[GRID_USED-1:0];
    grid_user_q <= grid_in_tuser;
    meas_word_q <= meas_tdata[MEAS_USED-1:0];
    meas_user_q <= meas_tuser;
  end

  // Gate the unit clocks
  assign table_clock_enable = rst || frame_active || table_busy;

  ogf_clock_gate u_lane_clock_gate (
    .clk       (clk),
    .enable    (core_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  ogf_clock_gate u_window_clock_gate (
    .clk       (clk),
    .enable    (core_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  ogf_clock_gate u_table_clock_gate (
    .clk       (clk),
    .enable    (table_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  // Sequence rows and check the streams
  ogf_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .grid_valid        (grid_valid_q),
    .grid_user         (grid_user_q),
    .meas_valid        (meas_valid_q),
    .meas_user         (meas_user_q),
    .committed_ego_x   (committed_ego_x),
    .committed_ego_y   (committed_ego_y),
    .committed_yaw     (committed_yaw),
    .committed_layout  (committed_layout),
    .committed_alpha   (committed_alpha),
    .committed_beta    (committed_beta),
    .committed_gamma   (committed_gamma),
    .committed_det_min (committed_det_min),
    .bin_valid         (bin_valid),
    .bin_row           (bin_row),
    .bin_col           (bin_col),
    .ego_x             (frame_ego_x),
    .ego_y             (frame_ego_y),
    .yaw               (frame_yaw),
    .layout            (frame_layout),
    .drain_valid       (drain_valid),
    .drain_row         (drain_row),
    .drain_col         (drain_col),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .alpha             (frame_alpha),
    .beta              (frame_beta),
    .gamma             (frame_gamma),
    .det_min           (frame_det_min),
    .sensor            (frame_sensor),
    .kill              (kill),
    .error_event       (error_event),
    .error_cause       (error_cause),
    .frame_active      (frame_active),
    .ready             (ready),
    .core_clock_enable (core_clock_enable)
  );

  // Motion lane and splat
  ogf_front #(
    .SPLAT_WEIGHT_BITS (SPLAT_WEIGHT_BITS)
  ) u_front (
    .clk          (lane_clk),
    .table_clk    (table_clk),
    .rst          (rst),
    .kill         (kill),
    .bin_valid    (bin_valid),
    .bin_row      (bin_row),
    .bin_col      (bin_col),
    .bin_word     (grid_word_q),
    .ego_x        (frame_ego_x),
    .ego_y        (frame_ego_y),
    .yaw          (frame_yaw),
    .layout       (frame_layout),
    .tbl_en       (tbl_en),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .ct_valid     (ct_valid),
    .ct_self      (ct_self),
    .ct_self_lowest (ct_self_lowest),
    .ct_row       (ct_row),
    .ct_col       (ct_col),
    .ct_word      (ct_word),
    .ct_bin_valid (ct_bin_valid),
    .ct_src_row   (ct_src_row),
    .ct_src_col   (ct_src_col),
    .invalid_bin  (invalid_bin)
  );

  // Accumulation window
  ogf_window u_window (
    .clk          (window_clk),
    .rst          (rst),
    .kill         (kill),
    .ct_valid     (ct_valid),
    .ct_self      (ct_self),
    .ct_self_lowest (ct_self_lowest),
    .ct_row       (ct_row),
    .ct_col       (ct_col),
    .ct_word      (ct_word),
    .ct_bin_valid (ct_bin_valid),
    .ct_src_row   (ct_src_row),
    .ct_src_col   (ct_src_col),
    .drain_valid  (drain_valid),
    .drain_row    (drain_row),
    .drain_col    (drain_col),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy),
    .dr_valid     (dr_valid),
    .dr_row       (dr_row),
    .dr_col       (dr_col),
    .dr_word      (dr_word),
    .sat_events   (sat_events),
    .fallback_events (fallback_events)
  );

  // Update unit, whose P20 registers drive the outputs
  ogf_update u_update (
    .clk                (window_clk),
    .rst                (rst),
    .kill               (kill),
    .meas_word          (meas_word_q),
    .dr_valid           (dr_valid),
    .dr_row             (dr_row),
    .dr_col             (dr_col),
    .dr_word            (dr_word),
    .alpha              (frame_alpha),
    .beta               (frame_beta),
    .gamma              (frame_gamma),
    .det_min            (frame_det_min),
    .sensor             (frame_sensor),
    .out_valid          (grid_out_tvalid),
    .out_data           (grid_out_tdata),
    .out_user           (grid_out_tuser),
    .conflict_event     (conflict_event),
    .invalid_meas_event (invalid_meas_event),
    .frame_done_event   (frame_done_event)
  );

  // Register file
  ogf_regfile u_regfile (
    .clk                (clk),
    .rst                (rst),
    .request            (request),
    .hold_write         (hold_write),
    .hold_address       (hold_address),
    .hold_wdata         (hold_wdata),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .error_event        (error_event),
    .error_cause        (error_cause),
    .frame_active       (frame_active),
    .ready              (ready),
    .sat_events         (sat_events),
    .fallback_events    (fallback_events),
    .conflict_event     (conflict_event),
    .invalid_bin        (invalid_bin),
    .invalid_meas_event (invalid_meas_event),
    .frame_done_event   (frame_done_event),
    .ego_x              (committed_ego_x),
    .ego_y              (committed_ego_y),
    .yaw                (committed_yaw),
    .layout             (committed_layout),
    .alpha              (committed_alpha),
    .beta               (committed_beta),
    .gamma              (committed_gamma),
    .det_min            (committed_det_min),
    .table_busy         (table_busy),
    .tbl_en             (tbl_en),
    .tbl_we             (tbl_we),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_rdata          (tbl_rdata)
  );

  // APB slave in the pclk domain
  ogf_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .rst            (pclk_rst),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_word_address (apb_paddr[11:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_reset     (rst),
    .request        (request),
    .hold_write     (hold_write),
    .hold_address   (hold_address),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
