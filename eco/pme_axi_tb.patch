--- a/tests/unit/pme_axi_tb.sv
+++ b/tests/unit/pme_axi_tb.sv
@@ -467,6 +467,33 @@
     end
   endtask
 
+  // A core reset of 16 axi_clk cycles with no access. done_irq is watched at
+  // every falling axi_clk edge: with CORE_RESET_IRQ_EN set it must be high
+  // from the eighth cycle of the reset on, and clear it must never be high.
+  task automatic core_reset_irq(input bit expected);
+    int highs;
+    int lows;
+    highs = 0;
+    lows  = 0;
+    rst_n = 1'b0;
+    for (int cycle = 0; cycle < 24; cycle++) begin
+      @(negedge axi_clk);
+      if (cycle == 15) rst_n = 1'b1;
+      if (done_irq) highs = highs + 1;
+      if (cycle >= 7 && !done_irq) lows = lows + 1;
+    end
+    if (expected && lows != 0) begin
+      fail($sformatf("core reset interrupt: done_irq low in %0d of the cycles 8 to 24 of a core reset with CORE_RESET_IRQ_EN set",
+                     lows));
+    end
+    if (!expected && highs != 0) begin
+      fail($sformatf("core reset interrupt: done_irq high in %0d cycles of a core reset with CORE_RESET_IRQ_EN clear",
+                     highs));
+    end
+    $display("INFO core reset: done_irq high in %0d of 24 axi_clk cycles", highs);
+    wait_open("core reset interrupt");
+  endtask
+
   // ==========================================================================
   // Tests
   // ==========================================================================
@@ -734,6 +761,101 @@
     $display("INFO command spacing: %0d commands in 60 cycles", spacing);
     if (spacing < 16) fail("commands missing in the spacing run");
 
+    // Release 1.4: CORE_RESET_IRQ_EN is IRQ_ENABLE bit 1, and done_irq is
+    // DONE and DONE_IRQ_EN or CORE_RESET_SEEN and CORE_RESET_IRQ_EN. Release
+    // 1.3 reads the bit as 0.
+    $display("INFO CORE_RESET_IRQ_EN read-back (release 1.3 reads bit 1 as 0)");
+    set_state(3'd0);
+    write(IRQ, 32'h0000_0002, 4'h1, OKAY);
+    read(IRQ, OKAY, 32'h0000_0002);
+    write(IRQ, 32'hFFFF_FFFF, 4'hF, OKAY);
+    read(IRQ, OKAY, 32'h0000_0003);
+    write(IRQ, 32'h0000_0000, 4'hE, OKAY);
+    read(IRQ, OKAY, 32'h0000_0003);
+    write(IRQ, 32'h0000_0001, 4'h1, OKAY);
+    read(IRQ, OKAY, 32'h0000_0001);
+    write(IRQ, 32'h0000_0002, 4'hE, OKAY);
+    read(IRQ, OKAY, 32'h0000_0001);
+    settle();
+    if (errors != 0) $display("INFO CORE_RESET_IRQ_EN read-back: %0d errors so far", errors);
+
+    $display("INFO Core reset with CORE_RESET_IRQ_EN clear: no interrupt");
+    write(STATUS, 32'h0000_0200, 4'h2, OKAY);
+    settle();
+    read(STATUS, OKAY, 32'h0000_0020);
+    settle();
+    if (done_irq) fail("core reset interrupt: done_irq high with DONE and CORE_RESET_SEEN clear");
+    core_reset_irq(1'b0);
+    read(STATUS, OKAY, 32'h0000_0220);
+    read(IRQ, OKAY, 32'h0000_0001);
+    settle();
+
+    $display("INFO Core reset with CORE_RESET_IRQ_EN set: interrupt");
+    write(STATUS, 32'h0000_0200, 4'h2, OKAY);
+    write(IRQ, 32'h0000_0002, 4'h1, OKAY);
+    settle();
+    read(STATUS, OKAY, 32'h0000_0020);
+    settle();
+    if (done_irq) fail("core reset interrupt: done_irq high with CORE_RESET_SEEN clear");
+    core_reset_irq(1'b1);
+    read(STATUS, OKAY, 32'h0000_0220);
+    read(IRQ, OKAY, 32'h0000_0002);
+    settle();
+    if (!done_irq) fail("core reset interrupt: done_irq low after the core reset with CORE_RESET_IRQ_EN set");
+    write(IRQ, 32'h0000_0000, 4'h1, OKAY);
+    settle();
+    if (done_irq) fail("core reset interrupt: done_irq high with IRQ_ENABLE 0");
+    write(IRQ, 32'h0000_0001, 4'h1, OKAY);
+    settle();
+    if (done_irq) fail("core reset interrupt: done_irq high with DONE clear and only DONE_IRQ_EN set");
+    write(IRQ, 32'h0000_0003, 4'h1, OKAY);
+    settle();
+    if (!done_irq) fail("core reset interrupt: done_irq low with CORE_RESET_SEEN and IRQ_ENABLE 3");
+    write(STATUS, 32'h0000_0200, 4'h1, OKAY);
+    settle();
+    if (!done_irq) fail("core reset interrupt: done_irq low after a clear of CORE_RESET_SEEN without its strobe");
+    write(STATUS, 32'h0000_0200, 4'h2, OKAY);
+    settle();
+    if (done_irq) fail("core reset interrupt: done_irq high after CORE_RESET_SEEN was cleared");
+    read(STATUS, OKAY, 32'h0000_0020);
+    settle();
+
+    $display("INFO AXI reset clears CORE_RESET_IRQ_EN and CORE_RESET_SEEN");
+    core_reset_irq(1'b1);
+    s_axi_aresetn = 1'b0;
+    repeat (8) @(negedge axi_clk);
+    s_axi_aresetn = 1'b1;
+    @(negedge axi_clk);
+    wait_open("AXI reset after the core reset interrupt");
+    repeat (4) @(negedge axi_clk);
+    if (done_irq) fail("core reset interrupt: done_irq high after an AXI reset");
+    read(IRQ, OKAY, 32'h0000_0000);
+    read(STATUS, OKAY, 32'h0000_0020);
+    settle();
+
+    $display("INFO DONE alone raises done_irq as in release 1.3");
+    write(IRQ, 32'h0000_0002, 4'h1, OKAY);
+    settle();
+    done_set = 1'b1;
+    @(negedge axi_clk);
+    done_set = 1'b0;
+    repeat (3) @(negedge axi_clk);
+    if (done_irq) fail("core reset interrupt: done_irq high with DONE and only CORE_RESET_IRQ_EN set");
+    write(IRQ, 32'h0000_0001, 4'h1, OKAY);
+    settle();
+    if (!done_irq) fail("done_irq low with DONE and DONE_IRQ_EN set");
+    write(IRQ, 32'h0000_0003, 4'h1, OKAY);
+    settle();
+    if (!done_irq) fail("done_irq low with DONE and IRQ_ENABLE 3");
+    read(STATUS, OKAY, 32'h0000_0120);
+    expect_command(2'd1, 8'd0, 32'h0000_0100);
+    write(STATUS, 32'h0000_0100, 4'h2, OKAY);
+    settle();
+    if (done_irq) fail("done_irq high after DONE was cleared, CORE_RESET_SEEN clear");
+    read(STATUS, OKAY, 32'h0000_0020);
+    write(IRQ, 32'h0000_0000, 4'h1, OKAY);
+    settle();
+
     // Result
     if (errors == 0) begin
       $display("PASS pme_axi_tb");
