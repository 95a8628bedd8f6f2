diff --git a/rtl/orx_regs_core.sv b/rtl/orx_regs_core.sv
index db7e078..f94218b 100644
--- a/rtl/orx_regs_core.sv
+++ b/rtl/orx_regs_core.sv
@@ -51,7 +51,7 @@ module orx_regs_core #(
 
   localparam logic [2:0] CENTER = 3'(TAP_PAIRS / 2);
   localparam logic [2:0] LAST_TAP = 3'(TAP_PAIRS - 1);
-  localparam logic [31:0] ID_VALUE = {16'h7E0B, 8'h01, 8'(TAP_PAIRS)};
+  localparam logic [31:0] ID_VALUE = {16'h7E0B, 8'h02, 8'(TAP_PAIRS)};
 
   // Word addresses
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -154,15 +154,15 @@ module orx_regs_core #(
   );
 
   // Register file
-  logic [3:0]  irq_status;
-  logic [3:0]  irq_enable;
+  logic [4:0]  irq_status;
+  logic [4:0]  irq_enable;
   logic [15:0] saturation;
-  logic [3:0]  irq_events;
-  logic [3:0]  irq_cleared;
+  logic [4:0]  irq_events;
+  logic [4:0]  irq_cleared;
   logic [2:0]  center_written;
 
-  assign irq_events = {event_error, event_swap_done, event_update_done, event_capture_done};
-  assign irq_cleared = (write & (access_address == ADDRESS_IRQ_STATUS)) ? access_wdata[3:0] : 4'd0;
+  assign irq_events = {fir_saturated, event_error, event_swap_done, event_update_done, event_capture_done};
+  assign irq_cleared = (write & (access_address == ADDRESS_IRQ_STATUS)) ? access_wdata[4:0] : 5'd0;
   assign center_written = (access_wdata[2:0] > LAST_TAP) ? LAST_TAP : access_wdata[2:0];
 
   always_ff @(posedge register_clk) begin
@@ -170,7 +170,7 @@ module orx_regs_core #(
       ctrl_auto_update <= 1'b0;
       ctrl_auto_swap <= 1'b0;
       ctrl_bypass <= 1'b0;
-      irq_enable <= 4'd0;
+      irq_enable <= 5'd0;
       capture_delay <= 11'd0;
       lambda <= 24'd256;
       tap_center <= CENTER;
@@ -181,7 +181,7 @@ module orx_regs_core #(
           ctrl_auto_swap <= access_wdata[1];
           ctrl_bypass <= access_wdata[2];
         end
-        ADDRESS_IRQ_ENABLE: irq_enable <= access_wdata[3:0];
+        ADDRESS_IRQ_ENABLE: irq_enable <= access_wdata[4:0];
         ADDRESS_CAPTURE_DELAY: capture_delay <= access_wdata[10:0];
         ADDRESS_LAMBDA: lambda <= access_wdata[23:0];
         ADDRESS_TAP_CENTER: tap_center <= center_written;
@@ -194,7 +194,7 @@ module orx_regs_core #(
   // An event in the cycle of a clearing write keeps its bit set.
   always_ff @(posedge register_clk) begin
     if (rst) begin
-      irq_status <= 4'd0;
+      irq_status <= 5'd0;
     end else begin
       irq_status <= (irq_status & ~irq_cleared) | irq_events;
     end
@@ -268,8 +268,8 @@ module orx_regs_core #(
       ADDRESS_CTRL: read_value = {29'd0, ctrl_bypass, ctrl_auto_swap, ctrl_auto_update};
       ADDRESS_STATUS: read_value = {23'd0, status_active_set, irq_status[3], status_capture_valid,
                                     status_shadow_ready, status_shadow_owner, status_phase, status_busy};
-      ADDRESS_IRQ_STATUS: read_value = {28'd0, irq_status};
-      ADDRESS_IRQ_ENABLE: read_value = {28'd0, irq_enable};
+      ADDRESS_IRQ_STATUS: read_value = {27'd0, irq_status};
+      ADDRESS_IRQ_ENABLE: read_value = {27'd0, irq_enable};
       ADDRESS_CAPTURE_DELAY: read_value = {21'd0, capture_delay};
       ADDRESS_LAMBDA: read_value = {8'd0, lambda};
       ADDRESS_TAP_CENTER: read_value = {29'd0, tap_center};
