// Normalization dividers

module ogf_update_normalize (
  input  logic        clk,
  input  logic [24:0] occupied_numerator,
  input  logic [24:0] free_numerator,
  input  logic [24:0] denominator,
  output logic [8:0]  mo,
  output logic [8:0]  mf
);

  // Double the remainder and subtract D where it fits. The remainder stays below D, so the difference always fits 26 bits.
  function automatic logic [25:0] divide_step(input logic [24:0] remainder, input logic [24:0] divisor);
    logic [25:0] doubled;
    logic [25:0] trial;
    doubled = {remainder, 1'b0};
    trial = doubled - {1'b0, divisor};
    if (trial[25]) begin
      return {1'b0, doubled[24:0]};
    end
    return {1'b1, trial[24:0]};
  endfunction

  logic [25:0] occupied_first_step;
  logic [25:0] free_first_step;
  logic [25:0] occupied_second_step;
  logic [25:0] free_second_step;
  logic [25:0] occupied_third_step;
  logic [25:0] free_third_step;
  logic [24:0] occupied_first;
  logic [24:0] free_first;
  logic [8:6]  occupied_first_quotient;
  logic [8:6]  free_first_quotient;
  logic [24:0] occupied_second;
  logic [24:0] free_second;
  logic [5:3]  occupied_second_quotient;
  logic [5:3]  free_second_quotient;
  logic [24:0] occupied_third;
  logic [24:0] free_third;
  logic [2:0]  occupied_third_quotient;
  logic [2:0]  free_third_quotient;

  logic [24:0] occupied_remainder_p15;
  logic [24:0] free_remainder_p15;
  logic [24:0] denominator_p15;
  logic [8:6]  occupied_quotient_p15;
  logic [8:6]  free_quotient_p15;

  logic [24:0] occupied_remainder_p16;
  logic [24:0] free_remainder_p16;
  logic [24:0] denominator_p16;
  logic [8:3]  occupied_quotient_p16;
  logic [8:3]  free_quotient_p16;

  // Bit 8 is the only bit without a doubling. Since N <= D it is set exactly when N = D.
  always_comb begin
    occupied_first_quotient[8] = occupied_numerator == denominator;
    free_first_quotient[8] = free_numerator == denominator;
    occupied_first = occupied_first_quotient[8] ? '0 : occupied_numerator;
    free_first = free_first_quotient[8] ? '0 : free_numerator;
    occupied_first_step = '0;
    free_first_step = '0;
    for (int i = 7; i >= 6; i--) begin
      occupied_first_step = divide_step(occupied_first, denominator);
      free_first_step = divide_step(free_first, denominator);
      occupied_first_quotient[i] = occupied_first_step[25];
      free_first_quotient[i] = free_first_step[25];
      occupied_first = occupied_first_step[24:0];
      free_first = free_first_step[24:0];
    end
  end

  always_ff @(posedge clk) begin
    occupied_remainder_p15 <= occupied_first;
    free_remainder_p15 <= free_first;
    denominator_p15 <= denominator;
    occupied_quotient_p15 <= occupied_first_quotient;
    free_quotient_p15 <= free_first_quotient;
  end

  // divide bits 5 to 3
  always_comb begin
    occupied_second = occupied_remainder_p15;
    free_second = free_remainder_p15;
    occupied_second_quotient = '0;
    free_second_quotient = '0;
    for (int i = 5; i >= 3; i--) begin
      occupied_second_step = divide_step(occupied_second, denominator_p15);
      free_second_step = divide_step(free_second, denominator_p15);
      occupied_second_quotient[i] = occupied_second_step[25];
      free_second_quotient[i] = free_second_step[25];
      occupied_second = occupied_second_step[24:0];
      free_second = free_second_step[24:0];
    end
  end

  always_ff @(posedge clk) begin
    occupied_remainder_p16 <= occupied_second;
    free_remainder_p16 <= free_second;
    denominator_p16 <= denominator_p15;
    occupied_quotient_p16 <= {occupied_quotient_p15, occupied_second_quotient};
    free_quotient_p16 <= {free_quotient_p15, free_second_quotient};
  end

  // divide bits 2 to 0
  always_comb begin
    occupied_third = occupied_remainder_p16;
    free_third = free_remainder_p16;
    occupied_third_quotient = '0;
    free_third_quotient = '0;
    for (int i = 2; i >= 0; i--) begin
      occupied_third_step = divide_step(occupied_third, denominator_p16);
      free_third_step = divide_step(free_third, denominator_p16);
      occupied_third_quotient[i] = occupied_third_step[25];
      free_third_quotient[i] = free_third_step[25];
      occupied_third = occupied_third_step[24:0];
      free_third = free_third_step[24:0];
    end
  end

  always_ff @(posedge clk) begin
    mo <= {occupied_quotient_p16, occupied_third_quotient};
    mf <= {free_quotient_p16, free_third_quotient};
  end

endmodule
