// Jerez-OGF two-flop synchronizer

module ogf_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_q;

  always_ff @(posedge clk) begin
    first_q <= d;
    q <= first_q;
  end

endmodule
