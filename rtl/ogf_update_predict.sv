// Moment to predicted value divider

module ogf_update_predict #(
  parameter int MOMENT_BITS = 11,
  parameter int QUOTIENT_BITS = 7
) (
  input  logic                           clk,
  input  logic [15:0]                    wo,
  input  logic [7:1][18:0]               wo_multiple_p13,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:1][18:0]               wo_multiple_p14,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]                    wo_p14,
  input  logic signed [MOMENT_BITS-1:0]  moment,
  output logic signed [QUOTIENT_BITS:0]  prediction
);

  localparam int NUMERATOR_BITS = MOMENT_BITS + 6;
  localparam int HEAD_BITS = NUMERATOR_BITS - QUOTIENT_BITS;
  localparam int LAST_BITS = QUOTIENT_BITS - 5;

  // A remainder never exceeds the part of the numerator brought down so far, nor wo.
  localparam int FIRST_BITS = (HEAD_BITS + 2 < 16) ? HEAD_BITS + 2 : 16;
  localparam int SECOND_BITS = (HEAD_BITS + 5 < 16) ? HEAD_BITS + 5 : 16;

  // The last stage takes up to two bits, against wo and 3 * wo.
  if (QUOTIENT_BITS < 5 || QUOTIENT_BITS > 7 || HEAD_BITS > 16) begin : g_check
    $error("ogf_update_predict: unsupported widths");
  end

  // Take the largest multiple k * wo, k below 2^BITS, that fits the dividend. Every difference is formed
  // side by side and the last one that fits is selected, so a digit costs one subtraction.
  // The remainder stays below wo, so the shifted dividend fits 19 bits.
  function automatic logic [18:0] divide_digit(input logic [18:0] dividend, input logic [7:1][18:0] multiple,
                                               input int bits);
    logic [7:0]  fits;
    logic [19:0] difference [8];
    logic [2:0]  digit;
    logic [15:0] remainder;
    fits = 8'd1;
    difference[0] = {1'b0, dividend};
    for (int k = 1; k < 8; k++) begin
      difference[k] = {1'b0, dividend} - {1'b0, multiple[k]};
      fits[k] = (k < (1 << bits)) && !difference[k][19];
    end
    digit = '0;
    remainder = '0;
    for (int k = 0; k < 8; k++) begin
      if (fits[k] && (k == 7 || !fits[(k + 1) % 8])) begin
        digit = digit | 3'(k);
        remainder = remainder | difference[k][15:0];
      end
    end
    return {digit, remainder};
  endfunction

  logic [MOMENT_BITS-1:0]    magnitude;
  logic [NUMERATOR_BITS-1:0] numerator;
  logic [HEAD_BITS-1:0]      head;

  logic [7:1][18:0]          first_multiple;
  // The first digit stays below 4 and only the quotient of the last digit is kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0]               first_digit;
  logic [18:0]               second_digit;
  logic [18:0]               last_digit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [QUOTIENT_BITS-1:0]  quotient;
  logic signed [QUOTIENT_BITS:0] limited;

  logic [FIRST_BITS-1:0]     remainder_p13;
  logic [QUOTIENT_BITS-1:QUOTIENT_BITS-2] quotient_p13;
  logic                      saturated_p13;
  logic                      negative_p13;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SECOND_BITS-1:0]    remainder_p14;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [QUOTIENT_BITS-1:QUOTIENT_BITS-5] quotient_p14;
  logic                      saturated_p14;
  logic                      negative_p14;

  // take the magnitude
  assign magnitude = moment[MOMENT_BITS-1] ? MOMENT_BITS'(-moment) : MOMENT_BITS'(moment);
  assign numerator = {magnitude, 6'd0};
  assign head = numerator[NUMERATOR_BITS-1:QUOTIENT_BITS];

  // divide the first two bits, with 3 * wo formed in the same sum
  assign first_multiple = {76'd0, 19'(wo) + {2'b0, wo, 1'b0}, {2'b0, wo, 1'b0}, 19'(wo)};
  assign first_digit = divide_digit({1'b0, 16'(head), numerator[QUOTIENT_BITS-1 -: 2]}, first_multiple, 2);

  // The quotient clamps once the head alone reaches wo, so the low bits are left unused then.
  always_ff @(posedge clk) begin
    remainder_p13 <= FIRST_BITS'(first_digit[15:0]);
    quotient_p13 <= first_digit[17:16];
    saturated_p13 <= 16'(head) >= wo;
    negative_p13 <= moment[MOMENT_BITS-1];
  end

  // divide the next three bits
  assign second_digit = divide_digit({16'(remainder_p13), numerator[QUOTIENT_BITS-3 -: 3]}, wo_multiple_p13, 3);

  always_ff @(posedge clk) begin
    remainder_p14 <= SECOND_BITS'(second_digit[15:0]);
    quotient_p14 <= {quotient_p13, second_digit[18:16]};
    saturated_p14 <= saturated_p13;
    negative_p14 <= negative_p13;
  end

  // divide the remaining bits
  if (LAST_BITS > 0) begin : g_last
    assign last_digit = divide_digit(19'({16'(remainder_p14), numerator[LAST_BITS-1:0]}), wo_multiple_p14, LAST_BITS);
    assign quotient = {quotient_p14, last_digit[16 +: LAST_BITS]};
  end else begin : g_none
    assign last_digit = '0;
    assign quotient = quotient_p14;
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
      limited = -$signed({1'b0, quotient});
    end else begin
      limited = $signed({1'b0, quotient});
    end
  end

  always_ff @(posedge clk) begin
    prediction <= limited;
  end

endmodule
