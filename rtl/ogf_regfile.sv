// Jerez-OGF register file

module ogf_regfile
  import ogf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // handshake from the APB bridge
  input  logic        request,
  input  logic        hold_write,
  input  logic [9:0]  hold_address,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // sequencer state
  input  logic        error_event,
  input  logic [2:0]  error_cause,
  input  logic        frame_active,
  input  logic        ready,

  // unit events
  input  logic [4:0]  sat_events,
  input  logic [1:0]  fallback_events,
  input  logic        conflict_event,
  input  logic        invalid_bin,
  input  logic        invalid_meas_event,
  input  logic        frame_done_event,

  // committed set
  output logic [15:0] ego_x,
  output logic [15:0] ego_y,
  output logic [15:0] yaw,
  output logic        layout,
  output logic [7:0]  alpha,
  output logic [7:0]  beta,
  output logic [7:0]  gamma,
  output logic [8:0]  det_min,

  // table port
  output logic        table_busy,
  output logic        tbl_en,
  output logic        tbl_we,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata
);

  // Nothing is served or refused for 31 cycles after the release, so that
  // the pclk domain's reset, asserted with rst_n, clears the bridge's
  // request before the first one is taken.
  localparam int SETTLE_CYCLES = 31;

  logic        request_sync;
  logic [4:0]  settle_count_q;
  logic        settled;
  logic        armed_q;
  logic        serve;
  logic        refuse;
  logic        table_access;
  logic        register_write;
  logic        table_issue_q;
  logic        table_write_q;
  logic        table_read_q;
  logic [31:0] access_data_q;
  logic [31:0] read_value;

  logic [15:0] staged_ego_x_q;
  logic [15:0] staged_ego_y_q;
  logic [15:0] staged_yaw_q;
  logic        staged_layout_q;
  logic [7:0]  staged_alpha_q;
  logic [7:0]  staged_beta_q;
  logic [7:0]  staged_gamma_q;
  logic [8:0]  staged_det_min_q;
  logic [7:0]  table_address_q;

  logic        protocol_error_q;
  logic        core_reset_q;
  logic [2:0]  error_cause_q;
  logic        status_write;
  logic        commit;

  logic [15:0] error_count;
  logic [15:0] saturation_count;
  logic [15:0] conflict_count;
  logic [15:0] invalid_count;
  logic [15:0] frame_count;
  logic [15:0] fallback_count;

  // Synchronize the request
  ogf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Count the settling time after reset
  assign settled = settle_count_q == 5'(SETTLE_CYCLES);

  always_ff @(posedge clk) begin
    if (rst)
      settle_count_q <= '0;
    else if (!settled)
      settle_count_q <= settle_count_q + 5'd1;
  end

  // Arm after reset once the settle time has ended with the request low
  // The bridge can raise the request of a transfer set up during the reset
  // up to two pclk cycles after it has ended. Such a request is still high
  // when the settle time ends, so it is refused, never served at the reset's
  // values. A transfer served before the reset keeps its acknowledge
  // through it.
  always_ff @(posedge clk) begin
    if (rst)
      armed_q <= 1'b0;
    else if (settled && !request_sync)
      armed_q <= 1'b1;
  end

  // Serve a new request, or refuse one left over from a reset
  assign serve = request_sync && !acknowledge && !table_issue_q && !table_read_q && armed_q && settled && !rst;
  assign refuse = request_sync && !acknowledge && !armed_q && settled && !rst;
  assign table_access = hold_address == REG_TABLE_DATA;
  assign register_write = serve && hold_write && !table_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_issue_q <= 1'b0;
      table_read_q <= 1'b0;
    end else begin
      table_issue_q <= serve && table_access;
      table_read_q <= table_issue_q && !frame_active && !table_write_q;
    end
  end

  // The acknowledge has no reset. In reset it only falls, once the request
  // has.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (!request_sync)
        acknowledge <= 1'b0;
    end else if ((serve && !table_access) || refuse) begin
      acknowledge <= 1'b1;
    end else if (table_issue_q && (frame_active || table_write_q)) begin
      acknowledge <= 1'b1;
    end else if (table_read_q) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Capture the response. A table write keeps its data here for the macro.
  always_ff @(posedge clk) begin
    if (serve) begin
      table_write_q <= hold_write;
      access_data_q <= hold_write ? hold_wdata : read_value;
      response_error <= 1'b0;
    end else if (refuse || (table_issue_q && frame_active)) begin
      access_data_q <= '0;
      response_error <= 1'b1;
    end else if (table_read_q) begin
      access_data_q <= tbl_rdata;
    end
  end

  assign response_data = access_data_q;

  // Drive the table, refused while a frame is active
  assign table_busy = table_issue_q;
  assign tbl_en = table_issue_q && !frame_active && !rst;
  assign tbl_we = table_write_q;
  assign tbl_addr = table_address_q;
  assign tbl_wdata = access_data_q;

  // Write the staged set and commit it
  assign commit = register_write && hold_address == REG_COMMIT && hold_wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_ego_x_q <= '0;
      staged_ego_y_q <= '0;
      staged_yaw_q <= '0;
      staged_layout_q <= 1'b0;
      staged_alpha_q <= ALPHA_RESET;
      staged_beta_q <= BETA_RESET;
      staged_gamma_q <= GAMMA_RESET;
      staged_det_min_q <= DET_MIN_RESET;
      table_address_q <= '0;
    end else if (register_write) begin
      case (hold_address)
        REG_EGO_X:      staged_ego_x_q <= hold_wdata[15:0];
        REG_EGO_Y:      staged_ego_y_q <= hold_wdata[15:0];
        REG_YAW:        staged_yaw_q <= hold_wdata[15:0];
        REG_LAYOUT:     staged_layout_q <= hold_wdata[0];
        REG_GAINS: begin
          staged_alpha_q <= hold_wdata[7:0];
          staged_beta_q <= hold_wdata[15:8];
          staged_gamma_q <= hold_wdata[23:16];
        end
        REG_DET_MIN:    staged_det_min_q <= hold_wdata[8:0];
        REG_TABLE_ADDR: table_address_q <= hold_wdata[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ego_x <= '0;
      ego_y <= '0;
      yaw <= '0;
      layout <= 1'b0;
      alpha <= ALPHA_RESET;
      beta <= BETA_RESET;
      gamma <= GAMMA_RESET;
      det_min <= DET_MIN_RESET;
    end else if (commit) begin
      ego_x <= staged_ego_x_q;
      ego_y <= staged_ego_y_q;
      yaw <= staged_yaw_q;
      layout <= staged_layout_q;
      alpha <= staged_alpha_q;
      beta <= staged_beta_q;
      gamma <= staged_gamma_q;
      det_min <= staged_det_min_q;
    end
  end

  // Keep the status. A new error wins over a clear in the same cycle.
  assign status_write = register_write && hold_address == REG_STATUS;

  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_error_q <= 1'b0;
      error_cause_q <= 3'd0;
      core_reset_q <= 1'b1;
    end else begin
      if (error_event) begin
        protocol_error_q <= 1'b1;
        if (!protocol_error_q || (status_write && hold_wdata[0]))
          error_cause_q <= error_cause;
      end else if (status_write && hold_wdata[0]) begin
        protocol_error_q <= 1'b0;
        error_cause_q <= 3'd0;
      end

      if (status_write && hold_wdata[1])
        core_reset_q <= 1'b0;
    end
  end

  // Count events
  ogf_reg_counter #(.STEP_BITS(1)) u_error_count (
    .clk   (clk),
    .rst   (rst),
    .step  (error_event),
    .count (error_count)
  );

  ogf_reg_counter #(.STEP_BITS(5)) u_saturation_count (
    .clk   (clk),
    .rst   (rst),
    .step  (sat_events),
    .count (saturation_count)
  );

  ogf_reg_counter #(.STEP_BITS(1)) u_conflict_count (
    .clk   (clk),
    .rst   (rst),
    .step  (conflict_event),
    .count (conflict_count)
  );

  ogf_reg_counter #(.STEP_BITS(2)) u_invalid_count (
    .clk   (clk),
    .rst   (rst),
    .step  (2'(invalid_bin) + 2'(invalid_meas_event)),
    .count (invalid_count)
  );

  ogf_reg_counter #(.STEP_BITS(1)) u_frame_count (
    .clk   (clk),
    .rst   (rst),
    .step  (frame_done_event),
    .count (frame_count)
  );

  ogf_reg_counter #(.STEP_BITS(2)) u_fallback_count (
    .clk   (clk),
    .rst   (rst),
    .step  (fallback_events),
    .count (fallback_count)
  );

  // Read a register
  always_comb begin
    case (hold_address)
      REG_STATUS:           read_value = {21'd0, error_cause_q, 4'd0, ready, frame_active, core_reset_q, protocol_error_q};
      REG_EGO_X:            read_value = {16'd0, staged_ego_x_q};
      REG_EGO_Y:            read_value = {16'd0, staged_ego_y_q};
      REG_YAW:              read_value = {16'd0, staged_yaw_q};
      REG_LAYOUT:           read_value = {31'd0, staged_layout_q};
      REG_GAINS:            read_value = {8'd0, staged_gamma_q, staged_beta_q, staged_alpha_q};
      REG_DET_MIN:          read_value = {23'd0, staged_det_min_q};
      REG_TABLE_ADDR:       read_value = {24'd0, table_address_q};
      REG_ERROR_COUNT:      read_value = {16'd0, error_count};
      REG_SATURATION_COUNT: read_value = {16'd0, saturation_count};
      REG_CONFLICT_COUNT:   read_value = {16'd0, conflict_count};
      REG_INVALID_COUNT:    read_value = {16'd0, invalid_count};
      REG_FRAME_COUNT:      read_value = {16'd0, frame_count};
      REG_FALLBACK_COUNT:   read_value = {16'd0, fallback_count};
      default:              read_value = '0;
    endcase
  end

endmodule
