// SATURATION write against a saturated sample

module saturation_checker (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        access_valid,
  input logic        access_write,
  input logic [9:0]  access_address,
  input logic        fir_saturated,
  input logic [15:0] saturation
);

  localparam logic [9:0] ADDRESS_SATURATION = 10'h00B;
  localparam logic [15:0] LIMIT = 16'hFFFF;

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

  // Decode the write and the sample of this cycle
  logic        clearing_write;
  logic [15:0] count_expected;
  logic        meet;

  assign clearing_write = access_valid & access_write & (access_address == ADDRESS_SATURATION);
  assign meet = clearing_write & fir_saturated & !rst;

  always_comb begin
    if (clearing_write) begin
      count_expected = 16'd0;
    end else if (fir_saturated && (saturation != LIMIT)) begin
      count_expected = saturation + 16'd1;
    end else begin
      count_expected = saturation;
    end
  end

  // Keep the expected count for the next cycle
  logic        prior_valid = 1'b0;
  logic        prior_meet;
  logic [15:0] prior_expected;

  always_ff @(posedge clk) begin
    prior_valid <= !rst;
    prior_meet <= meet;
    prior_expected <= count_expected;
  end

  // Check the count in every cycle
  always_comb begin
    if (prior_valid) begin
      assert (saturation == prior_expected);
    end
  end

  // Check the restart after a meeting
  always_comb begin
    if (prior_valid && prior_meet) begin
      assert (saturation == 16'd0);
    end
  end

  // Reach a write that meets a saturated sample while the count is above 0
  always_comb begin
    cover (meet && (saturation != 16'd0));
  end

endmodule

bind orx_regs_core saturation_checker u_saturation_checker (.*);
