// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam realtime HALF_PERIOD = 5ns;

  // Pattern bits that leave each chain beyond its length
  localparam int EXTRA_BITS = 256;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        cor_valid;
  logic [15:0] cor_i;
  logic [15:0] cor_q;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  teaberry_orx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .obs_valid (1'b0),
    .obs_i     (16'd0),
    .obs_q     (16'd0),
    .ref_valid (1'b0),
    .ref_i     (16'd0),
    .ref_q     (16'd0),
    .cor_valid (cor_valid),
    .cor_i     (cor_i),
    .cor_q     (cor_q),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'd0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int held_errors;
  int failed;

  // Shift the chains of one clock
  // The other clock stays low, so a flop on the wrong clock breaks its chain. The bit applied before edge e
  // must leave chain c after edge e + length[c] - 1, inverted where the chain has an odd number of inversions.
  task automatic shift(input bit apb_clock);
    int first = apb_clock ? CORE_CHAINS : 0;
    int last = apb_clock ? CHAINS - 1 : CORE_CHAINS - 1;
    int longest = 0;
    int cycles;
    bit history [CHAINS][$];
    logic [7:0] held;
    logic expected;

    for (int chain = first; chain <= last; chain++) begin
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + EXTRA_BITS;
    $display("scan_shift: shifting chains %0d to %0d on %s for %0d cycles", first, last, apb_clock ? "pclk" : "clk",
             cycles);
    held = scan_out;

    for (int edge_number = 1; edge_number <= cycles; edge_number++) begin

      // Apply the next pattern bit
      for (int chain = first; chain <= last; chain++) begin
        bit value = 1'($urandom);
        scan_in[chain] = value;
        history[chain].push_back(value);
      end

      // Pulse the clock
      #(HALF_PERIOD);
      if (apb_clock) pclk = 1'b1;
      else clk = 1'b1;
      #(HALF_PERIOD);
      if (apb_clock) pclk = 1'b0;
      else clk = 1'b0;

      // Compare each chain's output
      for (int chain = first; chain <= last; chain++) begin
        if (edge_number >= length[chain]) begin
          expected = history[chain][edge_number - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d, edge %0d: scan_out is %b, expected %b", chain, edge_number,
                       scan_out[chain], expected);
            end
          end
        end
      end

      // Check that the chains of the stopped clock hold
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain < first || chain > last) && scan_out[chain] !== held[chain]) begin
          held_errors++;
          if (held_errors <= 3) begin
            $display("scan_shift: chain %0d moved at edge %0d of the other clock", chain, edge_number);
          end
        end
      end

      // Report progress
      if (edge_number % 500 == 0) $display("scan_shift: %0d of %0d cycles", edge_number, cycles);
    end
  endtask

  initial begin
    // Read each chain's length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift: no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "scan_shift: no +invert%0d", chain);
      end
      if (length[chain] < 1) $fatal(1, "scan_shift: chain %0d has length %0d", chain, length[chain]);
      invert[chain] = value[0];
      $display("scan_shift: chain %0d expects %0d flops, %s", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting");
    end

    // Enter shift mode
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'd0;
    #(4 * HALF_PERIOD);

    // Shift the core chains, then the APB chain
    shift(1'b0);
    shift(1'b1);

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops: %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_BITS) begin
        failed++;
        $error("scan_shift: chain %0d fails", chain);
      end
    end
    if (held_errors != 0) begin
      failed++;
      $error("scan_shift: %0d outputs moved while their clock was stopped", held_errors);
    end
    if (failed == 0) $display("scan_shift: PASS, %0d chains", CHAINS);
    else $display("scan_shift: FAIL, %0d of %0d checks", failed, CHAINS + 1);
    $finish;
  end

endmodule
