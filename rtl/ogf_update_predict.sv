// Moment to predicted value divider

module ogf_update_predict #(
  parameter int MOMENT_BITS = 11,
  parameter int QUOTIENT_BITS = 7
) (
  input  logic                           clk,
  input  logic [15:0]                    wo,
  input  logic [15:0]                    wo_p13,
  input  logic [15:0]                    wo_p14,
  input  logic signed [MOMENT_BITS-1:0]  moment,
  output logic signed [QUOTIENT_BITS:0]  prediction
);

  localparam int NUMERATOR_BITS = MOMENT_BITS + 6;
  localparam int HEAD_BITS = NUMERATOR_BITS - QUOTIENT_BITS;

  // A remainder never exceeds the part of the numerator brought down so far, nor wo.
  localparam int FIRST_BITS = (HEAD_BITS + 2 < 16) ? HEAD_BITS + 2 : 16;
  localparam int SECOND_BITS = (HEAD_BITS + 5 < 16) ? HEAD_BITS + 5 : 16;

  // The numerator is |m| * 64, so every bit brought down after the first stage is zero.
  if (QUOTIENT_BITS < 5 || QUOTIENT_BITS > 8 || HEAD_BITS > 16) begin : g_check
    $error("ogf_update_predict: unsupported widths");
  end

  // Bring down a numerator bit and subtract wo where it fits. The remainder stays below wo, so the difference always fits 17 bits.
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic numerator_bit, input logic [15:0] divisor);
    logic [16:0] shifted;
    logic [16:0] trial;
    shifted = {remainder, numerator_bit};
    trial = shifted - {1'b0, divisor};
    if (trial[16]) begin
      return {1'b0, shifted[15:0]};
    end
    return {1'b1, trial[15:0]};
  endfunction

  logic [MOMENT_BITS-1:0]    magnitude;
  logic [NUMERATOR_BITS-1:0] numerator;
  logic [HEAD_BITS-1:0]      head;

  logic [16:0]               first_step;
  logic [15:0]               first_remainder;
  logic [QUOTIENT_BITS-1:QUOTIENT_BITS-2] first_quotient;
  logic [16:0]               second_step;
  logic [15:0]               second_remainder;
  logic [QUOTIENT_BITS-1:QUOTIENT_BITS-5] second_quotient;
  logic [16:0]               third_step;
  logic [15:0]               third_remainder;
  logic [QUOTIENT_BITS-1:0]  third_quotient;
  logic signed [QUOTIENT_BITS:0] limited;

  logic [FIRST_BITS-1:0]     remainder_p13;
  logic [QUOTIENT_BITS-1:QUOTIENT_BITS-2] quotient_p13;
  logic                      saturated_p13;
  logic                      negative_p13;

  logic [SECOND_BITS-1:0]    remainder_p14;
  logic [QUOTIENT_BITS-1:QUOTIENT_BITS-5] quotient_p14;
  logic                      saturated_p14;
  logic                      negative_p14;

  // take the magnitude
  assign magnitude = moment[MOMENT_BITS-1] ? MOMENT_BITS'(-moment) : MOMENT_BITS'(moment);
  assign numerator = {magnitude, 6'd0};
  assign head = numerator[NUMERATOR_BITS-1:QUOTIENT_BITS];

  // divide the first two bits
  always_comb begin
    first_remainder = 16'(head);
    first_quotient = '0;
    first_step = '0;
    for (int i = QUOTIENT_BITS - 1; i >= QUOTIENT_BITS - 2; i--) begin
      first_step = divide_step(first_remainder, numerator[i], wo);
      first_quotient[i] = first_step[16];
      first_remainder = first_step[15:0];
    end
  end

  // The quotient clamps once the head alone reaches wo, so the low bits are left unused then.
  always_ff @(posedge clk) begin
    remainder_p13 <= FIRST_BITS'(first_remainder);
    quotient_p13 <= first_quotient;
    saturated_p13 <= 16'(head) >= wo;
    negative_p13 <= moment[MOMENT_BITS-1];
  end

  // divide the next three bits
  always_comb begin
    second_remainder = 16'(remainder_p13);
    second_quotient = '0;
    second_quotient[QUOTIENT_BITS-1:QUOTIENT_BITS-2] = quotient_p13;
    second_step = '0;
    for (int i = QUOTIENT_BITS - 3; i >= QUOTIENT_BITS - 5; i--) begin
      second_step = divide_step(second_remainder, 1'b0, wo_p13);
      second_quotient[i] = second_step[16];
      second_remainder = second_step[15:0];
    end
  end

  always_ff @(posedge clk) begin
    remainder_p14 <= SECOND_BITS'(second_remainder);
    quotient_p14 <= second_quotient;
    saturated_p14 <= saturated_p13;
    negative_p14 <= negative_p13;
  end

  // divide the remaining bits
  always_comb begin
    third_remainder = 16'(remainder_p14);
    third_quotient = '0;
    third_quotient[QUOTIENT_BITS-1:QUOTIENT_BITS-5] = quotient_p14;
    third_step = '0;
    for (int i = QUOTIENT_BITS - 6; i >= 0; i--) begin
      third_step = divide_step(third_remainder, 1'b0, wo_p14);
      third_quotient[i] = third_step[16];
      third_remainder = third_step[15:0];
    end
  end

  // clamp to -2^Q .. 2^Q - 1 and apply the sign
  always_comb begin
    if (wo_p14 == '0) begin
      limited = '0;
    end else if (saturated_p14 && negative_p14) begin
      limited = {1'b1, {QUOTIENT_BITS{1'b0}}};
    end else if (saturated_p14) begin
      limited = {1'b0, {QUOTIENT_BITS{1'b1}}};
    end else if (negative_p14) begin
      limited = -$signed({1'b0, third_quotient});
    end else begin
      limited = $signed({1'b0, third_quotient});
    end
  end

  always_ff @(posedge clk) begin
    prediction <= limited;
  end

endmodule
