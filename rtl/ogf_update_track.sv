// Alpha-beta velocity and azimuth update

module ogf_update_track (
  input  logic              clk,
  input  logic signed [7:0] pr,
  input  logic signed [7:0] pt,
  input  logic signed [5:0] pu,
  input  logic signed [7:0] zv,
  input  logic signed [5:0] zu,
  input  logic [8:0]        row,
  input  logic              detection,
  input  logic              empty,
  input  logic [7:0]        alpha,
  input  logic [7:0]        beta,
  input  logic [7:0]        gamma,
  output logic signed [7:0] vr,
  output logic signed [7:0] vt,
  output logic signed [5:0] u
);

  logic                      fresh;
  logic                      update;

  logic signed [7:0]         base_r_p16;
  logic signed [7:0]         base_t_p16;
  logic signed [5:0]         base_u_p16;
  logic signed [6:0]         residual_p16;
  logic signed [8:0]         velocity_residual_p16;
  logic [8:0]                row_p16;

  logic signed [16:0]        scaled_residual;

  logic signed [7:0]         base_r_p17;
  logic signed [7:0]         base_t_p17;
  logic signed [5:0]         base_u_p17;
  logic signed [6:0]         residual_p17;
  logic signed [8:0]         velocity_residual_p17;
  logic signed [16:0]        scaled_residual_p17;

  logic signed [15:0]        azimuth_product;
  logic signed [20:0]        tangential_high;
  logic signed [20:0]        tangential_low;
  logic signed [16:0]        radial_product;

  logic signed [7:0]         base_r_p18;
  logic signed [7:0]         base_t_p18;
  logic signed [5:0]         base_u_p18;
  logic signed [5:0]         azimuth_step_p18;
  logic signed [20:0]        tangential_high_p18;
  logic signed [20:0]        tangential_low_p18;
  logic signed [7:0]         radial_step_p18;

  logic signed [25:0]        tangential_total;
  logic signed [8:0]         tangential_sum;

  // choose the case
  assign fresh = detection && empty;
  assign update = detection && !empty;

  // Start a fresh detection from the measurement, where pt is already zero, and zero the residuals of a bin not updated.
  always_ff @(posedge clk) begin
    base_r_p16 <= fresh ? zv : pr;
    base_t_p16 <= pt;
    base_u_p16 <= fresh ? zu : pu;
    residual_p16 <= update ? 7'(zu) - 7'(pu) : '0;
    velocity_residual_p16 <= update ? 9'(zv) - 9'(pr) : '0;
    row_p16 <= row;
  end

  // scale the azimuth residual by 2x + 1
  assign scaled_residual = 17'(residual_p16) * 17'($signed({1'b0, row_p16, 1'b1}));

  always_ff @(posedge clk) begin
    base_r_p17 <= base_r_p16;
    base_t_p17 <= base_t_p16;
    base_u_p17 <= base_u_p16;
    residual_p17 <= residual_p16;
    velocity_residual_p17 <= velocity_residual_p16;
    scaled_residual_p17 <= scaled_residual;
  end

  // apply the gains
  assign azimuth_product = 16'($signed({1'b0, alpha})) * 16'(residual_p17);
  assign radial_product = 17'($signed({1'b0, gamma})) * 17'(velocity_residual_p17);

  // Multiply by the two halves of beta here and add the halves with pt in the next stage, to keep the 8 x 17 product out of one stage.
  assign tangential_high = 21'($signed({1'b0, beta[7:4]})) * 21'(scaled_residual_p17);
  assign tangential_low = 21'($signed({1'b0, beta[3:0]})) * 21'(scaled_residual_p17);

  // Shift the products right. Only the low bits of the azimuth and radial steps are kept, see below.
  always_ff @(posedge clk) begin
    base_r_p18 <= base_r_p17;
    base_t_p18 <= base_t_p17;
    base_u_p18 <= base_u_p17;
    azimuth_step_p18 <= 6'(azimuth_product >>> 8);
    tangential_high_p18 <= tangential_high;
    tangential_low_p18 <= tangential_low;
    radial_step_p18 <= 8'(radial_product >>> 8);
  end

  // add the tangential step, whose low 17 bits only carry into the sum
  assign tangential_total = {9'(base_t_p18), 17'd0} + (26'(tangential_high_p18) <<< 4) + 26'(tangential_low_p18);
  assign tangential_sum = 9'(tangential_total >>> 17);

  // Alpha and gamma are below one, so u' lies between pu and zu and vr' between pr and zv.
  // Their clamps never act and are left out, and the sums wrap to the field width.
  always_ff @(posedge clk) begin
    vr <= base_r_p18 + radial_step_p18;
    u <= base_u_p18 + azimuth_step_p18;

    if (tangential_sum > 9'sd127) begin
      vt <= 8'sd127;
    end else if (tangential_sum < -9'sd128) begin
      vt <= -8'sd128;
    end else begin
      vt <= tangential_sum[7:0];
    end
  end

endmodule
