// Solver multiply-accumulate unit

module orx_solver_mac #(
  parameter int X_WIDTH = 18,
  parameter int Y_WIDTH = 18,
  parameter int ACC_WIDTH = 35,
  parameter int SHIFT = 0,
  parameter int SPLIT = 9
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        issue,
  input  logic                        clear,
  input  logic                        negate,
  input  logic signed [X_WIDTH-1:0]   x,
  input  logic signed [Y_WIDTH-1:0]   y,
  input  logic signed [ACC_WIDTH-1:0] base,
  output logic signed [ACC_WIDTH-1:0] acc
);

  localparam int HIGH_WIDTH = X_WIDTH + Y_WIDTH - SPLIT;
  localparam int LOW_WIDTH = X_WIDTH + SPLIT + 1;

  logic                         operand_valid;
  logic                         operand_clear;
  logic signed [X_WIDTH-1:0]    x_operand;
  logic signed [Y_WIDTH-1:0]    y_operand;
  logic                         product_valid;
  logic                         product_clear;
  logic signed [HIGH_WIDTH-1:0] high_product;
  logic signed [LOW_WIDTH-1:0]  low_product;
  logic signed [ACC_WIDTH-1:0]  start_value;

  // Register the operands
  // A negated term takes -x, which every operand of the solver leaves in range.
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_clear <= clear;
      x_operand <= negate ? -x : x;
      y_operand <= y;
    end
  end

  // Multiply by each half of y
  // Two narrow products fit one cycle where the whole product would not. The accumulator adds them.
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_clear <= operand_clear;
      high_product <= x_operand * $signed(y_operand[Y_WIDTH-1:SPLIT]);
      low_product <= x_operand * $signed({1'b0, y_operand[SPLIT-1:0]});
    end
  end

  // Accumulate
  // A chain starts from base, which the caller presents in the cycle of its first accumulation. Every later
  // step shifts the sum left by SHIFT before it adds.
  assign start_value = product_clear ? base : (acc <<< SHIFT);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      acc <= start_value + (ACC_WIDTH'(high_product) <<< SPLIT) + ACC_WIDTH'(low_product);
    end
  end

endmodule
