Mutant: test_mode term dropped from the flat fault enable (dropped term)
Equivalent: The test_mode term holds the flat term off only while scan has loaded arbitrary states; functionally
the flat term never decides tx_fault (see the flat peak rule), so no pin shows it in an RTL run.
--- a/rtl/prc_core.sv
+++ b/rtl/prc_core.sv
@@ -436,7 +436,7 @@
     .cross_skew        (cross_skew),
     .along_skew        (along_skew),
     // The flat term is held off in test mode, so that scan captures send_fault_q as in release 1.1.
-    .flat_fault        (closed_flat_fault & ~test_mode),
+    .flat_fault        (closed_flat_fault),
     .tx_valid          (tx_valid),
     .tx_mark           (tx_mark),
     .tx_fault          (tx_fault),
