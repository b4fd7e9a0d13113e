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
  logic [6:0]        lowest_step_q;

  logic              flush_parity;
  logic [ALL_SLOTS-1:0] slot_below;
  logic [1:0][SLOTS/2-1:0] flush_candidate;
  logic [1:0][SLOTS/2-1:0][5:0] flush_key;
  logic [1:0][SLOTS/2-1:0] flush_win;
  logic [1:0][SLOTS-1:0] flush_set_pick;
  logic [1:0][6:0]   flush_set_col;
  logic [SLOTS-1:0]  flush_pick;
  logic [SLOTS-1:0]  flush_pick_q;
  logic              flush_set_q;
  logic [6:0]        flush_col;
  logic [6:0]        flush_col_q;

  logic [1:0][3:0]   entry_slot_in;
  logic [1:0]        entry_held_in;
  logic [1:0]        entry_alias_in;

  logic [1:0]        entry_valid;
  logic [1:0][3:0]   entry_slot;
  logic [1:0][ALL_SLOTS-1:0] entry_select;
  logic [ALL_SLOTS-1:0] flush_clear;
  logic [ALL_SLOTS-1:0] transfer_clear;
  logic [1:0]        entry_held_raw;
  logic [1:0]        entry_alias_raw;
  logic [1:0][2:0]   entry_old_tag;
  logic [1:0][2:0]   entry_new_tag;
  logic [1:0]        entry_flushed;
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
  logic              transfer_phase;
  logic [SLOTS-1:0]  transfer_valid;
  logic [SLOTS-1:0][2:0] transfer_tag;
  logic [7:0]        transfer_present;
  logic [7:0]        transfer_first_tag;
  logic [SLOTS-1:0]  transfer_match;
  logic [SLOTS-1:0]  transfer_pick;
  logic [SLOTS-1:0]  transfer_pick_q;
  logic [6:0]        transfer_col;
  logic [6:0]        transfer_col_q;

  // Keep the lowest set bit. Each bit looks at all lower bits at once, so
  // that no carry chain forms.
  function automatic logic [7:0] first_of_8(logic [7:0] bits);
    logic [7:0] first;
    for (int i = 0; i < 8; i++) begin
      first[i] = bits[i] && (i == 0 || (bits & ((8'd1 << i) - 8'd1)) == '0);
    end
    return first;
  endfunction

  function automatic logic [SLOTS-1:0] first_of_slots(logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] first;
    for (int i = 0; i < SLOTS; i++) begin
      first[i] = bits[i] && (i == 0 || (bits & ((SLOTS'(1) << i) - SLOTS'(1))) == '0);
    end
    return first;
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

  // choose the flush of P8: the lowest column of the other parity than
  // the drain's that was pending before the previous bin's shares, below
  // that bin's lowest target
  // The choice is made from registered state only, with the comparison
  // against the lowest target taken one cycle ahead, so that the shares
  // being added in this cycle stay off the long path. Both sets are
  // searched, and the bin's set is selected last.
  assign flush_parity = ~ct_src_col[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ALL_SLOTS; i++) begin
      slot_below[i] <= {slot_tag_next[i], 4'(i % SLOTS)} < lowest_next;
    end
  end

  // Only the eight slots of the flush parity compete. Every pair of them
  // is compared at once, and the slot that is lower than every other
  // candidate wins.
  for (genvar set = 0; set < 2; set++) begin : g_flush_set
    always_comb begin
      for (int q = 0; q < SLOTS / 2; q++) begin
        flush_candidate[set][q] = slot_valid[set * SLOTS + 2 * q + flush_parity]
                                  && slot_below[set * SLOTS + 2 * q + flush_parity];
        flush_key[set][q] = {slot_tag[set * SLOTS + 2 * q + flush_parity], 3'(q)};
      end
      for (int q = 0; q < SLOTS / 2; q++) begin
        flush_win[set][q] = flush_candidate[set][q];
        for (int r = 0; r < SLOTS / 2; r++) begin
          if (r != q && flush_candidate[set][r] && flush_key[set][r] < flush_key[set][q])
            flush_win[set][q] = 1'b0;
        end
      end
      flush_set_pick[set] = '0;
      flush_set_col[set] = '0;
      for (int q = 0; q < SLOTS / 2; q++) begin
        flush_set_pick[set][2 * q + flush_parity] = flush_win[set][q];
        flush_set_col[set] = flush_set_col[set] | (flush_win[set][q] ? {flush_key[set][q], flush_parity} : '0);
      end
    end
  end

  assign flush_pick = ct_bin_valid ? flush_set_pick[set_in] : '0;
  assign flush_col = flush_set_col[set_in];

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

  // look up each entry's slot. A slot that holds another column takes the
  // share anyway, and the share is counted as a fallback. A slot that the
  // flush of P8 empties takes the share as new; that is settled at P8, to
  // keep the flush's choice off this path.
  for (genvar n = 0; n < 2; n++) begin : g_lookup
    assign entry_held_in[n] = slot_valid_next[{set_in, entry_slot_in[n]}];
    assign entry_alias_in[n] = entry_held_in[n] && slot_tag_next[{set_in, entry_slot_in[n]}] != pair_col[n][6:4];
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      entry_valid <= '0;
      entry_select <= '0;
      bin_valid <= 1'b0;
    end else begin
      entry_valid <= pair_valid;
      for (int n = 0; n < 2; n++) begin
        entry_select[n] <= pair_valid[n] ? ALL_SLOTS'(1) << {set_in, entry_slot_in[n]} : '0;
      end
      bin_valid <= ct_bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      entry_slot[n] <= entry_slot_in[n];
      entry_held_raw[n] <= entry_held_in[n];
      entry_alias_raw[n] <= entry_alias_in[n];
      entry_old_tag[n] <= slot_tag_next[{set_in, entry_slot_in[n]}];
      entry_new_tag[n] <= pair_col[n][6:4];
      entry_word[n] <= pair_word[n];
    end
    if (ct_bin_valid) begin
      bin_row <= ct_src_row;
      bin_col <= ct_src_col;
    end
  end

  // add each entry into its slot (P8), as new where the flush empties it
  for (genvar n = 0; n < 2; n++) begin : g_entry
    assign entry_flushed[n] = flush_pick_q[entry_slot[n]];
    assign entry_held[n] = entry_held_raw[n] && !entry_flushed[n];
    assign entry_alias[n] = entry_alias_raw[n] && !entry_flushed[n];
    assign entry_tag[n] = entry_held[n] ? entry_old_tag[n] : entry_new_tag[n];

    always_comb begin
      entry_augend[n] = '0;
      for (int i = 0; i < ALL_SLOTS; i++) begin
        entry_augend[n] = entry_augend[n] | (entry_select[n][i] ? slot_word[i] : '0);
      end
      if (!entry_held[n])
        entry_augend[n] = '0;
    end

    ogf_window_add u_add (
      .augend(entry_augend[n]),
      .addend(entry_word[n]),
      .sum(entry_sum[n]),
      .saturated(entry_saturated[n])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ALL_SLOTS; i++) begin
      if (entry_select[0][i]) begin
        slot_word[i] <= entry_sum[0];
        slot_tag[i] <= entry_tag[0];
      end else if (entry_select[1][i]) begin
        slot_word[i] <= entry_sum[1];
        slot_tag[i] <= entry_tag[1];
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
  // entries first. It ends within 40 cycles, long before the next row of
  // the same parity fills the set again.
  assign row_end = bin_valid && bin_col == 7'(COLS - 1);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      row_end_delay <= '0;
      transfer_start <= 1'b0;
      transfer_active <= 1'b0;
      transfer_phase <= 1'b0;
    end else begin
      row_end_delay <= {row_end_delay[0], row_end};
      transfer_start <= row_end_delay[1];
      if (transfer_start)
        transfer_active <= 1'b1;
      else if (transfer_phase && transfer_pick == '0)
        transfer_active <= 1'b0;
      transfer_phase <= transfer_active && !transfer_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      transfer_set <= bin_row[0];
      transfer_pair <= bin_row[2:0];
    end
  end

  // Copy the valid bits and tags of the set that moves when the move
  // starts. The set takes no shares and no flushes meanwhile, because the
  // next row fills the other set.
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      transfer_valid <= '0;
    end else if (transfer_start) begin
      for (int s = 0; s < SLOTS; s++) begin
        transfer_valid[s] <= slot_valid[{transfer_set, 4'(s)}];
      end
    end else begin
      transfer_valid <= transfer_valid & ~transfer_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_start) begin
      for (int s = 0; s < SLOTS; s++) begin
        transfer_tag[s] <= slot_tag[{transfer_set, 4'(s)}];
      end
    end
  end

  // Search in two steps, one sum every other cycle: the lowest tag first,
  // then the lowest slot with that tag.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      transfer_present[t] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        transfer_present[t] = transfer_present[t] | (transfer_valid[s] && transfer_tag[s] == 3'(t));
      end
    end
  end

  always_ff @(posedge clk) begin
    transfer_first_tag <= first_of_8(transfer_present);
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      transfer_match[s] = transfer_phase && transfer_valid[s] && transfer_first_tag[transfer_tag[s]];
    end
  end

  assign transfer_pick = first_of_slots(transfer_match);

  always_comb begin
    transfer_col = '0;
    for (int s = 0; s < SLOTS; s++) begin
      transfer_col = transfer_col | (transfer_pick[s] ? {transfer_tag[s], 4'(s)} : '0);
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
  assign flush_clear = flush_set_q ? {flush_pick_q, SLOTS'(0)} : {SLOTS'(0), flush_pick_q};
  assign transfer_clear = transfer_set ? {transfer_pick_q, SLOTS'(0)} : {SLOTS'(0), transfer_pick_q};
  assign slot_valid_next = (slot_valid & ~flush_clear & ~transfer_clear) | entry_select[0] | entry_select[1];

  always_comb begin
    for (int i = 0; i < ALL_SLOTS; i++) begin
      if (entry_select[0][i])
        slot_tag_next[i] = entry_tag[0];
      else if (entry_select[1][i])
        slot_tag_next[i] = entry_tag[1];
      else
        slot_tag_next[i] = slot_tag[i];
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
