// Jerez-OGF reset synchronizer

module ogf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic first_q;
  logic second_q;
  logic released;
  logic stage_q;

  // Assert asynchronously, release synchronously
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // Bypass the asynchronous pair in test mode
  assign released = test_mode ? reset_n : second_q;

  // Retime into the synchronous reset
  always_ff @(posedge clk) begin
    stage_q <= !released;
    rst <= stage_q;
  end

endmodule
