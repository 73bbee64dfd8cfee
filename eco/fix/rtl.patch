--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -38,6 +38,9 @@
   input  logic [1:0]  count_overrun,
   input  logic [1:0]  count_clip,
   input  logic [1:0]  count_result,
+  // NO_PATH field of the last result word pushed, from a clk_core register
+  // that holds from its push until the next frame's detection ends
+  input  logic        result_no_path,
 
   output settings_t   settings
 );
@@ -195,8 +198,37 @@
     end
   end
 
+  // STATUS and IRQ_EN bit 4, NO_PATH. Both registers are on the ungated
+  // clock and take no path from clk_axi into clk_core: the bit is set from
+  // the result event's count, in the cycle that sets RESULT, and the NO_PATH
+  // flag of the word that raised that count.
+  logic status_no_path;
+  logic irq_enable_no_path;
+  logic set_no_path;
+  logic clear_no_path;
+
+  assign set_no_path   = status_set[ST_RESULT] & result_no_path;
+  assign clear_no_path = axi_wdata[4] & byte_write[0] & write_status;
+
+  // A set in the same cycle as a clear wins
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_no_path <= 1'b0;
+    end else begin
+      status_no_path <= (status_no_path & ~clear_no_path) | set_no_path;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      irq_enable_no_path <= 1'b0;
+    end else if (write_irq_enable && byte_write[0]) begin
+      irq_enable_no_path <= axi_wdata[4];
+    end
+  end
+
   always_ff @(posedge clk) begin
-    irq <= rst_pin_n & ~reset & |(status & irq_enable);
+    irq <= rst_pin_n & ~reset & (|(status & irq_enable) | (status_no_path & irq_enable_no_path));
   end
 
   // ==========================================================================
@@ -247,8 +279,8 @@
     read_mapped = 1'b1;
     case (read_offset)
       REG_ID:       read_value = ID_VALUE;
-      REG_STATUS:   read_value[3:0] = status;
-      REG_IRQ_EN:   read_value[3:0] = irq_enable;
+      REG_STATUS:   read_value[4:0] = {status_no_path, status};
+      REG_IRQ_EN:   read_value[4:0] = {irq_enable_no_path, irq_enable};
       REG_DETECT:   read_value = detect;
       REG_FLOOR:    read_value = noise_floor;
       REG_MUSIC:    read_value[15:0] = flat_limit;
--- a/rtl/jialing_aoa.sv
+++ b/rtl/jialing_aoa.sv
@@ -430,7 +430,14 @@
     .count_overrun (axi_event_overrun),
     .count_clip    (axi_event_clip),
     .count_result  (axi_event_result),
+    .result_no_path(det_no_path),
     .settings      (settings_axi)
   );
 
+  // STATUS bit 4 reads the NO_PATH flag on clk_axi while the result count is
+  // nonzero, so the flag must not change from the push of its word until the
+  // count has been seen.
+  assert property (@(posedge clk_core) disable iff (core_reset || axi_reset)
+                   (res_push || axi_event_result != 2'd0) |=> $stable(det_no_path));
+
 endmodule
