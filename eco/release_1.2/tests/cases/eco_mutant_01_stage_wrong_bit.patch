Mutant: staging copy loads CONTROL bit 1 (wrong bit)
Equivalent: A flat peak comes only with every count of its family at 0 (Portolan-PRC plan, Peak unit: a later count wins only
if larger, a lower angle wins a tie), so that family is not found and ~(found_cross & found_along)
is already 1 whenever the flat term is 1. No value of FLAT_FAULT can change tx_fault, STATUS or any
other pin.
--- a/rtl/prc_config.sv
+++ b/rtl/prc_config.sv
@@ -109,7 +109,7 @@
           CONTROL: begin
             stage_enable_q       <= config_data[0];
             stage_filter_reset_q <= config_data[1];
-            stage_flat_fault_q   <= config_data[2];
+            stage_flat_fault_q   <= config_data[1];
           end
           default: begin
             for (int field = 0; field < FIELDS; field++) begin
