// Regularized 2x2 solver

module orx_solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  input  logic [23:0]  lambda,
  output logic         busy,
  output logic         done,
  output logic [8:0]   singular_bins,
  output logic         target_singular,
  output logic         corr_ce,
  output logic [7:0]   corr_addr,
  input  logic [127:0] corr_pow_rdata,
  input  logic [127:0] corr_ref_rdata,
  output logic         weight_ce,
  output logic         weight_we,
  output logic [7:0]   weight_addr,
  output logic [63:0]  weight_wdata
);

  // Schedule
  // Work moves in tokens through five stages of eight cycles each: fetch (read and normalize), product
  // (det, numerators and fallback numerators on three multipliers), reciprocal, divide (four quotients on
  // the fourth multiplier) and write. Every stage takes a new token when the slot counter wraps, so each
  // offset below is the slot at which a stage acts on its token. The target pair is the first token, the
  // regularization terms T1 and T2 follow as a token of the divide stage alone, and bins 0 to 255 follow.
  localparam logic [1:0] TOKEN_NONE = 2'd0;
  localparam logic [1:0] TOKEN_BIN = 2'd1;
  localparam logic [1:0] TOKEN_TARGET = 2'd2;
  localparam logic [1:0] TOKEN_TERMS = 2'd3;

  // Feed the tokens by macro cycle, counted from the target's fetch
  // The terms need the target's weights from its write stage, and bin 0's fetch needs the terms.
  localparam logic [8:0] TERMS_MACRO = 9'd2;
  localparam logic [8:0] FIRST_BIN_MACRO = 9'd6;
  localparam logic [8:0] LAST_BIN_MACRO = 9'd261;

  // Align the sum pass with the target's fetch
  // The sum pass reads one bin a cycle from slot 2 on, so its last read falls in slot 1, where a bin's
  // fetch reads. The target enters the fetch stage two reads before the end.
  localparam logic [2:0] SUM_FIRST_SLOT = 3'd2;
  localparam logic [7:0] TARGET_FEED_ADDR = 8'd253;

  localparam logic signed [15:0] WEIGHT_ONE = 16'sd8192;
  localparam logic        [12:0] ROUND_BELOW = 13'h0fff;

  logic               clock_enable;
  logic               gated_clk;
  logic               running;
  logic               summing;
  logic               feeding;
  logic [2:0]         slot;
  logic [8:0]         macro_count;
  logic [8:0]         macro_next;
  logic [1:0]         next_token;
  logic [1:0]         token_fetch;
  logic [1:0]         token_product;
  logic [1:0]         token_reciprocal;
  logic [1:0]         token_divide;
  logic [1:0]         token_write;
  logic               boundary;
  logic               product_active;
  logic               reciprocal_active;
  logic               divide_solve;
  logic               divide_terms;
  logic               write_solve;
  logic               write_terms;

  logic [2:0]         sum_valid;
  logic [2:0]         sum_first;
  logic               fetch_load;
  logic               fetch_sum;
  logic               fetch_keep;

  logic signed [26:0] term1_re;
  logic signed [26:0] term1_im;
  logic signed [26:0] term2_re;
  logic signed [26:0] term2_im;
  logic signed [15:0] target1_re;
  logic signed [15:0] target1_im;
  logic signed [15:0] target2_re;
  logic signed [15:0] target2_im;

  logic signed [40:0] lambda_full;
  logic signed [40:0] a_full;
  logic signed [40:0] d_full;
  logic signed [40:0] c_re_full;
  logic signed [40:0] c_im_full;
  logic signed [40:0] s1_re_full;
  logic signed [40:0] s1_im_full;
  logic signed [40:0] s2_re_full;
  logic signed [40:0] s2_im_full;

  logic               measure;
  logic               scale;
  logic               normalize;
  logic signed [17:0] a;
  logic signed [17:0] d;
  logic signed [16:0] c_re;
  logic signed [16:0] c_im;
  logic signed [17:0] s1_re;
  logic signed [17:0] s1_im;
  logic signed [17:0] s2_re;
  logic signed [17:0] s2_im;
  logic               a_not_less;
  logic signed [3:0]  hold1_re;
  logic signed [3:0]  hold1_im;
  logic signed [3:0]  hold2_re;
  logic signed [3:0]  hold2_im;

  logic signed [15:0] fallback_re;
  logic signed [15:0] fallback_im;
  logic signed [17:0] held_re;
  logic signed [17:0] held_im;
  logic               det_issue;
  logic               det_clear;
  logic               det_negate;
  logic signed [17:0] det_x;
  logic signed [17:0] det_y;
  logic signed [34:0] det_base;
  logic signed [34:0] det_acc;
  logic               n1_issue;
  logic               n1_clear;
  logic               n1_negate;
  logic signed [17:0] n1_x;
  logic signed [17:0] n1_y;
  logic signed [34:0] n1_acc;
  logic               n2_issue;
  logic               n2_clear;
  logic               n2_negate;
  logic signed [17:0] n2_x;
  logic signed [17:0] n2_y;
  logic signed [34:0] n2_acc;
  logic signed [34:0] fallback_numerator;

  logic [23:0]        margin;
  logic               regular;
  logic [32:0]        divisor;
  logic               reciprocal_start;
  logic               reciprocal_finish;
  logic [5:0]         exponent;
  logic [17:0]        reciprocal;
  logic [5:0]         exponent_divide;
  logic [5:0]         exponent_round;
  logic               regular_product;
  logic               a_not_less_product;
  logic               regular_divide;
  logic               a_not_less_divide;
  logic               regular_round;
  logic               a_not_less_round;
  logic signed [34:0] numerator_early [4];
  logic signed [34:0] numerator [4];

  logic [1:0]         part;
  logic               low_half;
  logic               quotient_issue;
  logic signed [17:0] quotient_x;
  logic signed [18:0] quotient_y;
  logic signed [15:0] target_part;
  logic signed [52:0] quotient_acc;

  logic               round_early;
  logic               round_late;
  logic [1:0]         round_part;
  logic               round_terms;
  logic signed [15:0] rounded_weight;
  logic signed [26:0] rounded_term;
  logic signed [15:0] round_target;
  logic signed [15:0] round_value;
  logic               round_keep;
  logic [63:0]        word;

  // Clock gate
  assign clock_enable = rst | start | running | done;

  orx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode the stages
  assign boundary = slot == 3'd7;
  assign macro_next = macro_count + 9'd1;
  assign product_active = token_product == TOKEN_BIN || token_product == TOKEN_TARGET;
  assign reciprocal_active = token_reciprocal == TOKEN_BIN || token_reciprocal == TOKEN_TARGET;
  assign divide_solve = token_divide == TOKEN_BIN || token_divide == TOKEN_TARGET;
  assign divide_terms = token_divide == TOKEN_TERMS;
  assign write_solve = token_write == TOKEN_BIN || token_write == TOKEN_TARGET;
  assign write_terms = token_write == TOKEN_TERMS;

  // Pick the token for the next macro cycle
  always_comb begin
    next_token = TOKEN_NONE;
    if (summing && corr_addr == TARGET_FEED_ADDR) begin
      next_token = TOKEN_TARGET;
    end else if (feeding && macro_next == TERMS_MACRO) begin
      next_token = TOKEN_TERMS;
    end else if (feeding && macro_next >= FIRST_BIN_MACRO) begin
      next_token = TOKEN_BIN;
    end
  end

  // Sequence the solve
  always_ff @(posedge gated_clk) begin
    if (rst || abort) begin
      running <= 1'b0;
      summing <= 1'b0;
      feeding <= 1'b0;
      slot <= 3'd0;
      macro_count <= 9'd0;
      token_fetch <= TOKEN_NONE;
      token_product <= TOKEN_NONE;
      token_reciprocal <= TOKEN_NONE;
      token_divide <= TOKEN_NONE;
      token_write <= TOKEN_NONE;
    end else if (start) begin
      running <= 1'b1;
      summing <= 1'b1;
      feeding <= 1'b0;
      slot <= SUM_FIRST_SLOT;
      macro_count <= 9'd0;
      token_fetch <= TOKEN_NONE;
      token_product <= TOKEN_NONE;
      token_reciprocal <= TOKEN_NONE;
      token_divide <= TOKEN_NONE;
      token_write <= TOKEN_NONE;
    end else begin
      slot <= slot + 3'd1;
      if (summing && corr_ce && corr_addr == 8'd255) begin
        summing <= 1'b0;
      end
      if (boundary) begin
        token_fetch <= next_token;
        token_product <= token_fetch;
        token_reciprocal <= token_product;
        token_divide <= token_reciprocal;
        token_write <= token_divide;
        if (next_token == TOKEN_TARGET) begin
          feeding <= 1'b1;
          macro_count <= 9'd0;
        end else if (feeding) begin
          macro_count <= macro_next;
          if (macro_next == LAST_BIN_MACRO) begin
            feeding <= 1'b0;
          end
        end
      end
      if (weight_ce && weight_addr == 8'd255) begin
        running <= 1'b0;
      end
    end
  end

  assign busy = running;

  always_ff @(posedge gated_clk) begin
    if (rst || abort) begin
      done <= 1'b0;
    end else begin
      done <= weight_ce && weight_addr == 8'd255;
    end
  end

  // Request the correlations
  // The sum pass reads every bin on consecutive cycles. A bin's fetch reads in slot 1.
  always_ff @(posedge gated_clk) begin
    if (rst || abort) begin
      corr_ce <= 1'b0;
      corr_addr <= 8'd0;
    end else if (start) begin
      corr_ce <= 1'b1;
      corr_addr <= 8'd0;
    end else begin
      if (summing) begin
        corr_ce <= corr_addr != 8'd255;
      end else begin
        corr_ce <= slot == 3'd0 && token_fetch == TOKEN_BIN;
      end
      if (corr_ce) begin
        corr_addr <= corr_addr + 8'd1;
      end
    end
  end

  // Track the sum pass's read data
  always_ff @(posedge gated_clk) begin
    if (rst || abort) begin
      sum_valid <= 3'd0;
      sum_first <= 3'd0;
    end else begin
      sum_valid <= {sum_valid[1:0], summing && corr_ce};
      sum_first <= {sum_first[1:0], summing && corr_ce && corr_addr == 8'd0};
    end
  end

  // Add the regularization, or sum the fields over the bins
  // The sum pass starts from the same terms as a bin, so its sums already hold LAMBDA and T1 = LAMBDA.
  assign fetch_load = slot == 3'd4 && token_fetch == TOKEN_BIN;
  assign fetch_sum = sum_valid[2];
  assign fetch_keep = sum_valid[2] && !sum_first[2];
  assign lambda_full = 41'(lambda);

  always_ff @(posedge gated_clk) begin
    if (fetch_load || fetch_sum) begin
      a_full <= (fetch_keep ? a_full : lambda_full) + 41'($signed(corr_pow_rdata[31:0]));
      d_full <= (fetch_keep ? d_full : lambda_full) + 41'($signed(corr_pow_rdata[63:32]));
      c_re_full <= (fetch_keep ? c_re_full : 41'sd0) + 41'($signed(corr_pow_rdata[95:64]));
      c_im_full <= (fetch_keep ? c_im_full : 41'sd0) + 41'($signed(corr_pow_rdata[127:96]));
      s1_re_full <= (fetch_keep ? s1_re_full : 41'(term1_re)) + 41'($signed(corr_ref_rdata[31:0]));
      s1_im_full <= (fetch_keep ? s1_im_full : 41'(term1_im)) + 41'($signed(corr_ref_rdata[63:32]));
      s2_re_full <= (fetch_keep ? s2_re_full : 41'(term2_re)) + 41'($signed(corr_ref_rdata[95:64]));
      s2_im_full <= (fetch_keep ? s2_im_full : 41'(term2_im)) + 41'($signed(corr_ref_rdata[127:96]));
    end
  end

  // Round the targets for the hold
  assign hold1_re = 4'((17'(target1_re) + 17'sd4096) >>> 13);
  assign hold1_im = 4'((17'(target1_im) + 17'sd4096) >>> 13);
  assign hold2_re = 4'((17'(target2_re) + 17'sd4096) >>> 13);
  assign hold2_im = 4'((17'(target2_im) + 17'sd4096) >>> 13);

  // Normalize
  // Slot 5 finds the shift, slot 6 shifts and slot 7 adds the hold.
  assign measure = slot == 3'd5 && (token_fetch == TOKEN_BIN || token_fetch == TOKEN_TARGET);
  assign scale = slot == 3'd6 && (token_fetch == TOKEN_BIN || token_fetch == TOKEN_TARGET);
  assign normalize = slot == 3'd7 && (token_fetch == TOKEN_BIN || token_fetch == TOKEN_TARGET);

  orx_solver_normalize u_normalize (
    .clk        (gated_clk),
    .measure    (measure),
    .scale      (scale),
    .load       (normalize),
    .a_full     (a_full),
    .d_full     (d_full),
    .c_re_full  (c_re_full),
    .c_im_full  (c_im_full),
    .s1_re_full (s1_re_full),
    .s1_im_full (s1_im_full),
    .s2_re_full (s2_re_full),
    .s2_im_full (s2_im_full),
    .lambda     (lambda),
    .hold1_re   (hold1_re),
    .hold1_im   (hold1_im),
    .hold2_re   (hold2_re),
    .hold2_im   (hold2_im),
    .a          (a),
    .d          (d),
    .c_re       (c_re),
    .c_im       (c_im),
    .s1_re      (s1_re),
    .s1_im      (s1_im),
    .s2_re      (s2_re),
    .s2_im      (s2_im)
  );

  // Pick the fallback side
  // With a >= d the conjugate weight holds its target and the direct equation is solved, else the reverse.
  assign a_not_less = a >= d;
  assign fallback_re = a_not_less ? target2_re : target1_re;
  assign fallback_im = a_not_less ? target2_im : target1_im;
  assign held_re = a_not_less ? s1_re : s2_re;
  assign held_im = a_not_less ? s1_im : s2_im;

  // Issue det and the fallback numerators
  // Slots 0 to 2 form det = a d - cr^2 - ci^2. Slots 3 to 6 form s - round(c' t) for the held side as
  // (s 2^13 + 4095 - c' t) >>> 13, with the start value presented when each chain first accumulates.
  always_comb begin
    det_issue = product_active && slot != 3'd7;
    det_clear = slot == 3'd0 || slot == 3'd3 || slot == 3'd5;
    det_negate = 1'b1;
    det_x = 18'(c_re);
    det_y = 18'(fallback_re);
    case (slot)
      3'd0: begin
        det_x = a;
        det_y = d;
        det_negate = 1'b0;
      end
      3'd1: begin
        det_x = 18'(c_re);
        det_y = 18'(c_re);
      end
      3'd2: begin
        det_x = 18'(c_im);
        det_y = 18'(c_im);
      end
      3'd3: begin
        det_x = 18'(c_re);
        det_y = 18'(fallback_re);
      end
      3'd4: begin
        det_x = 18'(c_im);
        det_y = 18'(fallback_im);
        det_negate = a_not_less;
      end
      3'd5: begin
        det_x = 18'(c_re);
        det_y = 18'(fallback_im);
      end
      3'd6: begin
        det_x = 18'(c_im);
        det_y = 18'(fallback_re);
        det_negate = !a_not_less;
      end
      default: begin
        det_x = 18'(c_re);
        det_y = 18'(fallback_re);
      end
    endcase
  end

  always_comb begin
    case (slot)
      3'd5: det_base = 35'($signed({held_re, ROUND_BELOW}));
      3'd7: det_base = 35'($signed({held_im, ROUND_BELOW}));
      default: det_base = 35'sd0;
    endcase
  end

  orx_solver_mac u_det_mac (
    .clk    (gated_clk),
    .rst    (rst),
    .issue  (det_issue),
    .clear  (det_clear),
    .negate (det_negate),
    .x      (det_x),
    .y      (det_y),
    .base   (det_base),
    .acc    (det_acc)
  );

  // Issue the numerators
  // n1 = d s1 - conj(c) s2 and n2 = a s2 - c s1, the real part in slots 0 to 2 and the imaginary part in
  // slots 3 to 5.
  always_comb begin
    n1_issue = product_active && slot <= 3'd5;
    n1_clear = slot == 3'd0 || slot == 3'd3;
    n2_issue = n1_issue;
    n2_clear = n1_clear;
    n1_x = 18'(c_re);
    n1_y = s2_re;
    n1_negate = 1'b1;
    n2_x = 18'(c_re);
    n2_y = s1_re;
    n2_negate = 1'b1;
    case (slot)
      3'd0: begin
        n1_x = d;
        n1_y = s1_re;
        n1_negate = 1'b0;
        n2_x = a;
        n2_y = s2_re;
        n2_negate = 1'b0;
      end
      3'd1: begin
        n1_y = s2_re;
        n1_negate = 1'b1;
        n2_y = s1_re;
        n2_negate = 1'b1;
      end
      3'd2: begin
        n1_x = 18'(c_im);
        n1_y = s2_im;
        n1_negate = 1'b1;
        n2_x = 18'(c_im);
        n2_y = s1_im;
        n2_negate = 1'b0;
      end
      3'd3: begin
        n1_x = d;
        n1_y = s1_im;
        n1_negate = 1'b0;
        n2_x = a;
        n2_y = s2_im;
        n2_negate = 1'b0;
      end
      3'd4: begin
        n1_y = s2_im;
        n1_negate = 1'b1;
        n2_y = s1_im;
        n2_negate = 1'b1;
      end
      default: begin
        n1_x = 18'(c_im);
        n1_y = s2_re;
        n1_negate = 1'b0;
        n2_x = 18'(c_im);
        n2_y = s1_re;
        n2_negate = 1'b1;
      end
    endcase
  end

  orx_solver_mac u_n1_mac (
    .clk    (gated_clk),
    .rst    (rst),
    .issue  (n1_issue),
    .clear  (n1_clear),
    .negate (n1_negate),
    .x      (n1_x),
    .y      (n1_y),
    .base   (35'sd0),
    .acc    (n1_acc)
  );

  orx_solver_mac u_n2_mac (
    .clk    (gated_clk),
    .rst    (rst),
    .issue  (n2_issue),
    .clear  (n2_clear),
    .negate (n2_negate),
    .x      (n2_x),
    .y      (n2_y),
    .base   (35'sd0),
    .acc    (n2_acc)
  );

  // Decide the bin and start the reciprocal
  // det is complete in product slot 5, n1 and n2 real parts too. A bin is regular when det exceeds
  // 64 (a + d), its rounding error with margin, and a singular bin divides by a or d.
  always_ff @(posedge gated_clk) begin
    if (product_active && slot == 3'd0) begin
      margin <= {18'(a) + 18'(d), 6'd0};
    end
  end

  assign regular = det_acc > 35'($signed({1'b0, margin}));
  assign fallback_numerator = 35'($signed(det_acc[34:13]));
  assign reciprocal_start = product_active && slot == 3'd5;
  assign reciprocal_finish = reciprocal_active && slot == 3'd7;

  always_comb begin
    if (regular) begin
      divisor = det_acc[32:0];
    end else if (a_not_less) begin
      divisor = 33'(a[16:0]);
    end else begin
      divisor = 33'(d[16:0]);
    end
  end

  orx_solver_reciprocal u_reciprocal (
    .clk        (gated_clk),
    .rst        (rst),
    .start      (reciprocal_start),
    .finish     (reciprocal_finish),
    .divisor    (divisor),
    .exponent   (exponent),
    .reciprocal (reciprocal)
  );

  // Hold each bin's case and exponent until its quotients round
  always_ff @(posedge gated_clk) begin
    if (reciprocal_start) begin
      regular_product <= regular;
      a_not_less_product <= a_not_less;
    end
    if (reciprocal_active && slot == 3'd5) begin
      regular_divide <= regular_product;
      a_not_less_divide <= a_not_less_product;
    end
    if (reciprocal_active && slot == 3'd6) begin
      exponent_divide <= exponent;
    end
    if (divide_solve && slot == 3'd3) begin
      regular_round <= regular_divide;
      a_not_less_round <= a_not_less_divide;
      exponent_round <= exponent_divide;
    end
  end

  // Collect the numerators
  // The real parts are ready in product slot 5, the fallback's real part in slot 7 and every imaginary part
  // in reciprocal slot 1. A singular bin gives the same fallback numerator to both sides, and rounding
  // later replaces the side that holds its target.
  always_ff @(posedge gated_clk) begin
    if (reciprocal_start) begin
      numerator_early[0] <= n1_acc;
      numerator_early[2] <= n2_acc;
    end else if (product_active && slot == 3'd7 && !regular_product) begin
      numerator_early[0] <= fallback_numerator;
      numerator_early[2] <= fallback_numerator;
    end
    if (reciprocal_active && slot == 3'd1) begin
      numerator_early[1] <= regular_product ? n1_acc : fallback_numerator;
      numerator_early[3] <= regular_product ? n2_acc : fallback_numerator;
    end
  end

  // Hand the numerators to the divide stage
  // Each numerator must stay until its quotient's two products issue, which is up to 14 cycles after it is
  // formed, so every one passes through two registers.
  always_ff @(posedge gated_clk) begin
    if (reciprocal_active && slot == 3'd5) begin
      numerator[0] <= numerator_early[0];
      numerator[2] <= numerator_early[2];
    end
    if (divide_solve && slot == 3'd1) begin
      numerator[1] <= numerator_early[1];
      numerator[3] <= numerator_early[3];
    end
  end

  // Issue the quotient products
  // Part p (W1 re, W1 im, W2 re, W2 im) takes slots 2p and 2p + 1: the high half of n times r, then the low
  // half, which the accumulator adds after shifting the high product left by 17. The terms token multiplies
  // LAMBDA by each target part the same way.
  assign part = slot[2:1];
  assign low_half = slot[0];
  assign quotient_issue = divide_solve || divide_terms;

  always_comb begin
    case (part)
      2'd0: target_part = target1_re;
      2'd1: target_part = target1_im;
      2'd2: target_part = target2_re;
      default: target_part = target2_im;
    endcase
  end

  always_comb begin
    if (divide_terms) begin
      quotient_y = 19'(target_part);
      if (low_half) begin
        quotient_x = 18'({1'b0, lambda[16:0]});
      end else begin
        quotient_x = 18'({1'b0, lambda[23:17]});
      end
    end else begin
      quotient_y = 19'({1'b0, reciprocal});
      if (low_half) begin
        quotient_x = 18'({1'b0, numerator[part][16:0]});
      end else begin
        quotient_x = numerator[part][34:17];
      end
    end
  end

  orx_solver_mac #(
    .X_WIDTH   (18),
    .Y_WIDTH   (19),
    .ACC_WIDTH (53),
    .SHIFT     (17)
  ) u_quotient_mac (
    .clk    (gated_clk),
    .rst    (rst),
    .issue  (quotient_issue),
    .clear  (!low_half),
    .negate (1'b0),
    .x      (quotient_x),
    .y      (quotient_y),
    .base   (53'sd0),
    .acc    (quotient_acc)
  );

  // Round each quotient
  // Parts 0 and 1 complete in divide slots 4 and 6, parts 2 and 3 in write slots 0 and 2.
  assign round_early = (divide_solve || divide_terms) && (slot == 3'd4 || slot == 3'd6);
  assign round_late = (write_solve || write_terms) && (slot == 3'd0 || slot == 3'd2);
  assign round_part = {round_late, slot[1]};
  assign round_terms = round_early ? divide_terms : write_terms;

  orx_solver_round u_round (
    .value    (quotient_acc),
    .exponent (exponent_round),
    .terms    (round_terms),
    .weight   (rounded_weight),
    .term     (rounded_term)
  );

  // Keep the held side of a singular bin at its target
  always_comb begin
    case (round_part)
      2'd0: round_target = target1_re;
      2'd1: round_target = target1_im;
      2'd2: round_target = target2_re;
      default: round_target = target2_im;
    endcase
  end

  assign round_keep = !regular_round && (round_part[1] == a_not_less_round);

  assign round_value = round_keep ? round_target : rounded_weight;

  always_ff @(posedge gated_clk) begin
    if ((round_early || round_late) && !round_terms) begin
      case (round_part)
        2'd0: word[15:0] <= round_value;
        2'd1: word[31:16] <= round_value;
        2'd2: word[47:32] <= round_value;
        default: word[63:48] <= round_value;
      endcase
    end
  end

  // Form the regularization terms
  // Before the target solve T1 = LAMBDA and T2 = 0, which the identity target [1, 0] also gives.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      term1_re <= 27'(lambda);
      term1_im <= 27'sd0;
      term2_re <= 27'sd0;
      term2_im <= 27'sd0;
    end else if ((round_early || round_late) && round_terms) begin
      case (round_part)
        2'd0: term1_re <= rounded_term;
        2'd1: term1_im <= rounded_term;
        2'd2: term2_re <= rounded_term;
        default: term2_im <= rounded_term;
      endcase
    end
  end

  // Take the target pair
  always_ff @(posedge gated_clk) begin
    if (start) begin
      target1_re <= WEIGHT_ONE;
      target1_im <= 16'sd0;
      target2_re <= 16'sd0;
      target2_im <= 16'sd0;
    end else if (token_write == TOKEN_TARGET && slot == 3'd3) begin
      target1_re <= word[15:0];
      target1_im <= word[31:16];
      target2_re <= word[47:32];
      target2_im <= word[63:48];
    end
  end

  // Write the weights
  always_ff @(posedge gated_clk) begin
    if (rst || abort) begin
      weight_ce <= 1'b0;
      weight_addr <= 8'd0;
    end else if (start) begin
      weight_ce <= 1'b0;
      weight_addr <= 8'd0;
    end else begin
      weight_ce <= slot == 3'd2 && token_write == TOKEN_BIN;
      if (weight_ce) begin
        weight_addr <= weight_addr + 8'd1;
      end
    end
  end

  assign weight_we = weight_ce;
  assign weight_wdata = word;

  // Count the singular bins
  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      singular_bins <= 9'd0;
      target_singular <= 1'b0;
    end else if (slot == 3'd3 && token_write == TOKEN_BIN && !regular_round) begin
      singular_bins <= singular_bins + 9'd1;
    end else if (slot == 3'd3 && token_write == TOKEN_TARGET) begin
      target_singular <= !regular_round;
    end
  end

endmodule
