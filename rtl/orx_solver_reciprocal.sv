// Solver reciprocal

module orx_solver_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        finish,
  input  logic [32:0] divisor,
  output logic [5:0]  exponent,
  output logic [17:0] reciprocal
);

  logic [32:0] divisor_held;
  logic        normalize_pending;
  logic        load_pending;
  logic [5:0]  leading;
  logic [32:0] aligned;
  logic [16:0] mantissa;
  logic [16:0] remainder;
  logic [16:0] step_divisor;
  logic [16:0] quotient;
  logic [16:0] first_remainder;
  logic [16:0] first_divisor;
  logic [17:0] first_step;
  logic [17:0] second_step;
  logic [17:0] last_step;

  // One restoring step of (2^34 - 1) / m
  // Every dividend bit below the first quotient bit is one, so the partial remainder doubles and gains a one.
  // The result is the quotient bit above the new remainder.
  function automatic logic [17:0] divide_step(input logic [16:0] partial, input logic [16:0] m);
    logic [17:0] doubled;
    logic [17:0] difference;
    doubled = {partial, 1'b1};
    difference = doubled - {1'b0, m};
    if (doubled >= {1'b0, m}) begin
      return {1'b1, difference[16:0]};
    end
    return {1'b0, doubled[16:0]};
  endfunction

  // Sequence the three steps
  always_ff @(posedge clk) begin
    if (rst) begin
      normalize_pending <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      normalize_pending <= start;
      load_pending <= normalize_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
    end
  end

  // Take the top 17 bits of the divisor
  always_comb begin
    leading = 6'd0;
    for (int i = 0; i < 33; i++) begin
      if (divisor_held[i]) begin
        leading = 6'(i);
      end
    end
  end

  assign aligned = divisor_held << (6'd32 - leading);

  always_ff @(posedge clk) begin
    if (normalize_pending) begin
      exponent <= leading;
      mantissa <= aligned[32:16];
    end
  end

  // Divide two bits a cycle
  // The quotient's top bit is always one, and the remainder after it is 2^17 - 1 - m. The load cycle finds
  // bits 16 and 15, seven more cycles bits 14 to 1, and the finish cycle bit 0, so a new divisor can load
  // in the cycle that finishes the previous one.
  assign first_remainder = load_pending ? ~mantissa : remainder;
  assign first_divisor = load_pending ? mantissa : step_divisor;
  assign first_step = divide_step(first_remainder, first_divisor);
  assign second_step = divide_step(first_step[16:0], first_divisor);

  always_ff @(posedge clk) begin
    remainder <= second_step[16:0];
    step_divisor <= first_divisor;
    if (load_pending) begin
      quotient <= {14'd0, 1'b1, first_step[17], second_step[17]};
    end else begin
      quotient <= {quotient[14:0], first_step[17], second_step[17]};
    end
  end

  assign last_step = divide_step(remainder, step_divisor);

  always_ff @(posedge clk) begin
    if (finish) begin
      reciprocal <= {quotient, last_step[17]};
    end
  end

endmodule
