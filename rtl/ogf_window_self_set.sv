// Self-row window slot set

module ogf_window_self_set
  import ogf_pkg::*;
#(
  parameter int KEY_BITS = 6
)
(
  input  logic             clk,
  input  logic             rst,
  input  logic             kill,
  input  logic [1:0]       share_valid,
  input  logic [1:0][6:0]  share_col,
  input  logic [6:0]       lowest_next,
  input  logic             flush_parity,
  input  logic             flush_enable,
  input  logic [1:0][63:0] entry_sum,
  output logic [1:0][63:0] entry_augend,
  output logic [1:0]       entry_alias,
  output logic             flush_valid,
  output logic [6:0]       flush_col,
  output logic [63:0]      flush_word,
  input  logic             transfer_start,
  output logic             transfer_valid,
  output logic [6:0]       transfer_col,
  output logic [63:0]      transfer_word
);

  // Slot k holds the sum of a column c with c mod SLOTS = k, and its tag
  // holds the column's upper bits, so that {tag, k} is the column. Even
  // slots hold even columns, so each share looks only at the slots of its
  // own column parity.
  localparam int SLOTS = 1 << KEY_BITS;
  localparam int HALF = SLOTS / 2;
  localparam int TAG_BITS = 7 - KEY_BITS;

  logic [SLOTS-1:0]                slot_valid;
  logic [SLOTS-1:0]                slot_valid_next;
  logic [SLOTS-1:0][TAG_BITS-1:0]  slot_tag;
  logic [SLOTS-1:0][TAG_BITS-1:0]  slot_tag_next;
  logic [SLOTS-1:0][63:0]          slot_word;
  logic [SLOTS-1:0]                slot_below;

  logic [63:0]       flush_order;
  logic [63:0]       flush_first;
  logic [HALF-1:0]   flush_win;
  logic [SLOTS-1:0]  flush_pick;
  logic [SLOTS-1:0]  flush_pick_q;
  logic [5:0]        flush_key;
  logic [6:0]        flush_col_q;

  logic [1:0][KEY_BITS-1:0] share_slot;
  logic [1:0]        share_held;
  logic [1:0]        share_alias;

  logic [1:0]                 entry_valid;
  logic [1:0][HALF-1:0]       entry_select;
  logic [1:0][KEY_BITS-1:0]   entry_slot;
  logic [1:0]                 entry_held_raw;
  logic [1:0]                 entry_alias_raw;
  logic [1:0][TAG_BITS-1:0]   entry_old_tag;
  logic [1:0][TAG_BITS-1:0]   entry_new_tag;
  logic [1:0]                 entry_flushed;
  logic [1:0]                 entry_held;
  logic [1:0][TAG_BITS-1:0]   entry_tag;
  logic [SLOTS-1:0]           slot_load;

  logic [SLOTS-1:0]  transfer_pending;
  logic [127:0]      transfer_order;
  logic [127:0]      transfer_first;
  logic [SLOTS-1:0]  transfer_pick;
  logic [SLOTS-1:0]  transfer_pick_q;
  logic [6:0]        transfer_next_col;
  logic [6:0]        transfer_col_q;

  // Keep the lowest set bit. A prefix OR gives each bit the OR of all
  // bits below it in log depth.
  function automatic logic [63:0] lowest_of_64(logic [63:0] bits);
    logic [63:0] below;
    below = bits << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [127:0] lowest_of_128(logic [127:0] bits);
    logic [127:0] below;
    below = bits << 1;
    for (int step = 1; step < 128; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // mark the slots below the bin's lowest target, one cycle ahead
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_below[i] <= {slot_tag_next[i], KEY_BITS'(i)} < lowest_next;
    end
  end

  // choose the lowest pending column of the flush parity below the target
  // The candidates are laid out in column order, {tag, slot / 2}, so that
  // the lowest set bit is the lowest column.
  always_comb begin
    flush_order = '0;
    for (int q = 0; q < HALF; q++) begin
      for (int t = 0; t < (1 << TAG_BITS); t++) begin
        flush_order[t * HALF + q] = slot_valid[2 * q + flush_parity] && slot_below[2 * q + flush_parity]
                                    && slot_tag[2 * q + flush_parity] == TAG_BITS'(t);
      end
    end
    flush_first = lowest_of_64(flush_order);
    flush_win = '0;
    flush_key = '0;
    for (int k = 0; k < 64; k++) begin
      flush_win[k % HALF] = flush_win[k % HALF] | flush_first[k];
      flush_key = flush_key | (flush_first[k] ? 6'(k) : 6'd0);
    end
    flush_pick = '0;
    for (int q = 0; q < HALF; q++) begin
      flush_pick[2 * q + flush_parity] = flush_enable && flush_win[q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill)
      flush_pick_q <= '0;
    else
      flush_pick_q <= flush_pick;
  end

  always_ff @(posedge clk) begin
    flush_col_q <= {flush_key, flush_parity};
  end

  assign flush_valid = flush_pick_q != '0;
  assign flush_col = flush_col_q;

  always_comb begin
    flush_word = '0;
    for (int i = 0; i < SLOTS; i++) begin
      flush_word = flush_word | (flush_pick_q[i] ? slot_word[i] : '0);
    end
  end

  // look up each share's slot; share n has column parity n
  // A slot that holds another column takes the share anyway, and the share
  // is counted as a fallback. A slot that the flush of P8 empties takes the
  // share as new; that is settled at P8, to keep the flush's choice off
  // this path.
  for (genvar n = 0; n < 2; n++) begin : g_lookup
    assign share_slot[n] = share_col[n][KEY_BITS-1:0];
    assign share_held[n] = slot_valid_next[share_slot[n]];
    assign share_alias[n] = share_held[n] && slot_tag_next[share_slot[n]] != share_col[n][6:KEY_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      entry_valid <= '0;
      entry_select <= '0;
    end else begin
      entry_valid <= share_valid;
      for (int n = 0; n < 2; n++) begin
        entry_select[n] <= share_valid[n] ? HALF'(1) << share_slot[n][KEY_BITS-1:1] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      entry_slot[n] <= share_slot[n];
      entry_held_raw[n] <= share_held[n];
      entry_alias_raw[n] <= share_alias[n];
      entry_old_tag[n] <= slot_tag_next[share_slot[n]];
      entry_new_tag[n] <= share_col[n][6:KEY_BITS];
    end
  end

  // add each entry into its slot (P8), as new where the flush empties it
  for (genvar n = 0; n < 2; n++) begin : g_entry
    assign entry_flushed[n] = flush_pick_q[entry_slot[n]];
    assign entry_held[n] = entry_held_raw[n] && !entry_flushed[n];
    assign entry_alias[n] = entry_valid[n] && entry_alias_raw[n] && !entry_flushed[n];
    assign entry_tag[n] = entry_held[n] ? entry_old_tag[n] : entry_new_tag[n];

    always_comb begin
      entry_augend[n] = '0;
      for (int q = 0; q < HALF; q++) begin
        entry_augend[n] = entry_augend[n] | (entry_select[n][q] ? slot_word[2 * q + n] : '0);
      end
      if (!entry_held[n])
        entry_augend[n] = '0;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_load[i] = entry_select[i % 2][i / 2];

    always_ff @(posedge clk) begin
      if (slot_load[i]) begin
        slot_word[i] <= entry_sum[i % 2];
        slot_tag[i] <= entry_tag[i % 2];
      end
    end
  end

  // move the pending sums to the tail store, one a cycle in column order
  // The set takes no shares and no flushes meanwhile, because the next row
  // fills the other set.
  always_comb begin
    for (int c = 0; c < 128; c++) begin
      transfer_order[c] = transfer_pending[c % SLOTS] && slot_tag[c % SLOTS] == TAG_BITS'(c / SLOTS);
    end
    transfer_first = lowest_of_128(transfer_order);
    transfer_pick = '0;
    transfer_next_col = '0;
    for (int c = 0; c < 128; c++) begin
      transfer_pick[c % SLOTS] = transfer_pick[c % SLOTS] | transfer_first[c];
      transfer_next_col = transfer_next_col | (transfer_first[c] ? 7'(c) : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill)
      transfer_pending <= '0;
    else if (transfer_start)
      transfer_pending <= slot_valid;
    else
      transfer_pending <= transfer_pending & ~transfer_pick;
  end

  always_ff @(posedge clk) begin
    if (rst || kill)
      transfer_pick_q <= '0;
    else
      transfer_pick_q <= transfer_pick;
  end

  always_ff @(posedge clk) begin
    transfer_col_q <= transfer_next_col;
  end

  assign transfer_valid = transfer_pick_q != '0;
  assign transfer_col = transfer_col_q;

  always_comb begin
    transfer_word = '0;
    for (int i = 0; i < SLOTS; i++) begin
      transfer_word = transfer_word | (transfer_pick_q[i] ? slot_word[i] : '0);
    end
  end

  // track which slots hold a sum: flushes and moves clear, entries set
  assign slot_valid_next = (slot_valid & ~flush_pick_q & ~transfer_pick_q) | slot_load;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_tag_next[i] = slot_load[i] ? entry_tag[i % 2] : slot_tag[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill)
      slot_valid <= '0;
    else
      slot_valid <= slot_valid_next;
  end

endmodule
