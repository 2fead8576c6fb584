--- a/rtl/top/ucu_top_spill_arbiter.sv
+++ b/rtl/top/ucu_top_spill_arbiter.sv
@@ -2,7 +2,9 @@
 //
 // Placed at the centre of the strip, it takes one word a cycle from the four
 // spill queues in round-robin order and tags it with its slice and end marker
-// flag. The skid buffer behind it starts the spill-out path.
+// flag. It counts each slice's spill words and puts the count into bits 15
+// to 0 of that slice's end marker. The skid buffer behind it starts the
+// spill-out path.
 module ucu_top_spill_arbiter (
   input  logic                clk,
   input  logic                rst_n,
@@ -49,10 +51,28 @@
     end
   end
 
-  // Beat as {slice, last, data[62:0]}, with bit 63 of the stored word as the flag
+  // Spill words of each slice since its last end marker, modulo 2^16
+  logic [3:0][15:0] word_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      word_count <= '0;
+    end else begin
+      for (int slice = 0; slice < 4; slice++) begin
+        if (pop[slice]) begin
+          word_count[slice] <= head_word[slice][63] ? 16'd0 : word_count[slice] + 16'd1;
+        end
+      end
+    end
+  end
+
+  // Beat as {slice, last, data[62:0]}, with bit 63 of the stored word as the
+  // flag and the word count in bits 15 to 0 of an end marker
+  logic        marker;
   logic [65:0] beat;
 
-  assign beat = {chosen, head_word[chosen]};
+  assign marker = head_word[chosen][63];
+  assign beat = {chosen, head_word[chosen][63:16], marker ? word_count[chosen] : head_word[chosen][15:0]};
 
   ucu_top_skid #(
     .WIDTH (66)
