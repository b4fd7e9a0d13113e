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
  output logic signed [7:0]  dc_step,
  output logic [9:0]         dc_fraction
);

  localparam logic signed [19:0] RANGE_LIMIT = 20'(ogf_pkg::MOTION_LIMIT);
  localparam logic signed [18:0] ACROSS_LIMIT = 19'(ogf_pkg::MOTION_LIMIT);
  localparam logic signed [24:0] ANGLE_MAX = 25'sd32767;
  localparam logic signed [24:0] ANGLE_MIN = -25'sd32768;
  localparam logic signed [33:0] FLOOR_BIAS = 34'sd16383;

  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  cosine_high;

  logic signed [25:0] range_low_p3;
  logic signed [24:0] range_high_p3;
  logic signed [25:0] across_low_p3;
  logic signed [24:0] across_high_p3;
  logic signed [15:0] cosine_p3;
  logic signed [15:0] yaw_p3;
  logic [17:0]        recip_p3;
  logic signed [7:0]  vr_p3;
  logic signed [7:0]  vt_p3;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] range_sum;
  logic signed [33:0] across_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] range_raw;
  logic signed [13:0] range_clipped;
  logic signed [18:0] tangential;
  logic               tangential_over;
  logic               tangential_under;
  logic signed [9:0]  recip_low;
  logic signed [9:0]  recip_high;
  logic signed [27:0] limit_low;
  logic signed [27:0] limit_high;

  logic signed [13:0] dr_p4;
  logic signed [27:0] angle_low_p4;
  logic signed [27:0] angle_high_p4;
  logic signed [15:0] cosine_p4;
  logic signed [24:0] cosine_255_p4;
  logic signed [23:0] cosine_127_p4;
  logic signed [23:0] cosine_minus_128_p4;
  logic signed [15:0] yaw_p4;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] angle_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [24:0] angle_raw;
  logic               angle_over;
  logic               angle_under;
  logic signed [8:0]  angle_low;
  logic signed [7:0]  angle_high;
  logic signed [24:0] beam_low;
  logic signed [23:0] beam_high;
  logic signed [24:0] beam_low_p5;
  logic signed [23:0] beam_high_p5;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] beam_sum;
  logic signed [20:0] column_raw;
  /* verilator lint_on UNUSEDSIGNAL */

  // Split the table entry into bytes
  assign sine = table_data[31:16];
  assign cosine = table_data[15:0];
  assign sine_low = {1'b0, sine[7:0]};
  assign sine_high = sine[15:8];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign cosine_high = cosine[15:8];

  // Register the ego projections by byte of the table entry
  always_ff @(posedge clk) begin
    range_low_p3 <= 26'(ego_x) * 26'(cosine_low) + 26'(ego_y) * 26'(sine_low);
    range_high_p3 <= 25'(ego_x) * 25'(cosine_high) + 25'(ego_y) * 25'(sine_high);
    across_low_p3 <= 26'(ego_y) * 26'(cosine_low) - 26'(ego_x) * 26'(sine_low);
    across_high_p3 <= 25'(ego_y) * 25'(cosine_high) - 25'(ego_x) * 25'(sine_high);
    cosine_p3 <= cosine;
    yaw_p3 <= yaw;
    recip_p3 <= recip;
    vr_p3 <= vr;
    vt_p3 <= vt;
  end

  // Join the bytes and subtract from the bin's motion in one sum. The
  // bias turns the floor of the projection into the floor of the difference.
  assign range_sum = (34'(vr_p3) <<< 20) + FLOOR_BIAS - (34'(range_high_p3) <<< 8)
                     - 34'(range_low_p3);
  assign range_raw = range_sum[33:14];
  assign across_sum = (34'(vt_p3) <<< 20) + FLOOR_BIAS - (34'(across_high_p3) <<< 8)
                      - 34'(across_low_p3);
  assign tangential = across_sum[32:14];

  // Clip the range displacement at seven rows
  always_comb begin
    if (range_raw > RANGE_LIMIT)
      range_clipped = 14'(RANGE_LIMIT);
    else if (range_raw < -RANGE_LIMIT)
      range_clipped = 14'(-RANGE_LIMIT);
    else
      range_clipped = range_raw[13:0];
  end

  // Scale the tangential motion by R(i), in two halves of R. The clip at
  // seven bins is decided beside the multipliers, and the products of the
  // limit (7168 = 8192 - 1024) are selected after them.
  assign recip_low = {1'b0, recip_p3[8:0]};
  assign recip_high = {1'b0, recip_p3[17:9]};
  assign tangential_over = tangential > ACROSS_LIMIT;
  assign tangential_under = tangential < -ACROSS_LIMIT;
  assign limit_low = (28'(recip_low) <<< 13) - (28'(recip_low) <<< 10);
  assign limit_high = (28'(recip_high) <<< 13) - (28'(recip_high) <<< 10);

  // Register dr, the two halves of dt * R(i) and the cosine multiples
  always_ff @(posedge clk) begin
    dr_p4 <= range_clipped;
    if (tangential_over) begin
      angle_low_p4 <= limit_low;
      angle_high_p4 <= limit_high;
    end else if (tangential_under) begin
      angle_low_p4 <= -limit_low;
      angle_high_p4 <= -limit_high;
    end else begin
      angle_low_p4 <= 28'(tangential) * 28'(recip_low);
      angle_high_p4 <= 28'(tangential) * 28'(recip_high);
    end
    cosine_p4 <= cosine_p3;
    cosine_255_p4 <= (25'(cosine_p3) <<< 8) - 25'(cosine_p3);
    cosine_127_p4 <= (24'(cosine_p3) <<< 7) - 24'(cosine_p3);
    cosine_minus_128_p4 <= -(24'(cosine_p3) <<< 7);
    yaw_p4 <= yaw_p3;
  end

  assign dr = dr_p4;

  // Join the halves and take off the yaw in the same sum
  assign angle_sum = (37'(angle_high_p4) <<< 9) + 37'(angle_low_p4) - (37'(yaw_p4) <<< 12);
  assign angle_raw = angle_sum[36:12];
  assign angle_over = angle_raw > ANGLE_MAX;
  assign angle_under = angle_raw < ANGLE_MIN;

  // Convert the angle to columns in two bytes. The bytes are taken before
  // the clip, and the clipped angle's products are selected last.
  assign angle_low = {1'b0, angle_raw[7:0]};
  assign angle_high = angle_raw[15:8];

  always_comb begin
    if (angle_over) begin
      beam_low = cosine_255_p4;
      beam_high = cosine_127_p4;
    end else if (angle_under) begin
      beam_low = '0;
      beam_high = cosine_minus_128_p4;
    end else begin
      beam_low = 25'(cosine_p4) * 25'(angle_low);
      beam_high = 24'(cosine_p4) * 24'(angle_high);
    end
  end

  // Register the two halves of cos * dth
  always_ff @(posedge clk) begin
    beam_low_p5 <= beam_low;
    beam_high_p5 <= beam_high;
  end

  // Join the halves. With the angle clipped at 2 radians, dc stays within
  // -128 and +128 columns, so its whole part takes 8 bits.
  assign beam_sum = (33'(beam_high_p5) <<< 8) + 33'(beam_low_p5);
  assign column_raw = beam_sum[32:12];
  assign dc_step = column_raw[17:10];
  assign dc_fraction = column_raw[9:0];

endmodule
