// FFT butterfly

module orx_fft_butterfly (
  input  logic               clk,
  input  logic        [33:0] u,
  input  logic        [33:0] v,
  input  logic signed [17:0] twiddle_real,
  input  logic signed [17:0] twiddle_imag,
  output logic        [33:0] sum,
  output logic        [33:0] difference
);

  localparam int HALF_WIDTH = 26;
  localparam int PRODUCT_WIDTH = 36;
  localparam int SCALE_WIDTH = 37;

  // Split the operands
  // Each 18-bit twiddle is cut into a signed upper and an unsigned lower 9 bits, so that the first stage
  // holds eight 17x9 multiplies and the second adds them, and neither stage carries a full 17x18 product.
  logic signed [16:0] v_real;
  logic signed [16:0] v_imag;
  logic signed [8:0]  twiddle_real_high;
  logic signed [9:0]  twiddle_real_low;
  logic signed [8:0]  twiddle_imag_high;
  logic signed [9:0]  twiddle_imag_low;

  assign v_real = v[16:0];
  assign v_imag = v[33:17];
  assign twiddle_real_high = twiddle_real[17:9];
  assign twiddle_real_low = {1'b0, twiddle_real[8:0]};
  assign twiddle_imag_high = twiddle_imag[17:9];
  assign twiddle_imag_low = {1'b0, twiddle_imag[8:0]};

  // Form the half products
  logic signed [HALF_WIDTH-1:0] real_real_high;
  logic signed [HALF_WIDTH-1:0] real_real_low;
  logic signed [HALF_WIDTH-1:0] imag_imag_high;
  logic signed [HALF_WIDTH-1:0] imag_imag_low;
  logic signed [HALF_WIDTH-1:0] real_imag_high;
  logic signed [HALF_WIDTH-1:0] real_imag_low;
  logic signed [HALF_WIDTH-1:0] imag_real_high;
  logic signed [HALF_WIDTH-1:0] imag_real_low;
  logic        [33:0]           u_multiply;

  always_ff @(posedge clk) begin
    real_real_high <= v_real * twiddle_real_high;
    real_real_low <= v_real * twiddle_real_low;
    imag_imag_high <= v_imag * twiddle_imag_high;
    imag_imag_low <= v_imag * twiddle_imag_low;
    real_imag_high <= v_real * twiddle_imag_high;
    real_imag_low <= v_real * twiddle_imag_low;
    imag_real_high <= v_imag * twiddle_real_high;
    imag_real_low <= v_imag * twiddle_real_low;
    u_multiply <= u;
  end

  // Sum the half products
  logic signed [PRODUCT_WIDTH-1:0] high_real;
  logic signed [PRODUCT_WIDTH-1:0] low_real;
  logic signed [PRODUCT_WIDTH-1:0] high_imag;
  logic signed [PRODUCT_WIDTH-1:0] low_imag;
  logic signed [PRODUCT_WIDTH-1:0] product_real;
  logic signed [PRODUCT_WIDTH-1:0] product_imag;
  logic        [33:0]              u_product;

  assign high_real = PRODUCT_WIDTH'(real_real_high) - PRODUCT_WIDTH'(imag_imag_high);
  assign low_real = PRODUCT_WIDTH'(real_real_low) - PRODUCT_WIDTH'(imag_imag_low);
  assign high_imag = PRODUCT_WIDTH'(real_imag_high) + PRODUCT_WIDTH'(imag_real_high);
  assign low_imag = PRODUCT_WIDTH'(real_imag_low) + PRODUCT_WIDTH'(imag_real_low);

  always_ff @(posedge clk) begin
    product_real <= (high_real <<< 9) + low_real;
    product_imag <= (high_imag <<< 9) + low_imag;
    u_product <= u_multiply;
  end

  // Add and scale
  logic signed [16:0]            u_real;
  logic signed [16:0]            u_imag;
  logic signed [SCALE_WIDTH-1:0] upper_real;
  logic signed [SCALE_WIDTH-1:0] upper_imag;
  logic signed [16:0]            sum_real;
  logic signed [16:0]            sum_imag;
  logic signed [16:0]            difference_real;
  logic signed [16:0]            difference_imag;

  assign u_real = u_product[16:0];
  assign u_imag = u_product[33:17];
  assign upper_real = (SCALE_WIDTH'(u_real) <<< 16) + SCALE_WIDTH'(65536);
  assign upper_imag = (SCALE_WIDTH'(u_imag) <<< 16) + SCALE_WIDTH'(65536);
  assign sum_real = 17'((upper_real + product_real) >>> 17);
  assign sum_imag = 17'((upper_imag + product_imag) >>> 17);
  assign difference_real = 17'((upper_real - product_real) >>> 17);
  assign difference_imag = 17'((upper_imag - product_imag) >>> 17);

  assign sum = {sum_imag, sum_real};
  assign difference = {difference_imag, difference_real};

endmodule
