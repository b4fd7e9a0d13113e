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

  // Two sets of 16 slots, one for each row parity, so that a row's pending
  // sums can move to the tail store while the next row fills the other set.
  localparam int SLOTS = SELF_SLOTS;
  localparam int ALL_SLOTS = 2 * SLOTS;

  logic [ALL_SLOTS-1:0]        slot_valid;
  logic [ALL_SLOTS-1:0]        slot_valid_next;
  logic [ALL_SLOTS-1:0][2:0]   slot_tag;
  logic [ALL_SLOTS-1:0][2:0]   slot_tag_next;
  logic [ALL_SLOTS-1:0][63:0]  slot_word;

  logic [1:0]        pair_valid;
  logic [1:0][6:0]   pair_col;
  logic [1:0][63:0]  pair_word;
  logic              set_in;
  logic [6:0]        lowest_in;
  logic [6:0]        lowest_next;
  logic [6:0]        lowest_q;

  logic              flush_parity;
  logic [SLOTS-1:0]  flush_candidate;
  logic [SLOTS-1:0]  flush_pick;
  logic [SLOTS-1:0]  flush_pick_q;
  logic              flush_set_q;
  logic [6:0]        flush_col;
  logic [6:0]        flush_col_q;

  logic [1:0][3:0]   entry_slot_in;
  logic [1:0]        entry_held_in;
  logic [1:0]        entry_alias_in;

  logic [1:0]        entry_valid;
  logic [1:0][4:0]   entry_index;
  logic [1:0]        entry_held;
  logic [1:0]        entry_alias;
  logic [1:0][2:0]   entry_tag;
  logic [1:0][63:0]  entry_word;
  logic [1:0][63:0]  entry_augend;
  logic [1:0][63:0]  entry_sum;
  logic [1:0]        entry_saturated;

  logic              bin_valid;
  logic [3:0]        bin_row;
  logic [6:0]        bin_col;

  logic              row_end;
  logic [1:0]        row_end_delay;
  logic              transfer_start;
  logic              transfer_active;
  logic              transfer_set;
  logic [2:0]        transfer_pair;
  logic [SLOTS-1:0]  transfer_candidate;
  logic [SLOTS-1:0]  transfer_pick;
  logic [SLOTS-1:0]  transfer_pick_q;
  logic [6:0]        transfer_col;
  logic [6:0]        transfer_col_q;

  // Find the lowest column among candidate slots: the lowest tag present
  // first, then the lowest slot with that tag.
  function automatic logic [SLOTS-1:0] lowest_column(logic [SLOTS-1:0] candidate,
                                                     logic [SLOTS-1:0][2:0] tag);
    logic [7:0]       present;
    logic [7:0]       first_tag;
    logic [SLOTS-1:0] match;
    present = '0;
    for (int s = 0; s < SLOTS; s++) begin
      present[tag[s]] = present[tag[s]] | candidate[s];
    end
    first_tag = present & (~present + 8'd1);
    for (int s = 0; s < SLOTS; s++) begin
      match[s] = candidate[s] && first_tag[tag[s]];
    end
    return match & (~match + SLOTS'(1));
  endfunction

  // pair the self contributions by column, k in entry 0 and k + 1 in entry 1 (P7)
  for (genvar n = 0; n < 2; n++) begin : g_pair
    assign pair_valid[n] = self_valid[n] || self_valid[n + 2];
    assign pair_col[n] = self_valid[n] ? ct_col[n] : ct_col[n + 2];
    assign pair_word[n] = self_valid[n] ? ct_word[n] : ct_word[n + 2];
    assign entry_slot_in[n] = pair_col[n][3:0];
  end

  assign set_in = ct_src_row[0];

  // keep the bin's lowest target column, from zero at the start of each
  // row. A bin without self shares moves it on by one, as if the bin moved
  // like its neighbour, so that sums left behind by a sparse row are flushed.
  assign lowest_in = pair_valid[0] ? pair_col[0] : pair_col[1];

  always_comb begin
    if (ct_bin_valid && pair_valid != 2'b00)
      lowest_next = lowest_in;
    else if (ct_bin_valid && ct_src_col == 7'd0)
      lowest_next = '0;
    else if (ct_bin_valid && lowest_q != 7'(COLS - 1))
      lowest_next = lowest_q + 7'd1;
    else
      lowest_next = lowest_q;
  end

  always_ff @(posedge clk) begin
    if (rst || kill)
      lowest_q <= '0;
    else
      lowest_q <= lowest_next;
  end

  // choose the flush of P8: the lowest pending column below the bin's
  // lowest target, in the bank of the other column parity than the drain's
  assign flush_parity = ~ct_src_col[0];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      flush_candidate[s] = ct_bin_valid && slot_valid_next[{set_in, 4'(s)}] && s[0] == flush_parity
                           && {slot_tag_next[{set_in, 4'(s)}], 4'(s)} < lowest_next;
    end
  end

  assign flush_pick = lowest_column(flush_candidate, slot_tag_next[set_in*SLOTS +: SLOTS]);

  always_comb begin
    flush_col = '0;
    for (int s = 0; s < SLOTS; s++) begin
      flush_col = flush_col | (flush_pick[s] ? {slot_tag_next[{set_in, 4'(s)}], 4'(s)} : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill)
      flush_pick_q <= '0;
    else
      flush_pick_q <= flush_pick;
  end

  always_ff @(posedge clk) begin
    flush_set_q <= set_in;
    flush_col_q <= flush_col;
  end

  // look up each entry's slot as it will stand after the flush of P8. A
  // slot that holds another column takes the share anyway, and the share
  // is counted as a fallback.
  for (genvar n = 0; n < 2; n++) begin : g_lookup
    assign entry_held_in[n] = slot_valid_next[{set_in, entry_slot_in[n]}] && !flush_pick[entry_slot_in[n]];
    assign entry_alias_in[n] = entry_held_in[n] && slot_tag_next[{set_in, entry_slot_in[n]}] != pair_col[n][6:4];
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      entry_valid <= '0;
      bin_valid <= 1'b0;
    end else begin
      entry_valid <= pair_valid;
      bin_valid <= ct_bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      entry_index[n] <= {set_in, entry_slot_in[n]};
      entry_held[n] <= entry_held_in[n];
      entry_alias[n] <= entry_alias_in[n];
      entry_tag[n] <= entry_held_in[n] ? slot_tag_next[{set_in, entry_slot_in[n]}] : pair_col[n][6:4];
      entry_word[n] <= pair_word[n];
    end
    if (ct_bin_valid) begin
      bin_row <= ct_src_row;
      bin_col <= ct_src_col;
    end
  end

  // add each entry into its slot (P8)
  for (genvar n = 0; n < 2; n++) begin : g_entry
    assign entry_augend[n] = entry_held[n] ? slot_word[entry_index[n]] : '0;

    ogf_window_add u_add (
      .augend(entry_augend[n]),
      .addend(entry_word[n]),
      .sum(entry_sum[n]),
      .saturated(entry_saturated[n])
    );
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (entry_valid[n]) begin
        slot_word[entry_index[n]] <= entry_sum[n];
        slot_tag[entry_index[n]] <= entry_tag[n];
      end
    end
  end

  // flush the chosen slot (P8)
  assign flush_valid = flush_pick_q != '0;
  assign flush_bank = {bin_row[2:0], flush_col_q[0]};
  assign flush_address = {bin_row[3], flush_col_q[6:1]};

  always_comb begin
    flush_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      flush_word = flush_word | (flush_pick_q[s] ? slot_word[{flush_set_q, 4'(s)}] : '0);
    end
  end

  // move a row's pending sums to the tail store in column order
  // The move starts three cycles after the row's last bin, once the drain
  // of the same pair has taken its last tail entry, and clears the pair's
  // entries first.
  assign row_end = bin_valid && bin_col == 7'(COLS - 1);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      row_end_delay <= '0;
      transfer_start <= 1'b0;
      transfer_active <= 1'b0;
    end else begin
      row_end_delay <= {row_end_delay[0], row_end};
      transfer_start <= row_end_delay[1];
      if (transfer_start)
        transfer_active <= 1'b1;
      else if (transfer_pick == '0)
        transfer_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      transfer_set <= bin_row[0];
      transfer_pair <= bin_row[2:0];
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      transfer_candidate[s] = (transfer_start || transfer_active) && slot_valid_next[{transfer_set, 4'(s)}];
    end
  end

  assign transfer_pick = lowest_column(transfer_candidate, slot_tag_next[transfer_set*SLOTS +: SLOTS]);

  always_comb begin
    transfer_col = '0;
    for (int s = 0; s < SLOTS; s++) begin
      transfer_col = transfer_col | (transfer_pick[s] ? {slot_tag_next[{transfer_set, 4'(s)}], 4'(s)} : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill)
      transfer_pick_q <= '0;
    else
      transfer_pick_q <= transfer_pick;
  end

  always_ff @(posedge clk) begin
    transfer_col_q <= transfer_col;
  end

  assign tail_clear = transfer_start;
  assign tail_append = transfer_pick_q != '0;
  assign tail_pair = transfer_pair;
  assign tail_col = transfer_col_q;

  always_comb begin
    tail_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      tail_word = tail_word | (transfer_pick_q[s] ? slot_word[{transfer_set, 4'(s)}] : '0);
    end
  end

  // track which slots hold a sum: flushes and moves clear, entries set
  always_comb begin
    slot_valid_next = slot_valid;
    slot_tag_next = slot_tag;
    for (int s = 0; s < SLOTS; s++) begin
      if (flush_pick_q[s])
        slot_valid_next[{flush_set_q, 4'(s)}] = 1'b0;
      if (transfer_pick_q[s])
        slot_valid_next[{transfer_set, 4'(s)}] = 1'b0;
    end
    for (int n = 0; n < 2; n++) begin
      if (entry_valid[n]) begin
        slot_valid_next[entry_index[n]] = 1'b1;
        slot_tag_next[entry_index[n]] = entry_tag[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill)
      slot_valid <= '0;
    else
      slot_valid <= slot_valid_next;
  end

  // count saturating additions and shares taken by another column's slot
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= '0;
      fallback <= '0;
    end else begin
      saturated <= entry_valid & entry_saturated;
      fallback <= 2'(entry_valid[0] && entry_alias[0]) + 2'(entry_valid[1] && entry_alias[1]);
    end
  end

endmodule
