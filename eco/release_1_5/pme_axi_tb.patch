--- a/tests/unit/pme_axi_tb.sv
+++ b/tests/unit/pme_axi_tb.sv
@@ -280,9 +280,11 @@
     if (r_waiting && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_held)) begin
       fail("R response changed or dropped before rready");
     end
-    b_waiting <= s_axi_bvalid & ~s_axi_bready & ~axi_rst;
+    // The hold rule ends when the port closes, because a response still
+    // held then is dropped before the reset reaches the port registers.
+    b_waiting <= s_axi_bvalid & ~s_axi_bready & ~axi_closed;
     b_held    <= s_axi_bresp;
-    r_waiting <= s_axi_rvalid & ~s_axi_rready & ~axi_rst;
+    r_waiting <= s_axi_rvalid & ~s_axi_rready & ~axi_closed;
     r_held    <= {s_axi_rresp, s_axi_rdata};
 
     if (s_axi_bvalid && s_axi_bready) begin
@@ -319,6 +321,15 @@
     closed_before <= axi_closed | core_in_reset;
   end
 
+  // Handshake counts
+  int b_transfers;
+  int r_transfers;
+
+  always @(posedge axi_clk) begin
+    if (s_axi_bvalid && s_axi_bready) b_transfers <= b_transfers + 1;
+    if (s_axi_rvalid && s_axi_rready) r_transfers <= r_transfers + 1;
+  end
+
   // ==========================================================================
   // Reset synchronizer checks
   // ==========================================================================
@@ -494,6 +505,111 @@
     wait_open("core reset interrupt");
   endtask
 
+  function automatic int transfer_count(input bit write_side);
+    return write_side ? b_transfers : r_transfers;
+  endfunction
+
+  // A response is held with its ready low when s_axi_aresetn falls between
+  // two edges. Edge 1 is the first rising edge that samples the pin low, and
+  // the valid is checked at every edge from edge 4 until the port opens.
+  // With late set the ready rises before edge 4 and stays high through the
+  // reset, otherwise it stays low until the port has opened.
+  task automatic response_close(input bit write_side, input bit late);
+    string channel;
+    string valid_name;
+    string ready_plan;
+    int    cycles;
+    int    highs;
+    int    first_high;
+    int    last_high;
+    int    transfers;
+    int    open_edge;
+    int    start_count;
+
+    channel    = write_side ? "B" : "R";
+    valid_name = write_side ? "BVALID" : "RVALID";
+    ready_plan = late ? "ready raised before edge 4" : "ready low through the reset";
+
+    // Held response
+    if (write_side) begin
+      bready_pattern = 16'h0000;
+      write(IRQ, 32'h1, 4'h1, OKAY);
+    end else begin
+      rready_pattern = 16'h0000;
+      read(ID, OKAY, ID_VALUE);
+    end
+    cycles = 0;
+    while (!(write_side ? s_axi_bvalid : s_axi_rvalid) && cycles < 20) begin
+      @(negedge axi_clk);
+      cycles = cycles + 1;
+    end
+    if (cycles == 20) fail($sformatf("response close: no %s response to hold", channel));
+    expected_b.delete();
+    expected_r.delete();
+
+    // Reset, with the valid checked as each edge will see it
+    s_axi_aresetn = 1'b0;
+    highs       = 0;
+    first_high  = 0;
+    last_high   = 0;
+    open_edge   = 0;
+    start_count = 0;
+    for (int edge_number = 1; edge_number <= 24 && open_edge == 0; edge_number++) begin
+      if (edge_number == 4) begin
+        start_count = transfer_count(write_side);
+        if (late && write_side) bready_pattern = 16'hFFFF;
+        if (late && !write_side) rready_pattern = 16'hFFFF;
+      end
+      if (edge_number == 9) s_axi_aresetn = 1'b1;
+      if (edge_number == 1 && !(write_side ? s_axi_bvalid : s_axi_rvalid)) begin
+        fail($sformatf("response close: %s low at edge 1, no response was held", valid_name));
+      end
+      if (write_side ? s_axi_bvalid : s_axi_rvalid) begin
+        last_high = edge_number;
+        if (edge_number >= 4) highs = highs + 1;
+        if (edge_number >= 4 && first_high == 0) first_high = edge_number;
+      end
+      if (edge_number >= 9 && s_axi_awready && s_axi_wready && s_axi_arready) begin
+        open_edge = edge_number;
+      end
+      @(negedge axi_clk);
+    end
+    transfers = transfer_count(write_side) - start_count;
+    if (open_edge == 0) fail("response close: the port did not open within 16 edges of the pin rising");
+    if (highs != 0) begin
+      fail($sformatf("response close: %s with %s: %s high at %0d edges from edge 4 on, first at edge %0d",
+                     channel, ready_plan, valid_name, highs, first_high));
+    end
+    if (transfers != 0) begin
+      fail($sformatf("response close: %s with %s: %0d transfers from edge 4 on",
+                     channel, ready_plan, transfers));
+    end
+
+    // Nothing left once the ready rises
+    start_count    = transfer_count(write_side);
+    bready_pattern = 16'hFFFF;
+    rready_pattern = 16'hFFFF;
+    repeat (4) @(negedge axi_clk);
+    if (transfer_count(write_side) != start_count) begin
+      fail($sformatf("response close: stale %s response taken after the port opened", channel));
+    end
+
+    // One response to a new access
+    start_count = transfer_count(write_side);
+    if (write_side) write(IRQ, 32'h0, 4'h1, OKAY);
+    else            read(IRQ, OKAY, 32'h0);
+    settle();
+    if (transfer_count(write_side) - start_count != 1) begin
+      fail($sformatf("response close: %0d %s responses to one access after the reset",
+                     transfer_count(write_side) - start_count, channel));
+    end
+    if (write_side) read(IRQ, OKAY, 32'h0);
+    settle();
+
+    $display("INFO Response closes, %s with %s: %s last high at edge %0d, %0d transfers, port open at edge %0d",
+             channel, ready_plan, valid_name, last_high, transfers, open_edge);
+  endtask
+
   // ==========================================================================
   // Tests
   // ==========================================================================
@@ -520,6 +636,8 @@
     r_waiting      = 1'b0;
     command_before = 1'b0;
     closed_before  = 1'b1;
+    b_transfers    = 0;
+    r_transfers    = 0;
     sync_checks    = 1'b0;
 
     $display("INFO Power-on reset");
@@ -856,6 +974,12 @@
     write(IRQ, 32'h0000_0000, 4'h1, OKAY);
     settle();
 
+    // Release 1.5: a response held at an AXI reset is dropped with the port
+    response_close(1'b0, 1'b1);
+    response_close(1'b0, 1'b0);
+    response_close(1'b1, 1'b1);
+    response_close(1'b1, 1'b0);
+
     // Result
     if (errors == 0) begin
       $display("PASS pme_axi_tb");
