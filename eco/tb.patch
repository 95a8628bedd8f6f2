diff --git a/tb/orx_stream_driver.sv b/tb/orx_stream_driver.sv
index 058d5d2..ccefe38 100644
--- a/tb/orx_stream_driver.sv
+++ b/tb/orx_stream_driver.sv
@@ -19,9 +19,10 @@ module orx_stream_driver (
   localparam int PATTERN_RANDOM = 4;
 
   // Sample sources
-  localparam int SOURCE_CASE   = 0;
-  localparam int SOURCE_RANDOM = 1;
-  localparam int SOURCE_ZERO   = 2;
+  localparam int SOURCE_CASE       = 0;
+  localparam int SOURCE_RANDOM     = 1;
+  localparam int SOURCE_ZERO       = 2;
+  localparam int SOURCE_FULL_SCALE = 3;
 
   int          pattern;
   int          source;
@@ -72,6 +73,8 @@ module orx_stream_driver (
           im = ($urandom_range(1, 0) == 1) ? 32767 : -32768;
         return {im[15:0], re[15:0]};
       end
+      SOURCE_FULL_SCALE:
+        return 32'h7FFF_7FFF;
       default:
         return 32'h0;
     endcase
diff --git a/tb/orx_tb_pkg.sv b/tb/orx_tb_pkg.sv
index 5943d74..ee6800d 100644
--- a/tb/orx_tb_pkg.sv
+++ b/tb/orx_tb_pkg.sv
@@ -40,6 +40,8 @@ package orx_tb_pkg;
   localparam logic [31:0] IRQ_UPDATE_DONE  = 32'h2;
   localparam logic [31:0] IRQ_SWAP_DONE    = 32'h4;
   localparam logic [31:0] IRQ_ERROR        = 32'h8;
+  localparam logic [31:0] IRQ_SATURATION   = 32'h10;
+  localparam logic [31:0] IRQ_ALL          = 32'h1F;
 
   localparam int PHASE_IDLE       = 0;
   localparam int PHASE_CAPTURE    = 1;
@@ -50,7 +52,7 @@ package orx_tb_pkg;
   localparam int PHASE_LOAD       = 6;
 
   localparam logic [15:0] PART_NUMBER = 16'h7E0B;
-  localparam logic [7:0]  REVISION    = 8'h01;
+  localparam logic [7:0]  REVISION    = 8'h02;
   localparam int          LAMBDA_RESET = 256;
 
   // Stream and update figures
diff --git a/tb/teaberry_orx_tb.sv b/tb/teaberry_orx_tb.sv
index 2b84c04..fc390e9 100644
--- a/tb/teaberry_orx_tb.sv
+++ b/tb/teaberry_orx_tb.sv
@@ -134,9 +134,10 @@ module teaberry_orx_tb;
   localparam int PATTERN_RATIO  = 2;
   localparam int PATTERN_BURST  = 3;
   localparam int PATTERN_RANDOM = 4;
-  localparam int SOURCE_CASE    = 0;
-  localparam int SOURCE_RANDOM  = 1;
-  localparam int SOURCE_ZERO    = 2;
+  localparam int SOURCE_CASE       = 0;
+  localparam int SOURCE_RANDOM     = 1;
+  localparam int SOURCE_ZERO       = 2;
+  localparam int SOURCE_FULL_SCALE = 3;
 
   // Core clock, high and low within 1 ps of the period
   initial begin
@@ -1244,7 +1245,7 @@ module teaberry_orx_tb;
       // Read and write masks
       note("read and write masks");
       check_read_write(REG_CTRL, 32'h7, 32'h0, "CTRL");
-      check_read_write(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE");
+      check_read_write(REG_IRQ_ENABLE, IRQ_ALL, 32'h0, "IRQ_ENABLE");
       check_read_write(REG_CAPTURE_DELAY, 32'h7FF, 32'h0, "CAPTURE_DELAY");
       check_read_write(REG_LAMBDA, 32'hFF_FFFF, LAMBDA_RESET, "LAMBDA");
       wr(REG_SATURATION, 32'hFFFF_FFFF);
@@ -1384,6 +1385,321 @@ module teaberry_orx_tb;
       expect_no_error("abort in capture");
     endtask
 
+    // Check that irq keeps one level at each of the next pclk edges
+    task automatic expect_irq_held(bit level, int cycles, string what);
+      for (int k = 0; k < cycles; k++) begin
+        @(posedge pclk);
+        #(0.5);
+        if (irq !== level) begin
+          report_error($sformatf("%s: irq %b at pclk edge %0d, expected %b throughout", what, irq, k + 1,
+                                 level));
+          return;
+        end
+      end
+    endtask
+
+    // Send full-scale observation samples and let them reach cor_i
+    task automatic send_full_scale(int count);
+      obs_driver.configure(PATTERN_FULL, SOURCE_FULL_SCALE, 100);
+      obs_driver.send_until(obs_driver.next_index + count);
+      obs_driver.wait_sent();
+      wait_clk(2 * STREAM_LATENCY);
+    endtask
+
+    // Write a register and send one observation sample offset clk edges after
+    // the first clk edge that follows psel. The core performs a write a fixed
+    // number of clk edges after the pclk edge that launches its request, so the
+    // sample keeps its place relative to the write only while the same number of
+    // clk edges falls before each of the next two pclk edges. steady is 0 for a
+    // transfer at another phase of the two clocks, or with edges that coincide.
+    task automatic write_with_sample(logic [11:0] address, logic [31:0] value, int offset,
+                                     output bit steady);
+      longint period_ps;
+      longint select_ps;
+      longint first_ps;
+      longint access_ps;
+      longint next_ps;
+      longint before_access;
+      longint before_next;
+      period_ps = longint'(clk_high_ps + clk_low_ps);
+      fork
+        wr(address, value);
+        begin
+          @(posedge psel);
+          select_ps = apb.now_ps();
+          fork
+            begin
+              @(posedge pclk);
+              access_ps = apb.now_ps();
+              @(posedge pclk);
+              next_ps = apb.now_ps();
+            end
+            begin
+              @(posedge clk);
+              first_ps = apb.now_ps();
+              repeat (offset) @(posedge clk);
+              #(CLK_DRIVE_NS);
+              obs_driver.send_until(obs_driver.next_index + 1);
+            end
+          join
+        end
+      join
+      before_access = (access_ps - first_ps) / period_ps + 1;
+      before_next = (next_ps - first_ps) / period_ps + 1;
+      steady = (access_ps - first_ps) % period_ps != 0 && (next_ps - first_ps) % period_ps != 0
+               && before_access == (access_ps - select_ps) / period_ps
+               && before_next - before_access == (next_ps - access_ps) / period_ps;
+    endtask
+
+    // Move one saturated sample across a write, one clk cycle at a time. A
+    // SATURATION write counts the sample only if it comes after the write. A
+    // W1C write of IRQ_STATUS.saturation leaves the bit set if the sample comes
+    // in the cycle of the write or later, so its first kept offset must be one
+    // below that of the SATURATION write.
+    task automatic sweep_sample_across_write(bit to_saturation, int offsets, output int first_kept);
+      logic [31:0] count;
+      logic [31:0] flags;
+      longint      saturated;
+      string       name;
+      int          repeated;
+      bit          steady;
+      bit          kept;
+      bit          previous;
+      repeated = 0;
+      name = to_saturation ? "SATURATION write" : "IRQ_STATUS write";
+      first_kept = -1;
+      previous = 1'b0;
+      obs_driver.configure(PATTERN_FULL, SOURCE_FULL_SCALE, 100);
+      obs_driver.send_until(obs_driver.next_index);
+      for (int offset = 0; offset < offsets; offset++) begin
+        steady = 1'b0;
+        for (int attempt = 0; attempt < 8 && !steady; attempt++) begin
+          wr(REG_IRQ_STATUS, IRQ_SATURATION);
+          wr(REG_SATURATION, 32'h0);
+          saturated = monitor.saturated_count;
+          if (to_saturation)
+            write_with_sample(REG_SATURATION, 32'h0, offset, steady);
+          else
+            write_with_sample(REG_IRQ_STATUS, IRQ_SATURATION, offset, steady);
+          wait_clk(2 * STREAM_LATENCY);
+          if (!steady) begin
+            repeated++;
+            wait_pclk(1);
+          end
+        end
+        if (!steady) begin
+          report_error($sformatf("%s at offset %0d: no transfer at the steady phase of the clocks", name, offset));
+          return;
+        end
+        if (monitor.saturated_count != saturated + 1)
+          report_error($sformatf("%s at offset %0d: %0d saturated corrected samples, expected 1", name, offset,
+                                 monitor.saturated_count - saturated));
+        rd(REG_SATURATION, count);
+        rd(REG_IRQ_STATUS, flags);
+        if (to_saturation) begin
+          kept = count == 32'h1;
+          if (count > 32'h1)
+            report_error($sformatf("%s at offset %0d: SATURATION %0d after one saturated sample", name, offset,
+                                   count));
+          if (flags !== IRQ_SATURATION)
+            report_error($sformatf("%s at offset %0d: IRQ_STATUS %08h, expected bit 4 set by the sample, counted or not",
+                                   name, offset, flags));
+        end else begin
+          kept = flags == IRQ_SATURATION;
+          if (flags !== IRQ_SATURATION && flags !== 32'h0)
+            report_error($sformatf("%s at offset %0d: IRQ_STATUS %08h", name, offset, flags));
+          if (count !== 32'h1)
+            report_error($sformatf("%s at offset %0d: SATURATION %0d, expected 1", name, offset, count));
+        end
+        if (previous && !kept)
+          report_error($sformatf("%s: the sample at offset %0d is lost, one at offset %0d was kept", name,
+                                 offset, first_kept));
+        if (kept && first_kept < 0)
+          first_kept = offset;
+        previous = kept;
+      end
+      note($sformatf("%s: a saturated sample at offset %0d or later is kept (%0d transfers repeated at another phase)",
+                     name, first_kept, repeated));
+      if (first_kept <= 0)
+        report_error($sformatf("%s: the sweep of %0d offsets did not cross the write", name, offsets));
+    endtask
+
+    // Check IRQ_STATUS.saturation, its enable and irq in idle
+    task automatic check_saturation_interrupt();
+      logic [31:0] status;
+      longint      saturated;
+      realtime     sample_time;
+      realtime     rise_time;
+      int          counted_from;
+      int          kept_from;
+      bit          watching;
+      bit          reached;
+
+      // Send full-scale samples on the identity taps, which never saturate
+      note("saturation interrupt");
+      wr(REG_IRQ_STATUS, IRQ_ALL);
+      expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the saturation checks");
+      write_shadow(identity_taps(reset_center));
+      swap_known("identity taps");
+      wr(REG_SATURATION, 32'h0);
+      saturated = monitor.saturated_count;
+      send_full_scale(64);
+      if (monitor.saturated_count != saturated)
+        report_error("full-scale samples saturated on the identity taps");
+      expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after full-scale samples on the identity taps");
+      expect_read(REG_SATURATION, 32'h0, "SATURATION after full-scale samples on the identity taps");
+
+      // Fill the delay line on taps that saturate every full-scale sample
+      write_shadow(random_taps(2));
+      swap_known("saturating taps");
+      send_full_scale(2 * tap_pairs);
+      wr(REG_IRQ_STATUS, IRQ_SATURATION);
+      wr(REG_SATURATION, 32'h0);
+      expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after its W1C write");
+      wait_clk(200);
+      expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS in cycles without samples");
+
+      // Time irq from one saturated sample at cor_i
+      note("irq from one saturated sample");
+      wr(REG_IRQ_ENABLE, IRQ_SATURATION);
+      expect_irq_held(1'b0, 4, "irq with the saturation interrupt enabled and clear");
+      saturated = monitor.saturated_count;
+      @(posedge clk);
+      #(CLK_DRIVE_NS);
+      obs_driver.send_until(obs_driver.next_index + 1);
+      sample_time = -1.0;
+      for (int k = 0; k < 2 * STREAM_LATENCY && sample_time < 0.0; k++) begin
+        @(posedge clk);
+        #(CLK_DRIVE_NS);
+        if (cor_valid === 1'b1)
+          sample_time = $realtime - CLK_DRIVE_NS;
+      end
+      if (irq !== 1'b0)
+        report_error("irq high before the saturated sample reached cor_i");
+      rise_time = -1.0;
+      for (int k = 0; k < 8 && rise_time < 0.0; k++) begin
+        @(posedge pclk);
+        #(0.5);
+        if (irq === 1'b1)
+          rise_time = $realtime - 0.5;
+      end
+      if (sample_time < 0.0 || rise_time < 0.0)
+        report_error($sformatf("irq from a saturated sample: sample at %0.3f ns, irq at %0.3f ns", sample_time,
+                               rise_time));
+      else begin
+        note($sformatf("irq rose %0.3f ns after the saturated sample reached cor_i", rise_time - sample_time));
+        if (rise_time - sample_time > 30.0)
+          report_error($sformatf("irq rose %0.3f ns after the saturated sample, more than three pclk cycles",
+                                 rise_time - sample_time));
+      end
+      wait_clk(2 * STREAM_LATENCY);
+      if (monitor.saturated_count != saturated + 1)
+        report_error("the sample sent to time irq did not saturate");
+
+      // Check bit 4 alone, and irq against each enable
+      expect_read(REG_IRQ_STATUS, IRQ_SATURATION, "IRQ_STATUS after one saturated sample");
+      expect_read(REG_SATURATION, 32'h1, "SATURATION after one saturated sample");
+      wr(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_SATURATION);
+      expect_irq(1'b0, "irq with bit 4 disabled");
+      expect_irq_held(1'b0, 6, "irq with bit 4 set and disabled");
+      wr(REG_IRQ_ENABLE, IRQ_SATURATION);
+      expect_irq(1'b1, "irq with bit 4 enabled");
+      expect_read(REG_IRQ_ENABLE, IRQ_SATURATION, "IRQ_ENABLE with bit 4 alone");
+      wr(REG_IRQ_ENABLE, 32'h0);
+      expect_irq(1'b0, "irq with no bit enabled");
+      wr(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+      expect_irq(1'b1, "irq with every bit enabled");
+      wr(REG_IRQ_STATUS, IRQ_ALL & ~IRQ_SATURATION);
+      expect_read(REG_IRQ_STATUS, IRQ_SATURATION, "IRQ_STATUS after clearing bits 3 to 0");
+      expect_irq_held(1'b1, 4, "irq after clearing bits 3 to 0");
+
+      // Check that a SATURATION write leaves IRQ_STATUS as it is
+      wr(REG_SATURATION, 32'h0);
+      expect_read(REG_SATURATION, 32'h0, "SATURATION after its write");
+      expect_read(REG_IRQ_STATUS, IRQ_SATURATION, "IRQ_STATUS after a SATURATION write");
+      expect_irq_held(1'b1, 4, "irq after a SATURATION write");
+
+      // Clear bit 4 with no saturated samples
+      wr(REG_IRQ_STATUS, IRQ_SATURATION);
+      expect_irq(1'b0, "irq after the W1C write of bit 4");
+      expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after the W1C write of bit 4");
+
+      // Clear bit 4 again and again while every corrected sample saturates
+      note("W1C writes of bit 4 while every corrected sample saturates");
+      saturated = monitor.saturated_count;
+      obs_driver.configure(PATTERN_FULL, SOURCE_FULL_SCALE, 100);
+      obs_driver.send_until(-1);
+      expect_irq(1'b1, "irq once every sample saturates");
+      watching = 1'b1;
+      fork
+        begin
+          for (int k = 0; k < 8; k++) begin
+            wr(REG_IRQ_STATUS, IRQ_ALL);
+            expect_read(REG_IRQ_STATUS, IRQ_SATURATION,
+                        $sformatf("IRQ_STATUS after W1C write %0d during saturated samples", k));
+          end
+          watching = 1'b0;
+        end
+        begin
+          while (watching) begin
+            @(posedge pclk);
+            #(0.5);
+            if (watching && irq !== 1'b1) begin
+              report_error("irq fell while every corrected sample saturates");
+              watching = 1'b0;
+            end
+          end
+        end
+      join
+      stop_streams();
+      note($sformatf("%0d saturated samples", monitor.saturated_count - saturated));
+      expect_read(REG_SATURATION, 32'(monitor.saturated_count - saturated), "SATURATION after the W1C writes");
+      expect_read(REG_IRQ_STATUS, IRQ_SATURATION, "IRQ_STATUS after the saturated samples");
+      wr(REG_IRQ_STATUS, IRQ_SATURATION);
+      expect_irq(1'b0, "irq after the saturated samples and a W1C write");
+      wr(REG_IRQ_ENABLE, 32'h0);
+
+      // Locate the cycle of a write from the samples it meets
+      note("one saturated sample moved across a write");
+      sweep_sample_across_write(1'b1, 32, counted_from);
+      sweep_sample_across_write(1'b0, 32, kept_from);
+      if (kept_from != counted_from - 1)
+        report_error($sformatf("a W1C write of bit 4 keeps samples from offset %0d, a SATURATION write counts them from offset %0d; the sample in the cycle of the write must keep bit 4 set",
+                               kept_from, counted_from));
+
+      // Set every bit of IRQ_STATUS: swap_done by a swap of a shadow set equal
+      // to the active one, which leaves the stream as it is, error by a
+      // start_update with no capture, then a capture and an update
+      note("every interrupt bit at once");
+      wr(REG_CMD, CMD_SWAP);
+      swap_count++;
+      wr(REG_CMD, CMD_START_UPDATE);
+      ref_driver.configure(PATTERN_FULL, SOURCE_FULL_SCALE, 100);
+      obs_driver.configure(PATTERN_FULL, SOURCE_FULL_SCALE, 100);
+      hold_streams();
+      wr(REG_CMD, CMD_START_CAPTURE);
+      resume_streams();
+      wait_phase(PHASE_IDLE, 8000, status, reached);
+      stop_streams();
+      wr(REG_CMD, CMD_START_UPDATE);
+      wait_phase(PHASE_IDLE, 3 * UPDATE_LIMIT / 2, status, reached);
+      read_window(WINDOW_SHADOW, shadow_mirror);
+      expect_read(REG_IRQ_STATUS, IRQ_ALL, "IRQ_STATUS with every event");
+      wr(REG_IRQ_ENABLE, IRQ_SATURATION);
+      expect_irq(1'b1, "irq with bit 4 enabled and every bit set");
+
+      // Clear bit 4 and its enable by a core reset in mid-traffic
+      note("core reset with the saturation interrupt set");
+      stream_random(PATTERN_OFF, 0, PATTERN_FULL, 100);
+      obs_driver.configure(PATTERN_FULL, SOURCE_FULL_SCALE, 100);
+      wait_clk(2 * STREAM_LATENCY);
+      core_reset(34);
+      first_read_after_core_reset(REG_IRQ_STATUS, 32'h0, "saturation interrupt");
+      wait_clk(4 * STREAM_LATENCY);
+      stop_streams();
+      expect_reset_values("after a core reset with bit 4 set");
+    endtask
+
     task automatic run_registers();
       logic [31:0] data;
       logic [31:0] status;
@@ -1411,6 +1727,7 @@ module teaberry_orx_tb;
       check_register_map();
       check_interrupts();
       check_commands_idle_capture();
+      check_saturation_interrupt();
 
       // Take the LAMBDA 0 variant's results for the second update
       load_case("zero_l0", ok);
@@ -2009,6 +2326,7 @@ module teaberry_orx_tb;
 
     task automatic run_both_resets();
       logic [31:0] data;
+      logic [31:0] flags;
       longint      asserted;
       longint      started;
       int          length;
@@ -2031,7 +2349,8 @@ module teaberry_orx_tb;
       reset_all();
       random_prelude(16);
       rd(REG_STATUS, data);
-      note($sformatf("both resets at minimum length from STATUS %08h", data));
+      rd(REG_IRQ_STATUS, flags);
+      note($sformatf("both resets at minimum length from STATUS %08h IRQ_STATUS %08h", data, flags));
       reset_both(34, 30.0);
       first_read_after_core_reset(REG_CTRL, 32'h0, "both resets");
       expect_reset_values("after both resets");
@@ -2120,6 +2439,11 @@ module teaberry_orx_tb;
       // SATURATION counts the saturated samples exactly
       note("saturation count");
       stop_streams();
+      saturated = monitor.saturated_count;
+      note($sformatf("%0d saturated corrected samples during the swaps", saturated));
+      expect_read(REG_SATURATION, 32'(saturated < 65535 ? saturated : 65535), "SATURATION after the swaps");
+      expect_read(REG_IRQ_STATUS, saturated > 0 ? IRQ_SATURATION : 32'h0, "IRQ_STATUS after the swaps");
+      wr(REG_IRQ_STATUS, IRQ_SATURATION);
       wr(REG_SATURATION, 32'h0);
       expect_read(REG_SATURATION, 32'h0, "SATURATION after a write");
       monitor.saturated_count = 0;
@@ -2133,16 +2457,20 @@ module teaberry_orx_tb;
       if (saturated == 0)
         report_error("no corrected sample saturated on the saturating taps");
       expect_read(REG_SATURATION, 32'(saturated), "SATURATION after saturating samples");
+      expect_read(REG_IRQ_STATUS, IRQ_SATURATION, "IRQ_STATUS after saturating samples");
 
       // Bypass forms no saturated samples
       mode = monitor.push_mode(tap_mode(active_mirror, 1'b1, COLUMN_NONE));
       wr(REG_CTRL, CTRL_BYPASS);
       wait_clk(20);
       monitor.commit(mode);
+      wr(REG_IRQ_STATUS, IRQ_SATURATION);
+      expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after its W1C write");
       stream_random(PATTERN_OFF, 0, PATTERN_FULL, 100);
       wait_clk(500);
       stop_streams();
       expect_read(REG_SATURATION, 32'(saturated), "SATURATION after samples in bypass");
+      expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after samples in bypass");
       mode = monitor.push_mode(tap_mode(active_mirror, 1'b0, COLUMN_NONE));
       wr(REG_CTRL, 32'h0);
       wait_clk(20);
@@ -2184,8 +2512,20 @@ module teaberry_orx_tb;
       if (monitor.saturated_count < 65535)
         report_error($sformatf("only %0d saturated samples for the full count", monitor.saturated_count));
       expect_read(REG_SATURATION, 32'hFFFF, "SATURATION at its maximum");
+
+      // Check that a saturated sample at the maximum count still sets bit 4
+      wr(REG_IRQ_STATUS, IRQ_SATURATION);
+      expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared at the maximum count");
+      saturated = monitor.saturated_count;
+      send_full_scale(2 * tap_pairs);
+      note($sformatf("%0d saturated samples at the maximum count", monitor.saturated_count - saturated));
+      if (monitor.saturated_count == saturated)
+        report_error("no full-scale sample saturated at the maximum count");
+      expect_read(REG_SATURATION, 32'hFFFF, "SATURATION after saturated samples at its maximum");
+      expect_read(REG_IRQ_STATUS, IRQ_SATURATION, "IRQ_STATUS after saturated samples at the maximum count");
       wr(REG_SATURATION, 32'h1234);
       expect_read(REG_SATURATION, 32'h0, "SATURATION after a write at its maximum");
+      expect_read(REG_IRQ_STATUS, IRQ_SATURATION, "IRQ_STATUS after a SATURATION write");
     endtask
 
     // ------------------------------------------------------------------
