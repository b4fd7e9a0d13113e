// Jerez-OGF four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  localparam realtime CLK_PERIOD = 1.0ns;
  localparam realtime PCLK_PERIOD = 10.0ns;
  localparam int RST_CYCLES = 16;
  localparam int PRESET_CYCLES = 4;
  localparam int SYNC_CYCLES = 2;
  localparam int CLEAR_CYCLES = 160;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;

  logic         grid_in_tvalid;
  logic [127:0] grid_in_tdata;
  logic [3:0]   grid_in_tuser;
  logic         meas_tvalid;
  logic [63:0]  meas_tdata;
  logic         meas_tuser;
  logic         grid_out_tvalid;
  logic [127:0] grid_out_tdata;
  logic [3:0]   grid_out_tuser;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'bx;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [7:0]   scan_out;

  // streams ignored while the clk domain is in reset
  logic         stream_unknown = 1'b0;

  // checking starts at each domain's first release
  bit           clk_checked = 1'b0;
  bit           pclk_checked = 1'b0;
  int           clk_samples = 0;
  int           pclk_samples = 0;
  int           errors = 0;
  int           reads = 0;
  realtime      pclk_phase;

  jerez_ogf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .grid_in_tvalid  (grid_in_tvalid),
    .grid_in_tdata   (grid_in_tdata),
    .grid_in_tuser   (grid_in_tuser),
    .meas_tvalid     (meas_tvalid),
    .meas_tdata      (meas_tdata),
    .meas_tuser      (meas_tuser),
    .grid_out_tvalid (grid_out_tvalid),
    .grid_out_tdata  (grid_out_tdata),
    .grid_out_tuser  (grid_out_tuser),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('x),
    .scan_out        (scan_out)
  );

  // Drive the idle streams: payload always unknown, valid unknown only
  // while the pin holds the domain in reset
  assign grid_in_tvalid = stream_unknown ? 1'bx : 1'b0;
  assign meas_tvalid = stream_unknown ? 1'bx : 1'b0;
  assign grid_in_tdata = 'x;
  assign grid_in_tuser = 'x;
  assign meas_tdata = 'x;
  assign meas_tuser = 1'bx;

  // clocks, pclk at a seeded phase
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Check the clk-side outputs in every cycle after the first release
  always @(negedge clk) begin
    if (clk_checked) begin
      clk_samples++;
      if ($isunknown(grid_out_tvalid) || $isunknown(grid_out_tuser) || $isunknown(scan_out)) begin
        report("clk", $sformatf("grid_out_tvalid %b, grid_out_tuser %b, scan_out %b",
                                grid_out_tvalid, grid_out_tuser, scan_out));
      end else if (!grid_out_tvalid && (grid_out_tdata !== '0 || grid_out_tuser !== '0)) begin
        report("clk", $sformatf("grid_out_tdata %h, grid_out_tuser %b with tvalid at 0",
                                grid_out_tdata, grid_out_tuser));
      end else if (grid_out_tvalid) begin
        report("clk", "grid_out_tvalid at 1 with idle streams");
      end else if (scan_out !== 8'h00) begin
        report("clk", $sformatf("scan_out %b in functional mode", scan_out));
      end
    end
  end

  // Check the pclk-side outputs in every cycle after the first release
  always @(negedge pclk) begin
    if (pclk_checked) begin
      pclk_samples++;
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        report("pclk", $sformatf("apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
      end else if (!apb_pready && (apb_prdata !== '0 || apb_pslverr)) begin
        report("pclk", $sformatf("apb_prdata %h, apb_pslverr %b with apb_pready at 0",
                                 apb_prdata, apb_pslverr));
      end else if (apb_pready && $isunknown(apb_prdata)) begin
        report("pclk", $sformatf("apb_prdata %h at apb_pready", apb_prdata));
      end
    end
  end

  function automatic void report(string side, string message);
    errors++;
    if (errors <= 10) $error("reset: %s output at %0t: %s", side, $realtime, message);
  endfunction

  // Hold rst_n low for its minimum of 16 clk edges. The pin falls between
  // edges and rises just after the 16th.
  task automatic pulse_rst_n(string label);
    #(CLK_PERIOD * $urandom_range(10, 90) / 100.0);
    $display("reset: %0t, rst_n asserted (%s)", $realtime, label);
    rst_n = 1'b0;
    repeat (SYNC_CYCLES) @(posedge clk);
    stream_unknown = 1'b1;
    repeat (RST_CYCLES - SYNC_CYCLES) @(posedge clk);
    #(CLK_PERIOD * $urandom_range(5, 45) / 100.0);
    stream_unknown = 1'b0;
    rst_n = 1'b1;
    clk_checked = 1'b1;
    $display("reset: %0t, rst_n released", $realtime);
  endtask

  // Hold presetn low for its minimum of 4 pclk edges
  task automatic pulse_presetn(string label);
    #(PCLK_PERIOD * $urandom_range(10, 90) / 100.0);
    $display("reset: %0t, presetn asserted (%s)", $realtime, label);
    presetn = 1'b0;
    repeat (PRESET_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD * $urandom_range(5, 45) / 100.0);
    presetn = 1'b1;
    pclk_checked = 1'b1;
    $display("reset: %0t, presetn released", $realtime);
  endtask

  task automatic pulse_both(string label);
    fork
      pulse_rst_n(label);
      pulse_presetn(label);
    join
  endtask

  // Read STATUS and expect CORE_RESET, set by every reset of the clk domain
  task automatic read_status();
    logic [31:0] value;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= STATUS_ADDRESS;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    value = apb_prdata;

    // Leave the payload unknown outside a transfer
    apb_psel <= 1'b0;
    apb_penable <= 1'bx;
    apb_pwrite <= 1'bx;
    apb_paddr <= 'x;
    reads++;
    $display("reset: %0t, STATUS reads %h, pslverr %b", $realtime, value, apb_pslverr);
    if (apb_pslverr !== 1'b0 || value[1] !== 1'b1) begin
      errors++;
      $error("reset: STATUS read %h with pslverr %b, CORE_RESET expected", value, apb_pslverr);
    end
  endtask

  task automatic idle_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin : run
    string order;

    $timeformat(-9, 1, " ns", 0);
    pclk_phase = PCLK_PERIOD * $urandom_range(0, 99) / 100.0;
    if (!$value$plusargs("reset=%s", order)) order = "both";
    $display("reset: sequence %s, pclk phase %0t", order, pclk_phase);

    // Start from the unknown state with both pins released
    idle_clk($urandom_range(2, 9));

    case (order)
      // Each reset alone from the unknown state, then again mid-run
      "clk": begin
        pulse_rst_n("alone, unknown start");
        idle_clk(CLEAR_CYCLES + 40);
        pulse_presetn("alone");
        idle_clk(40);
        read_status();
        pulse_rst_n("alone, pclk domain running");
        idle_clk(CLEAR_CYCLES + 40);
        read_status();
      end

      "pclk": begin
        pulse_presetn("alone, unknown start");
        idle_clk(40);
        pulse_rst_n("alone");
        idle_clk(CLEAR_CYCLES + 40);
        read_status();
        pulse_presetn("alone, clk domain running");
        idle_clk(40);
        read_status();
      end

      "both": begin
        pulse_both("together, unknown start");
        idle_clk(CLEAR_CYCLES + 40);
        read_status();
        pulse_both("together, mid-run");
        idle_clk(CLEAR_CYCLES + 40);
        read_status();
      end

      default: $fatal(1, "reset: unknown sequence %s", order);
    endcase

    idle_clk(100);
    $display("reset: %0d clk and %0d pclk cycles checked, %0d STATUS reads", clk_samples, pclk_samples, reads);
    if (errors != 0) begin
      $error("reset: FAIL, %0d unknown or wrong outputs", errors);
    end else begin
      $display("reset: PASS, no control output unknown after reset");
    end
    $finish;
  end

endmodule
