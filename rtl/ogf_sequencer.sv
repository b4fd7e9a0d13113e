// Jerez-OGF row sequencer

module ogf_sequencer
  import ogf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // input register (P1)
  input  logic        grid_valid,
  input  logic [3:0]  grid_user,
  input  logic        meas_valid,
  input  logic        meas_user,

  // committed set
  input  logic [15:0] committed_ego_x,
  input  logic [15:0] committed_ego_y,
  input  logic [15:0] committed_yaw,
  input  logic        committed_layout,
  input  logic [7:0]  committed_alpha,
  input  logic [7:0]  committed_beta,
  input  logic [7:0]  committed_gamma,
  input  logic [8:0]  committed_det_min,

  // bin to the lane at P1
  output logic        bin_valid,
  output logic [8:0]  bin_row,
  output logic [6:0]  bin_col,
  output logic [15:0] ego_x,
  output logic [15:0] ego_y,
  output logic [15:0] yaw,
  output logic        layout,

  // window commands at P1
  output logic        drain_valid,
  output logic [8:0]  drain_row,
  output logic [6:0]  drain_col,
  output logic        clear_start,
  input  logic        clear_busy,

  // frame set of the update unit
  output logic [7:0]  alpha,
  output logic [7:0]  beta,
  output logic [7:0]  gamma,
  output logic [8:0]  det_min,
  output logic [2:0]  sensor,

  // abort and status
  output logic        kill,
  output logic        error_event,
  output logic [2:0]  error_cause,
  output logic        frame_active,
  output logic        ready,

  // lane and window clock gates
  output logic        core_clock_enable
);

  // First accepted start of frame is sampled at the 160th edge after rst_n
  // rises: four edges of reset release, then this many cycles.
  localparam int START_DELAY = 156;

  // Pipeline depth after the last command, with margin for the event pulses
  localparam int GATE_HOLD = 31;

  localparam logic [15:0] LAST_POSITION = 16'hFFFF;
  localparam logic [15:0] TAIL_LAST_POSITION = {9'd7, 7'd127};
  localparam logic [15:0] FIRST_DRAINED_POSITION = {9'd8, 7'd0};

  typedef enum logic [1:0] {
    RESET,
    RECOVER,
    FRAME,
    IDLE
  } state_t;

  state_t      state_q;
  logic [15:0] position_q;
  logic        tail_drain_q;
  logic        history_q;
  logic [7:0]  startup_count_q;
  logic [4:0]  hold_count_q;
  logic        clear_start_q;
  logic        kill_q;
  logic [2:0]  error_cause_q;

  logic [15:0] frame_ego_x_q;
  logic [15:0] frame_ego_y_q;
  logic [15:0] frame_yaw_q;
  logic        frame_layout_q;
  logic [7:0]  frame_alpha_q;
  logic [7:0]  frame_beta_q;
  logic [7:0]  frame_gamma_q;
  logic [8:0]  frame_det_min_q;
  logic [2:0]  frame_sensor_q;

  logic        startup_done;
  logic        clear_done;
  logic        start_of_frame;
  logic        drain_gap;
  logic        sof_accept;
  logic        frame_bin;
  logic [15:0] position;
  logic        last_bin;
  logic        advance;
  logic        expected_meas_start;
  logic [2:0]  cause;
  logic        error;
  logic        busy;

  // Wait for the clear and the start-up time
  assign startup_done = startup_count_q == 8'(START_DELAY);
  assign clear_done = !clear_start_q && !clear_busy;

  // Accept a start of frame. One that comes too early is taken here too, and
  // the error that it raises aborts it in the next cycle.
  assign start_of_frame = grid_valid && grid_user[0];
  assign drain_gap = tail_drain_q && position_q != '0;

  always_comb begin
    case (state_q)
      RECOVER: sof_accept = start_of_frame && clear_done && startup_done;
      IDLE:    sof_accept = start_of_frame;
      default: sof_accept = 1'b0;
    endcase
  end

  // Place the bin at P1
  assign frame_bin = sof_accept || (state_q == FRAME && grid_valid);
  assign position = sof_accept ? '0 : position_q;
  assign last_bin = state_q == FRAME && grid_valid && position_q == LAST_POSITION;
  assign advance = frame_bin || (state_q == IDLE && tail_drain_q);

  assign bin_valid = frame_bin;
  assign bin_row = position[15:7];
  assign bin_col = position[6:0];

  // Drain row r-8 in row time r. Rows 504 to 511 drain in the eight row
  // times after the frame, which may be the next frame's first rows.
  assign drain_valid = tail_drain_q ? advance : (frame_bin && position >= FIRST_DRAINED_POSITION);
  assign drain_row = bin_row - 9'd8;
  assign drain_col = bin_col;

  // Expect the measurements in step with the drain
  assign expected_meas_start = drain_valid && position == FIRST_DRAINED_POSITION;

  // Check both streams
  always_comb begin
    cause = 3'd0;
    if (state_q == FRAME && !grid_valid)
      cause = CAUSE_GAP;
    else if (state_q == FRAME && start_of_frame)
      cause = CAUSE_START;
    else if (state_q == IDLE && grid_valid && !grid_user[0])
      cause = CAUSE_STRAY;
    else if (state_q == IDLE && start_of_frame && drain_gap)
      cause = CAUSE_EARLY;
    else if (history_q && meas_valid != drain_valid)
      cause = CAUSE_MEAS_VALID;
    else if (history_q && meas_valid && drain_valid && meas_user != expected_meas_start)
      cause = CAUSE_MEAS_START;
  end

  assign error = cause != 3'd0;

  // Step the state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= RESET;
      clear_start_q <= 1'b0;
      kill_q <= 1'b0;
      error_cause_q <= 3'd0;
    end else begin
      clear_start_q <= error || state_q == RESET;
      kill_q <= error;
      error_cause_q <= cause;

      case (state_q)
        RESET: begin
          state_q <= RECOVER;
        end

        RECOVER: begin
          if (sof_accept)
            state_q <= FRAME;
        end

        FRAME: begin
          if (error)
            state_q <= RECOVER;
          else if (last_bin)
            state_q <= IDLE;
        end

        default: begin
          if (error)
            state_q <= RECOVER;
          else if (sof_accept)
            state_q <= FRAME;
        end
      endcase
    end
  end

  // Count bins and row times
  always_ff @(posedge clk) begin
    if (sof_accept)
      position_q <= 16'd1;
    else if (advance)
      position_q <= position_q + 16'd1;
  end

  // Track the trailing drain and the measurement history
  always_ff @(posedge clk) begin
    if (rst || error) begin
      tail_drain_q <= 1'b0;
      history_q <= 1'b0;
    end else begin
      if (last_bin)
        tail_drain_q <= 1'b1;
      else if (advance && position == TAIL_LAST_POSITION)
        tail_drain_q <= 1'b0;

      if (frame_bin && position == TAIL_LAST_POSITION)
        history_q <= 1'b1;
    end
  end

  // Count the start-up time
  always_ff @(posedge clk) begin
    if (rst)
      startup_count_q <= '0;
    else if (!startup_done)
      startup_count_q <= startup_count_q + 8'd1;
  end

  // Latch the frame set
  always_ff @(posedge clk) begin
    if (sof_accept) begin
      frame_ego_x_q <= committed_ego_x;
      frame_ego_y_q <= committed_ego_y;
      frame_yaw_q <= committed_yaw;
      frame_layout_q <= committed_layout;
      frame_alpha_q <= committed_alpha;
      frame_beta_q <= committed_beta;
      frame_gamma_q <= committed_gamma;
      frame_det_min_q <= committed_det_min;
      frame_sensor_q <= grid_user[3:1];
    end
  end

  // Give the start-of-frame bin the committed set directly
  assign ego_x = sof_accept ? committed_ego_x : frame_ego_x_q;
  assign ego_y = sof_accept ? committed_ego_y : frame_ego_y_q;
  assign yaw = sof_accept ? committed_yaw : frame_yaw_q;
  assign layout = sof_accept ? committed_layout : frame_layout_q;

  assign alpha = frame_alpha_q;
  assign beta = frame_beta_q;
  assign gamma = frame_gamma_q;
  assign det_min = frame_det_min_q;
  assign sensor = frame_sensor_q;

  assign clear_start = clear_start_q;
  assign kill = kill_q;
  assign error_event = kill_q;
  assign error_cause = error_cause_q;

  // Report the frame state
  assign frame_active = sof_accept || state_q == FRAME;
  assign ready = state_q == FRAME || state_q == IDLE || (state_q == RECOVER && clear_done && startup_done);

  // Hold the lane and window clocks open while work is in flight
  assign busy = frame_active || tail_drain_q || clear_start_q || clear_busy;

  always_ff @(posedge clk) begin
    if (rst || busy)
      hold_count_q <= 5'(GATE_HOLD);
    else if (hold_count_q != '0)
      hold_count_q <= hold_count_q - 5'd1;
  end

  assign core_clock_enable = rst || busy || hold_count_q != '0;

endmodule
