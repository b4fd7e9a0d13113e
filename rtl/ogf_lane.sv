// Motion lane

module ogf_lane (
  input  logic               clk,
  input  logic signed [15:0] ego_x,
  input  logic signed [15:0] ego_y,
  input  logic signed [15:0] yaw,
  input  logic [17:0]        recip,
  input  logic signed [7:0]  vr,
  input  logic signed [7:0]  vt,
  input  logic [31:0]        table_data,
  output logic signed [13:0] dr,
  output logic signed [13:0] dc,
  output logic [9:0]         dc_fraction,
  output logic               dc_clipped
);

  localparam logic signed [19:0] RANGE_LIMIT = 20'(ogf_pkg::DR_LIMIT);
  localparam logic signed [24:0] ANGLE_MAX = 25'sd32767;
  localparam logic signed [24:0] ANGLE_MIN = -25'sd32768;
  localparam logic signed [20:0] COLUMN_LIMIT = 21'(ogf_pkg::DC_LIMIT);

  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [31:0] ego_x_cos_p3;
  logic signed [31:0] ego_y_sin_p3;
  logic signed [31:0] ego_y_cos_p3;
  logic signed [31:0] ego_x_sin_p3;
  logic signed [15:0] cosine_p3;
  logic signed [15:0] yaw_p3;
  logic [17:0]        recip_p3;
  logic signed [7:0]  vr_p3;
  logic signed [7:0]  vt_p3;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] range_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] ego_range;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] across_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] ego_across;
  logic signed [13:0] radial_scaled;
  logic signed [19:0] range_raw;
  logic signed [13:0] range_clipped;
  logic signed [13:0] tangential_scaled;
  logic signed [18:0] tangential;
  logic signed [9:0]  recip_low;
  logic signed [9:0]  recip_high;
  logic signed [13:0] dr_p4;
  logic signed [27:0] angle_low_p4;
  logic signed [27:0] angle_high_p4;
  logic signed [15:0] cosine_p4;
  logic signed [15:0] yaw_p4;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] angle_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [24:0] angle_raw;
  logic signed [15:0] angle;
  logic signed [8:0]  angle_low;
  logic signed [7:0]  angle_high;
  logic signed [24:0] beam_low_p5;
  logic signed [23:0] beam_high_p5;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] beam_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] column_raw;

  assign sine = table_data[31:16];
  assign cosine = table_data[15:0];

  // Form the ego products as soon as the table answers
  always_ff @(posedge clk) begin
    ego_x_cos_p3 <= 32'(ego_x) * 32'(cosine);
    ego_y_sin_p3 <= 32'(ego_y) * 32'(sine);
    ego_y_cos_p3 <= 32'(ego_y) * 32'(cosine);
    ego_x_sin_p3 <= 32'(ego_x) * 32'(sine);
    cosine_p3 <= cosine;
    yaw_p3 <= yaw;
    recip_p3 <= recip;
    vr_p3 <= vr;
    vt_p3 <= vt;
  end

  // Project ego motion along and across the beam
  assign range_sum = 33'(ego_x_cos_p3) + 33'(ego_y_sin_p3);
  assign ego_range = range_sum[32:14];
  assign across_sum = 33'(ego_y_cos_p3) - 33'(ego_x_sin_p3);
  assign ego_across = across_sum[32:14];

  // Clip the range displacement at seven rows
  assign radial_scaled = {vr_p3, 6'b0};
  assign range_raw = 20'(radial_scaled) - 20'(ego_range);

  always_comb begin
    if (range_raw > RANGE_LIMIT)
      range_clipped = 14'(RANGE_LIMIT);
    else if (range_raw < -RANGE_LIMIT)
      range_clipped = 14'(-RANGE_LIMIT);
    else
      range_clipped = range_raw[13:0];
  end

  // Scale the tangential motion by R(i), in two halves of R
  assign tangential_scaled = {vt_p3, 6'b0};
  assign tangential = 19'(tangential_scaled) - ego_across;
  assign recip_low = {1'b0, recip_p3[8:0]};
  assign recip_high = {1'b0, recip_p3[17:9]};

  // Register dr and the two halves of dt * R(i)
  always_ff @(posedge clk) begin
    dr_p4 <= range_clipped;
    angle_low_p4 <= 28'(tangential) * 28'(recip_low);
    angle_high_p4 <= 28'(tangential) * 28'(recip_high);
    cosine_p4 <= cosine_p3;
    yaw_p4 <= yaw_p3;
  end

  assign dr = dr_p4;

  // Join the halves and take off the yaw in the same sum
  assign angle_sum = (37'(angle_high_p4) <<< 9) + 37'(angle_low_p4) - (37'(yaw_p4) <<< 12);
  assign angle_raw = angle_sum[36:12];

  always_comb begin
    if (angle_raw > ANGLE_MAX)
      angle = 16'(ANGLE_MAX);
    else if (angle_raw < ANGLE_MIN)
      angle = 16'(ANGLE_MIN);
    else
      angle = angle_raw[15:0];
  end

  // Convert the angle to columns, in two bytes of the angle
  assign angle_low = {1'b0, angle[7:0]};
  assign angle_high = angle[15:8];

  // Register the two halves of cos * dth
  always_ff @(posedge clk) begin
    beam_low_p5 <= 25'(cosine_p4) * 25'(angle_low);
    beam_high_p5 <= 24'(cosine_p4) * 24'(angle_high);
  end

  // Clip the column displacement at six columns
  assign beam_sum = (33'(beam_high_p5) <<< 8) + 33'(beam_low_p5);
  assign column_raw = beam_sum[32:12];

  always_comb begin
    if (column_raw > COLUMN_LIMIT)
      dc = 14'(COLUMN_LIMIT);
    else if (column_raw < -COLUMN_LIMIT)
      dc = 14'(-COLUMN_LIMIT);
    else
      dc = column_raw[13:0];
  end

  // Pass the fraction before the clip as well, for the column split
  assign dc_fraction = column_raw[9:0];
  assign dc_clipped = column_raw > COLUMN_LIMIT || column_raw < -COLUMN_LIMIT;

endmodule
