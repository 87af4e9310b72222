--- a/rtl/pme_axi.sv
+++ b/rtl/pme_axi.sv
@@ -260,6 +260,8 @@
   logic [1:0]  rresp_q;
   logic [31:0] rdata_q;
 
+  // A response still held when the port closes is dropped, so that none
+  // completes from the fourth axi_clk edge after s_axi_aresetn falls.
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
       bvalid_q <= 1'b0;
@@ -267,7 +269,7 @@
     end else if (write_go) begin
       bvalid_q <= 1'b1;
       bresp_q  <= write_ok ? RESP_OKAY : RESP_SLVERR;
-    end else if (s_axi_bready) begin
+    end else if (s_axi_bready | axi_closed) begin
       bvalid_q <= 1'b0;
     end
   end
@@ -281,7 +283,7 @@
       rvalid_q <= 1'b1;
       rresp_q  <= read_ok ? RESP_OKAY : RESP_SLVERR;
       rdata_q  <= read_value;
-    end else if (s_axi_rready) begin
+    end else if (s_axi_rready | axi_closed) begin
       rvalid_q <= 1'b0;
     end
   end
