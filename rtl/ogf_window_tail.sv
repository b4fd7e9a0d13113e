// Window tail store

module ogf_window_tail
  import ogf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         kill,
  input  logic         clear,
  input  logic         append,
  input  logic [2:0]   write_pair,
  input  logic [6:0]   write_col,
  input  logic [63:0]  write_word,
  input  logic         read_valid,
  input  logic [2:0]   read_pair,
  input  logic [6:0]   read_col,
  output logic [63:0]  tail_word,
  output logic         saturated,
  output logic         fallback
);

  // Pairs 0 and 1 take rows 0, 1, 8 and 9 of each frame, whose column
  // motion is the largest, so they hold more entries than the others.
  localparam int COUNT_BITS = $clog2(TAIL_ENTRIES_MOST + 1);

  logic [7:0]        pair_write;
  logic [7:0]        pair_full;
  logic [7:0][63:0]  pair_last_word;
  logic [7:0][63:0]  pair_read_word;

  logic        full;
  logic [63:0] merge_sum;
  logic        merge_saturated;
  logic [63:0] read_word;

  // add a sum beyond the last entry into the last entry
  assign full = pair_full[write_pair];

  ogf_window_add u_merge (
    .augend(pair_last_word[write_pair]),
    .addend(write_word),
    .sum(merge_sum),
    .saturated(merge_saturated)
  );

  for (genvar p = 0; p < 8; p++) begin : g_pair
    localparam int ENTRIES = TAIL_ENTRIES[p];
    localparam int LAST = ENTRIES - 1;

    logic [ENTRIES-1:0]       entry_valid;
    logic [ENTRIES-1:0][6:0]  entry_col;
    logic [ENTRIES-1:0][63:0] entry_word;
    logic [COUNT_BITS-1:0]    entry_count;
    logic [ENTRIES-1:0]       entry_load;
    logic                     merge_load;
    logic [ENTRIES-1:0]       read_select;

    assign pair_write[p] = write_pair == 3'(p) && append;
    assign pair_full[p] = entry_count == COUNT_BITS'(ENTRIES);
    assign pair_last_word[p] = entry_word[LAST];

    // store the pending sums of the row that has just streamed, in column order
    always_ff @(posedge clk) begin
      if (rst || kill) begin
        entry_valid <= '0;
        entry_count <= '0;
      end else if (write_pair == 3'(p) && clear) begin
        entry_valid <= '0;
        entry_count <= '0;
      end else if (pair_write[p] && !pair_full[p]) begin
        entry_valid <= entry_valid | entry_load;
        entry_count <= entry_count + COUNT_BITS'(1);
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign entry_load[e] = pair_write[p] && !pair_full[p] && entry_count == COUNT_BITS'(e);

      always_ff @(posedge clk) begin
        if (entry_load[e])
          entry_col[e] <= write_col;
      end

      if (e == LAST) begin : g_last
        assign merge_load = pair_write[p] && pair_full[p];

        always_ff @(posedge clk) begin
          if (entry_load[e])
            entry_word[e] <= write_word;
          else if (merge_load)
            entry_word[e] <= merge_sum;
        end
      end else begin : g_word
        always_ff @(posedge clk) begin
          if (entry_load[e])
            entry_word[e] <= write_word;
        end
      end
    end

    // find the entry of the drained bin one stage ahead (P10)
    // The valid bits can be taken here, because a pair is cleared only
    // after its last read.
    always_ff @(posedge clk) begin
      if (rst || kill) begin
        read_select <= '0;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          read_select[e] <= read_valid && read_pair == 3'(p) && entry_valid[e] && entry_col[e] == read_col;
        end
      end
    end

    always_comb begin
      pair_read_word[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        pair_read_word[p] = pair_read_word[p] | (read_select[e] ? entry_word[e] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      saturated <= 1'b0;
      fallback <= 1'b0;
    end else begin
      saturated <= append && full && merge_saturated;
      fallback <= append && full;
    end
  end

  // select it and retime it beside the bank data (P11)
  always_comb begin
    read_word = '0;
    for (int p = 0; p < 8; p++) begin
      read_word = read_word | pair_read_word[p];
    end
  end

  always_ff @(posedge clk) begin
    tail_word <= read_word;
  end

endmodule
