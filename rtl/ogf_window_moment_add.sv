// Saturating moment adder

module ogf_window_moment_add #(
  parameter int WIDTH = 11
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum,
  output logic             saturated
);

  logic [WIDTH:0] total;

  // add with one guard bit
  assign total = {augend[WIDTH-1], augend} + {addend[WIDTH-1], addend};

  // clamp when the guard bit and the sign differ
  assign saturated = total[WIDTH] ^ total[WIDTH-1];
  assign sum = saturated ? {total[WIDTH], {(WIDTH - 1){~total[WIDTH]}}} : total[WIDTH-1:0];

endmodule
