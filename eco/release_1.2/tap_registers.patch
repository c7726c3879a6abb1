diff --git a/doc/tap_registers.toml b/doc/tap_registers.toml
index 8514355..ba74417 100644
--- a/doc/tap_registers.toml
+++ b/doc/tap_registers.toml
@@ -11,7 +11,7 @@ angles = 7
 [[instruction]]
 name = "IDCODE"
 code = 0x1
-capture = "0x15052001"
+capture = "0x25052001"
 update = "nothing"
 
 [[instruction]]
@@ -50,7 +50,7 @@ unassigned = true
 [[register]]
 name = "IDCODE"
 fields = [
-  { bits = "31:28", name = "VERSION", reset = "0x1", access = "constant", meaning = "version" },
+  { bits = "31:28", name = "VERSION", reset = "0x2", access = "constant", meaning = "version" },
   { bits = "27:12", name = "PART", reset = "0x5052", access = "constant", meaning = "part number" },
   { bits = "11:1", name = "MANUFACTURER", reset = "0x000", access = "constant", meaning = "manufacturer identity" },
   { bits = "0", name = "ONE", reset = "1", access = "constant", meaning = "fixed 1" },
