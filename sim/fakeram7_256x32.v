// Sine and cosine table macro model

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];

  // Read the old word, then write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
