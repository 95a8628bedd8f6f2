// Solver bin normalization

module orx_solver_normalize (
  input  logic               clk,
  input  logic               measure,
  input  logic               scale,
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
  logic        [4:0]  lambda_length;
  logic        [4:0]  shift;
  logic               hold;
  logic signed [3:0]  hold_s1_re;
  logic signed [3:0]  hold_s1_im;
  logic signed [3:0]  hold_s2_re;
  logic signed [3:0]  hold_s2_im;
  logic               hold_next;
  logic signed [16:0] a_scaled;
  logic signed [16:0] d_scaled;
  logic signed [16:0] c_re_scaled;
  logic signed [16:0] c_im_scaled;
  logic signed [16:0] s1_re_scaled;
  logic signed [16:0] s1_im_scaled;
  logic signed [16:0] s2_re_scaled;
  logic signed [16:0] s2_im_scaled;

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

  // Count the significant bits of LAMBDA
  // LAMBDA vanishes after a shift of s exactly when it has s significant bits or fewer.
  always_comb begin
    lambda_length = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (lambda[i]) begin
        lambda_length = 5'(i + 1);
      end
    end
  end

  // Register the shift and the hold
  assign hold_next = shift_needed >= lambda_length;

  always_ff @(posedge clk) begin
    if (measure) begin
      shift <= shift_needed;
      hold <= hold_next;
      hold_s1_re <= hold_next ? hold1_re : 4'sd0;
      hold_s1_im <= hold_next ? hold1_im : 4'sd0;
      hold_s2_re <= hold_next ? hold2_re : 4'sd0;
      hold_s2_im <= hold_next ? hold2_im : 4'sd0;
    end
  end

  // Shift every value
  // The shift and the add of the hold fall in different cycles. The outputs change only with load, because
  // the product stage reads them up to the cycle before.
  always_ff @(posedge clk) begin
    if (scale) begin
      a_scaled <= 17'(a_full >>> shift);
      d_scaled <= 17'(d_full >>> shift);
      c_re_scaled <= 17'(c_re_full >>> shift);
      c_im_scaled <= 17'(c_im_full >>> shift);
      s1_re_scaled <= 17'(s1_re_full >>> shift);
      s1_im_scaled <= 17'(s1_im_full >>> shift);
      s2_re_scaled <= 17'(s2_re_full >>> shift);
      s2_im_scaled <= 17'(s2_im_full >>> shift);
    end
  end

  // Hold lambda at one LSB or more
  // Where LAMBDA vanishes after the shift, a and d gain 1 and s1 and s2 the rounded target, so that both
  // sides of the equations keep one LSB of regularization.
  always_ff @(posedge clk) begin
    if (load) begin
      a <= 18'(a_scaled) + 18'(hold);
      d <= 18'(d_scaled) + 18'(hold);
      c_re <= c_re_scaled;
      c_im <= c_im_scaled;
      s1_re <= 18'(s1_re_scaled) + 18'(hold_s1_re);
      s1_im <= 18'(s1_im_scaled) + 18'(hold_s1_im);
      s2_re <= 18'(s2_re_scaled) + 18'(hold_s2_re);
      s2_im <= 18'(s2_im_scaled) + 18'(hold_s2_im);
    end
  end

endmodule
