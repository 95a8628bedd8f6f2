// APB half of the register block

module orx_regs_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_irq,
  input  logic        core_in_reset
);

  // APB reset synchronizer
  // In test mode the port drives the reset directly, so that scan shift controls it.
  logic preset_sync;
  logic apb_rst;

  orx_sync u_preset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (preset_sync)
  );

  assign apb_rst = test_mode ? ~presetn : ~preset_sync;

  // Core signals into pclk
  logic acknowledge_sync;
  logic core_reset_sync;

  orx_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  orx_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_reset_sync)
  );

  orx_sync u_irq_sync (
    .clk (pclk),
    .d   (core_irq),
    .q   (irq)
  );

  // Transfer control
  // A transfer is taken from its setup cycle on and ends in an access cycle. A new request is raised only once
  // the acknowledge of the previous one has fallen, which closes the four-phase handshake.
  logic waiting;
  logic accept;
  logic complete;

  assign waiting = psel & ~pready;
  assign accept = waiting & ~request & ~acknowledge_sync & ~core_reset_sync;
  assign complete = waiting & penable & (core_reset_sync | (request & acknowledge_sync));

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (acknowledge_sync | core_reset_sync) begin
      request <= 1'b0;
    end
  end

  // Hold the transfer while the request is up
  always_ff @(posedge pclk) begin
    if (accept) begin
      request_address <= paddr[11:2];
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

  // Response
  // While the core is in reset every waiting transfer ends with an error and read data 0.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= complete;
      pslverr <= complete & (core_reset_sync | response_error);
      prdata <= (complete & ~core_reset_sync) ? response_rdata : 32'd0;
    end
  end

endmodule
