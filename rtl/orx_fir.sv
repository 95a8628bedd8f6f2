// Widely linear FIR

module orx_fir #(
  parameter int TAP_PAIRS = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [15:0]             in_i,
  input  logic [15:0]             in_q,
  input  logic                    bypass,
  input  logic                    shadow_write,
  input  logic [2:0]              shadow_tap,
  input  logic                    shadow_select,
  input  logic [27:0]             shadow_value,
  input  logic                    swap,
  output logic                    out_valid,
  output logic [15:0]             out_i,
  output logic [15:0]             out_q,
  output logic                    saturated,
  output logic [TAP_PAIRS*56-1:0] shadow_taps,
  output logic [TAP_PAIRS*56-1:0] active_taps
);

  localparam int CENTER = TAP_PAIRS / 2;
  localparam int FIRST_GROUP = (TAP_PAIRS + 1) / 2;

  // A tap's a g + b q is at most 2^30 in magnitude, so SUM_WIDTH holds the sum of all taps
  localparam int SUM_WIDTH = 32 + $clog2(TAP_PAIRS);
  localparam logic signed [13:0] TAP_ONE = 14'sd2048;
  localparam logic signed [14:0] COEFFICIENT_ONE = 15'sd2048;

  // Shadow set clock gate
  logic shadow_forming;
  logic shadow_enable;
  logic shadow_clk;

  assign shadow_enable = rst | shadow_write | shadow_forming;

  orx_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Form g and q in the cycle after a shadow write
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_forming <= 1'b0;
    end else begin
      shadow_forming <= shadow_write;
    end
  end

  // Tap sets
  // Each set holds h1 and h2 as written, for read-back, and g = h1 + h2 and q = j (h1 - h2) for the multipliers.
  logic signed [13:0] shadow_h1_re [TAP_PAIRS];
  logic signed [13:0] shadow_h1_im [TAP_PAIRS];
  logic signed [13:0] shadow_h2_re [TAP_PAIRS];
  logic signed [13:0] shadow_h2_im [TAP_PAIRS];
  logic signed [14:0] shadow_g_re [TAP_PAIRS];
  logic signed [14:0] shadow_g_im [TAP_PAIRS];
  logic signed [14:0] shadow_q_re [TAP_PAIRS];
  logic signed [14:0] shadow_q_im [TAP_PAIRS];
  logic signed [13:0] active_h1_re [TAP_PAIRS];
  logic signed [13:0] active_h1_im [TAP_PAIRS];
  logic signed [13:0] active_h2_re [TAP_PAIRS];
  logic signed [13:0] active_h2_im [TAP_PAIRS];
  logic signed [14:0] active_g_re [TAP_PAIRS];
  logic signed [14:0] active_g_im [TAP_PAIRS];
  logic signed [14:0] active_q_re [TAP_PAIRS];
  logic signed [14:0] active_q_im [TAP_PAIRS];
  logic signed [14:0] coefficient_g_re [TAP_PAIRS];
  logic signed [14:0] coefficient_g_im [TAP_PAIRS];
  logic signed [14:0] coefficient_q_re [TAP_PAIRS];
  logic signed [14:0] coefficient_q_im [TAP_PAIRS];

  for (genvar m = 0; m < TAP_PAIRS; m++) begin : tap_set
    localparam logic signed [13:0] RESET_H1 = (m == CENTER) ? TAP_ONE : 14'sd0;
    localparam logic signed [14:0] RESET_ONE = (m == CENTER) ? COEFFICIENT_ONE : 15'sd0;
    localparam logic signed [14:0] BYPASS_ONE = (m == 0) ? COEFFICIENT_ONE : 15'sd0;

    logic write_h1;
    logic write_h2;

    assign write_h1 = shadow_write & (shadow_tap == 3'(m)) & ~shadow_select;
    assign write_h2 = shadow_write & (shadow_tap == 3'(m)) & shadow_select;

    // Write the shadow taps
    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        shadow_h1_re[m] <= RESET_H1;
        shadow_h1_im[m] <= 14'sd0;
        shadow_h2_re[m] <= 14'sd0;
        shadow_h2_im[m] <= 14'sd0;
      end else begin
        if (write_h1) begin
          shadow_h1_re[m] <= shadow_value[13:0];
          shadow_h1_im[m] <= shadow_value[27:14];
        end
        if (write_h2) begin
          shadow_h2_re[m] <= shadow_value[13:0];
          shadow_h2_im[m] <= shadow_value[27:14];
        end
      end
    end

    // Form the shadow coefficients
    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        shadow_g_re[m] <= RESET_ONE;
        shadow_g_im[m] <= 15'sd0;
        shadow_q_re[m] <= 15'sd0;
        shadow_q_im[m] <= RESET_ONE;
      end else if (shadow_forming) begin
        shadow_g_re[m] <= 15'(shadow_h1_re[m]) + 15'(shadow_h2_re[m]);
        shadow_g_im[m] <= 15'(shadow_h1_im[m]) + 15'(shadow_h2_im[m]);
        shadow_q_re[m] <= 15'(shadow_h2_im[m]) - 15'(shadow_h1_im[m]);
        shadow_q_im[m] <= 15'(shadow_h1_re[m]) - 15'(shadow_h2_re[m]);
      end
    end

    // Copy the whole shadow set on a swap
    always_ff @(posedge clk) begin
      if (rst) begin
        active_h1_re[m] <= RESET_H1;
        active_h1_im[m] <= 14'sd0;
        active_h2_re[m] <= 14'sd0;
        active_h2_im[m] <= 14'sd0;
        active_g_re[m] <= RESET_ONE;
        active_g_im[m] <= 15'sd0;
        active_q_re[m] <= 15'sd0;
        active_q_im[m] <= RESET_ONE;
      end else if (swap) begin
        active_h1_re[m] <= shadow_h1_re[m];
        active_h1_im[m] <= shadow_h1_im[m];
        active_h2_re[m] <= shadow_h2_re[m];
        active_h2_im[m] <= shadow_h2_im[m];
        active_g_re[m] <= shadow_g_re[m];
        active_g_im[m] <= shadow_g_im[m];
        active_q_re[m] <= shadow_q_re[m];
        active_q_im[m] <= shadow_q_im[m];
      end
    end

    // Register the multiplier coefficients
    // They hold what the active set holds, or under bypass the identity at tap 0, whose output is the newest
    // sample unchanged. Selecting here keeps the bypass out of the multiply stage.
    always_ff @(posedge clk) begin
      if (rst) begin
        coefficient_g_re[m] <= RESET_ONE;
        coefficient_g_im[m] <= 15'sd0;
        coefficient_q_re[m] <= 15'sd0;
        coefficient_q_im[m] <= RESET_ONE;
      end else if (bypass) begin
        coefficient_g_re[m] <= BYPASS_ONE;
        coefficient_g_im[m] <= 15'sd0;
        coefficient_q_re[m] <= 15'sd0;
        coefficient_q_im[m] <= BYPASS_ONE;
      end else if (swap) begin
        coefficient_g_re[m] <= shadow_g_re[m];
        coefficient_g_im[m] <= shadow_g_im[m];
        coefficient_q_re[m] <= shadow_q_re[m];
        coefficient_q_im[m] <= shadow_q_im[m];
      end else begin
        coefficient_g_re[m] <= active_g_re[m];
        coefficient_g_im[m] <= active_g_im[m];
        coefficient_q_re[m] <= active_q_re[m];
        coefficient_q_im[m] <= active_q_im[m];
      end
    end

    assign shadow_taps[56*m +: 56] = {shadow_h2_im[m], shadow_h2_re[m], shadow_h1_im[m], shadow_h1_re[m]};
    assign active_taps[56*m +: 56] = {active_h2_im[m], active_h2_re[m], active_h1_im[m], active_h1_re[m]};
  end

  // Delay line
  logic [31:0] line [TAP_PAIRS];
  logic        line_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < TAP_PAIRS; m++) begin
        line[m] <= 32'd0;
      end
    end else if (in_valid) begin
      line[0] <= {in_q, in_i};
      for (int m = 1; m < TAP_PAIRS; m++) begin
        line[m] <= line[m - 1];
      end
    end
  end

  // First multiply stage
  // Each coefficient is split into a signed high part and an unsigned low byte, so that a stage holds a 16 x 8
  // multiply and the next one the sum of the four parts of a g + b q.
  logic               product_valid;
  logic signed [22:0] re_a_high [TAP_PAIRS];
  logic signed [23:0] re_a_low [TAP_PAIRS];
  logic signed [22:0] re_b_high [TAP_PAIRS];
  logic signed [23:0] re_b_low [TAP_PAIRS];
  logic signed [22:0] im_a_high [TAP_PAIRS];
  logic signed [23:0] im_a_low [TAP_PAIRS];
  logic signed [22:0] im_b_high [TAP_PAIRS];
  logic signed [23:0] im_b_low [TAP_PAIRS];

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= line_valid;
    end
  end

  for (genvar m = 0; m < TAP_PAIRS; m++) begin : multiply
    logic signed [15:0] sample_a;
    logic signed [15:0] sample_b;
    logic signed [14:0] g_re;
    logic signed [14:0] g_im;
    logic signed [14:0] q_re;
    logic signed [14:0] q_im;

    assign sample_a = line[m][15:0];
    assign sample_b = line[m][31:16];
    assign g_re = coefficient_g_re[m];
    assign g_im = coefficient_g_im[m];
    assign q_re = coefficient_q_re[m];
    assign q_im = coefficient_q_im[m];

    always_ff @(posedge clk) begin
      re_a_high[m] <= sample_a * $signed(g_re[14:8]);
      re_a_low[m] <= sample_a * $signed({1'b0, g_re[7:0]});
      re_b_high[m] <= sample_b * $signed(q_re[14:8]);
      re_b_low[m] <= sample_b * $signed({1'b0, q_re[7:0]});
      im_a_high[m] <= sample_a * $signed(g_im[14:8]);
      im_a_low[m] <= sample_a * $signed({1'b0, g_im[7:0]});
      im_b_high[m] <= sample_b * $signed(q_im[14:8]);
      im_b_low[m] <= sample_b * $signed({1'b0, q_im[7:0]});
    end
  end

  // Second multiply stage
  logic               tap_valid;
  logic signed [31:0] tap_re [TAP_PAIRS];
  logic signed [31:0] tap_im [TAP_PAIRS];

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < TAP_PAIRS; m++) begin
      tap_re[m] <= (32'(re_a_high[m]) <<< 8) + 32'(re_a_low[m]) + (32'(re_b_high[m]) <<< 8) + 32'(re_b_low[m]);
      tap_im[m] <= (32'(im_a_high[m]) <<< 8) + 32'(im_a_low[m]) + (32'(im_b_high[m]) <<< 8) + 32'(im_b_low[m]);
    end
  end

  // First adder stage
  logic                       group_valid;
  logic signed [SUM_WIDTH-1:0] first_re;
  logic signed [SUM_WIDTH-1:0] first_im;
  logic signed [SUM_WIDTH-1:0] second_re;
  logic signed [SUM_WIDTH-1:0] second_im;
  logic signed [SUM_WIDTH-1:0] first_re_next;
  logic signed [SUM_WIDTH-1:0] first_im_next;
  logic signed [SUM_WIDTH-1:0] second_re_next;
  logic signed [SUM_WIDTH-1:0] second_im_next;

  always_comb begin
    first_re_next = '0;
    first_im_next = '0;
    second_re_next = '0;
    second_im_next = '0;
    for (int m = 0; m < TAP_PAIRS; m++) begin
      if (m < FIRST_GROUP) begin
        first_re_next = first_re_next + SUM_WIDTH'(tap_re[m]);
        first_im_next = first_im_next + SUM_WIDTH'(tap_im[m]);
      end else begin
        second_re_next = second_re_next + SUM_WIDTH'(tap_re[m]);
        second_im_next = second_im_next + SUM_WIDTH'(tap_im[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_re <= first_re_next;
    first_im <= first_im_next;
    second_re <= second_re_next;
    second_im <= second_im_next;
  end

  // Second adder stage
  logic                        total_valid;
  logic signed [SUM_WIDTH-1:0] total_re;
  logic signed [SUM_WIDTH-1:0] total_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_re <= first_re + second_re;
    total_im <= first_im + second_im;
  end

  // Round and saturate
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 11;
  localparam logic signed [ROUNDED_WIDTH-1:0] SAMPLE_MAX = ROUNDED_WIDTH'(32767);
  localparam logic signed [ROUNDED_WIDTH-1:0] SAMPLE_MIN = -ROUNDED_WIDTH'(32768);

  logic signed [ROUNDED_WIDTH-1:0] rounded_re;
  logic signed [ROUNDED_WIDTH-1:0] rounded_im;
  logic                            over_re;
  logic                            over_im;
  logic                            under_re;
  logic                            under_im;

  assign rounded_re = ROUNDED_WIDTH'((total_re + SUM_WIDTH'(1024)) >>> 11);
  assign rounded_im = ROUNDED_WIDTH'((total_im + SUM_WIDTH'(1024)) >>> 11);
  assign over_re = rounded_re > SAMPLE_MAX;
  assign over_im = rounded_im > SAMPLE_MAX;
  assign under_re = rounded_re < SAMPLE_MIN;
  assign under_im = rounded_im < SAMPLE_MIN;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      saturated <= 1'b0;
    end else begin
      out_valid <= total_valid;
      saturated <= total_valid & (over_re | under_re | over_im | under_im);
    end
  end

  always_ff @(posedge clk) begin
    if (over_re) begin
      out_i <= 16'h7FFF;
    end else if (under_re) begin
      out_i <= 16'h8000;
    end else begin
      out_i <= rounded_re[15:0];
    end
    if (over_im) begin
      out_q <= 16'h7FFF;
    end else if (under_im) begin
      out_q <= 16'h8000;
    end else begin
      out_q <= rounded_im[15:0];
    end
  end

endmodule
