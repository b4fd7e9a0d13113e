// Window drain schedule and tail merge

module ogf_window_drain (
  input  logic              clk,
  input  logic              rst,
  input  logic              kill,
  input  logic              drain_valid,
  input  logic [8:0]        drain_row,
  input  logic [6:0]        drain_col,
  output logic              bank_valid,
  output logic [3:0]        bank_row,
  output logic [6:0]        bank_col,
  output logic              tail_valid,
  output logic [2:0]        tail_pair,
  output logic [6:0]        tail_col,
  input  logic [15:0][63:0] bank_word,
  input  logic [63:0]       tail_word,
  output logic              dr_valid,
  output logic [8:0]        dr_row,
  output logic [6:0]        dr_col,
  output logic [63:0]       dr_word,
  output logic              saturated
);

  // stages P2 to P11 of the drain command
  localparam int DEPTH = 10;
  localparam int BANK_STAGE = 6;
  localparam int TAIL_STAGE = 7;

  logic [DEPTH-1:0]      stage_valid;
  logic [DEPTH-1:0][8:0] stage_row;
  logic [DEPTH-1:0][6:0] stage_col;

  logic [63:0] drained_word;
  logic [63:0] merged_word;
  logic        merged_saturated;

  // delay the command to the bank read
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], drain_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      stage_row[0] <= drain_row;
      stage_col[0] <= drain_col;
    end
    for (int n = 1; n < DEPTH; n++) begin
      if (stage_valid[n - 1]) begin
        stage_row[n] <= stage_row[n - 1];
        stage_col[n] <= stage_col[n - 1];
      end
    end
  end

  // hand the command to the crossbar at P8 and to the tail store at P9
  assign bank_valid = stage_valid[BANK_STAGE];
  assign bank_row = stage_row[BANK_STAGE][3:0];
  assign bank_col = stage_col[BANK_STAGE];
  assign tail_valid = stage_valid[TAIL_STAGE];
  assign tail_pair = stage_row[TAIL_STAGE][2:0];
  assign tail_col = stage_col[TAIL_STAGE];

  // gather the drained word from the one bank that holds it (P11)
  // Banks that do not drain give zero.
  always_comb begin
    drained_word = '0;
    for (int b = 0; b < 16; b++) begin
      drained_word = drained_word | bank_word[b];
    end
  end

  // add the tail entry (P12)
  ogf_window_add u_merge (
    .augend(drained_word),
    .addend(tail_word),
    .sum(merged_word),
    .saturated(merged_saturated)
  );

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      dr_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      dr_valid <= stage_valid[DEPTH-1];
      saturated <= stage_valid[DEPTH-1] && merged_saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[DEPTH-1]) begin
      dr_row <= stage_row[DEPTH-1];
      dr_col <= stage_col[DEPTH-1];
      dr_word <= merged_word;
    end
  end

endmodule
