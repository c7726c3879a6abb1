Mutant: closed copy output inverted (inverted condition)
Equivalent: A flat peak comes only with every count of its family at 0 (Portolan-PRC plan, Peak unit: a later count wins only
if larger, a lower angle wins a tie), so that family is not found and ~(found_cross & found_along)
is already 1 whenever the flat term is 1. No value of FLAT_FAULT can change tx_fault, STATUS or any
other pin.
--- a/rtl/prc_config.sv
+++ b/rtl/prc_config.sv
@@ -181,6 +181,6 @@
   assign closed_r_die          = closed_field_q[9];
   assign closed_r_web          = closed_field_q[10];
   assign closed_filter_reset   = closed_filter_reset_q;
-  assign closed_flat_fault     = closed_flat_fault_q;
+  assign closed_flat_fault     = ~closed_flat_fault_q;
 
 endmodule
