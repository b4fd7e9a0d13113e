// Evidence combination terms

module ogf_update_combine
  import ogf_pkg::*;
(
  input  logic        clk,
  input  logic [15:0] wo,
  input  logic [15:0] wf,
  input  logic [8:0]  zo,
  input  logic [8:0]  zf,
  input  logic [8:0]  zo_complement,
  input  logic [8:0]  zf_complement,
  output logic [24:0] occupied_numerator,
  output logic [24:0] free_numerator,
  output logic [24:0] denominator,
  output logic        conflict
);

  logic [8:0]  low_sum;
  logic        below_one;
  logic [8:0]  headroom;
  logic [23:0] occupied_kept;
  logic [23:0] free_kept;

  logic [16:0] occupied_gain;
  logic [16:0] free_gain;
  logic        total_conflict;

  logic [23:0] occupied_kept_p13;
  logic [23:0] free_kept_p13;
  logic [16:0] occupied_gain_p13;
  logic [16:0] free_gain_p13;
  logic [8:0]  headroom_p13;
  logic        total_conflict_p13;
  logic [8:0]  zo_p13;
  logic [8:0]  zf_p13;

  logic [24:0] occupied_sum;
  logic [24:0] free_sum;
  logic [24:0] denominator_sum;

  // find the headroom sc - S of a prediction below one
  assign low_sum = {1'b0, wo[7:0]} + {1'b0, wf[7:0]};
  assign below_one = (wo[15:8] == '0) && (wf[15:8] == '0) && !low_sum[8];
  assign headroom = below_one ? 9'(MASS_ONE) - low_sum : '0;

  // multiply the kept masses, below 2^24
  assign occupied_kept = 24'(wo) * 24'(zf_complement);
  assign free_kept = 24'(wf) * 24'(zo_complement);

  // multiply the measured share of the headroom, at most 2^16
  assign occupied_gain = 17'(headroom) * 17'(zo);
  assign free_gain = 17'(headroom) * 17'(zf);

  // D is zero only when all three terms are, and the headroom is zero exactly when the prediction is not below one
  assign total_conflict = !below_one && ((wo == '0) || (zf_complement == '0)) && ((wf == '0) || (zo_complement == '0));

  always_ff @(posedge clk) begin
    occupied_kept_p13 <= occupied_kept;
    free_kept_p13 <= free_kept;
    occupied_gain_p13 <= occupied_gain;
    free_gain_p13 <= free_gain;
    headroom_p13 <= headroom;
    total_conflict_p13 <= total_conflict;
    zo_p13 <= zo;
    zf_p13 <= zf;
  end

  // add the terms
  assign occupied_sum = 25'(occupied_kept_p13) + 25'(occupied_gain_p13);
  assign free_sum = 25'(free_kept_p13) + 25'(free_gain_p13);

  // D = 256 * sc - wo * zf - wf * zo, rewritten from the kept masses
  assign denominator_sum = 25'(occupied_kept_p13) + 25'(free_kept_p13) + {8'd0, headroom_p13, 8'd0};

  // Replace a total conflict by zo / 256 and zf / 256, so the dividers return the measurement unchanged.
  always_ff @(posedge clk) begin
    if (total_conflict_p13) begin
      occupied_numerator <= 25'(zo_p13);
      free_numerator <= 25'(zf_p13);
      denominator <= 25'(MASS_ONE);
    end else begin
      occupied_numerator <= occupied_sum;
      free_numerator <= free_sum;
      denominator <= denominator_sum;
    end
    conflict <= total_conflict_p13;
  end

endmodule
