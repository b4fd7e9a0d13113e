// Measurement delay line

module ogf_update_measure
  import ogf_pkg::*;
(
  input  logic              clk,
  input  logic [31:0]       meas_word,
  output logic [8:0]        zo,
  output logic [8:0]        zf,
  output logic [8:0]        zo_complement,
  output logic [8:0]        zf_complement,
  output logic signed [7:0] zv,
  output logic signed [5:0] zu,
  output logic              invalid
);

  localparam int DEPTH = 10;

  logic [DEPTH-1:0][31:0] delay_line;
  logic [31:0]            word_p11;
  logic [8:0]             zo_p11;
  logic [8:0]             zf_p11;
  logic [9:0]             total_p11;
  logic                   invalid_p11;

  // delay P2 to P11
  always_ff @(posedge clk) begin
    delay_line[0] <= meas_word;
    for (int i = 1; i < DEPTH; i++) begin
      delay_line[i] <= delay_line[i-1];
    end
  end

  // check the evidence pair
  assign word_p11 = delay_line[DEPTH-1];
  assign zo_p11 = word_p11[MEAS_ZO_LSB +: 9];
  assign zf_p11 = word_p11[MEAS_ZF_LSB +: 9];
  assign total_p11 = {1'b0, zo_p11} + {1'b0, zf_p11};
  assign invalid_p11 = total_p11 > 10'(MASS_ONE);

  // decode into P12, an invalid pair becomes vacuous
  always_ff @(posedge clk) begin
    if (invalid_p11) begin
      zo <= '0;
      zf <= '0;
      zo_complement <= 9'(MASS_ONE);
      zf_complement <= 9'(MASS_ONE);
    end else begin
      zo <= zo_p11;
      zf <= zf_p11;
      zo_complement <= 9'(MASS_ONE) - zo_p11;
      zf_complement <= 9'(MASS_ONE) - zf_p11;
    end
    zv <= word_p11[MEAS_ZV_LSB +: 8];
    zu <= word_p11[MEAS_ZU_LSB +: 6];
    invalid <= invalid_p11;
  end

endmodule
