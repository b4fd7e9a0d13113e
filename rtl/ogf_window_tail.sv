// Window tail store

module ogf_window_tail
  import ogf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         kill,
  input  logic                         write,
  input  logic [2:0]                   write_pair,
  input  logic [TAIL_ENTRIES-1:0]      write_valid,
  input  logic [TAIL_ENTRIES-1:0][63:0] write_word,
  input  logic                         read_valid,
  input  logic [2:0]                   read_pair,
  input  logic [6:0]                   read_col,
  output logic [63:0]                  tail_word
);

  logic [7:0][TAIL_ENTRIES-1:0]       entry_valid;
  logic [7:0][TAIL_ENTRIES-1:0][63:0] entry_word;

  logic [2:0]  read_index;
  logic [7:0][TAIL_ENTRIES-1:0] read_select;
  logic [63:0] read_word;

  // store the tail of the row that has just streamed
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      entry_valid <= '0;
    end else if (write) begin
      entry_valid[write_pair] <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      for (int e = 0; e < TAIL_ENTRIES; e++) begin
        if (write && write_pair == 3'(p) && write_valid[e]) begin
          entry_word[p][e] <= write_word[e];
        end
      end
    end
  end

  // decode the entry of the drained bin one stage ahead (P10)
  // The valid bit can be taken here, because a pair is written only after its last read.
  assign read_index = read_col[2:0] - 3'(TAIL_FIRST_COL);

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      read_select <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        for (int e = 0; e < TAIL_ENTRIES; e++) begin
          read_select[p][e] <= read_valid && read_col >= 7'(TAIL_FIRST_COL) && read_pair == 3'(p) &&
                               read_index == 3'(e) && entry_valid[p][e];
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
