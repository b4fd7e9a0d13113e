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
  output logic             tail_write,
  output logic [2:0]       tail_pair,
  output logic [TAIL_ENTRIES-1:0]       tail_valid,
  output logic [TAIL_ENTRIES-1:0][63:0] tail_word,
  output logic [1:0]       saturated
);

  // index slots by column mod 16, enough for 13 live columns and the flush delay
  localparam int SLOTS = 16;
  localparam int TAIL_SLOT = TAIL_FIRST_COL % SLOTS;

  logic [1:0]        entry_valid;
  logic [1:0][3:0]   entry_slot;
  logic [1:0][63:0]  entry_word;

  logic              bin_valid;
  logic [3:0]        bin_row;
  logic [6:0]        bin_col;

  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0]        slot_valid_next;
  logic [1:0]              pair_valid;
  logic [1:0][3:0]         pair_slot;
  logic [1:0][SLOTS-1:0]   read_select;
  logic [SLOTS-1:0][63:0]  slot_word;
  logic [1:0][63:0]        entry_augend;
  logic [1:0][63:0]        entry_sum;
  logic [1:0]              entry_saturated;

  logic [6:0]        next_flush_col;
  logic [6:0]        flush_col;
  logic              flush_due;
  logic              flush_filled;
  logic [3:0]        flush_slot;

  logic              row_end;
  logic              row_end_late;
  logic [2:0]        row_end_pair;
  logic [2:0]        row_end_late_pair;

  // pair the self contributions by column, k in entry 0 and k + 1 in entry 1 (P8)
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      entry_valid <= '0;
      bin_valid <= 1'b0;
    end else begin
      entry_valid <= pair_valid;
      bin_valid <= ct_bin_valid;
    end
  end

  // select each entry's slot one stage ahead, with the slot's valid bit as it will stand at P8
  for (genvar n = 0; n < 2; n++) begin : g_pair
    assign pair_valid[n] = self_valid[n] || self_valid[n + 2];
    assign pair_slot[n] = self_valid[n] ? ct_col[n][3:0] : ct_col[n + 2][3:0];
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      read_select <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        for (int s = 0; s < SLOTS; s++) begin
          read_select[n][s] <= pair_valid[n] && pair_slot[n] == 4'(s) && slot_valid_next[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      entry_slot[n] <= pair_slot[n];
      entry_word[n] <= self_valid[n] ? ct_word[n] : ct_word[n + 2];
    end
    if (ct_bin_valid) begin
      bin_row <= ct_src_row;
      bin_col <= ct_src_col;
    end
  end

  // add each entry into its slot in stream order (P9)
  for (genvar n = 0; n < 2; n++) begin : g_entry
    always_comb begin
      entry_augend[n] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        entry_augend[n] = entry_augend[n] | (read_select[n][s] ? slot_word[s] : '0);
      end
    end

    ogf_window_add u_add (
      .augend(entry_augend[n]),
      .addend(entry_word[n]),
      .sum(entry_sum[n]),
      .saturated(entry_saturated[n])
    );
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (entry_valid[0] && entry_slot[0] == 4'(s)) begin
        slot_word[s] <= entry_sum[0];
      end else if (entry_valid[1] && entry_slot[1] == 4'(s)) begin
        slot_word[s] <= entry_sum[1];
      end
    end
  end

  // flush column j - 7 while bin j is at P8, in the bank beside the drain's
  // The column and the slot's valid bit are registered from P7 to keep the flush request short.
  assign next_flush_col = ct_src_col - 7'd7;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      flush_due <= 1'b0;
      flush_filled <= 1'b0;
    end else begin
      flush_due <= ct_bin_valid && ct_src_col >= 7'd7;
      flush_filled <= ct_bin_valid && ct_src_col >= 7'd7 && slot_valid_next[next_flush_col[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    flush_col <= next_flush_col;
  end

  assign flush_slot = flush_col[3:0];
  assign flush_valid = flush_filled;
  assign flush_bank = {bin_row[2:0], flush_col[0]};
  assign flush_address = {bin_row[3], flush_col[6:1]};
  assign flush_word = slot_word[flush_slot];

  // move columns 121 to 127 to the tail store
  // The write waits until the edge at which the drain of the same pair takes its last tail entry (P11 of
  // bin 127), because that entry belongs to the row eight rows earlier.
  assign row_end = bin_valid && bin_col == 7'(COLS - 1);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      row_end_late <= 1'b0;
      tail_write <= 1'b0;
    end else begin
      row_end_late <= row_end;
      tail_write <= row_end_late;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      row_end_pair <= bin_row[2:0];
    end
    if (row_end_late) begin
      row_end_late_pair <= row_end_pair;
    end
  end

  assign tail_pair = row_end_late_pair;
  assign tail_valid = slot_valid[SLOTS-1:TAIL_SLOT];
  assign tail_word = slot_word[SLOTS-1:TAIL_SLOT];

  // track which slots hold a sum
  always_comb begin
    slot_valid_next = slot_valid;
    for (int s = 0; s < SLOTS; s++) begin
      if (flush_due && flush_slot == 4'(s)) begin
        slot_valid_next[s] = 1'b0;
      end
      if (tail_write && s >= TAIL_SLOT) begin
        slot_valid_next[s] = 1'b0;
      end
      if (entry_valid[0] && entry_slot[0] == 4'(s)) begin
        slot_valid_next[s] = 1'b1;
      end
      if (entry_valid[1] && entry_slot[1] == 4'(s)) begin
        slot_valid_next[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  // count saturating additions
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= '0;
    end else begin
      saturated <= entry_valid & entry_saturated;
    end
  end

endmodule
