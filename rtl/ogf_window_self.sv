// Self-row window and flush lane

module ogf_window_self
  import ogf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             kill,
  input  logic [3:0]       self_valid,
  input  logic [3:0][6:0]  ct_col,
  input  logic [3:0][63:0] ct_word,
  input  logic [6:0]       ct_self_lowest,
  input  logic             ct_bin_valid,
  input  logic [3:0]       ct_src_row,
  input  logic [6:0]       ct_src_col,
  output logic             flush_valid,
  output logic [3:0]       flush_bank,
  output logic [6:0]       flush_address,
  output logic [63:0]      flush_word,
  output logic             tail_clear,
  output logic             tail_append,
  output logic [2:0]       tail_pair,
  output logic [6:0]       tail_col,
  output logic [63:0]      tail_word,
  output logic [1:0]       saturated,
  output logic [1:0]       fallback
);

  logic [1:0]        pair_valid;
  logic [1:0][6:0]   pair_col;
  logic [1:0][63:0]  pair_word;
  logic [1:0]        share_valid;
  logic [1:0][6:0]   share_col;
  logic [1:0][63:0]  share_word;
  logic [1:0]        share_first;
  logic              set_in;
  logic [6:0]        lowest_in;
  logic [6:0]        lowest_next;
  logic [6:0]        lowest_q;
  logic [6:0]        lowest_step_q;
  logic              flush_parity;

  logic [1:0][1:0]        set_share_valid;
  logic [1:0]             set_flush_enable;
  logic [1:0][1:0][63:0]  set_augend;
  logic [1:0][1:0]        set_alias;
  logic [1:0]             set_flush_valid;
  logic [1:0][6:0]        set_flush_col;
  logic [1:0][63:0]       set_flush_word;
  logic [1:0]             set_transfer_start;
  logic [1:0]             set_transfer_valid;
  logic [1:0][6:0]        set_transfer_col;
  logic [1:0][63:0]       set_transfer_word;

  logic              flush_set_q;
  logic [6:0]        flush_col;
  logic [1:0]        entry_valid;
  logic [1:0][63:0]  entry_word;
  logic [1:0][63:0]  entry_augend;
  logic [1:0][63:0]  entry_sum;
  logic [1:0]        entry_saturated;
  logic [1:0]        entry_alias;

  logic              bin_valid;
  logic [3:0]        bin_row;
  logic [6:0]        bin_col;

  logic              row_end;
  logic [1:0]        row_end_delay;
  logic              transfer_start;
  logic              transfer_set;
  logic [2:0]        transfer_pair;

  // pair the self contributions by column, k in entry 0 and k + 1 in entry 1 (P7)
  for (genvar n = 0; n < 2; n++) begin : g_pair
    assign pair_valid[n] = self_valid[n] || self_valid[n + 2];
    assign pair_col[n] = self_valid[n] ? ct_col[n] : ct_col[n + 2];
    assign pair_word[n] = self_valid[n] ? ct_word[n] : ct_word[n + 2];
  end

  // order the two shares by column parity instead, even column first
  // Columns k and k + 1 differ in parity, so each parity gets at most one.
  for (genvar n = 0; n < 2; n++) begin : g_share
    assign share_first[n] = pair_valid[0] && pair_col[0][0] == 1'(n);
    assign share_valid[n] = share_first[n] || (pair_valid[1] && pair_col[1][0] == 1'(n));
    assign share_col[n] = share_first[n] ? pair_col[0] : pair_col[1];
    assign share_word[n] = share_first[n] ? pair_word[0] : pair_word[1];
  end

  assign set_in = ct_src_row[0];

  // keep the bin's lowest target column, from zero at the start of each
  // row. A bin without self shares moves it on by one, as if the bin moved
  // like its neighbour, so that sums left behind by a sparse row are flushed.
  assign lowest_in = ct_self_lowest;

  always_comb begin
    if (ct_bin_valid && pair_valid != 2'b00)
      lowest_next = lowest_in;
    else if (ct_bin_valid && ct_src_col == 7'd0)
      lowest_next = '0;
    else if (ct_bin_valid)
      lowest_next = lowest_step_q;
    else
      lowest_next = lowest_q;
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      lowest_q <= '0;
      lowest_step_q <= 7'd1;
    end else begin
      lowest_q <= lowest_next;
      lowest_step_q <= lowest_next == 7'(COLS - 1) ? lowest_next : lowest_next + 7'd1;
    end
  end

  // The flush of P8 takes the lowest column of the other parity than the
  // drain's that was pending before the previous bin's shares, below that
  // bin's lowest target. Even rows use the set of 64 slots and odd rows
  // the set of 32, so that a row's pending sums can move to the tail
  // store while the next row fills the other set.
  assign flush_parity = ~ct_src_col[0];

  for (genvar set = 0; set < 2; set++) begin : g_set
    assign set_share_valid[set] = set_in == 1'(set) ? share_valid : 2'b00;
    assign set_flush_enable[set] = ct_bin_valid && set_in == 1'(set);
    assign set_transfer_start[set] = transfer_start && transfer_set == 1'(set);

    ogf_window_self_set #(
      .KEY_BITS(set == 0 ? SELF_KEY_BITS_EVEN : SELF_KEY_BITS_ODD)
    ) u_set (
      .clk(clk),
      .rst(rst),
      .kill(kill),
      .share_valid(set_share_valid[set]),
      .share_col(share_col),
      .lowest_next(lowest_next),
      .flush_parity(flush_parity),
      .flush_enable(set_flush_enable[set]),
      .entry_sum(entry_sum),
      .entry_augend(set_augend[set]),
      .entry_alias(set_alias[set]),
      .flush_valid(set_flush_valid[set]),
      .flush_col(set_flush_col[set]),
      .flush_word(set_flush_word[set]),
      .transfer_start(set_transfer_start[set]),
      .transfer_valid(set_transfer_valid[set]),
      .transfer_col(set_transfer_col[set]),
      .transfer_word(set_transfer_word[set])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      entry_valid <= '0;
      bin_valid <= 1'b0;
    end else begin
      entry_valid <= share_valid;
      bin_valid <= ct_bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_set_q <= set_in;
    for (int n = 0; n < 2; n++) begin
      entry_word[n] <= share_word[n];
    end
    if (ct_bin_valid) begin
      bin_row <= ct_src_row;
      bin_col <= ct_src_col;
    end
  end

  // add each entry into its slot's sum (P8); the other set gives zero
  for (genvar n = 0; n < 2; n++) begin : g_entry
    assign entry_augend[n] = set_augend[0][n] | set_augend[1][n];
    assign entry_alias[n] = set_alias[0][n] || set_alias[1][n];

    ogf_window_add u_add (
      .augend(entry_augend[n]),
      .addend(entry_word[n]),
      .sum(entry_sum[n]),
      .saturated(entry_saturated[n])
    );
  end

  // flush the chosen slot (P8)
  assign flush_valid = set_flush_valid != 2'b00;
  assign flush_col = set_flush_col[flush_set_q];
  assign flush_bank = {bin_row[2:0], flush_col[0]};
  assign flush_address = {bin_row[3], flush_col[6:1]};
  assign flush_word = set_flush_word[flush_set_q];

  // move a row's pending sums to the tail store in column order
  // The move starts three cycles after the row's last bin, once the drain
  // of the same pair has taken its last tail entry, and clears the pair's
  // entries first. It ends within 70 cycles, before the next row of the
  // same parity fills the set again.
  assign row_end = bin_valid && bin_col == 7'(COLS - 1);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      row_end_delay <= '0;
      transfer_start <= 1'b0;
    end else begin
      row_end_delay <= {row_end_delay[0], row_end};
      transfer_start <= row_end_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      transfer_set <= bin_row[0];
      transfer_pair <= bin_row[2:0];
    end
  end

  assign tail_clear = transfer_start;
  assign tail_append = set_transfer_valid != 2'b00;
  assign tail_pair = transfer_pair;
  assign tail_col = set_transfer_col[transfer_set];
  assign tail_word = set_transfer_word[transfer_set];

  // count saturating additions and shares taken by another column's slot
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= '0;
      fallback <= '0;
    end else begin
      saturated <= entry_valid & entry_saturated;
      fallback <= 2'(entry_alias[0]) + 2'(entry_alias[1]);
    end
  end

endmodule
