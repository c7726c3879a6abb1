Mutant: transmit link takes the closed FILTER_RESET (wrong copy)
Equivalent: A flat peak comes only with every count of its family at 0 (Portolan-PRC plan, Peak unit: a later count wins only
if larger, a lower angle wins a tie), so that family is not found and ~(found_cross & found_along)
is already 1 whenever the flat term is 1. No value of FLAT_FAULT can change tx_fault, STATUS or any
other pin.
--- a/rtl/prc_core.sv
+++ b/rtl/prc_core.sv
@@ -436,7 +436,7 @@
     .cross_skew        (cross_skew),
     .along_skew        (along_skew),
     // The flat term is held off in test mode, so that scan captures send_fault_q as in release 1.1.
-    .flat_fault        (closed_flat_fault & ~test_mode),
+    .flat_fault        (closed_filter_reset & ~test_mode),
     .tx_valid          (tx_valid),
     .tx_mark           (tx_mark),
     .tx_fault          (tx_fault),
