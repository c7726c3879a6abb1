Mutant: FLAT_FAULT stuck at 1 in the transmit link (stuck value)
Equivalent: A flat peak comes only with every count of its family at 0 (Portolan-PRC plan, Peak unit: a later count wins only
if larger, a lower angle wins a tie), so that family is not found and ~(found_cross & found_along)
is already 1 whenever the flat term is 1. No value of FLAT_FAULT can change tx_fault, STATUS or any
other pin.
--- a/rtl/prc_tx_link.sv
+++ b/rtl/prc_tx_link.sv
@@ -133,7 +133,7 @@
         send_data_q <= 8'h00;
       end
       if (send_first) begin
-        send_fault_q <= ~(packet_q[64] & packet_q[65]) | (flat_fault & (packet_q[66] | packet_q[67]));
+        send_fault_q <= ~(packet_q[64] & packet_q[65]) | (1'b1 & (packet_q[66] | packet_q[67]));
       end
     end
   end
