// Window clear sequencing

module ogf_window_clear
  import ogf_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       clear_start,
  output logic       clear_busy,
  output logic [6:0] clear_address
);

  // write one address of every bank per cycle
  // A clear has no kill input and always runs to its end, so no frame can start on half-cleared banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_busy <= clear_address != 7'(CLEAR_CYCLES - 1);
      clear_address <= clear_address + 7'd1;
    end
  end

endmodule
