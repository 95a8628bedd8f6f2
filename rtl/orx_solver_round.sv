// Solver quotient rounding

module orx_solver_round (
  input  logic signed [52:0] value,
  input  logic        [5:0]  exponent,
  input  logic               terms,
  output logic signed [15:0] weight,
  output logic signed [26:0] term
);

  localparam logic signed [15:0] WEIGHT_MAX = 16'sh7fff;
  localparam logic signed [15:0] WEIGHT_MIN = 16'sh8000;

  logic        [5:0]  shift;
  logic signed [52:0] shifted;
  logic               fits;
  logic signed [28:0] rounded;
  logic signed [17:0] halved;

  // Round to nearest in two steps
  // (v + 2^(s - 1)) >>> s equals ((v >>> (s - 1)) + 1) >>> 1, which keeps the adder narrow. A quotient
  // shifts by e + 5 and a regularization term by 13.
  assign shift = terms ? 6'd12 : exponent + 6'd4;
  assign shifted = value >>> shift;
  assign fits = shifted[52:17] == {36{shifted[52]}};
  assign rounded = 29'($signed(shifted[27:0])) + 29'sd1;
  assign term = rounded[27:1];
  assign halved = rounded[18:1];

  // Saturate the weight
  always_comb begin
    if (!fits) begin
      weight = shifted[52] ? WEIGHT_MIN : WEIGHT_MAX;
    end else if (halved > 18'sd32767) begin
      weight = WEIGHT_MAX;
    end else if (halved < -18'sd32768) begin
      weight = WEIGHT_MIN;
    end else begin
      weight = halved[15:0];
    end
  end

endmodule
