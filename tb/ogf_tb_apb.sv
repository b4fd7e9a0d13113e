// APB master and port checks

`timescale 1ns/1ps

module ogf_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 400;

  int  errors = 0;
  bit  checks_on = 0;
  bit  random_mode = 0;
  longint edge_count = 0;
  longint reset_fall_edge = -100;

  // results of the last transfer
  longint setup_edge = 0;
  longint done_edge = 0;
  int     access_cycles = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // count edges and the fall of presetn
  always @(posedge pclk) edge_count <= edge_count + 1;

  always @(negedge presetn) reset_fall_edge = edge_count;

  // Sample the port mid-cycle, after the master has driven its side at the
  // falling edge and well before the next rising edge.
  always @(negedge pclk) begin
    #1;
    if (checks_on) begin
      bit ends;
      bit settling;
      ends = psel && penable && pready;
      settling = edge_count <= reset_fall_edge + 2;
      if (!settling && !(ends && !pwrite) && prdata != 0) begin
        $display("ERROR: %0t apb_prdata %h outside the last cycle of a read", $time, prdata);
        errors++;
      end
      if (!settling && !ends && pslverr) begin
        $display("ERROR: %0t apb_pslverr outside the last cycle of a transfer", $time);
        errors++;
      end
      if (!presetn && edge_count >= reset_fall_edge + 3 && pready) begin
        $display("ERROR: %0t apb_pready at 1 while presetn is asserted", $time);
        errors++;
      end
    end
  end

  // drive random bus cycles, for a random start state
  always @(negedge pclk) begin
    #0.1;
    if (random_mode) begin
      psel = $urandom_range(0, 1);
      penable = $urandom_range(0, 1);
      pwrite = $urandom_range(0, 1);
      paddr = $urandom();
      pwdata = $urandom();
    end
  end

  task automatic stop_random();
    @(negedge pclk);
    #0.2;
    random_mode = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

  // One transfer. A falling presetn makes the master abandon it, as a master
  // in the same reset domain would.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output bit aborted);
    rdata = '0;
    slverr = 0;
    aborted = 0;

    // setup phase
    @(negedge pclk);
    #0.1;
    if (!presetn) begin
      aborted = 1;
      return;
    end
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : $urandom();
    setup_edge = edge_count + 1;

    // access phase
    @(negedge pclk);
    #0.1;
    if (!presetn) begin
      psel = 0;
      penable = 0;
      aborted = 1;
      return;
    end
    penable = 1;
    access_cycles = 1;
    while (!pready) begin
      @(negedge pclk);
      #0.1;
      if (!presetn) begin
        psel = 0;
        penable = 0;
        aborted = 1;
        return;
      end
      access_cycles++;
      if (access_cycles > TIMEOUT_CYCLES) begin
        $display("ERROR: %0t APB transfer to %h never completed", $time, address);
        errors++;
        psel = 0;
        penable = 0;
        aborted = 1;
        return;
      end
    end
    rdata = prdata;
    slverr = pslverr;
    done_edge = edge_count + 1;

    // release the bus after the completing edge
    @(negedge pclk);
    #0.1;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = $urandom();
  endtask

endmodule
