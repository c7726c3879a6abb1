diff --git a/tests/gatesim/reset_bench.v b/tests/gatesim/reset_bench.v
index 0a0ec79..06fe6a3 100644
--- a/tests/gatesim/reset_bench.v
+++ b/tests/gatesim/reset_bench.v
@@ -156,6 +156,22 @@ module reset_bench;
     tx_clk_seen <= tx_clk;
   end
 
+  // Check the FLAT_FAULT registers of release 1.2 once each release has settled
+  // They are off the scan chains and reach no pin while FLAT_FAULT is unused, so they are read by name.
+  integer flat_checks = 0;
+  always @(posedge clk) begin
+    if (checking && cycle == check_from) begin
+      flat_checks = flat_checks + 1;
+      if ({chip.\u_core/u_config/stage_flat_fault_q , chip.\u_core/u_config/active_flat_fault_q ,
+           chip.\u_core/u_config/closed_flat_fault } !== 3'b000) begin
+        errors = errors + 1;
+        $display("reset: cycle %0d: FLAT_FAULT stage, active and closed copies read %b, expected 000", cycle,
+                 {chip.\u_core/u_config/stage_flat_fault_q , chip.\u_core/u_config/active_flat_fault_q ,
+                  chip.\u_core/u_config/closed_flat_fault });
+      end
+    end
+  end
+
   // Check tdo at every clk edge of the run. The pad drives it at all times, and trst_n alone resets its
   // flop, so it must be 0 or 1 from the start and through every rst_n pulse.
   always @(posedge clk) begin
@@ -321,6 +337,8 @@ module reset_bench;
     if (first_unknown >= 0) $display("reset: first unknown output at cycle %0d", first_unknown);
     if (checked < RUN_CYCLES - 2 * (RESET_CYCLES + SETTLE_CYCLES)) begin
       $display("reset: only %0d clk edges checked: FAILED", checked);
+    end else if (flat_checks != 2) begin
+      $display("reset: FLAT_FAULT registers read after %0d of 2 releases: FAILED", flat_checks);
     end else if (register_reads != REGISTER_READS) begin
       $display("reset: %0d of %0d register reads done by cycle %0d: FAILED", register_reads, REGISTER_READS, cycle);
     end else if (errors == 0) begin
