// Window contribution crossbar

module ogf_window_crossbar (
  input  logic              clk,
  input  logic              rst,
  input  logic              kill,
  input  logic [3:0]        ct_valid,
  input  logic [3:0][8:0]   ct_row,
  input  logic [3:0][6:0]   ct_col,
  input  logic [3:0][63:0]  ct_word,
  input  logic              drain_valid,
  input  logic [3:0]        drain_row,
  input  logic [6:0]        drain_col,
  input  logic              flush_valid,
  input  logic [3:0]        flush_bank,
  input  logic [6:0]        flush_address,
  input  logic [63:0]       flush_word,
  output logic [15:0]       request_valid,
  output logic [15:0]       request_drain,
  output logic [15:0][6:0]  request_address,
  output logic [15:0][2:0]  request_source,
  output logic [4:0][63:0]  addend
);

  logic [3:0]       route_valid;
  logic [3:0][3:0]  route_bank;
  logic [3:0][6:0]  route_address;
  logic [3:0][63:0] route_word;

  logic [3:0]       drain_bank;
  logic [6:0]       drain_address;

  logic [4:0]       stage_valid;
  logic [4:0][63:0] stage_word;

  // register each contribution with its bank and address (P8)
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      route_valid <= '0;
    end else begin
      route_valid <= ct_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (ct_valid[n]) begin
        route_bank[n] <= {ct_row[n][2:0], ct_col[n][0]};
        route_address[n] <= {ct_row[n][3], ct_col[n][6:1]};
        route_word[n] <= ct_word[n];
      end
    end
  end

  // place the drain in its bank
  assign drain_bank = {drain_row[2:0], drain_col[0]};
  assign drain_address = {drain_row[3], drain_col[6:1]};

  // select the request of each bank, of which there is never more than one per cycle
  always_comb begin
    request_valid = '0;
    request_drain = '0;
    request_address = '0;
    request_source = '0;
    for (int b = 0; b < 16; b++) begin
      for (int n = 0; n < 4; n++) begin
        if (route_valid[n] && route_bank[n] == 4'(b)) begin
          request_valid[b] = 1'b1;
          request_address[b] = request_address[b] | route_address[n];
          request_source[b] = request_source[b] | 3'(n);
        end
      end
      if (flush_valid && flush_bank == 4'(b)) begin
        request_valid[b] = 1'b1;
        request_address[b] = request_address[b] | flush_address;
        request_source[b] = request_source[b] | 3'd4;
      end
      if (drain_valid && drain_bank == 4'(b)) begin
        request_valid[b] = 1'b1;
        request_drain[b] = 1'b1;
        request_address[b] = request_address[b] | drain_address;
      end
    end
  end

  // carry the addends alongside the bank reads (P9, P10)
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {flush_valid, route_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (route_valid[n]) begin
        stage_word[n] <= route_word[n];
      end
    end
    if (flush_valid) begin
      stage_word[4] <= flush_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 5; n++) begin
      if (stage_valid[n]) begin
        addend[n] <= stage_word[n];
      end
    end
  end

endmodule
