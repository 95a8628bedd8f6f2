// Solver bin normalization

module orx_solver_normalize (
  input  logic               clk,
  input  logic               measure,
  input  logic               load,
  input  logic signed [40:0] a_full,
  input  logic signed [40:0] d_full,
  input  logic signed [40:0] c_re_full,
  input  logic signed [40:0] c_im_full,
  input  logic signed [40:0] s1_re_full,
  input  logic signed [40:0] s1_im_full,
  input  logic signed [40:0] s2_re_full,
  input  logic signed [40:0] s2_im_full,
  input  logic        [23:0] lambda,
  input  logic signed [3:0]  hold1_re,
  input  logic signed [3:0]  hold1_im,
  input  logic signed [3:0]  hold2_re,
  input  logic signed [3:0]  hold2_im,
  output logic signed [17:0] a,
  output logic signed [17:0] d,
  output logic signed [16:0] c_re,
  output logic signed [16:0] c_im,
  output logic signed [17:0] s1_re,
  output logic signed [17:0] s1_im,
  output logic signed [17:0] s2_re,
  output logic signed [17:0] s2_im
);

  logic        [39:0] spread;
  logic        [4:0]  shift_needed;
  logic        [4:0]  shift;
  logic signed [16:0] a_scaled;
  logic signed [16:0] d_scaled;
  logic               hold;

  // Mark every bit that differs from its value's sign
  // A value fits 17 bits after a shift of s when no marked bit lies at 16 + s or above.
  always_comb begin
    spread = {16'd0, lambda};
    spread = spread | (a_full[39:0] ^ {40{a_full[40]}});
    spread = spread | (d_full[39:0] ^ {40{d_full[40]}});
    spread = spread | (c_re_full[39:0] ^ {40{c_re_full[40]}});
    spread = spread | (c_im_full[39:0] ^ {40{c_im_full[40]}});
    spread = spread | (s1_re_full[39:0] ^ {40{s1_re_full[40]}});
    spread = spread | (s1_im_full[39:0] ^ {40{s1_im_full[40]}});
    spread = spread | (s2_re_full[39:0] ^ {40{s2_re_full[40]}});
    spread = spread | (s2_im_full[39:0] ^ {40{s2_im_full[40]}});
  end

  // Find the common shift
  always_comb begin
    shift_needed = 5'd0;
    for (int i = 16; i < 40; i++) begin
      if (spread[i]) begin
        shift_needed = 5'(i - 15);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (measure) begin
      shift <= shift_needed;
    end
  end

  // Shift every value and hold lambda at one LSB or more
  // Where LAMBDA vanishes after the shift, a and d gain 1 and s1 and s2 the rounded target, so that both
  // sides of the equations keep one LSB of regularization.
  assign a_scaled = 17'(a_full >>> shift);
  assign d_scaled = 17'(d_full >>> shift);
  assign hold = (lambda >> shift) == 24'd0;

  always_ff @(posedge clk) begin
    if (load) begin
      a <= 18'(a_scaled) + 18'(hold);
      d <= 18'(d_scaled) + 18'(hold);
      c_re <= 17'(c_re_full >>> shift);
      c_im <= 17'(c_im_full >>> shift);
      s1_re <= 18'(s1_re_full >>> shift) + (hold ? 18'(hold1_re) : 18'sd0);
      s1_im <= 18'(s1_im_full >>> shift) + (hold ? 18'(hold1_im) : 18'sd0);
      s2_re <= 18'(s2_re_full >>> shift) + (hold ? 18'(hold2_re) : 18'sd0);
      s2_im <= 18'(s2_im_full >>> shift) + (hold ? 18'(hold2_im) : 18'sd0);
    end
  end

endmodule
