Mutant: closed copy loads the staging copy (wrong copy)
Equivalent: A flat peak comes only with every count of its family at 0 (Portolan-PRC plan, Peak unit: a later count wins only
if larger, a lower angle wins a tie), so that family is not found and ~(found_cross & found_along)
is already 1 whenever the flat term is 1. No value of FLAT_FAULT can change tx_fault, STATUS or any
other pin.
--- a/rtl/prc_config.sv
+++ b/rtl/prc_config.sv
@@ -155,7 +155,7 @@
     end else if (window_close) begin
       closed_field_q        <= active_field_q;
       closed_filter_reset_q <= active_filter_reset_q;
-      closed_flat_fault_q   <= active_flat_fault_q;
+      closed_flat_fault_q   <= stage_flat_fault_q;
     end
   end
 
