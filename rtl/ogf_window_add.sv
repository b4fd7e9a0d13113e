// Window word adder

module ogf_window_add
  import ogf_pkg::*;
(
  input  logic [63:0] augend,
  input  logic [63:0] addend,
  output logic [63:0] sum,
  output logic        saturated
);

  localparam int WR_MSB = WIN_WR_LSB + WIN_WR_BITS - 1;
  localparam int WT_MSB = WIN_WT_LSB + WIN_WT_BITS - 1;
  localparam int WU_MSB = WIN_WU_LSB + WIN_WU_BITS - 1;

  logic [2:0]  moment_saturated;
  logic [1:0]  mass_saturated;
  logic [16:0] occupied;
  logic [16:0] free;

  // add masses, held at 0xFFFF on a carry
  assign occupied = {1'b0, augend[WIN_WF_LSB-1:WIN_WO_LSB]} + {1'b0, addend[WIN_WF_LSB-1:WIN_WO_LSB]};
  assign free = {1'b0, augend[WIN_WR_LSB-1:WIN_WF_LSB]} + {1'b0, addend[WIN_WR_LSB-1:WIN_WF_LSB]};
  assign mass_saturated = {free[16], occupied[16]};
  assign sum[WIN_WF_LSB-1:WIN_WO_LSB] = occupied[16] ? 16'hFFFF : occupied[15:0];
  assign sum[WIN_WR_LSB-1:WIN_WF_LSB] = free[16] ? 16'hFFFF : free[15:0];

  // add moments with saturation
  ogf_window_moment_add #(
    .WIDTH(WIN_WR_BITS)
  ) u_radial (
    .augend(augend[WR_MSB:WIN_WR_LSB]),
    .addend(addend[WR_MSB:WIN_WR_LSB]),
    .sum(sum[WR_MSB:WIN_WR_LSB]),
    .saturated(moment_saturated[0])
  );

  ogf_window_moment_add #(
    .WIDTH(WIN_WT_BITS)
  ) u_tangential (
    .augend(augend[WT_MSB:WIN_WT_LSB]),
    .addend(addend[WT_MSB:WIN_WT_LSB]),
    .sum(sum[WT_MSB:WIN_WT_LSB]),
    .saturated(moment_saturated[1])
  );

  ogf_window_moment_add #(
    .WIDTH(WIN_WU_BITS)
  ) u_azimuth (
    .augend(augend[WU_MSB:WIN_WU_LSB]),
    .addend(addend[WU_MSB:WIN_WU_LSB]),
    .sum(sum[WU_MSB:WIN_WU_LSB]),
    .saturated(moment_saturated[2])
  );

  assign saturated = |{moment_saturated, mass_saturated};

endmodule
