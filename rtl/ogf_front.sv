// Motion lane and splat

module ogf_front #(
  parameter int SPLAT_WEIGHT_BITS = 8
) (
  input  logic              clk,
  input  logic              table_clk,
  input  logic              rst,
  input  logic              kill,
  input  logic              bin_valid,
  input  logic [8:0]        bin_row,
  input  logic [6:0]        bin_col,
  input  logic [39:0]       bin_word,
  input  logic [15:0]       ego_x,
  input  logic [15:0]       ego_y,
  input  logic [15:0]       yaw,
  input  logic              layout,
  input  logic              tbl_en,
  input  logic              tbl_we,
  input  logic [7:0]        tbl_addr,
  input  logic [31:0]       tbl_wdata,
  output logic [31:0]       tbl_rdata,
  output logic [3:0]        ct_valid,
  output logic [3:0]        ct_self,
  output logic [6:0]        ct_self_lowest,
  output logic [3:0][8:0]   ct_row,
  output logic [3:0][6:0]   ct_col,
  output logic [3:0][63:0]  ct_word,
  output logic              ct_bin_valid,
  output logic [8:0]        ct_src_row,
  output logic [6:0]        ct_src_col,
  output logic              invalid_bin
);


  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_data;

  logic        valid_p2;
  logic [8:0]  row_p2;
  logic [6:0]  col_p2;
  logic [39:0] word_p2;
  logic [15:0] ego_x_p2;
  logic [15:0] ego_y_p2;
  logic [15:0] yaw_p2;
  logic [17:0] recip_p2;

  logic signed [13:0] dr;
  logic signed [7:0]  dc_step;
  logic [9:0]         dc_fraction;

  // Give the table port to the bin, else to the register file
  assign table_enable = bin_valid || tbl_en;
  assign table_write = tbl_en && tbl_we && !bin_valid;

  always_comb begin
    if (bin_valid)
      table_address = {layout, bin_col};
    else
      table_address = tbl_addr;
  end

  ogf_table_ram table_ram (
    .clk     (table_clk),
    .ce_in   (table_enable),
    .we_in   (table_write),
    .addr_in (table_address),
    .wd_in   (tbl_wdata),
    .rd_out  (table_data)
  );

  assign tbl_rdata = table_data;

  // Register the bin and its frame set
  always_ff @(posedge clk) begin
    if (rst || kill)
      valid_p2 <= 1'b0;
    else
      valid_p2 <= bin_valid;
  end

  always_ff @(posedge clk) begin
    row_p2 <= bin_row;
    col_p2 <= bin_col;
    word_p2 <= bin_word;
    ego_x_p2 <= ego_x;
    ego_y_p2 <= ego_y;
    yaw_p2 <= yaw;
  end

  ogf_recip recip_unit (
    .clk       (clk),
    .rst       (rst),
    .bin_valid (bin_valid),
    .bin_row   (bin_row),
    .bin_col   (bin_col),
    .recip     (recip_p2)
  );

  ogf_lane lane (
    .clk         (clk),
    .ego_x       (ego_x_p2),
    .ego_y       (ego_y_p2),
    .yaw         (yaw_p2),
    .recip       (recip_p2),
    .vr          (word_p2[ogf_pkg::GRID_VR_LSB +: 8]),
    .vt          (word_p2[ogf_pkg::GRID_VT_LSB +: 8]),
    .table_data  (table_data),
    .dr          (dr),
    .dc_step     (dc_step),
    .dc_fraction (dc_fraction)
  );

  ogf_splat #(
    .SPLAT_WEIGHT_BITS (SPLAT_WEIGHT_BITS)
  ) splat (
    .clk          (clk),
    .rst          (rst),
    .kill         (kill),
    .bin_valid    (valid_p2),
    .bin_row      (row_p2),
    .bin_col      (col_p2),
    .bin_word     (word_p2),
    .dr           (dr),
    .dc_step      (dc_step),
    .dc_fraction  (dc_fraction),
    .ct_valid     (ct_valid),
    .ct_self      (ct_self),
    .ct_self_lowest (ct_self_lowest),
    .ct_row       (ct_row),
    .ct_col       (ct_col),
    .ct_word      (ct_word),
    .ct_bin_valid (ct_bin_valid),
    .ct_src_row   (ct_src_row),
    .ct_src_col   (ct_src_col),
    .invalid_bin  (invalid_bin)
  );

endmodule
