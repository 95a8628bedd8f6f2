// IRQ_STATUS clear against a new event

module irq_status_checker (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        access_valid,
  input logic        access_write,
  input logic [9:0]  access_address,
  input logic [31:0] access_wdata,
  input logic        event_capture_done,
  input logic        event_update_done,
  input logic        event_swap_done,
  input logic        event_error,
  input logic [3:0]  irq_status
);

  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h004;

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

  // Decode the write and the events of this cycle
  // Bits follow the register: capture_done, update_done, swap_done, error.
  logic       clearing_write;
  logic [3:0] cleared;
  logic [3:0] raised;
  logic [3:0] status_expected;
  logic       meet;

  assign clearing_write = access_valid & access_write & (access_address == ADDRESS_IRQ_STATUS);
  assign cleared = clearing_write ? access_wdata[3:0] : 4'd0;
  assign raised = {event_error, event_swap_done, event_update_done, event_capture_done};
  assign status_expected = (irq_status & ~cleared) | raised;
  assign meet = clearing_write & (raised != 4'd0) & !rst;

  // Keep the expected register for the next cycle
  logic       prior_valid = 1'b0;
  logic       prior_meet;
  logic [3:0] prior_expected;
  logic [3:0] prior_cleared;
  logic [3:0] prior_raised;

  always_ff @(posedge clk) begin
    prior_valid <= !rst;
    prior_meet <= meet;
    prior_expected <= status_expected;
    prior_cleared <= cleared;
    prior_raised <= raised;
  end

  // Check the register in every cycle
  always_comb begin
    if (prior_valid) begin
      assert (irq_status == prior_expected);
    end
  end

  // Check the event's bit and the other written bits after a meeting
  always_comb begin
    if (prior_valid && prior_meet) begin
      assert ((irq_status & prior_raised) == prior_raised);
      assert ((irq_status & prior_cleared & ~prior_raised) == 4'd0);
    end
  end

  // Reach a write that clears a set bit and names an event's bit in the event's cycle
  always_comb begin
    cover (meet && ((access_wdata[3:0] & raised) != 4'd0) && ((irq_status & access_wdata[3:0] & ~raised) != 4'd0));
  end

endmodule

bind orx_regs_core irq_status_checker u_irq_status_checker (.*);
