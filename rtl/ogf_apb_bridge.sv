// Jerez-OGF APB bridge

module ogf_apb_bridge
  import ogf_pkg::*;
(
  input  logic        pclk,
  input  logic        rst,

  // APB3 slave
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [9:0]  apb_word_address,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clk domain state
  input  logic        core_reset,

  // handshake to the register file
  output logic        request,
  output logic        hold_write,
  output logic [9:0]  hold_address,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST,
    DONE
  } state_t;

  state_t      state_q;
  logic        acknowledge_sync;
  logic        core_in_reset;
  logic        listed;
  logic        start;

  // Synchronize the clk side
  ogf_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  ogf_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // Decode the offset
  always_comb begin
    case (apb_word_address)
      REG_ID,
      REG_STATUS,
      REG_COMMIT,
      REG_EGO_X,
      REG_EGO_Y,
      REG_YAW,
      REG_LAYOUT,
      REG_GAINS,
      REG_DET_MIN,
      REG_TABLE_ADDR,
      REG_TABLE_DATA,
      REG_ERROR_COUNT,
      REG_SATURATION_COUNT,
      REG_CONFLICT_COUNT,
      REG_INVALID_COUNT,
      REG_FRAME_COUNT,
      REG_FALLBACK_COUNT: listed = 1'b1;
      default:         listed = 1'b0;
    endcase
  end

  // A transfer starts in its setup phase, or in an access phase held over a reset
  assign start = state_q == IDLE && apb_psel;

  // Hold the transfer for the crossing. These registers have no reset, so a
  // transfer caught by presetn is seen by the clk side whole or not at all.
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= apb_pwrite;
      hold_address <= apb_word_address;
      hold_wdata <= apb_pwdata;
    end
  end

  // Sequence the transfer
  always_ff @(posedge pclk) begin
    if (rst) begin
      state_q <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;

      case (state_q)
        IDLE: begin
          if (start) begin
            if (apb_word_address == REG_ID) begin
              apb_pready <= 1'b1;
              apb_prdata <= apb_pwrite ? 32'd0 : ID_VALUE;
              state_q <= DONE;
            end else if (!listed || core_in_reset) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              state_q <= DONE;
            end else if (acknowledge_sync) begin
              state_q <= WAIT_ACK_LOW;
            end else begin
              request <= 1'b1;
              state_q <= REQUEST;
            end
          end
        end

        // Refuse a transfer that is still waiting when the clk domain is
        // seen in reset, since its setup phase may have met the reset
        WAIT_ACK_LOW: begin
          if (core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state_q <= DONE;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state_q <= REQUEST;
          end
        end

        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= hold_write ? 32'd0 : response_data;
            apb_pslverr <= response_error;
            state_q <= DONE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
