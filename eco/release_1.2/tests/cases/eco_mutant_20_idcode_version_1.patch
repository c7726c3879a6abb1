Mutant: IDCODE of release 1.1 (IDCODE bits)
--- a/rtl/prc_tap.sv
+++ b/rtl/prc_tap.sv
@@ -2,7 +2,7 @@
 
 module prc_tap #(
   parameter int          MACROS = 12,
-  parameter logic [31:0] IDCODE = 32'h25052001
+  parameter logic [31:0] IDCODE = 32'h15052001
 ) (
   input  logic              tck,
   input  logic              trst_n,
