--- a/rtl/top/ucu.sv
+++ b/rtl/top/ucu.sv
@@ -250,10 +250,11 @@
     .out_data  (spill_beat)
   );
 
-  // Spill words have bit 63 clear, the end marker is all zero
+  // Spill words have bit 63 clear. An end marker has bit 63 set, the flag
+  // that also drives spill_last, and its slice's word count in bits 15 to 0.
   assign spill_slice = spill_beat[65:64];
   assign spill_last = spill_beat[63];
-  assign spill_data = {1'b0, spill_beat[62:0]};
+  assign spill_data = spill_beat[63:0];
 
   // Statistics and the register port
   logic        core_ready;
--- a/rtl/top/ucu_top_regs.sv
+++ b/rtl/top/ucu_top_regs.sv
@@ -36,7 +36,9 @@
   input  logic [31:0] snapshot
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5543_0001;
+  // Bits 31 to 16 name the unit, bits 15 to 0 give its stepping: 2 from
+  // release 1.4, whose end markers carry the flag in spill_data[63]
+  localparam logic [31:0] ID_VALUE = 32'h5543_0002;
 
   // Core state as seen in hclk
   logic ready_sync;
