// Splat

module ogf_splat #(
  parameter int SPLAT_WEIGHT_BITS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               kill,
  input  logic               bin_valid,
  input  logic [8:0]         bin_row,
  input  logic [6:0]         bin_col,
  input  logic [39:0]        bin_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [13:0] dr,
  input  logic [9:0]         dc_fraction,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [7:0]  dc_step,
  output logic [3:0]         ct_valid,
  output logic [3:0]         ct_self,
  output logic [6:0]         ct_self_lowest,
  output logic [3:0][8:0]    ct_row,
  output logic [3:0][6:0]    ct_col,
  output logic [3:0][63:0]   ct_word,
  output logic               ct_bin_valid,
  output logic [8:0]         ct_src_row,
  output logic [6:0]         ct_src_col,
  output logic               invalid_bin
);

  localparam int W = SPLAT_WEIGHT_BITS;
  localparam int VALUE_BITS = 11;
  localparam int PRODUCT_BITS = VALUE_BITS + W + 2;

  // Number the split fields
  localparam int FIELDS = 4;
  localparam int OCCUPIED = 0;
  localparam int FREE = 1;
  localparam int RADIAL = 2;
  localparam int TANGENTIAL = 3;

  typedef logic signed [VALUE_BITS-1:0] value_t;

  if (SPLAT_WEIGHT_BITS < 6 || SPLAT_WEIGHT_BITS > 10) begin : g_weight_check
    $error("SPLAT_WEIGHT_BITS must be 6 to 10");
  end

  // Split v into the rounded near share v * (1 - f) and the far remainder.
  // Both come from the one product v * f, so that no subtraction follows the
  // rounding: far = (v * f + 2^(W-1) - 1) >>> W equals v - near exactly.
  function automatic logic [2*VALUE_BITS-1:0] split_share(value_t value, logic [W-1:0] fraction);
    logic signed [W:0] weight;
    logic signed [PRODUCT_BITS-1:0] product;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [PRODUCT_BITS-1:0] near_sum;
    logic signed [PRODUCT_BITS-1:0] far_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    weight = {1'b0, fraction};
    product = PRODUCT_BITS'(value) * PRODUCT_BITS'(weight);
    near_sum = (PRODUCT_BITS'(value) <<< W) - product + PRODUCT_BITS'(2 ** (W - 1));
    far_sum = product + PRODUCT_BITS'(2 ** (W - 1) - 1);
    return {far_sum[W+VALUE_BITS-1:W], near_sum[W+VALUE_BITS-1:W]};
  endfunction

  logic [8:0]         occupied;
  logic [8:0]         free;
  logic signed [7:0]  radial_velocity;
  logic signed [7:0]  tangential_velocity;
  logic signed [5:0]  offset;
  logic               invalid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] radial_product;
  logic signed [17:0] tangential_product;
  /* verilator lint_on UNUSEDSIGNAL */

  logic               valid_p3;
  logic               invalid_p3;
  logic [8:0]         row_p3;
  logic [6:0]         col_p3;
  value_t             field_p3 [FIELDS];
  logic signed [5:0]  offset_p3;

  logic               valid_p4;
  logic               invalid_p4;
  logic [8:0]         row_p4;
  logic [6:0]         col_p4;
  value_t             field_p4 [FIELDS];
  logic signed [5:0]  offset_p4;

  logic signed [3:0]  row_shift;
  logic [W-1:0]       row_fraction;
  logic [2*VALUE_BITS-1:0] row_split [FIELDS];

  logic               valid_p5;
  logic               invalid_p5;
  logic [8:0]         row_p5;
  logic [6:0]         col_p5;
  logic signed [10:0] target_row_p5;
  value_t             row_share_p5 [2][FIELDS];
  logic signed [5:0]  offset_p5;

  logic [W-1:0]       col_fraction;
  logic [2*VALUE_BITS-1:0] col_split [2][FIELDS];
  logic signed [9:0]  col_shifted;
  logic signed [7:0]  offset_shifted;

  logic               valid_p6;
  logic               invalid_p6;
  logic [8:0]         row_p6;
  logic [6:0]         col_p6;
  logic signed [10:0] target_row_p6;
  logic signed [9:0]  target_col_p6;
  value_t             share_p6 [4][FIELDS];
  logic signed [7:0]  near_offset_p6;

  logic signed [7:0]  far_offset;
  logic signed [17:0] azimuth_product [4];
  logic signed [9:0]  azimuth [4];
  logic signed [10:0] target_row [4];
  logic signed [9:0]  target_col [4];
  logic [3:0]         nonzero;
  logic [3:0]         on_grid;
  logic [3:0]         self_row;
  logic [3:0]         self_share;
  logic [3:0][63:0]   word;

  // Unpack the grid word
  assign occupied = bin_word[ogf_pkg::GRID_MO_LSB +: 9];
  assign free = bin_word[ogf_pkg::GRID_MF_LSB +: 9];
  assign radial_velocity = bin_word[ogf_pkg::GRID_VR_LSB +: 8];
  assign tangential_velocity = bin_word[ogf_pkg::GRID_VT_LSB +: 8];
  assign offset = bin_word[ogf_pkg::GRID_U_LSB +: 6];

  // Weight the velocities by the occupied mass
  assign invalid = 10'(occupied) + 10'(free) > 10'(ogf_pkg::MASS_ONE);
  assign radial_product = 18'($signed({1'b0, occupied})) * 18'(radial_velocity);
  assign tangential_product = 18'($signed({1'b0, occupied})) * 18'(tangential_velocity);

  // Empty an invalid bin
  always_ff @(posedge clk) begin
    if (rst || kill)
      valid_p3 <= 1'b0;
    else
      valid_p3 <= bin_valid;
  end

  always_ff @(posedge clk) begin
    invalid_p3 <= invalid;
    row_p3 <= bin_row;
    col_p3 <= bin_col;
    if (invalid) begin
      field_p3[OCCUPIED] <= '0;
      field_p3[FREE] <= '0;
      field_p3[RADIAL] <= '0;
      field_p3[TANGENTIAL] <= '0;
      offset_p3 <= '0;
    end else begin
      field_p3[OCCUPIED] <= VALUE_BITS'(occupied);
      field_p3[FREE] <= VALUE_BITS'(free);
      field_p3[RADIAL] <= VALUE_BITS'($signed(radial_product[15:6]));
      field_p3[TANGENTIAL] <= VALUE_BITS'($signed(tangential_product[15:6]));
      offset_p3 <= offset;
    end
  end

  // Hold the fields until dr arrives
  always_ff @(posedge clk) begin
    if (rst || kill)
      valid_p4 <= 1'b0;
    else
      valid_p4 <= valid_p3;
  end

  always_ff @(posedge clk) begin
    invalid_p4 <= invalid_p3;
    row_p4 <= row_p3;
    col_p4 <= col_p3;
    field_p4 <= field_p3;
    offset_p4 <= offset_p3;
  end

  // Split each field over rows a and a + 1
  assign row_shift = dr[13:10];
  assign row_fraction = dr[9 -: W];

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      row_split[f] = split_share(field_p4[f], row_fraction);
    end
  end

  // Register the row shares
  always_ff @(posedge clk) begin
    if (rst || kill)
      valid_p5 <= 1'b0;
    else
      valid_p5 <= valid_p4;
  end

  always_ff @(posedge clk) begin
    invalid_p5 <= invalid_p4;
    row_p5 <= row_p4;
    col_p5 <= col_p4;
    target_row_p5 <= 11'(row_p4) + 11'(row_shift);
    for (int f = 0; f < FIELDS; f++) begin
      row_share_p5[0][f] <= row_split[f][VALUE_BITS-1:0];
      row_share_p5[1][f] <= row_split[f][2*VALUE_BITS-1:VALUE_BITS];
    end
    offset_p5 <= offset_p4;
  end

  // Split each row share over columns k and k + 1
  assign col_fraction = dc_fraction[9 -: W];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int f = 0; f < FIELDS; f++) begin
        col_split[r][f] = split_share(row_share_p5[r][f], col_fraction);
      end
    end
  end

  // Form the target column and the offset
  assign col_shifted = 10'(col_p5) + 10'(dc_step);
  assign offset_shifted = 8'(offset_p5) + 8'(dc_fraction[9:4]);

  // Register the four shares of each field
  always_ff @(posedge clk) begin
    if (rst || kill)
      valid_p6 <= 1'b0;
    else
      valid_p6 <= valid_p5;
  end

  always_ff @(posedge clk) begin
    invalid_p6 <= invalid_p5;
    row_p6 <= row_p5;
    col_p6 <= col_p5;
    target_row_p6 <= target_row_p5;
    target_col_p6 <= col_shifted;
    for (int r = 0; r < 2; r++) begin
      for (int f = 0; f < FIELDS; f++) begin
        share_p6[2*r][f] <= col_split[r][f][VALUE_BITS-1:0];
        share_p6[2*r+1][f] <= col_split[r][f][2*VALUE_BITS-1:VALUE_BITS];
      end
    end
    near_offset_p6 <= offset_shifted;
  end

  // Weight each target's azimuth offset by its occupied share
  assign far_offset = near_offset_p6 - 8'sd64;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (t % 2 == 0)
        azimuth_product[t] = 18'(share_p6[t][OCCUPIED]) * 18'(near_offset_p6);
      else
        azimuth_product[t] = 18'(share_p6[t][OCCUPIED]) * 18'(far_offset);
      azimuth[t] = azimuth_product[t][15:6];
    end
  end

  // Drop empty contributions and those that leave the grid. The azimuth
  // moment is zero wherever the occupied share is, so it is left out of the test.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      target_row[t] = target_row_p6 + 11'(t / 2);
      target_col[t] = target_col_p6 + 10'(t % 2);
      nonzero[t] = share_p6[t][OCCUPIED] != '0 || share_p6[t][FREE] != '0
                   || share_p6[t][RADIAL] != '0 || share_p6[t][TANGENTIAL] != '0;
      on_grid[t] = target_row[t] >= 0 && target_row[t] < 11'(ogf_pkg::ROWS)
                   && target_col[t] >= 0 && target_col[t] < 10'(ogf_pkg::COLS);
      self_row[t] = target_row[t] == 11'(row_p6);
      self_share[t] = valid_p6 && nonzero[t] && on_grid[t] && self_row[t];
      word[t] = {azimuth[t], share_p6[t][TANGENTIAL], share_p6[t][RADIAL],
                 7'd0, share_p6[t][FREE][8:0], 7'd0, share_p6[t][OCCUPIED][8:0]};
    end
  end

  // Register the contributions
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      ct_bin_valid <= 1'b0;
      ct_valid <= '0;
      invalid_bin <= 1'b0;
    end else begin
      ct_bin_valid <= valid_p6;
      ct_valid <= {4{valid_p6}} & nonzero & on_grid;
      invalid_bin <= valid_p6 && invalid_p6;
    end
  end

  always_ff @(posedge clk) begin
    ct_src_row <= row_p6;
    ct_src_col <= col_p6;
    ct_self <= self_row;
    ct_self_lowest <= self_share[0] || self_share[2] ? target_col[0][6:0] : target_col[1][6:0];
    for (int t = 0; t < 4; t++) begin
      ct_row[t] <= target_row[t][8:0];
      ct_col[t] <= target_col[t][6:0];
    end
    ct_word <= word;
  end

endmodule
