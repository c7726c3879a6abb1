diff --git a/rtl/prc_config.sv b/rtl/prc_config.sv
index 4d77b2d..01fa748 100644
--- a/rtl/prc_config.sv
+++ b/rtl/prc_config.sv
@@ -27,7 +27,8 @@ module prc_config (
   output logic [15:0] closed_r_print,
   output logic [15:0] closed_r_die,
   output logic [15:0] closed_r_web,
-  output logic        closed_filter_reset
+  output logic        closed_filter_reset,
+  output logic        closed_flat_fault
 );
 
   // Register addresses
@@ -65,6 +66,7 @@ module prc_config (
   logic [FIELDS-1:0][15:0]  stage_field_q;
   logic                     stage_enable_q;
   logic                     stage_filter_reset_q;
+  logic                     stage_flat_fault_q;
 
   logic [11:0]              active_line_start_q;
   logic [7:0]               active_line_count_q;
@@ -73,9 +75,11 @@ module prc_config (
   logic [7:0]               active_threshold_q;
   logic [FIELDS-1:0][15:0]  active_field_q;
   logic                     active_filter_reset_q;
+  logic                     active_flat_fault_q;
 
   logic [FIELDS-1:0][15:0]  closed_field_q;
   logic                     closed_filter_reset_q;
+  logic                     closed_flat_fault_q;
 
   // Staging copy
   always_ff @(posedge clk or negedge core_reset_n) begin
@@ -88,6 +92,7 @@ module prc_config (
       stage_field_q        <= FIELD_RESET;
       stage_enable_q       <= 1'b1;
       stage_filter_reset_q <= 1'b0;
+      stage_flat_fault_q   <= 1'b0;
     end else begin
       // Clear FILTER_RESET at the open that copies it, unless the same cycle writes CONTROL
       if (window_open) begin
@@ -104,6 +109,7 @@ module prc_config (
           CONTROL: begin
             stage_enable_q       <= config_data[0];
             stage_filter_reset_q <= config_data[1];
+            stage_flat_fault_q   <= config_data[2];
           end
           default: begin
             for (int field = 0; field < FIELDS; field++) begin
@@ -127,6 +133,7 @@ module prc_config (
       active_threshold_q    <= 8'd24;
       active_field_q        <= FIELD_RESET;
       active_filter_reset_q <= 1'b0;
+      active_flat_fault_q   <= 1'b0;
     end else if (window_open) begin
       active_line_start_q   <= stage_line_start_q;
       active_line_count_q   <= stage_line_count_q;
@@ -135,6 +142,7 @@ module prc_config (
       active_threshold_q    <= stage_threshold_q;
       active_field_q        <= stage_field_q;
       active_filter_reset_q <= stage_filter_reset_q;
+      active_flat_fault_q   <= stage_flat_fault_q;
     end
   end
 
@@ -143,9 +151,11 @@ module prc_config (
     if (!core_reset_n) begin
       closed_field_q        <= FIELD_RESET;
       closed_filter_reset_q <= 1'b0;
+      closed_flat_fault_q   <= 1'b0;
     end else if (window_close) begin
       closed_field_q        <= active_field_q;
       closed_filter_reset_q <= active_filter_reset_q;
+      closed_flat_fault_q   <= active_flat_fault_q;
     end
   end
 
@@ -171,5 +181,6 @@ module prc_config (
   assign closed_r_die          = closed_field_q[9];
   assign closed_r_web          = closed_field_q[10];
   assign closed_filter_reset   = closed_filter_reset_q;
+  assign closed_flat_fault     = closed_flat_fault_q;
 
 endmodule
diff --git a/rtl/prc_core.sv b/rtl/prc_core.sv
index fa427e0..e7a0e5a 100644
--- a/rtl/prc_core.sv
+++ b/rtl/prc_core.sv
@@ -73,6 +73,7 @@ module prc_core #(
   logic [15:0] closed_r_die;
   logic [15:0] closed_r_web;
   logic        closed_filter_reset;
+  logic        closed_flat_fault;
 
   // window control
   logic        window_open;
@@ -237,7 +238,8 @@ module prc_core #(
     .closed_r_print        (closed_r_print),
     .closed_r_die          (closed_r_die),
     .closed_r_web          (closed_r_web),
-    .closed_filter_reset   (closed_filter_reset)
+    .closed_filter_reset   (closed_filter_reset),
+    .closed_flat_fault     (closed_flat_fault)
   );
 
   prc_window u_window (
@@ -433,6 +435,8 @@ module prc_core #(
     .correction_web    (correction_web),
     .cross_skew        (cross_skew),
     .along_skew        (along_skew),
+    // The flat term is held off in test mode, so that scan captures send_fault_q as in release 1.1.
+    .flat_fault        (closed_flat_fault & ~test_mode),
     .tx_valid          (tx_valid),
     .tx_mark           (tx_mark),
     .tx_fault          (tx_fault),
diff --git a/rtl/prc_tap.sv b/rtl/prc_tap.sv
index 451fff7..95abf17 100644
--- a/rtl/prc_tap.sv
+++ b/rtl/prc_tap.sv
@@ -2,7 +2,7 @@
 
 module prc_tap #(
   parameter int          MACROS = 12,
-  parameter logic [31:0] IDCODE = 32'h15052001
+  parameter logic [31:0] IDCODE = 32'h25052001
 ) (
   input  logic              tck,
   input  logic              trst_n,
diff --git a/rtl/prc_tx_link.sv b/rtl/prc_tx_link.sv
index f11a689..be742ca 100644
--- a/rtl/prc_tx_link.sv
+++ b/rtl/prc_tx_link.sv
@@ -13,6 +13,7 @@ module prc_tx_link (
   input  logic [15:0] correction_web,
   input  logic [7:0]  cross_skew,
   input  logic [7:0]  along_skew,
+  input  logic        flat_fault,
   output logic        tx_valid,
   output logic        tx_mark,
   output logic        tx_fault,
@@ -132,7 +133,7 @@ module prc_tx_link (
         send_data_q <= 8'h00;
       end
       if (send_first) begin
-        send_fault_q <= ~(packet_q[64] & packet_q[65]);
+        send_fault_q <= ~(packet_q[64] & packet_q[65]) | (flat_fault & (packet_q[66] | packet_q[67]));
       end
     end
   end
