Mutant: staging copy reset to 1 (wrong reset)
Equivalent: A flat peak comes only with every count of its family at 0 (Portolan-PRC plan, Peak unit: a later count wins only
if larger, a lower angle wins a tie), so that family is not found and ~(found_cross & found_along)
is already 1 whenever the flat term is 1. No value of FLAT_FAULT can change tx_fault, STATUS or any
other pin.
--- a/rtl/prc_config.sv
+++ b/rtl/prc_config.sv
@@ -92,7 +92,7 @@
       stage_field_q        <= FIELD_RESET;
       stage_enable_q       <= 1'b1;
       stage_filter_reset_q <= 1'b0;
-      stage_flat_fault_q   <= 1'b0;
+      stage_flat_fault_q   <= 1'b1;
     end else begin
       // Clear FILTER_RESET at the open that copies it, unless the same cycle writes CONTROL
       if (window_open) begin
