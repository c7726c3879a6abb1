Mutant: cross-web found bit in place of its flat bit (wrong bit)
--- a/rtl/prc_tx_link.sv
+++ b/rtl/prc_tx_link.sv
@@ -133,7 +133,7 @@
         send_data_q <= 8'h00;
       end
       if (send_first) begin
-        send_fault_q <= ~(packet_q[64] & packet_q[65]) | (flat_fault & (packet_q[66] | packet_q[67]));
+        send_fault_q <= ~(packet_q[64] & packet_q[65]) | (flat_fault & (packet_q[64] | packet_q[67]));
       end
     end
   end
