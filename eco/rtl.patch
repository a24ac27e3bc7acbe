diff -ru a/rtl/top/prstx.sv b/rtl/top/prstx.sv
--- a/rtl/top/prstx.sv
+++ b/rtl/top/prstx.sv
@@ -353,7 +353,7 @@
 
   prstx_update_register u_update (
     .clk                 (clk_core_free),
-    .scan_mode           (scan_mode),
+    .scan_en             (scan_en),
     .reset               (reset_top),
     .div_count           (div_count),
     .occasion            (occasion),
@@ -405,7 +405,7 @@
   prstx_clock_gate u_update_clockgate (
     .clk         (clk_core_free),
     .enable      (update_load || reset_top),
-    .test_enable (scan_mode),
+    .test_enable (scan_en),
     .clk_gated   (clk_update_copy)
   );
 
diff -ru a/rtl/top/prstx_update_register.sv b/rtl/top/prstx_update_register.sv
--- a/rtl/top/prstx_update_register.sv
+++ b/rtl/top/prstx_update_register.sv
@@ -1,6 +1,6 @@
 module prstx_update_register (
   input  logic         clk,
-  input  logic         scan_mode,
+  input  logic         scan_en,
   input  logic         reset,
   input  logic [1:0]   div_count,
   input  logic         occasion,
@@ -58,14 +58,13 @@
     end
   end
 
-  // the fields load only in the first clk_core cycle of a clk_div4 cycle, or in reset, so their clock passes only
-  // the edges that end such cycles
+  // the fields' clock passes only the edges on which a commit or a loop update loads them, and every edge of reset
   logic clk_fields;
 
   prstx_clock_gate u_fields_clockgate (
     .clk         (clk),
-    .enable      (first_core_cycle || reset),
-    .test_enable (scan_mode),
+    .enable      (commit_load || loop_load || reset),
+    .test_enable (scan_en),
     .clk_gated   (clk_fields)
   );
 
