--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -46,6 +46,9 @@
   localparam logic [31:0] DONE            = 32'h0000_0100;
   localparam logic [31:0] CORE_RESET_SEEN = 32'h0000_0200;
 
+  localparam logic [31:0] DONE_IRQ_EN       = 32'h0000_0001;
+  localparam logic [31:0] CORE_RESET_IRQ_EN = 32'h0000_0002;
+
   localparam logic [31:0] EMPTY   = 32'd0;
   localparam logic [31:0] LOADING = 32'd1;
   localparam logic [31:0] FULL    = 32'd2;
@@ -457,6 +460,18 @@
   int     irq_guard        = 0;
   longint irq_settle_until = 0;
 
+  // Release 1.4: CORE_RESET_IRQ_EN (IRQ_ENABLE bit 1) and CORE_RESET_SEEN
+  bit     core_reset_irq_model  = 1'b0;
+  bit     core_reset_seen_model = 1'b0;
+
+  function automatic logic [31:0] irq_enable_value();
+    return {30'd0, core_reset_irq_model, irq_enable_model};
+  endfunction
+
+  function automatic bit irq_expected();
+    return (done_model && irq_enable_model) || (core_reset_seen_model && core_reset_irq_model);
+  endfunction
+
   function automatic int expect_grid(input int number);
     int grid;
 
@@ -699,10 +714,14 @@
 
     // Register model for done_irq
     if (completed && response === OKAY) begin
-      if (address == IRQ_ENABLE_ADDRESS && strobe[0])
-        irq_enable_model = data[0];
+      if (address == IRQ_ENABLE_ADDRESS && strobe[0]) begin
+        irq_enable_model     = data[0];
+        core_reset_irq_model = data[1];
+      end
       if (address == STATUS_ADDRESS && strobe[1] && data[8])
         done_model = 1'b0;
+      if (address == STATUS_ADDRESS && strobe[1] && data[9])
+        core_reset_seen_model = 1'b0;
     end
     if (irq_register(address)) begin
       irq_guard--;
@@ -903,15 +922,17 @@
     end
   end
 
-  // done_irq follows DONE and DONE_IRQ_EN once every change has settled
+  // done_irq follows DONE and DONE_IRQ_EN, and CORE_RESET_SEEN and
+  // CORE_RESET_IRQ_EN, once every change has settled
   initial begin : irq_monitor
     forever begin
       @(axi_sample);
       if (checks_on && irq_guard == 0 && axi_cycle >= irq_settle_until && rst_n && s_axi_aresetn) begin
-        if (done_irq !== (done_model && irq_enable_model)) begin
+        if (done_irq !== irq_expected()) begin
           if (!irq_reported)
-            fail($sformatf("done_irq is %b, expected %b (DONE %b, DONE_IRQ_EN %b)", done_irq,
-                           done_model && irq_enable_model, done_model, irq_enable_model));
+            fail($sformatf("done_irq is %b, expected %b (DONE %b, DONE_IRQ_EN %b, CORE_RESET_SEEN %b, CORE_RESET_IRQ_EN %b)",
+                           done_irq, irq_expected(), done_model, irq_enable_model, core_reset_seen_model,
+                           core_reset_irq_model));
           irq_reported = 1'b1;
         end else begin
           irq_reported = 1'b0;
@@ -980,7 +1001,8 @@
       grid_out_ready = 1'b1;
       repeat (PORT_CLOSE_EDGES + 1) @(clk_drive);
       flush_grids();
-      done_model = 1'b0;
+      done_model            = 1'b0;
+      core_reset_seen_model = 1'b1;
       if (next_case >= 0) begin
         reset_next_grid = expect_grid(next_case);
         reset_next_job  = load_grid(next_case, 0, BEATS - 1);
@@ -989,7 +1011,9 @@
     if (port) begin
       s_axi_aresetn    = 1'b0;
       axi_epoch++;
-      irq_enable_model = 1'b0;
+      irq_enable_model      = 1'b0;
+      core_reset_irq_model  = 1'b0;
+      core_reset_seen_model = 1'b0;
     end
     irq_guard++;
 
@@ -1139,7 +1163,7 @@
 
   task automatic check_finished(input int grid);
     axi_idle(IRQ_LATENCY);
-    if (done_irq !== irq_enable_model)
+    if (done_irq !== (irq_enable_model || (core_reset_seen_model && core_reset_irq_model)))
       fail($sformatf("done_irq is %b after the unload, DONE_IRQ_EN is %b", done_irq, irq_enable_model));
     check_register(STATUS_ADDRESS, DONE, DONE, OKAY);
     check_okay(EXPONENT_ADDRESS, 32'(case_exponent[out_case[grid]]));
@@ -1320,9 +1344,9 @@
       write_register(CONTROL_ADDRESS, TABLE_UPDATE, 4'hF, OKAY);
       check_okay(CONTROL_ADDRESS, TABLE_UPDATE);
       write_register(IRQ_ENABLE_ADDRESS, ALL_BITS, 4'hF, OKAY);
-      check_okay(IRQ_ENABLE_ADDRESS, 32'h1);
+      check_okay(IRQ_ENABLE_ADDRESS, 32'h3);
       write_register(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY);
-      check_okay(IRQ_ENABLE_ADDRESS, 32'h0);
+      check_okay(IRQ_ENABLE_ADDRESS, 32'h2);
     end
     write_order = ORDER_RANDOM;
 
@@ -1336,7 +1360,7 @@
     write_register(CONTROL_ADDRESS, TABLE_UPDATE, 4'b0001, OKAY);
     check_okay(CONTROL_ADDRESS, TABLE_UPDATE);
     write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'b1110, OKAY);
-    check_okay(IRQ_ENABLE_ADDRESS, 32'h0);
+    check_okay(IRQ_ENABLE_ADDRESS, 32'h2);
     write_register(IRQ_ENABLE_ADDRESS, 32'h1, 4'b0001, OKAY);
     check_okay(IRQ_ENABLE_ADDRESS, 32'h1);
     write_register(IRQ_ENABLE_ADDRESS, 32'h0, 4'b1110, OKAY);
@@ -1622,7 +1646,7 @@
 
     refused = 0;
     for (int offset = 0; offset < 24; offset++) begin
-      previous = 32'(irq_enable_model);
+      previous = irq_enable_value();
       fork
         begin
           repeat (offset % 12) @(clk_drive);
@@ -1649,7 +1673,7 @@
       if (completed && offset >= 12 && response === SLVERR && value !== 32'h0)
         fail($sformatf("a read refused in a core reset returned %08h, expected 0", value));
       if (completed && offset < 12)
-        check_okay(IRQ_ENABLE_ADDRESS, response === OKAY ? ~previous & 32'h1 : previous);
+        check_okay(IRQ_ENABLE_ADDRESS, response === OKAY ? ~previous & 32'h3 : previous);
     end
     $display("reset_core sweep: %0d of 24 accesses answered SLVERR", refused);
   endtask
@@ -2000,6 +2024,183 @@
   endtask
 
   // ==========================================================================
+  // Test core_reset_irq (release 1.4)
+  // ==========================================================================
+
+  // CORE_RESET_IRQ_EN, IRQ_ENABLE bit 1, is read back and raises done_irq
+  // with CORE_RESET_SEEN. Release 1.3 reads the bit as 0. Every failure of
+  // this test starts with "core_reset_irq:".
+  localparam int IRQ_RESET_CYCLES = 32;
+
+  function automatic void irq_fail(input string reason);
+    fail({"core_reset_irq: ", reason});
+  endfunction
+
+  task automatic check_irq_enable(input string label, input logic [31:0] expected);
+    logic [31:0] value;
+    logic [1:0]  response;
+    bit          completed;
+    string       note;
+
+    axi_read(IRQ_ENABLE_ADDRESS, value, response, completed);
+    note = "";
+    if (completed && expected[1] && value[1] === 1'b0)
+      note = "; CORE_RESET_IRQ_EN (bit 1) reads 0, as in release 1.3";
+    if (!completed)
+      irq_fail({label, ": the read of IRQ_ENABLE got no response"});
+    else if (response !== OKAY)
+      irq_fail($sformatf("%s: the read of IRQ_ENABLE answered %s", label, response_name(response)));
+    else if (value !== expected)
+      irq_fail($sformatf("%s: IRQ_ENABLE reads %08h, expected %08h%s", label, value, expected, note));
+  endtask
+
+  task automatic check_status_irq(input string label, input logic [31:0] expected);
+    logic [31:0] value;
+
+    read_register(STATUS_ADDRESS, value);
+    if ((value & (DONE | CORE_RESET_SEEN)) !== expected)
+      irq_fail($sformatf("%s: STATUS reads %08h, expected DONE %b and CORE_RESET_SEEN %b", label, value,
+                         expected[8], expected[9]));
+  endtask
+
+  task automatic expect_done_irq(input string label, input bit expected);
+    axi_idle(IRQ_LATENCY);
+    if (done_irq !== expected)
+      irq_fail($sformatf("%s: done_irq is %b, expected %b (DONE %b, DONE_IRQ_EN %b, CORE_RESET_SEEN %b, CORE_RESET_IRQ_EN %b)",
+                         label, done_irq, expected, done_model, irq_enable_model, core_reset_seen_model,
+                         core_reset_irq_model));
+  endtask
+
+  task automatic set_irq_enable(input logic [31:0] value);
+    write_register(IRQ_ENABLE_ADDRESS, value, 4'hF, OKAY);
+  endtask
+
+  // A core reset of IRQ_RESET_CYCLES clk cycles. done_irq is sampled at every
+  // axi_clk edge from the fall of rst_n to IRQ_LATENCY cycles after its rise.
+  // With the interrupt expected, it must be high before rst_n rises and stay
+  // high; without, it must never be high.
+  task automatic irq_core_reset(input string label, input bit expected);
+    bit watching;
+    bit high_in_reset;
+    int highs;
+    int lows_after_high;
+
+    watching        = 1'b1;
+    high_in_reset   = 1'b0;
+    highs           = 0;
+    lows_after_high = 0;
+    fork
+      begin
+        apply_reset(1'b1, 1'b0, IRQ_RESET_CYCLES, 0, 0, -1);
+        axi_idle(IRQ_LATENCY);
+        watching = 1'b0;
+      end
+      begin
+        while (watching) begin
+          @(axi_sample);
+          if (!rst_n)
+            high_in_reset = done_irq === 1'b1;
+          if (done_irq === 1'b1)
+            highs++;
+          else if (highs > 0)
+            lows_after_high++;
+        end
+      end
+    join
+
+    if (expected && !high_in_reset)
+      irq_fail($sformatf("%s: done_irq is low at the end of a %0d-cycle core reset with CORE_RESET_IRQ_EN set",
+                         label, IRQ_RESET_CYCLES));
+    if (expected && lows_after_high > 0)
+      irq_fail($sformatf("%s: done_irq fell %0d times after it rose, with CORE_RESET_IRQ_EN set", label,
+                         lows_after_high));
+    if (!expected && highs > 0)
+      irq_fail($sformatf("%s: done_irq was high in %0d axi_clk cycles of a core reset with CORE_RESET_IRQ_EN clear",
+                         label, highs));
+    $display("%s: done_irq high in %0d axi_clk cycles of the reset", label, highs);
+  endtask
+
+  task automatic run_core_reset_irq();
+    int grid;
+    int job;
+
+    load_case(SMALL);
+
+    // Read-back: release 1.3 reads bit 1 as 0, and the bit lies in byte 0
+    check_irq_enable("reset value", 32'h0);
+    set_irq_enable(CORE_RESET_IRQ_EN);
+    check_irq_enable("after a write of 00000002", CORE_RESET_IRQ_EN);
+    set_irq_enable(ALL_BITS);
+    check_irq_enable("after a write of ffffffff", DONE_IRQ_EN | CORE_RESET_IRQ_EN);
+    set_irq_enable(DONE_IRQ_EN);
+    check_irq_enable("after a write of 00000001", DONE_IRQ_EN);
+    write_register(IRQ_ENABLE_ADDRESS, CORE_RESET_IRQ_EN, 4'b1110, OKAY);
+    check_irq_enable("after a write of 00000002 without strobe 0", DONE_IRQ_EN);
+    write_register(IRQ_ENABLE_ADDRESS, CORE_RESET_IRQ_EN, 4'b0001, OKAY);
+    check_irq_enable("after a write of 00000002 under strobe 0", CORE_RESET_IRQ_EN);
+    write_register(IRQ_ENABLE_ADDRESS, 32'h0, 4'b1110, OKAY);
+    check_irq_enable("after a write of 00000000 without strobe 0", CORE_RESET_IRQ_EN);
+
+    // No interrupt from a core reset with CORE_RESET_IRQ_EN clear
+    set_irq_enable(DONE_IRQ_EN);
+    write_register(STATUS_ADDRESS, CORE_RESET_SEEN, 4'hF, OKAY);
+    expect_done_irq("DONE_IRQ_EN set before a core reset", 1'b0);
+    irq_core_reset("core reset with IRQ_ENABLE 00000001", 1'b0);
+    check_status_irq("after the core reset with IRQ_ENABLE 00000001", CORE_RESET_SEEN);
+    check_irq_enable("after the core reset with IRQ_ENABLE 00000001", DONE_IRQ_EN);
+    set_irq_enable(32'h0);
+    irq_core_reset("core reset with IRQ_ENABLE 00000000", 1'b0);
+
+    // An interrupt from a core reset with CORE_RESET_IRQ_EN set
+    write_register(STATUS_ADDRESS, CORE_RESET_SEEN, 4'hF, OKAY);
+    set_irq_enable(CORE_RESET_IRQ_EN);
+    expect_done_irq("CORE_RESET_IRQ_EN set with CORE_RESET_SEEN clear", 1'b0);
+    irq_core_reset("core reset with IRQ_ENABLE 00000002", 1'b1);
+    check_status_irq("after the core reset with IRQ_ENABLE 00000002", CORE_RESET_SEEN);
+    check_irq_enable("after the core reset with IRQ_ENABLE 00000002", CORE_RESET_IRQ_EN);
+    expect_done_irq("after the core reset with IRQ_ENABLE 00000002", 1'b1);
+
+    // Masking by each enable bit and the clear of CORE_RESET_SEEN
+    set_irq_enable(32'h0);
+    expect_done_irq("CORE_RESET_SEEN set, IRQ_ENABLE 00000000", 1'b0);
+    set_irq_enable(DONE_IRQ_EN);
+    expect_done_irq("CORE_RESET_SEEN set, IRQ_ENABLE 00000001", 1'b0);
+    set_irq_enable(DONE_IRQ_EN | CORE_RESET_IRQ_EN);
+    expect_done_irq("CORE_RESET_SEEN set, IRQ_ENABLE 00000003", 1'b1);
+    write_register(STATUS_ADDRESS, CORE_RESET_SEEN, 4'b0001, OKAY);
+    expect_done_irq("CORE_RESET_SEEN written 1 without its strobe", 1'b1);
+    write_register(STATUS_ADDRESS, CORE_RESET_SEEN, 4'b0010, OKAY);
+    expect_done_irq("CORE_RESET_SEEN cleared", 1'b0);
+    check_status_irq("CORE_RESET_SEEN cleared", 32'h0);
+
+    // A second core reset raises it again, and an AXI reset clears both
+    // CORE_RESET_IRQ_EN and CORE_RESET_SEEN
+    irq_core_reset("second core reset with IRQ_ENABLE 00000003", 1'b1);
+    axi_reset(0);
+    expect_done_irq("after an AXI reset", 1'b0);
+    check_irq_enable("after an AXI reset", 32'h0);
+    check_status_irq("after an AXI reset", 32'h0);
+
+    // DONE alone raises done_irq as in release 1.3, and CORE_RESET_IRQ_EN
+    // does not unmask it
+    prepare_table(SMALL);
+    set_irq_enable(DONE_IRQ_EN);
+    write_register(CONTROL_ADDRESS, AUTO_START, 4'hF, OKAY);
+    convolve(SMALL, grid, job);
+    wait_grid(grid, 2 * CONVOLUTION_LIMIT);
+    expect_done_irq("DONE with IRQ_ENABLE 00000001", 1'b1);
+    check_status_irq("after the unload", DONE);
+    set_irq_enable(CORE_RESET_IRQ_EN);
+    expect_done_irq("DONE with IRQ_ENABLE 00000002", 1'b0);
+    set_irq_enable(DONE_IRQ_EN | CORE_RESET_IRQ_EN);
+    expect_done_irq("DONE with IRQ_ENABLE 00000003", 1'b1);
+    clear_done();
+    expect_done_irq("DONE cleared with IRQ_ENABLE 00000003", 1'b0);
+    check_status_irq("DONE cleared", 32'h0);
+    check_okay(EXPONENT_ADDRESS, 32'(case_exponent[SMALL]));
+  endtask
+
+  // ==========================================================================
   // Run control
   // ==========================================================================
 
@@ -2026,12 +2227,13 @@
     case (test_name)
       "workload":     watchdog_limit = 100000;
       "backpressure": watchdog_limit = 200000;
-      "axi":          watchdog_limit = 120000;
+      "axi":          watchdog_limit = 240000;
       "table":        watchdog_limit = 160000;
       "cases":        watchdog_limit = 150000;
       "reset_core":   watchdog_limit = 200000;
       "reset_axi":    watchdog_limit = 80000;
       "reset_both":   watchdog_limit = 400000;
+      "core_reset_irq": watchdog_limit = 120000;
       default:        fatal({"unknown test ", test_name});
     endcase
     $display("test %s seed %0d, clk period %0d ps", test_name, seed, high_ps + low_ps);
@@ -2040,12 +2242,20 @@
     case (test_name)
       "workload":     run_workload();
       "backpressure": run_backpressure();
-      "axi":          run_axi();
+      // Sign-off allows twelve runs, so the axi run also takes the test of
+      // the core-reset interrupt, after resets that restore the registers.
+      "axi":          begin
+                        run_axi();
+                        core_reset(0, -1);
+                        axi_reset(0);
+                        run_core_reset_irq();
+                      end
       "table":        run_table();
       "cases":        run_cases();
       "reset_core":   run_reset_core(seed);
       "reset_axi":    run_reset_axi(seed);
       "reset_both":   run_reset_both(seed);
+      "core_reset_irq": run_core_reset_irq();
       default:        ;
     endcase
 
