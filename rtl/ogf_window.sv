// Accumulation window

module ogf_window
  import ogf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              kill,
  input  logic [3:0]        ct_valid,
  input  logic [3:0]        ct_self,
  input  logic [6:0]        ct_self_lowest,
  input  logic [3:0][8:0]   ct_row,
  input  logic [3:0][6:0]   ct_col,
  input  logic [3:0][63:0]  ct_word,
  input  logic              ct_bin_valid,
  input  logic [8:0]        ct_src_row,
  input  logic [6:0]        ct_src_col,
  input  logic              drain_valid,
  input  logic [8:0]        drain_row,
  input  logic [6:0]        drain_col,
  input  logic              clear_start,
  output logic              clear_busy,
  output logic              dr_valid,
  output logic [8:0]        dr_row,
  output logic [6:0]        dr_col,
  output logic [63:0]       dr_word,
  output logic [4:0]        sat_events,
  output logic [1:0]        fallback_events
);

  logic [3:0]               self_valid;
  logic [3:0]               route_valid;

  logic                     flush_valid;
  logic [3:0]               flush_bank;
  logic [6:0]               flush_address;
  logic [63:0]              flush_word;

  logic                     tail_clear;
  logic                     tail_append;
  logic [2:0]               tail_pair;
  logic [6:0]               tail_col;
  logic [63:0]              tail_entry;
  logic [63:0]              tail_word;
  logic                     tail_saturated;
  logic                     tail_fallback;
  logic [1:0]               self_fallback;

  logic                     bank_drain_valid;
  logic [3:0]               bank_drain_row;
  logic [6:0]               bank_drain_col;
  logic                     tail_read_valid;
  logic [2:0]               tail_read_pair;
  logic [6:0]               tail_read_col;

  logic [15:0]              request_valid;
  logic [15:0]              request_drain;
  logic [15:0][6:0]         request_address;
  logic [15:0][2:0]         request_source;
  logic [4:0][63:0]         addend;

  logic [6:0]               clear_address;

  logic [15:0][63:0]        bank_word;
  logic [15:0]              bank_saturated;
  logic [1:0]               self_saturated;
  logic                     merge_saturated;
  logic [4:0]               saturated_count;

  // split the self row from the other rows, as marked by the splat
  assign self_valid = ct_valid & ct_self;
  assign route_valid = ct_valid & ~ct_self;

  ogf_window_self u_self (
    .clk(clk),
    .rst(rst),
    .kill(kill),
    .self_valid(self_valid),
    .ct_col(ct_col),
    .ct_word(ct_word),
    .ct_self_lowest(ct_self_lowest),
    .ct_bin_valid(ct_bin_valid),
    .ct_src_row(ct_src_row[3:0]),
    .ct_src_col(ct_src_col),
    .flush_valid(flush_valid),
    .flush_bank(flush_bank),
    .flush_address(flush_address),
    .flush_word(flush_word),
    .tail_clear(tail_clear),
    .tail_append(tail_append),
    .tail_pair(tail_pair),
    .tail_col(tail_col),
    .tail_word(tail_entry),
    .saturated(self_saturated),
    .fallback(self_fallback)
  );

  ogf_window_tail u_tail (
    .clk(clk),
    .rst(rst),
    .kill(kill),
    .clear(tail_clear),
    .append(tail_append),
    .write_pair(tail_pair),
    .write_col(tail_col),
    .write_word(tail_entry),
    .read_valid(tail_read_valid),
    .read_pair(tail_read_pair),
    .read_col(tail_read_col),
    .tail_word(tail_word),
    .saturated(tail_saturated),
    .fallback(tail_fallback)
  );

  ogf_window_drain u_drain (
    .clk(clk),
    .rst(rst),
    .kill(kill),
    .drain_valid(drain_valid),
    .drain_row(drain_row),
    .drain_col(drain_col),
    .bank_valid(bank_drain_valid),
    .bank_row(bank_drain_row),
    .bank_col(bank_drain_col),
    .tail_valid(tail_read_valid),
    .tail_pair(tail_read_pair),
    .tail_col(tail_read_col),
    .bank_word(bank_word),
    .tail_word(tail_word),
    .dr_valid(dr_valid),
    .dr_row(dr_row),
    .dr_col(dr_col),
    .dr_word(dr_word),
    .saturated(merge_saturated)
  );

  ogf_window_crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
    .kill(kill),
    .ct_valid(route_valid),
    .ct_row(ct_row),
    .ct_col(ct_col),
    .ct_word(ct_word),
    .drain_valid(bank_drain_valid),
    .drain_row(bank_drain_row),
    .drain_col(bank_drain_col),
    .flush_valid(flush_valid),
    .flush_bank(flush_bank),
    .flush_address(flush_address),
    .flush_word(flush_word),
    .request_valid(request_valid),
    .request_drain(request_drain),
    .request_address(request_address),
    .request_source(request_source),
    .addend(addend)
  );

  ogf_window_clear u_clear (
    .clk(clk),
    .rst(rst),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .clear_address(clear_address)
  );

  for (genvar b = 0; b < 16; b++) begin : g_bank
    ogf_bank_loop u_loop (
      .clk(clk),
      .rst(rst),
      .kill(kill),
      .request_valid(request_valid[b]),
      .request_drain(request_drain[b]),
      .request_address(request_address[b]),
      .request_source(request_source[b]),
      .addend(addend),
      .clear_write(clear_busy),
      .clear_address(clear_address),
      .drain_word(bank_word[b]),
      .saturated(bank_saturated[b])
    );
  end

  // count the saturating additions of this cycle
  always_comb begin
    saturated_count = 5'(merge_saturated) + 5'(tail_saturated);
    for (int n = 0; n < 2; n++) begin
      saturated_count = saturated_count + 5'(self_saturated[n]);
    end
    for (int b = 0; b < 16; b++) begin
      saturated_count = saturated_count + 5'(bank_saturated[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sat_events <= '0;
      fallback_events <= '0;
    end else begin
      sat_events <= saturated_count;
      fallback_events <= self_fallback + 2'(tail_fallback);
    end
  end

endmodule
