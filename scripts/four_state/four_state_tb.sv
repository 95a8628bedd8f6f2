// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD = 0.889ns;
  localparam realtime PCLK_PERIOD = 10ns;

  // Minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 34;
  localparam int APB_RESET_CYCLES = 3;

  localparam int TAP_PAIRS = 3;
  localparam int TRANSFER_TIMEOUT = 64;

  // STATUS reads before the capture and update must have ended, about 32,000 clk cycles
  localparam int UPDATE_POLLS = 800;

  // Registers
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_CMD = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_LAMBDA = 12'h01C;
  localparam logic [11:0] ADDRESS_TAP_CENTER = 12'h020;
  localparam logic [11:0] ADDRESS_UPDATE_CYCLES = 12'h024;
  localparam logic [11:0] ADDRESS_SINGULAR_BINS = 12'h028;
  localparam logic [11:0] ADDRESS_SATURATION = 12'h02C;
  localparam logic [11:0] ADDRESS_SHADOW = 12'h100;
  localparam logic [11:0] ADDRESS_ACTIVE = 12'h200;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        obs_valid;
  logic [15:0] obs_i;
  logic [15:0] obs_q;
  logic        ref_valid;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        cor_valid;
  logic [15:0] cor_i;
  logic [15:0] cor_q;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  teaberry_orx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .obs_valid (obs_valid),
    .obs_i     (obs_i),
    .obs_q     (obs_q),
    .ref_valid (ref_valid),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .cor_valid (cor_valid),
    .cor_i     (cor_i),
    .cor_q     (cor_q),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // Clocks
  // pclk starts 3.3 ns late, so that its edges never line up with those of clk.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Checks after reset
  // Each control output is checked at every edge of its clock once both resets have ended.
  logic core_checked;
  logic apb_checked;
  int   core_edges;
  int   apb_edges;
  int   read_edges;
  int   unknown_count;

  initial begin
    core_checked = 1'b0;
    apb_checked = 1'b0;
    core_edges = 0;
    apb_edges = 0;
    read_edges = 0;
    unknown_count = 0;
  end

  always @(posedge clk) begin
    if (core_checked) core_edges++;
  end

  always @(posedge pclk) begin
    if (apb_checked) apb_edges++;
  end

  always @(negedge pclk) begin
    if (apb_checked && pready && !pwrite) read_edges++;
  end

  // Count an unknown output and report the first few
  function automatic void unknown(input string what);
    unknown_count++;
    if (unknown_count <= 10) $error("four_state: %s", what);
  endfunction

  // Control outputs after reset
  cor_valid_known: assert property (@(posedge clk) disable iff (!core_checked) !$isunknown(cor_valid))
    else unknown($sformatf("cor_valid is %b", $sampled(cor_valid)));
  pready_known: assert property (@(posedge pclk) disable iff (!apb_checked) !$isunknown(pready))
    else unknown($sformatf("pready is %b", $sampled(pready)));
  pslverr_known: assert property (@(posedge pclk) disable iff (!apb_checked) !$isunknown(pslverr))
    else unknown($sformatf("pslverr is %b", $sampled(pslverr)));
  irq_known: assert property (@(posedge pclk) disable iff (!apb_checked) !$isunknown(irq))
    else unknown($sformatf("irq is %b", $sampled(irq)));

  // Scan outputs must be 0 in func, which also makes them known
  scan_out_core_zero: assert property (@(posedge clk) disable iff (!core_checked) scan_out === 8'd0)
    else unknown($sformatf("scan_out is %b in func", $sampled(scan_out)));
  scan_out_apb_zero: assert property (@(posedge pclk) disable iff (!apb_checked) scan_out === 8'd0)
    else unknown($sformatf("scan_out is %b in func", $sampled(scan_out)));

  // Read data must be known when a read ends
  prdata_known: assert property (@(posedge pclk) disable iff (!apb_checked) pready && !pwrite |-> !$isunknown(prdata))
    else unknown($sformatf("prdata is %h at the end of a read of %h", $sampled(prdata), $sampled(paddr)));

  // Streams
  // Both streams carry random known samples with random valid gaps, also during reset.
  always @(posedge clk) begin
    obs_valid <= #0.1ns 1'($urandom_range(7) != 0);
    obs_i <= #0.1ns 16'($urandom);
    obs_q <= #0.1ns 16'($urandom);
    ref_valid <= #0.1ns 1'($urandom_range(7) != 0);
    ref_i <= #0.1ns 16'($urandom);
    ref_q <= #0.1ns 16'($urandom);
  end

  // Run one APB transfer
  int transfers;
  logic [31:0] read_data;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit quiet = 1'b0);
    int waited;

    // Drive the setup and access phases
    @(posedge pclk);
    #1ns;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    @(posedge pclk);
    #1ns;
    penable = 1'b1;

    // Wait for the cycle in which pready is high
    // Outputs are looked at 1 ns after the edge, clear of the netlist's zero-delay updates.
    waited = 0;
    do begin
      @(posedge pclk);
      #1ns;
      waited++;
      if (waited > TRANSFER_TIMEOUT) $fatal(1, "four_state: the transfer to %h never ended", address);
    end while (pready !== 1'b1);
    read_data = prdata;
    if (!quiet) begin
      $display("four_state: %s %h: %h%s after %0d pclk cycles", write ? "write" : "read ", address,
               write ? data : prdata, pslverr ? ", error" : "", waited);
    end

    // End the transfer at the next edge
    @(posedge pclk);
    #1ns;
    psel = 1'b0;
    penable = 1'b0;
    transfers++;
  endtask

  int polls;

  initial begin
    transfers = 0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    obs_valid = 1'b0;
    obs_i = 16'd0;
    obs_q = 16'd0;
    ref_valid = 1'b0;
    ref_i = 16'd0;
    ref_q = 16'd0;

    // Assert both resets from the unknown start
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("four_state: both resets asserted at %0t", $realtime);

    // Release each reset after its minimum length
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        $display("four_state: rst_n released after %0d clk cycles at %0t", CORE_RESET_CYCLES, $realtime);
      end
      begin
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
        $display("four_state: presetn released after %0d pclk cycles at %0t", APB_RESET_CYCLES, $realtime);
      end
    join
    core_checked = 1'b1;
    apb_checked = 1'b1;
    $display("four_state: checking the control outputs from %0t", $realtime);

    // Read the registers
    transfer(1'b0, ADDRESS_ID, 32'd0);
    transfer(1'b0, ADDRESS_CTRL, 32'd0);
    transfer(1'b0, ADDRESS_STATUS, 32'd0);
    transfer(1'b0, ADDRESS_IRQ_STATUS, 32'd0);
    transfer(1'b0, ADDRESS_IRQ_ENABLE, 32'd0);
    transfer(1'b0, ADDRESS_LAMBDA, 32'd0);
    transfer(1'b0, ADDRESS_TAP_CENTER, 32'd0);
    transfer(1'b0, ADDRESS_UPDATE_CYCLES, 32'd0);
    transfer(1'b0, ADDRESS_SATURATION, 32'd0);
    transfer(1'b0, ADDRESS_SHADOW, 32'd0);
    transfer(1'b0, ADDRESS_ACTIVE + 12'd4, 32'd0);

    // Enable every interrupt and raise the error interrupt
    // start_update without a capture is dropped and sets IRQ_STATUS.error.
    transfer(1'b1, ADDRESS_IRQ_ENABLE, 32'hF);
    transfer(1'b1, ADDRESS_CMD, 32'h2);
    repeat (4) @(posedge pclk);
    $display("four_state: irq is %b after the dropped command", irq);
    transfer(1'b0, ADDRESS_IRQ_STATUS, 32'd0);
    transfer(1'b1, ADDRESS_IRQ_STATUS, 32'hF);
    repeat (4) @(posedge pclk);
    $display("four_state: irq is %b after the clear", irq);

    // Run a capture and the update that follows it
    // The RAMs start unknown, so this shows that no unknown word is read before it is written.
    transfer(1'b1, ADDRESS_CTRL, 32'h3);
    transfer(1'b1, ADDRESS_CMD, 32'h1);
    polls = 0;
    do begin
      transfer(1'b0, ADDRESS_STATUS, 32'd0, 1'b1);
      polls++;
      if (polls % 100 == 0) $display("four_state: STATUS %h after %0d polls", read_data, polls);
      if (polls > UPDATE_POLLS) $fatal(1, "four_state: the capture and update did not end");
    end while (read_data[0] !== 1'b0);
    $display("four_state: capture and update ended after %0d polls, at %0t", polls, $realtime);

    // Read the results
    transfer(1'b0, ADDRESS_STATUS, 32'd0);
    transfer(1'b0, ADDRESS_IRQ_STATUS, 32'd0);
    transfer(1'b0, ADDRESS_UPDATE_CYCLES, 32'd0);
    transfer(1'b0, ADDRESS_SINGULAR_BINS, 32'd0);
    transfer(1'b0, ADDRESS_SATURATION, 32'd0);
    for (int word = 0; word < 2 * TAP_PAIRS; word++) begin
      transfer(1'b0, ADDRESS_ACTIVE + 12'(4 * word), 32'd0);
    end
    $display("four_state: irq is %b", irq);

    // Report
    @(posedge pclk);
    $display("four_state: %0d clk and %0d pclk edges checked, %0d transfers, %0d read ends, %0d unknown outputs",
             core_edges, apb_edges, transfers, read_edges, unknown_count);
    if (unknown_count == 0 && core_edges > 0 && apb_edges > 0 && read_edges > 0) begin
      $display("four_state: PASS");
    end else begin
      $display("four_state: FAIL, %0d unknown outputs", unknown_count);
      $error("four_state: a control output was unknown after reset");
    end
    $finish;
  end

endmodule
