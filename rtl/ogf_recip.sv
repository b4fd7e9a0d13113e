// Row reciprocal

module ogf_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        bin_valid,
  input  logic [8:0]  bin_row,
  input  logic [6:0]  bin_col,
  output logic [17:0] recip
);

  localparam logic [17:0] FIRST_ROW_RECIP = 18'h2_0000;
  localparam logic [4:0] DIVIDE_STEPS = 5'd18;
  localparam logic [4:0] CLEAR_STEP = DIVIDE_STEPS + 5'd1;

  logic        row_start;
  logic        busy;
  logic [4:0]  steps_left;
  logic [10:0] divisor;
  logic [10:0] remainder;
  logic [17:0] quotient;
  logic        numerator_bit;
  logic [11:0] partial;
  logic        subtract;

  assign row_start = bin_valid && bin_col == '0;

  // Hold R(i) for the row that starts at P1
  always_ff @(posedge clk) begin
    if (row_start) begin
      if (bin_row == '0)
        recip <= FIRST_ROW_RECIP;
      else
        recip <= quotient;
    end
  end

  // Count the steps of the next row's division
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      steps_left <= '0;
    end else if (row_start) begin
      busy <= 1'b1;
      steps_left <= CLEAR_STEP;
    end else if (busy) begin
      busy <= steps_left != 5'd1;
      steps_left <= steps_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start)
      divisor <= {1'b0, bin_row, 1'b1} + 11'd2;
  end

  // Divide 2^17 by 2i + 3, one quotient bit per cycle. The first step only
  // clears, to keep the P1 inputs off the remainder path.
  assign numerator_bit = steps_left == DIVIDE_STEPS;
  assign partial = {remainder, numerator_bit};
  assign subtract = partial >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (busy) begin
      if (steps_left == CLEAR_STEP) begin
        remainder <= '0;
        quotient <= '0;
      end else if (subtract) begin
        remainder <= 11'(partial - {1'b0, divisor});
        quotient <= {quotient[16:0], 1'b1};
      end else begin
        remainder <= partial[10:0];
        quotient <= {quotient[16:0], 1'b0};
      end
    end
  end

endmodule
