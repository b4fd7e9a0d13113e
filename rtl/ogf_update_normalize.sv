// Normalization dividers

module ogf_update_normalize (
  input  logic        clk,
  input  logic [24:0] occupied_numerator,
  input  logic [24:0] free_numerator,
  input  logic [24:0] denominator,
  output logic [8:0]  mo,
  output logic [8:0]  mf
);

  // Take the largest multiple k * D, k up to LARGEST, that fits the dividend. Every difference is formed
  // side by side and the last one that fits is selected, so a digit costs one subtraction.
  // The remainder stays below D, so the shifted dividend always fits 28 bits.
  function automatic logic [27:0] divide_digit(input logic [27:0] dividend, input logic [7:1][27:0] multiple,
                                               input int largest);
    logic [7:0]       fits;
    logic [28:0]      difference [8];
    logic [2:0]       digit;
    logic [24:0]      remainder;
    fits = 8'd1;
    difference[0] = {1'b0, dividend};
    for (int k = 1; k < 8; k++) begin
      difference[k] = {1'b0, dividend} - {1'b0, multiple[k]};
      fits[k] = (k <= largest) && !difference[k][28];
    end
    digit = '0;
    remainder = '0;
    for (int k = 0; k < 8; k++) begin
      if (fits[k] && (k == 7 || !fits[(k + 1) % 8])) begin
        digit = digit | 3'(k);
        remainder = remainder | difference[k][24:0];
      end
    end
    return {digit, remainder};
  endfunction

  logic [7:1][27:0] first_multiple;
  logic [27:0]      occupied_first;
  logic [27:0]      free_first;
  logic [26:0]      triple;
  logic [27:0]      quintuple;
  logic [27:0]      septuple;

  logic [24:0]      occupied_remainder_p15;
  logic [24:0]      free_remainder_p15;
  logic [8:6]       occupied_quotient_p15;
  logic [8:6]       free_quotient_p15;
  logic [24:0]      denominator_p15;
  logic [26:0]      triple_p15;
  logic [27:0]      quintuple_p15;
  logic [27:0]      septuple_p15;
  logic [7:1][27:0] multiple_p15;
  logic [27:0]      occupied_second;
  logic [27:0]      free_second;

  logic [24:0]      occupied_remainder_p16;
  logic [24:0]      free_remainder_p16;
  logic [8:3]       occupied_quotient_p16;
  logic [8:3]       free_quotient_p16;
  logic [24:0]      denominator_p16;
  logic [26:0]      triple_p16;
  logic [27:0]      quintuple_p16;
  logic [27:0]      septuple_p16;
  logic [7:1][27:0] multiple_p16;
  // only the quotient of the last digit is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]      occupied_third;
  logic [27:0]      free_third;
  /* verilator lint_on UNUSEDSIGNAL */

  // form the odd multiples of D for the later digits
  assign triple = 27'(denominator) + {1'b0, denominator, 1'b0};
  assign quintuple = 28'(denominator) + {1'b0, denominator, 2'b0};
  assign septuple = {denominator, 3'b0} - 28'(denominator);

  // Bits 8 to 6 come from 4N against D to 4D. Since N <= D the digit is 4 exactly when N = D, and the remainder is then zero.
  assign first_multiple = {28'd0, 28'd0, 28'd0, {1'b0, denominator, 2'b0}, 28'(triple), {2'b0, denominator, 1'b0}, 28'(denominator)};
  assign occupied_first = divide_digit({1'b0, occupied_numerator, 2'b0}, first_multiple, 4);
  assign free_first = divide_digit({1'b0, free_numerator, 2'b0}, first_multiple, 4);

  always_ff @(posedge clk) begin
    occupied_remainder_p15 <= occupied_first[24:0];
    free_remainder_p15 <= free_first[24:0];
    occupied_quotient_p15 <= occupied_first[27:25];
    free_quotient_p15 <= free_first[27:25];
    denominator_p15 <= denominator;
    triple_p15 <= triple;
    quintuple_p15 <= quintuple;
    septuple_p15 <= septuple;
  end

  // divide bits 5 to 3
  assign multiple_p15 = {septuple_p15, {triple_p15, 1'b0}, quintuple_p15, {1'b0, denominator_p15, 2'b0},
                         28'(triple_p15), {2'b0, denominator_p15, 1'b0}, 28'(denominator_p15)};
  assign occupied_second = divide_digit({occupied_remainder_p15, 3'b0}, multiple_p15, 7);
  assign free_second = divide_digit({free_remainder_p15, 3'b0}, multiple_p15, 7);

  always_ff @(posedge clk) begin
    occupied_remainder_p16 <= occupied_second[24:0];
    free_remainder_p16 <= free_second[24:0];
    occupied_quotient_p16 <= {occupied_quotient_p15, occupied_second[27:25]};
    free_quotient_p16 <= {free_quotient_p15, free_second[27:25]};
    denominator_p16 <= denominator_p15;
    triple_p16 <= triple_p15;
    quintuple_p16 <= quintuple_p15;
    septuple_p16 <= septuple_p15;
  end

  // divide bits 2 to 0
  assign multiple_p16 = {septuple_p16, {triple_p16, 1'b0}, quintuple_p16, {1'b0, denominator_p16, 2'b0},
                         28'(triple_p16), {2'b0, denominator_p16, 1'b0}, 28'(denominator_p16)};
  assign occupied_third = divide_digit({occupied_remainder_p16, 3'b0}, multiple_p16, 7);
  assign free_third = divide_digit({free_remainder_p16, 3'b0}, multiple_p16, 7);

  always_ff @(posedge clk) begin
    mo <= {occupied_quotient_p16, occupied_third[27:25]};
    mf <= {free_quotient_p16, free_third[27:25]};
  end

endmodule
