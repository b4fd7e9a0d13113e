// Jerez-OGF scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 48;
  localparam int MARKER_FIRST = 16;
  localparam realtime PERIOD = 10.0ns;
  localparam realtime PCLK_OFFSET = 3.0ns;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          grid_out_tvalid;
  wire  [127:0] grid_out_tdata;
  wire  [3:0]   grid_out_tuser;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  int           chain_length [CHAINS];
  bit           chain_inverts [CHAINS];
  string        chain_clock [CHAINS];
  int           chain_errors [CHAINS];
  int           chain_matches [CHAINS];

  // Shift mode ignores the functional inputs, so they stay unknown.
  jerez_ogf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .grid_in_tvalid  (1'bx),
    .grid_in_tdata   ('x),
    .grid_in_tuser   ('x),
    .meas_tvalid     (1'bx),
    .meas_tdata      ('x),
    .meas_tuser      (1'bx),
    .grid_out_tvalid (grid_out_tvalid),
    .grid_out_tdata  (grid_out_tdata),
    .grid_out_tuser  (grid_out_tuser),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (1'bx),
    .apb_penable     (1'bx),
    .apb_pwrite      (1'bx),
    .apb_paddr       ('x),
    .apb_pwdata      ('x),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks at the shift period, pclk offset from clk
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // Alternating bits with a marker (1110) that breaks the period, then zeros
  function automatic logic stream_bit(int index);
    if (index >= PATTERN_BITS) return 1'b0;
    if (index >= MARKER_FIRST && index < MARKER_FIRST + 4) return index != MARKER_FIRST + 3;
    return index[0];
  endfunction

  task automatic wait_edge(int chain, bit rising);
    if (chain_clock[chain] == "pclk") begin
      if (rising) @(posedge pclk);
      else @(negedge pclk);
    end else begin
      if (rising) @(posedge clk);
      else @(negedge clk);
    end
  endtask

  // Read the chain table that was traced from the database
  task automatic read_chains(string path);
    int file;
    int count = 0;
    string line;
    int chain;
    int length;
    int inversions;
    string clock_name;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot open the chain table %s", path);
    while (!$feof(file)) begin
      if (!$fgets(line, file)) break;
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %s %d %d", chain, clock_name, length, inversions) != 4) continue;
      if (chain < 0 || chain >= CHAINS) $fatal(1, "scan: chain %0d in the table", chain);
      chain_clock[chain] = clock_name;
      chain_length[chain] = length;
      chain_inverts[chain] = inversions % 2;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "scan: the table lists %0d chains, not %0d", count, CHAINS);
  endtask

  // Shift the stream into one chain and compare scan_out with the pattern
  // once the chain's length has passed. Sampled after j rising edges,
  // scan_out holds the bit that went in j - length edges earlier.
  task automatic shift_chain(int chain);
    int length = chain_length[chain];
    logic expected;

    scan_in[chain] = stream_bit(0);
    for (int edges = 1; edges < length + PATTERN_BITS; edges++) begin
      wait_edge(chain, 1'b1);
      wait_edge(chain, 1'b0);
      if (edges >= length) begin
        expected = stream_bit(edges - length) ^ chain_inverts[chain];
        if (scan_out[chain] !== expected) begin
          if (chain_errors[chain] < 5) begin
            $display("scan: chain %0d bit %0d after %0d edges: scan_out %b, expected %b",
                     chain, edges - length, edges, scan_out[chain], expected);
          end
          chain_errors[chain]++;
        end else begin
          chain_matches[chain]++;
        end
      end
      scan_in[chain] = stream_bit(edges);
    end
  endtask

  initial begin : run
    string path;
    int failed;

    $timeformat(-9, 0, " ns", 0);
    failed = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: no +chains=FILE");
    read_chains(path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] != (chain < 7 ? "clk" : "pclk")) begin
        $error("scan: chain %0d is on %s", chain, chain_clock[chain]);
        failed++;
      end
      $display("scan: chain %0d on %s, %0d flops, %s", chain, chain_clock[chain], chain_length[chain],
               chain_inverts[chain] ? "arrives inverted" : "arrives true");
    end

    // Shift every chain at once
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    // Check that scan_out is 0 in functional mode
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(PERIOD);
    if (scan_out !== 8'h00) begin
      $error("scan: scan_out %b with test_mode at 0", scan_out);
      failed++;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d %s, %0d of %0d pattern bits at scan_out after %0d edges",
               chain, chain_errors[chain] == 0 && chain_matches[chain] == PATTERN_BITS ? "PASS" : "FAIL",
               chain_matches[chain], PATTERN_BITS, chain_length[chain]);
      if (chain_errors[chain] != 0 || chain_matches[chain] != PATTERN_BITS) failed++;
    end
    if (failed != 0) begin
      $error("scan: FAIL, %0d checks failed", failed);
    end else begin
      $display("scan: PASS, %0d chains shift their traced length", CHAINS);
    end
    $finish;
  end

  // Report progress on the longest chains
  initial begin
    forever begin
      #(500 * PERIOD);
      $display("scan: %0t, %0d cycles shifted", $realtime, int'($realtime / PERIOD));
    end
  end

endmodule
