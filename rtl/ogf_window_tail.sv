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

  localparam int LAST = TAIL_ENTRIES - 1;
  localparam int COUNT_BITS = $clog2(TAIL_ENTRIES + 1);
  localparam int INDEX_BITS = $clog2(TAIL_ENTRIES);

  logic [7:0][TAIL_ENTRIES-1:0]       entry_valid;
  logic [7:0][TAIL_ENTRIES-1:0][6:0]  entry_col;
  logic [7:0][TAIL_ENTRIES-1:0][63:0] entry_word;
  logic [7:0][COUNT_BITS-1:0]         entry_count;

  logic        full;
  logic [INDEX_BITS-1:0] write_index;
  logic [63:0] merge_sum;
  logic        merge_saturated;

  logic [7:0][TAIL_ENTRIES-1:0] read_select;
  logic [63:0] read_word;

  // add a sum beyond the last entry into the last entry
  assign full = entry_count[write_pair] == COUNT_BITS'(TAIL_ENTRIES);
  assign write_index = entry_count[write_pair][INDEX_BITS-1:0];

  ogf_window_add u_merge (
    .augend(entry_word[write_pair][LAST]),
    .addend(write_word),
    .sum(merge_sum),
    .saturated(merge_saturated)
  );

  // store the pending sums of the row that has just streamed, in column order
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst || kill) begin
        entry_valid[p] <= '0;
        entry_count[p] <= '0;
      end else if (write_pair == 3'(p) && clear) begin
        entry_valid[p] <= '0;
        entry_count[p] <= '0;
      end else if (write_pair == 3'(p) && append && !full) begin
        for (int e = 0; e < TAIL_ENTRIES; e++) begin
          if (write_index == INDEX_BITS'(e))
            entry_valid[p][e] <= 1'b1;
        end
        entry_count[p] <= entry_count[p] + COUNT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < TAIL_ENTRIES; e++) begin
        if (write_pair == 3'(p) && append && !full && write_index == INDEX_BITS'(e)) begin
          entry_col[p][e] <= write_col;
          entry_word[p][e] <= write_word;
        end else if (write_pair == 3'(p) && append && full && e == LAST) begin
          entry_word[p][e] <= merge_sum;
        end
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

  // find the entry of the drained bin one stage ahead (P10)
  // The valid bits can be taken here, because a pair is cleared only after its last read.
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      read_select <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        for (int e = 0; e < TAIL_ENTRIES; e++) begin
          read_select[p][e] <= read_valid && read_pair == 3'(p) && entry_valid[p][e]
                               && entry_col[p][e] == read_col;
        end
      end
    end
  end

  // select it and retime it beside the bank data (P11)
  always_comb begin
    read_word = '0;
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < TAIL_ENTRIES; e++) begin
        read_word = read_word | (read_select[p][e] ? entry_word[p][e] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    tail_word <= read_word;
  end

endmodule
