Mutant: active copy stuck at 0 at the open (stuck value)
Equivalent: A flat peak comes only with every count of its family at 0 (Portolan-PRC plan, Peak unit: a later count wins only
if larger, a lower angle wins a tie), so that family is not found and ~(found_cross & found_along)
is already 1 whenever the flat term is 1. No value of FLAT_FAULT can change tx_fault, STATUS or any
other pin.
--- a/rtl/prc_config.sv
+++ b/rtl/prc_config.sv
@@ -142,7 +142,7 @@
       active_threshold_q    <= stage_threshold_q;
       active_field_q        <= stage_field_q;
       active_filter_reset_q <= stage_filter_reset_q;
-      active_flat_fault_q   <= stage_flat_fault_q;
+      active_flat_fault_q   <= 1'b0;
     end
   end
 
