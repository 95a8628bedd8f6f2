// Cross-spectrum accumulator

module orx_xspec (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         abort,
  input  logic [2:0]   frame,
  output logic         busy,
  output logic         done,
  output logic         spec_ref1_ce,
  output logic [7:0]   spec_ref1_addr,
  input  logic [33:0]  spec_ref1_rdata,
  output logic         spec_obs1_ce,
  output logic [7:0]   spec_obs1_addr,
  input  logic [33:0]  spec_obs1_rdata,
  output logic         corr_pow_ce,
  output logic         corr_pow_we,
  output logic [7:0]   corr_pow_addr,
  output logic [127:0] corr_pow_wdata,
  input  logic [127:0] corr_pow_rdata,
  output logic         corr_ref_ce,
  output logic         corr_ref_we,
  output logic [7:0]   corr_ref_addr,
  output logic [127:0] corr_ref_wdata,
  input  logic [127:0] corr_ref_rdata
);

  // Schedule of a pass
  // A pass runs 128 slots of four counts. Slot s holds bin s and its mirror, and slot 0 holds bins 0 and 128.
  // Each stage handles item j of the pass at its start count plus j, where j[8:2] is the slot. In the
  // datapath item j is half j[0] (power, then reference) of the slot's bin j[1]. A request loaded at count c
  // reaches the RAM at c + 1 and its data returns at c + 4.
  localparam logic [9:0] ITEMS = 10'd512;
  localparam logic [9:0] OBS_READ_START = 10'd0;
  localparam logic [9:0] REF_READ_START = 10'd3;
  localparam logic [9:0] PAIR_LOAD_START = 10'd4;
  localparam logic [9:0] POW_READ_START = 10'd4;
  localparam logic [9:0] CORR_REF_READ_START = 10'd5;
  localparam logic [9:0] OPERAND_START = 10'd6;
  localparam logic [9:0] TERM_START = 10'd8;
  localparam logic [9:0] ACCUMULATE_START = 10'd9;
  localparam logic [9:0] LAST_COUNT = 10'd521;

  // Address the first or the mirror bin of a slot
  function automatic logic [7:0] bin_address(input logic [6:0] slot, input logic mirror);
    logic [7:0] address;
    if (!mirror) begin
      address = {1'b0, slot};
    end else if (slot == 7'd0) begin
      address = 8'd128;
    end else begin
      address = 8'd0 - {1'b0, slot};
    end
    return address;
  endfunction

  // Clock gate
  logic running;
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = rst | start | abort | running;

  orx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count the pass
  logic [9:0] count;
  logic       first_frame;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= '0;
      first_frame <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      count <= '0;
      first_frame <= (frame == 3'd0);
    end else if (running) begin
      count <= count + 10'd1;
      if (count == LAST_COUNT) begin
        running <= 1'b0;
      end
    end
  end

  assign busy = running;
  assign done = running & (count == LAST_COUNT);

  // Find the item of each stage
  // Before a stage's start count the difference wraps past ITEMS, so the range test alone keeps it idle.
  logic [9:0] obs_read_item;
  logic [9:0] pair_load_item;
  logic [9:0] ref_read_item;
  logic [9:0] pow_read_item;
  logic [9:0] corr_ref_read_item;
  logic [8:0] operand_item;
  logic [9:0] accumulate_item;

  assign obs_read_item = count - OBS_READ_START;
  assign pair_load_item = count - PAIR_LOAD_START;
  assign ref_read_item = count - REF_READ_START;
  assign pow_read_item = count - POW_READ_START;
  assign corr_ref_read_item = count - CORR_REF_READ_START;
  assign operand_item = 9'(count - OPERAND_START);
  assign accumulate_item = count - ACCUMULATE_START;

  logic obs_read_active;
  logic pair_load_active;
  logic ref_read_active;
  logic pow_read_active;
  logic corr_ref_read_active;
  logic accumulate_active;

  assign obs_read_active = running & (obs_read_item < ITEMS);
  assign pair_load_active = running & (pair_load_item < ITEMS);
  assign ref_read_active = running & (ref_read_item < ITEMS);
  assign pow_read_active = running & (pow_read_item < ITEMS);
  assign corr_ref_read_active = running & (corr_ref_read_item < ITEMS);
  assign accumulate_active = running & (accumulate_item < ITEMS);

  // Read the observation spectrum
  logic       obs_read;
  logic [7:0] obs_read_address;

  assign obs_read = obs_read_active & ~obs_read_item[1];
  assign obs_read_address = bin_address(obs_read_item[8:2], obs_read_item[0]);

  // Read the reference spectrum
  // X of each bin is read at item 0 or 2 and arrives in the count in which the reference half of that bin
  // takes its operands, so it needs no holding register.
  logic       ref_read;
  logic [7:0] ref_read_address;

  assign ref_read = ref_read_active & ~ref_read_item[0];
  assign ref_read_address = bin_address(ref_read_item[8:2], ref_read_item[1]);

  // Read the old sums
  // The power RAM is read on even counts and the reference RAM on odd ones. Each old sum is used in the count
  // after it returns, while the wrapper still holds it, so every write-back falls between two reads of its
  // RAM. Frame 0 reads nothing.
  logic       pow_read;
  logic [7:0] pow_read_address;
  logic       corr_ref_read;
  logic [7:0] corr_ref_read_address;

  assign pow_read = pow_read_active & ~pow_read_item[0] & ~first_frame;
  assign pow_read_address = bin_address(pow_read_item[8:2], pow_read_item[1]);
  assign corr_ref_read = corr_ref_read_active & ~corr_ref_read_item[0] & ~first_frame;
  assign corr_ref_read_address = bin_address(corr_ref_read_item[8:2], corr_ref_read_item[1]);

  // Write back the new sums
  logic       pow_write;
  logic       corr_ref_write;
  logic [7:0] write_address;

  assign pow_write = accumulate_active & ~accumulate_item[0];
  assign corr_ref_write = accumulate_active & accumulate_item[0];
  assign write_address = bin_address(accumulate_item[8:2], accumulate_item[1]);

  // Register the RAM requests
  always_ff @(posedge gated_clk) begin
    if (rst | abort) begin
      spec_obs1_ce <= 1'b0;
      spec_ref1_ce <= 1'b0;
      corr_pow_ce <= 1'b0;
      corr_pow_we <= 1'b0;
      corr_ref_ce <= 1'b0;
      corr_ref_we <= 1'b0;
    end else begin
      spec_obs1_ce <= obs_read;
      spec_ref1_ce <= ref_read;
      corr_pow_ce <= pow_read | pow_write;
      corr_pow_we <= pow_write;
      corr_ref_ce <= corr_ref_read | corr_ref_write;
      corr_ref_we <= corr_ref_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    spec_obs1_addr <= obs_read_address;
    spec_ref1_addr <= ref_read_address;
    corr_pow_addr <= pow_write ? write_address : pow_read_address;
    corr_ref_addr <= corr_ref_write ? write_address : corr_ref_read_address;
  end

  // Hold Y of both bins of the slot
  logic [33:0] y_early;
  logic [33:0] y_first;
  logic [33:0] y_second;

  always_ff @(posedge gated_clk) begin
    if (pair_load_active & (pair_load_item[1:0] == 2'd0)) begin
      y_early <= spec_obs1_rdata;
    end
    if (pair_load_active & (pair_load_item[1:0] == 2'd1)) begin
      y_first <= y_early;
      y_second <= spec_obs1_rdata;
    end
  end

  // Select the operands of a half
  // The power half forms Yr Yr, Yi Yi, Y-r Y-r, Y-i Y-i, Yr Y-r, Yi Y-i, Yr Y-i and Yi Y-r, the reference half
  // Xr Yr, Xi Yi, Xi Yr, Xr Yi, Xr Y-r, Xi Y-i, Xr Y-i and Xi Y-r. Bins 0 and 128 are their own mirrors.
  logic               operand_reference;
  logic               operand_second;
  logic               operand_self_mirror;
  logic        [33:0] y_value;
  logic        [33:0] mirror_value;
  logic signed [16:0] y_re;
  logic signed [16:0] y_im;
  logic signed [16:0] mirror_re;
  logic signed [16:0] mirror_im;
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;

  assign operand_reference = operand_item[0];
  assign operand_second = operand_item[1];
  assign operand_self_mirror = (operand_item[8:2] == 7'd0);
  assign y_value = operand_second ? y_second : y_first;
  assign mirror_value = operand_self_mirror ? y_value : (operand_second ? y_first : y_second);
  assign y_re = y_value[16:0];
  assign y_im = y_value[33:17];
  assign mirror_re = mirror_value[16:0];
  assign mirror_im = mirror_value[33:17];
  assign x_re = spec_ref1_rdata[16:0];
  assign x_im = spec_ref1_rdata[33:17];

  // Register the operands
  logic signed [16:0] operand_a [4];
  logic signed [16:0] operand_b [6];

  always_ff @(posedge gated_clk) begin
    if (operand_reference) begin
      operand_a[0] <= x_re;
      operand_a[1] <= x_im;
      operand_a[2] <= x_im;
      operand_a[3] <= x_re;
      operand_b[2] <= y_re;
      operand_b[3] <= y_im;
    end else begin
      operand_a[0] <= y_re;
      operand_a[1] <= y_im;
      operand_a[2] <= mirror_re;
      operand_a[3] <= mirror_im;
      operand_b[2] <= mirror_re;
      operand_b[3] <= mirror_im;
    end
    operand_b[0] <= y_re;
    operand_b[1] <= y_im;
    operand_b[4] <= mirror_re;
    operand_b[5] <= mirror_im;
  end

  // Multiply by each half of operand b
  // operand b is cut into a signed upper 9 bits and an unsigned lower byte, so that the multiply stage holds
  // two 17 x 9 products and the rounding stage adds the parts with the field's other product.
  logic signed [25:0] product_high [8];
  logic signed [24:0] product_low [8];

  always_ff @(posedge gated_clk) begin
    product_high[0] <= operand_a[0] * $signed(operand_b[0][16:8]);
    product_low[0] <= operand_a[0] * $signed({1'b0, operand_b[0][7:0]});
    product_high[1] <= operand_a[1] * $signed(operand_b[1][16:8]);
    product_low[1] <= operand_a[1] * $signed({1'b0, operand_b[1][7:0]});
    product_high[2] <= operand_a[2] * $signed(operand_b[2][16:8]);
    product_low[2] <= operand_a[2] * $signed({1'b0, operand_b[2][7:0]});
    product_high[3] <= operand_a[3] * $signed(operand_b[3][16:8]);
    product_low[3] <= operand_a[3] * $signed({1'b0, operand_b[3][7:0]});
    product_high[4] <= operand_a[0] * $signed(operand_b[4][16:8]);
    product_low[4] <= operand_a[0] * $signed({1'b0, operand_b[4][7:0]});
    product_high[5] <= operand_a[1] * $signed(operand_b[5][16:8]);
    product_low[5] <= operand_a[1] * $signed({1'b0, operand_b[5][7:0]});
    product_high[6] <= operand_a[0] * $signed(operand_b[5][16:8]);
    product_low[6] <= operand_a[0] * $signed({1'b0, operand_b[5][7:0]});
    product_high[7] <= operand_a[1] * $signed(operand_b[4][16:8]);
    product_low[7] <= operand_a[1] * $signed({1'b0, operand_b[4][7:0]});
  end

  // Round each field's exact value
  // Field 1 is P- in the power half and Im R1 in the reference half, the only field whose sign differs.
  logic               term_reference;
  logic signed [34:0] product [8];
  logic signed [34:0] exact [4];
  logic signed [34:0] rounded [4];
  logic        [31:0] term [4];

  assign term_reference = 1'(count - TERM_START);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product[k] = (35'(product_high[k]) <<< 8) + 35'(product_low[k]);
    end
    exact[0] = product[0] + product[1];
    exact[1] = term_reference ? product[2] - product[3] : product[2] + product[3];
    exact[2] = product[4] - product[5];
    exact[3] = product[6] + product[7];
    for (int f = 0; f < 4; f++) begin
      rounded[f] = exact[f] + 35'sd8;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int f = 0; f < 4; f++) begin
      term[f] <= {rounded[f][34], rounded[f][34:4]};
    end
  end

  // Add each term to its old sum
  logic         accumulate_reference;
  logic [127:0] old_word;
  logic [127:0] sum_word;

  assign accumulate_reference = accumulate_item[0];
  assign old_word = first_frame ? '0 : (accumulate_reference ? corr_ref_rdata : corr_pow_rdata);

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      sum_word[32*f +: 32] = old_word[32*f +: 32] + term[f];
    end
  end

  // Register the write data
  // Writes to the two RAMs never fall in one cycle, so they share one data register.
  logic [127:0] write_data;

  always_ff @(posedge gated_clk) begin
    write_data <= sum_word;
  end

  assign corr_pow_wdata = write_data;
  assign corr_ref_wdata = write_data;

endmodule
