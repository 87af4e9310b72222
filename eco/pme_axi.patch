--- a/rtl/pme_axi.sv
+++ b/rtl/pme_axi.sv
@@ -226,6 +226,7 @@
   // ==========================================================================
 
   logic        irq_enable;
+  logic        core_reset_irq_enable;
   logic        core_reset_seen;
 
   logic        read_ok;
@@ -241,7 +242,7 @@
       case (ar_word)
         WORD_ID:       read_value = {16'h504D, 8'h01, lane_count};
         WORD_CONTROL:  read_value = {29'd0, core_table_update, core_auto_start, 1'b0};
-        WORD_IRQ:      read_value = {31'd0, irq_enable};
+        WORD_IRQ:      read_value = {30'd0, core_reset_irq_enable, irq_enable};
         WORD_STATUS:   read_value = {22'd0, core_reset_seen, core_done, 2'd0,
                                      core_table_update, core_start_pending, 1'b0, core_state};
         WORD_EXPONENT: read_value = {26'd0, core_exponent};
@@ -326,6 +327,14 @@
     end
   end
 
+  always_ff @(posedge axi_clk) begin
+    if (axi_rst) begin
+      core_reset_irq_enable <= 1'b0;
+    end else if (write_go & write_irq) begin
+      core_reset_irq_enable <= w_data[1];
+    end
+  end
+
   // Core reset takes priority over a clear in the same cycle
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
@@ -341,7 +350,7 @@
     if (axi_rst) begin
       done_irq_q <= 1'b0;
     end else begin
-      done_irq_q <= core_done & irq_enable;
+      done_irq_q <= (core_done & irq_enable) | (core_reset_seen & core_reset_irq_enable);
     end
   end
 
