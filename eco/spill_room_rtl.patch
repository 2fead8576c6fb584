diff -ru a/rtl/slice/ucu_spill_queue.sv b/rtl/slice/ucu_spill_queue.sv
--- a/rtl/slice/ucu_spill_queue.sv
+++ b/rtl/slice/ucu_spill_queue.sv
@@ -1,4 +1,4 @@
-// Spill queue of one bank, five entries of {count, key}
+// Spill queue of one bank, six entries of {count, key}
 module ucu_spill_queue
   import ucu_pkg::*;
 (
diff -ru a/rtl/ucu_pkg.sv b/rtl/ucu_pkg.sv
--- a/rtl/ucu_pkg.sv
+++ b/rtl/ucu_pkg.sv
@@ -6,7 +6,7 @@
   parameter int LANES = 8;
   parameter int KEY_W = 32;
   parameter int CNT_W = 31;
-  parameter int SPILL_DEPTH = 5;
+  parameter int SPILL_DEPTH = 6;
 
   // Derived widths
   parameter int BANK_W = $clog2(BANKS);
