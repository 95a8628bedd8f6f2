// Tap sets of the FIR

module fir_taps_checker #(
  parameter int TAP_PAIRS = 3
) (
  input logic                     clk,
  input logic                     rst,
  input logic                     scan_en,
  input logic                     bypass,
  input logic                     swap,
  input logic                     shadow_write,
  input logic                     shadow_forming,
  input logic signed [13:0]       shadow_h1_re [TAP_PAIRS],
  input logic signed [13:0]       shadow_h1_im [TAP_PAIRS],
  input logic signed [13:0]       shadow_h2_re [TAP_PAIRS],
  input logic signed [13:0]       shadow_h2_im [TAP_PAIRS],
  input logic signed [14:0]       shadow_g_re [TAP_PAIRS],
  input logic signed [14:0]       shadow_g_im [TAP_PAIRS],
  input logic signed [14:0]       shadow_q_re [TAP_PAIRS],
  input logic signed [14:0]       shadow_q_im [TAP_PAIRS],
  input logic signed [13:0]       active_h1_re [TAP_PAIRS],
  input logic signed [13:0]       active_h1_im [TAP_PAIRS],
  input logic signed [13:0]       active_h2_re [TAP_PAIRS],
  input logic signed [13:0]       active_h2_im [TAP_PAIRS],
  input logic signed [14:0]       active_g_re [TAP_PAIRS],
  input logic signed [14:0]       active_g_im [TAP_PAIRS],
  input logic signed [14:0]       active_q_re [TAP_PAIRS],
  input logic signed [14:0]       active_q_im [TAP_PAIRS],
  input logic signed [14:0]       coefficient_g_re [TAP_PAIRS],
  input logic signed [14:0]       coefficient_g_im [TAP_PAIRS],
  input logic signed [14:0]       coefficient_q_re [TAP_PAIRS],
  input logic signed [14:0]       coefficient_q_im [TAP_PAIRS]
);

  // Start from reset in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
    end
  end

  // Keep the previous cycle
  logic prior_valid = 1'b0;
  logic prior_bypass;

  always_ff @(posedge clk) begin
    prior_valid <= started;
    prior_bypass <= bypass & !rst;
  end

  // Check every tap pair
  // The shadow set's g and q follow its h1 and h2 once formed, the active set's always, and the multiplier
  // coefficients hold the active set's outside bypass.
  for (genvar m = 0; m < TAP_PAIRS; m++) begin : pair
    always_comb begin
      if (started && !shadow_forming) begin
        assert (shadow_g_re[m] == 15'(shadow_h1_re[m]) + 15'(shadow_h2_re[m]));
        assert (shadow_g_im[m] == 15'(shadow_h1_im[m]) + 15'(shadow_h2_im[m]));
        assert (shadow_q_re[m] == 15'(shadow_h2_im[m]) - 15'(shadow_h1_im[m]));
        assert (shadow_q_im[m] == 15'(shadow_h1_re[m]) - 15'(shadow_h2_re[m]));
      end
      if (prior_valid) begin
        assert (active_g_re[m] == 15'(active_h1_re[m]) + 15'(active_h2_re[m]));
        assert (active_g_im[m] == 15'(active_h1_im[m]) + 15'(active_h2_im[m]));
        assert (active_q_re[m] == 15'(active_h2_im[m]) - 15'(active_h1_im[m]));
        assert (active_q_im[m] == 15'(active_h1_re[m]) - 15'(active_h2_re[m]));
      end
      if (prior_valid && !prior_bypass) begin
        assert (coefficient_g_re[m] == active_g_re[m]);
        assert (coefficient_g_im[m] == active_g_im[m]);
        assert (coefficient_q_re[m] == active_q_re[m]);
        assert (coefficient_q_im[m] == active_q_im[m]);
      end
    end
  end

  // Reach a swap while g and q are being formed
  always_comb begin
    cover (started && !rst && swap && shadow_forming);
  end

endmodule

bind orx_fir fir_taps_checker #(.TAP_PAIRS (TAP_PAIRS)) u_fir_taps_checker (.*);
