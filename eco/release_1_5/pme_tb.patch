--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -2201,6 +2201,183 @@
   endtask
 
   // ==========================================================================
+  // Test response_close (release 1.5)
+  // ==========================================================================
+
+  // A response held with its ready low when s_axi_aresetn falls is dropped
+  // with the port. Edge 1 is the first axi_clk edge that samples the pin low.
+  // A transfer may complete on edges 1 to 3, and none from edge 4 until the
+  // port opens. Every failure of this test starts with "response_close:".
+  int close_b_transfers = 0;
+  int close_r_transfers = 0;
+
+  initial forever begin
+    @(axi_sample);
+    if (s_axi_bvalid && s_axi_bready)
+      close_b_transfers++;
+    if (s_axi_rvalid && s_axi_rready)
+      close_r_transfers++;
+  end
+
+  function automatic void close_fail(input string reason);
+    fail({"response_close: ", reason});
+  endfunction
+
+  function automatic int close_transfers(input bit write_side);
+    return write_side ? close_b_transfers : close_r_transfers;
+  endfunction
+
+  // A write of 1 to IRQ_ENABLE or a read of ID, with its ready held low
+  // until the response is shown
+  task automatic hold_response(input bit write_side);
+    int waited;
+    bit address_done;
+    bit data_done;
+
+    waited       = 0;
+    address_done = 1'b0;
+    data_done    = !write_side;
+    irq_guard++;
+
+    @(axi_drive);
+    s_axi_bready  = 1'b0;
+    s_axi_rready  = 1'b0;
+    s_axi_awvalid = write_side;
+    s_axi_awaddr  = IRQ_ENABLE_ADDRESS;
+    s_axi_wvalid  = write_side;
+    s_axi_wdata   = DONE_IRQ_EN;
+    s_axi_wstrb   = 4'hF;
+    s_axi_arvalid = !write_side;
+    s_axi_araddr  = ID_ADDRESS;
+    forever begin
+      @(axi_sample);
+      if ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))
+        address_done = 1'b1;
+      if (s_axi_wvalid && s_axi_wready)
+        data_done = 1'b1;
+      if (write_side ? s_axi_bvalid : s_axi_rvalid)
+        break;
+      waited++;
+      if (waited > AXI_TIMEOUT) begin
+        close_fail($sformatf("no %s response to hold in %0d axi_clk cycles", write_side ? "B" : "R", AXI_TIMEOUT));
+        break;
+      end
+      @(axi_drive);
+      if (address_done) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_arvalid = 1'b0;
+      end
+      if (data_done)
+        s_axi_wvalid = 1'b0;
+    end
+
+    @(axi_drive);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid  = 1'b0;
+    s_axi_arvalid = 1'b0;
+  endtask
+
+  // With late set the ready rises after edge 3 and stays high through the
+  // reset, otherwise it stays low until the port has opened
+  task automatic response_close(input bit write_side, input bit late, input int phase);
+    string label;
+    string valid_name;
+    logic  valid;
+    logic  ready;
+    int    highs;
+    int    first_high;
+    int    last_high;
+    int    transfers;
+    int    open_edge;
+    int    start_count;
+
+    label      = {write_side ? "B" : "R", late ? " with the ready raised before edge 4" : " with the ready low"};
+    valid_name = write_side ? "BVALID" : "RVALID";
+    highs      = 0;
+    first_high = 0;
+    last_high  = 0;
+    transfers  = 0;
+    open_edge  = 0;
+
+    hold_response(write_side);
+
+    // Reset, with valid and ready as each edge sees them
+    fork
+      axi_reset(phase);
+      begin
+        @(negedge s_axi_aresetn);
+        for (int edge_number = 1; edge_number <= 40 && open_edge == 0; edge_number++) begin
+          @(axi_sample);
+          valid = write_side ? s_axi_bvalid : s_axi_rvalid;
+          ready = write_side ? s_axi_bready : s_axi_rready;
+          if (edge_number == 1 && valid !== 1'b1)
+            close_fail({label, ": ", valid_name, " is low at edge 1, no response was held"});
+          if (valid === 1'b1)
+            last_high = edge_number;
+          if (edge_number >= 4 && valid !== 1'b0) begin
+            highs++;
+            if (first_high == 0)
+              first_high = edge_number;
+            if (ready)
+              transfers++;
+          end
+          if (s_axi_aresetn && s_axi_awready && s_axi_wready && s_axi_arready)
+            open_edge = edge_number;
+          if (edge_number == 3 && late) begin
+            @(axi_drive);
+            s_axi_bready = write_side;
+            s_axi_rready = !write_side;
+          end
+        end
+      end
+    join
+    irq_guard--;
+    irq_settle_until = axi_cycle + longint'(IRQ_LATENCY);
+
+    if (open_edge == 0)
+      close_fail({label, ": the port did not open within 40 axi_clk edges of the reset"});
+    if (highs != 0)
+      close_fail($sformatf("%s: %s high at %0d edges from edge 4 on, first at edge %0d", label, valid_name, highs,
+                           first_high));
+    if (transfers != 0)
+      close_fail($sformatf("%s: %0d transfers from edge 4 on", label, transfers));
+
+    // Nothing left once the ready rises
+    start_count = close_transfers(write_side);
+    @(axi_drive);
+    s_axi_bready = write_side;
+    s_axi_rready = !write_side;
+    axi_idle(4);
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    if (close_transfers(write_side) != start_count)
+      close_fail({label, ": a stale response was taken after the port opened"});
+
+    // One response to a new access
+    start_count = close_transfers(write_side);
+    if (write_side)
+      write_register(IRQ_ENABLE_ADDRESS, 32'h0, 4'hF, OKAY);
+    else
+      check_okay(IRQ_ENABLE_ADDRESS, irq_enable_value());
+    axi_idle(8);
+    if (close_transfers(write_side) - start_count != 1)
+      close_fail($sformatf("%s: %0d responses to one access after the reset", label,
+                           close_transfers(write_side) - start_count));
+    if (write_side)
+      check_okay(IRQ_ENABLE_ADDRESS, 32'h0);
+
+    $display("response_close: %s: %s last high at edge %0d, %0d transfers from edge 4, port open at edge %0d",
+             label, valid_name, last_high, transfers, open_edge);
+  endtask
+
+  task automatic run_response_close();
+    response_close(1'b0, 1'b1, 0);
+    response_close(1'b0, 1'b0, 1);
+    response_close(1'b1, 1'b1, 1);
+    response_close(1'b1, 1'b0, 0);
+  endtask
+
+  // ==========================================================================
   // Run control
   // ==========================================================================
 
@@ -2234,6 +2411,7 @@
       "reset_axi":    watchdog_limit = 80000;
       "reset_both":   watchdog_limit = 400000;
       "core_reset_irq": watchdog_limit = 120000;
+      "response_close": watchdog_limit = 20000;
       default:        fatal({"unknown test ", test_name});
     endcase
     $display("test %s seed %0d, clk period %0d ps", test_name, seed, high_ps + low_ps);
@@ -2242,13 +2420,15 @@
     case (test_name)
       "workload":     run_workload();
       "backpressure": run_backpressure();
-      // Sign-off allows twelve runs, so the axi run also takes the test of
-      // the core-reset interrupt, after resets that restore the registers.
+      // Sign-off allows twelve runs, so the axi run also takes the tests of
+      // the core-reset interrupt, after resets that restore the registers,
+      // and of the response close at an AXI reset.
       "axi":          begin
                         run_axi();
                         core_reset(0, -1);
                         axi_reset(0);
                         run_core_reset_irq();
+                        run_response_close();
                       end
       "table":        run_table();
       "cases":        run_cases();
@@ -2256,6 +2436,7 @@
       "reset_axi":    run_reset_axi(seed);
       "reset_both":   run_reset_both(seed);
       "core_reset_irq": run_core_reset_irq();
+      "response_close": run_response_close();
       default:        ;
     endcase
 
