// Window bank read, add and write-back

module ogf_bank_loop (
  input  logic             clk,
  input  logic             rst,
  input  logic             kill,
  input  logic             request_valid,
  input  logic             request_drain,
  input  logic [6:0]       request_address,
  input  logic [2:0]       request_source,
  input  logic [4:0][63:0] addend,
  input  logic             clear_write,
  input  logic [6:0]       clear_address,
  output logic [63:0]      drain_word,
  output logic             saturated
);

  logic        read_valid;
  logic        read_drain;
  logic [6:0]  read_address;
  logic [2:0]  read_source;
  logic [63:0] read_data;

  logic        access_valid;
  logic        access_drained;
  logic [6:0]  access_address;
  logic [2:0]  access_source;
  logic        access_after_write;
  logic        access_after_retire;
  logic        access_after_merge;
  logic [63:0] access_addend;

  logic        merge_valid;
  logic        merge_drain;
  logic [6:0]  merge_address;
  logic [63:0] merge_base;
  logic [63:0] merge_addend;
  logic [63:0] merge_sum;
  logic        merge_saturated;

  logic        write_zero;
  logic [63:0] write_next;
  logic        write_valid;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  logic        retire_valid;
  logic [6:0]  retire_address;
  logic [63:0] retire_data;

  // issue the read (P9 drives the macro pins)
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid;
    end
  end

  // The data and address registers of the loop load in every cycle without an enable, because every use
  // of them is qualified by the valid bit of their stage.
  always_ff @(posedge clk) begin
    read_drain <= request_drain;
    read_address <= request_address;
    read_source <= request_source;
  end

  ogf_bank_ram u_ram (
    .clk(clk),
    .read_enable(read_valid),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_data)
  );

  // follow the macro's own input register (P10)
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      access_valid <= 1'b0;
      access_drained <= 1'b0;
    end else begin
      access_valid <= read_valid;
      access_drained <= read_valid && read_drain;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= read_address;
    access_source <= read_source;
  end

  // find results that the macro does not hold yet
  assign access_after_merge = merge_valid && merge_address == access_address;
  assign access_after_write = write_valid && write_address == access_address;
  assign access_after_retire = retire_valid && retire_address == access_address;

  // pick the addend of this request from the crossbar's five lanes
  always_comb begin
    access_addend = '0;
    for (int n = 0; n < 5; n++) begin
      if (access_source == 3'(n)) begin
        access_addend = addend[n];
      end
    end
  end

  // retime the read data, taking the newest result in flight (P11)
  // A result of the add in this cycle is taken at the same edge as it is written, so the adder's input
  // comes straight from a register.
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_drain <= access_drained;
    merge_address <= access_address;
    merge_addend <= access_addend;
    if (access_after_merge) begin
      merge_base <= write_next;
    end else if (access_after_write) begin
      merge_base <= write_data;
    end else if (access_after_retire) begin
      merge_base <= retire_data;
    end else begin
      merge_base <= read_data;
    end
  end

  // hand the drained word to the drain (P11)
  // The word is taken after the forwarding, because a share from the bins just before the drain's first
  // read of a row can still be in flight there.
  assign drain_word = merge_drain ? merge_base : '0;

  // add
  ogf_window_add u_add (
    .augend(merge_base),
    .addend(merge_addend),
    .sum(merge_sum),
    .saturated(merge_saturated)
  );

  // write back the sum, zero behind the drain, or zero for the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      write_valid <= clear_write || (merge_valid && !kill);
      saturated <= merge_valid && !merge_drain && merge_saturated && !clear_write && !kill;
    end
  end

  assign write_zero = clear_write || merge_drain;
  assign write_next = write_zero ? '0 : merge_sum;

  always_ff @(posedge clk) begin
    write_address <= clear_write ? clear_address : merge_address;
    write_data <= write_next;
  end

  // keep the word that the macro writes at this edge, since a read at the same edge sees the old word
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_address <= write_address;
    retire_data <= write_data;
  end

endmodule
