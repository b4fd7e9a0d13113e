// Update unit

module ogf_update
  import ogf_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          kill,
  input  logic [31:0]   meas_word,
  input  logic          dr_valid,
  input  logic [8:0]    dr_row,
  input  logic [6:0]    dr_col,
  input  logic [63:0]   dr_word,
  input  logic [7:0]    alpha,
  input  logic [7:0]    beta,
  input  logic [7:0]    gamma,
  input  logic [8:0]    det_min,
  input  logic [2:0]    sensor,
  output logic          out_valid,
  output logic [127:0]  out_data,
  output logic [3:0]    out_user,
  output logic          conflict_event,
  output logic          invalid_meas_event,
  output logic          frame_done_event
);

  // measurement at P12
  logic [8:0]         zo;
  logic [8:0]         zf;
  logic [8:0]         zo_complement;
  logic [8:0]         zf_complement;
  logic signed [7:0]  zv;
  logic signed [5:0]  zu;
  logic               invalid_meas;

  // prediction at P12
  logic [15:0]        wo;
  logic [15:0]        wf;
  logic signed [10:0] wr;
  logic signed [10:0] wt;
  logic signed [9:0]  wu;
  logic               frame_start;
  logic               frame_end;

  // bin control
  logic [19:13]       valid;
  logic [19:13]       start;
  logic [19:13]       last;

  // frame set copy for P13 to P16
  logic [7:0]         alpha_p13;
  logic [7:0]         beta_p13;
  logic [7:0]         gamma_p13;
  logic [8:0]         det_min_p13;
  logic [2:0]         sensor_p13;

  // frame set copy for P17 on
  logic [7:0]         alpha_p17;
  logic [7:0]         beta_p17;
  logic [7:0]         gamma_p17;
  logic [2:0]         sensor_p17;
  logic [2:0]         sensor_p18;
  logic [2:0]         sensor_p19;

  // bin fields carried to the dividers and the tracker
  logic [15:0]        wo_p13;
  logic [15:0]        wo_p14;
  logic [17:0]        wo_triple_p13;
  logic [18:0]        wo_quintuple_p13;
  logic [18:0]        wo_septuple_p13;
  logic [17:0]        wo_triple_p14;
  logic [7:1][18:0]   wo_multiple_p13;
  logic [7:1][18:0]   wo_multiple_p14;
  logic [8:0]         zo_p13;
  logic signed [7:0]  zv_p13;
  logic signed [5:0]  zu_p13;
  logic [8:0]         row_p13;
  logic signed [7:0]  zv_p14;
  logic signed [5:0]  zu_p14;
  logic [8:0]         row_p14;
  logic               detection_p14;
  logic signed [7:0]  zv_p15;
  logic signed [5:0]  zu_p15;
  logic [8:0]         row_p15;
  logic               empty_p15;
  logic               detection_p15;

  // combination results
  logic [24:0]        occupied_numerator_p14;
  logic [24:0]        free_numerator_p14;
  logic [24:0]        denominator_p14;
  logic               conflict_p14;
  logic [8:0]         mo_p17;
  logic [8:0]         mf_p17;
  logic [8:0]         mo_p18;
  logic [8:0]         mf_p18;
  logic [8:0]         mo_p19;
  logic [8:0]         mf_p19;

  // predicted values at P15
  logic signed [7:0]  pr_p15;
  logic signed [7:0]  pt_p15;
  logic signed [5:0]  pu_p15;

  // tracked values at P19
  logic signed [7:0]  vr_p19;
  logic signed [7:0]  vt_p19;
  logic signed [5:0]  u_p19;

  logic [39:0]        out_word;

  // delay the measurement to P12
  ogf_update_measure u_measure (
    .clk           (clk),
    .meas_word     (meas_word),
    .zo            (zo),
    .zf            (zf),
    .zo_complement (zo_complement),
    .zf_complement (zf_complement),
    .zv            (zv),
    .zu            (zu),
    .invalid       (invalid_meas)
  );

  // split the window word
  assign wo = dr_word[WIN_WO_LSB +: 16];
  assign wf = dr_word[WIN_WF_LSB +: 16];
  assign wr = dr_word[WIN_WR_LSB +: WIN_WR_BITS];
  assign wt = dr_word[WIN_WT_LSB +: WIN_WT_BITS];
  assign wu = dr_word[WIN_WU_LSB +: WIN_WU_BITS];
  assign frame_start = (dr_row == '0) && (dr_col == '0);
  assign frame_end = (dr_row == 9'(ROWS - 1)) && (dr_col == 7'(COLS - 1));

  // advance the valid bits, clear them on abort
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      valid <= '0;
    end else begin
      valid <= {valid[18:13], dr_valid};
    end
  end

  always_ff @(posedge clk) begin
    start <= {start[18:13], frame_start};
    last <= {last[18:13], frame_end};
  end

  // copy the frame set when bin (0, 0) leaves P12
  always_ff @(posedge clk) begin
    if (rst) begin
      alpha_p13 <= ALPHA_RESET;
      beta_p13 <= BETA_RESET;
      gamma_p13 <= GAMMA_RESET;
      det_min_p13 <= DET_MIN_RESET;
      sensor_p13 <= '0;
    end else if (dr_valid && frame_start && !kill) begin
      alpha_p13 <= alpha;
      beta_p13 <= beta;
      gamma_p13 <= gamma;
      det_min_p13 <= det_min;
      sensor_p13 <= sensor;
    end
  end

  // Pass the set on when bin (0, 0) leaves P16, and on an abort too, so a later bin never mixes two sets.
  // This relies on frame starts being far more than four cycles apart, as they are a frame apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      alpha_p17 <= ALPHA_RESET;
      beta_p17 <= BETA_RESET;
      gamma_p17 <= GAMMA_RESET;
      sensor_p17 <= '0;
    end else if (kill || (valid[16] && start[16])) begin
      alpha_p17 <= alpha_p13;
      beta_p17 <= beta_p13;
      gamma_p17 <= gamma_p13;
      sensor_p17 <= sensor_p13;
    end
  end

  always_ff @(posedge clk) begin
    sensor_p18 <= sensor_p17;
    sensor_p19 <= sensor_p18;
  end

  // combine the evidence, P13 and P14
  ogf_update_combine u_combine (
    .clk                (clk),
    .wo                 (wo),
    .wf                 (wf),
    .zo                 (zo),
    .zf                 (zf),
    .zo_complement      (zo_complement),
    .zf_complement      (zf_complement),
    .occupied_numerator (occupied_numerator_p14),
    .free_numerator     (free_numerator_p14),
    .denominator        (denominator_p14),
    .conflict           (conflict_p14)
  );

  // normalize, P15 to P17
  ogf_update_normalize u_normalize (
    .clk                (clk),
    .occupied_numerator (occupied_numerator_p14),
    .free_numerator     (free_numerator_p14),
    .denominator        (denominator_p14),
    .mo                 (mo_p17),
    .mf                 (mf_p17)
  );

  always_ff @(posedge clk) begin
    mo_p18 <= mo_p17;
    mf_p18 <= mf_p17;
    mo_p19 <= mo_p18;
    mf_p19 <= mf_p18;
  end

  // carry the bin fields to the dividers and the tracker
  always_ff @(posedge clk) begin
    wo_p13 <= wo;
    wo_p14 <= wo_p13;
    zo_p13 <= zo;
    zv_p13 <= zv;
    zu_p13 <= zu;
    row_p13 <= dr_row;
    zv_p14 <= zv_p13;
    zu_p14 <= zu_p13;
    row_p14 <= row_p13;
    detection_p14 <= zo_p13 >= det_min_p13;
    zv_p15 <= zv_p14;
    zu_p15 <= zu_p14;
    row_p15 <= row_p14;
    empty_p15 <= wo_p14 == '0;
    detection_p15 <= detection_p14;
  end

  // form the multiples of wo for the prediction dividers
  always_ff @(posedge clk) begin
    wo_triple_p13 <= 18'(wo) + {1'b0, wo, 1'b0};
    wo_quintuple_p13 <= 19'(wo) + {1'b0, wo, 2'b0};
    wo_septuple_p13 <= {wo, 3'b0} - 19'(wo);
    wo_triple_p14 <= wo_triple_p13;
  end

  assign wo_multiple_p13 = {wo_septuple_p13, {wo_triple_p13, 1'b0}, wo_quintuple_p13, {1'b0, wo_p13, 2'b0},
                            19'(wo_triple_p13), {2'b0, wo_p13, 1'b0}, 19'(wo_p13)};
  assign wo_multiple_p14 = {76'd0, 19'(wo_triple_p14), {2'b0, wo_p14, 1'b0}, 19'(wo_p14)};

  // predict the velocities and the azimuth offset, P13 to P15
  ogf_update_predict #(
    .MOMENT_BITS   (WIN_WR_BITS),
    .QUOTIENT_BITS (7)
  ) u_predict_radial (
    .clk             (clk),
    .wo              (wo),
    .wo_multiple_p13 (wo_multiple_p13),
    .wo_multiple_p14 (wo_multiple_p14),
    .wo_p14          (wo_p14),
    .moment          (wr),
    .prediction      (pr_p15)
  );

  ogf_update_predict #(
    .MOMENT_BITS   (WIN_WT_BITS),
    .QUOTIENT_BITS (7)
  ) u_predict_tangential (
    .clk             (clk),
    .wo              (wo),
    .wo_multiple_p13 (wo_multiple_p13),
    .wo_multiple_p14 (wo_multiple_p14),
    .wo_p14          (wo_p14),
    .moment          (wt),
    .prediction      (pt_p15)
  );

  ogf_update_predict #(
    .MOMENT_BITS   (WIN_WU_BITS),
    .QUOTIENT_BITS (5)
  ) u_predict_azimuth (
    .clk             (clk),
    .wo              (wo),
    .wo_multiple_p13 (wo_multiple_p13),
    .wo_multiple_p14 (wo_multiple_p14),
    .wo_p14          (wo_p14),
    .moment          (wu),
    .prediction      (pu_p15)
  );

  // update velocity and azimuth, P16 to P19
  ogf_update_track u_track (
    .clk       (clk),
    .pr        (pr_p15),
    .pt        (pt_p15),
    .pu        (pu_p15),
    .zv        (zv_p15),
    .zu        (zu_p15),
    .row       (row_p15),
    .detection (detection_p15),
    .empty     (empty_p15),
    .alpha     (alpha_p17),
    .beta      (beta_p17),
    .gamma     (gamma_p17),
    .vr        (vr_p19),
    .vt        (vt_p19),
    .u         (u_p19)
  );

  // drive the output register, zero when no bin is valid
  always_ff @(posedge clk) begin
    if (rst || kill || !valid[19]) begin
      out_valid <= 1'b0;
      out_word <= '0;
      out_user <= '0;
    end else begin
      out_valid <= 1'b1;
      out_word <= {u_p19, vt_p19, vr_p19, mf_p19, mo_p19};
      out_user <= {sensor_p19, start[19]};
    end
  end

  assign out_data = {{(128 - GRID_USED){1'b0}}, out_word};

  // count events of surviving bins
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      invalid_meas_event <= 1'b0;
      conflict_event <= 1'b0;
      frame_done_event <= 1'b0;
    end else begin
      invalid_meas_event <= dr_valid && invalid_meas;
      conflict_event <= valid[14] && conflict_p14;
      frame_done_event <= valid[19] && last[19];
    end
  end

endmodule
