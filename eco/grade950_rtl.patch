--- a/rtl/top/ucu.sv
+++ b/rtl/top/ucu.sv
@@ -86,9 +86,20 @@
     .rst_n_out (core_rst_n_fabric)
   );
 
+  // The fabric reset is registered on hclk at the east edge before it
+  // crosses. Its AHB input budget and the fabric tree then end at an hclk
+  // register, and the core period bounds only the wire from that register
+  // to the synchronizer. The core sees the reset one hclk cycle later, which
+  // the eight-cycle minimum of hresetn covers.
+  logic hresetn_edge;
+
+  always_ff @(posedge hclk) begin
+    hresetn_edge <= hresetn;
+  end
+
   ucu_sync u_fabric_reset_sync (
     .clk (clk),
-    .d   (hresetn),
+    .d   (hresetn_edge),
     .q   (fabric_rst_n_sync)
   );
 
