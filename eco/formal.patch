diff --git a/formal/irq_status_checker.sv b/formal/irq_status_checker.sv
index e5dbf5f..b7c02a3 100644
--- a/formal/irq_status_checker.sv
+++ b/formal/irq_status_checker.sv
@@ -12,10 +12,12 @@ module irq_status_checker (
   input logic        event_update_done,
   input logic        event_swap_done,
   input logic        event_error,
-  input logic [3:0]  irq_status
+  input logic        fir_saturated,
+  input logic [4:0]  irq_status
 );
 
   localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h004;
+  localparam logic [9:0] ADDRESS_SATURATION = 10'h00B;
 
   // Start from reset in functional mode
   logic started = 1'b0;
@@ -31,30 +33,36 @@ module irq_status_checker (
     end
   end
 
-  // Decode the write and the events of this cycle
-  // Bits follow the register: capture_done, update_done, swap_done, error.
+  // Decode the writes and the events of this cycle
+  // Bits follow the register: capture_done, update_done, swap_done, error, saturation.
   logic       clearing_write;
-  logic [3:0] cleared;
-  logic [3:0] raised;
-  logic [3:0] status_expected;
+  logic       saturation_write;
+  logic [4:0] cleared;
+  logic [4:0] raised;
+  logic [4:0] status_expected;
   logic       meet;
 
   assign clearing_write = access_valid & access_write & (access_address == ADDRESS_IRQ_STATUS);
-  assign cleared = clearing_write ? access_wdata[3:0] : 4'd0;
-  assign raised = {event_error, event_swap_done, event_update_done, event_capture_done};
+  assign saturation_write = access_valid & access_write & (access_address == ADDRESS_SATURATION);
+  assign cleared = clearing_write ? access_wdata[4:0] : 5'd0;
+  assign raised = {fir_saturated, event_error, event_swap_done, event_update_done, event_capture_done};
   assign status_expected = (irq_status & ~cleared) | raised;
-  assign meet = clearing_write & (raised != 4'd0) & !rst;
+  assign meet = clearing_write & (raised != 5'd0) & !rst;
 
   // Keep the expected register for the next cycle
   logic       prior_valid = 1'b0;
   logic       prior_meet;
-  logic [3:0] prior_expected;
-  logic [3:0] prior_cleared;
-  logic [3:0] prior_raised;
+  logic       prior_saturation_write;
+  logic [4:0] prior_status;
+  logic [4:0] prior_expected;
+  logic [4:0] prior_cleared;
+  logic [4:0] prior_raised;
 
   always_ff @(posedge clk) begin
     prior_valid <= !rst;
     prior_meet <= meet;
+    prior_saturation_write <= saturation_write;
+    prior_status <= irq_status;
     prior_expected <= status_expected;
     prior_cleared <= cleared;
     prior_raised <= raised;
@@ -71,13 +79,40 @@ module irq_status_checker (
   always_comb begin
     if (prior_valid && prior_meet) begin
       assert ((irq_status & prior_raised) == prior_raised);
-      assert ((irq_status & prior_cleared & ~prior_raised) == 4'd0);
+      assert ((irq_status & prior_cleared & ~prior_raised) == 5'd0);
+    end
+  end
+
+  // Check the saturation bit after every saturated sample
+  // The bit follows fir_saturated itself, so a sample that SATURATION does not count still sets it.
+  always_comb begin
+    if (prior_valid && prior_raised[4]) begin
+      assert (irq_status[4]);
+    end
+  end
+
+  // Check that a SATURATION write leaves the register to its events
+  always_comb begin
+    if (prior_valid && prior_saturation_write) begin
+      assert (irq_status == (prior_status | prior_raised));
     end
   end
 
   // Reach a write that clears a set bit and names an event's bit in the event's cycle
   always_comb begin
-    cover (meet && ((access_wdata[3:0] & raised) != 4'd0) && ((irq_status & access_wdata[3:0] & ~raised) != 4'd0));
+    cover (meet && ((access_wdata[3:0] & raised[3:0]) != 4'd0) &&
+           ((irq_status[3:0] & access_wdata[3:0] & ~raised[3:0]) != 4'd0));
+  end
+
+  // Reach a write that clears bit 4 and another set bit in the cycle of a saturated sample
+  always_comb begin
+    cover (meet && access_wdata[4] && fir_saturated && irq_status[4] &&
+           ((irq_status[3:0] & access_wdata[3:0] & ~raised[3:0]) != 4'd0));
+  end
+
+  // Reach a SATURATION write in the cycle of a saturated sample, with bit 4 clear and another bit set
+  always_comb begin
+    cover (saturation_write && fir_saturated && !rst && !irq_status[4] && (irq_status[3:0] != 4'd0));
   end
 
 endmodule
