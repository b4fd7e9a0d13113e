// Jerez-OGF saturating event counter

module ogf_reg_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [STEP_BITS-1:0] step,
  output logic [15:0]          count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(step);

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else if (sum[16])
      count <= 16'hFFFF;
    else
      count <= sum[15:0];
  end

endmodule
