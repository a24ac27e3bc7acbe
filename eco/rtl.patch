diff -ru a/rtl/top/prstx.sv b/rtl/top/prstx.sv
--- a/rtl/top/prstx.sv
+++ b/rtl/top/prstx.sv
@@ -152,6 +152,7 @@
   logic         commit_event;
   logic [11:0]  commit_select;
   logic         capture_release;
+  logic         reset_push;
   logic [3:0]   underflow_set;
   logic         zero_denominator;
   logic         capture_valid;
@@ -239,6 +240,7 @@
     .commit_event         (commit_event),
     .commit_select        (commit_select),
     .capture_release      (capture_release),
+    .reset_push           (reset_push),
     .underflow_set        (underflow_set),
     .sync_error_set       (sync_error_set),
     .zero_denominator_set (zero_denominator),
@@ -358,6 +360,7 @@
     .div_count           (div_count),
     .occasion            (occasion),
     .commit_arm          (commit_event),
+    .disarm              (reset_push),
     .commit_select       (commit_select),
     .cfg_fcw             (cfg_fcw),
     .cfg_phase           (cfg_phase),
diff -ru a/rtl/top/prstx_config_cdc.sv b/rtl/top/prstx_config_cdc.sv
--- a/rtl/top/prstx_config_cdc.sv
+++ b/rtl/top/prstx_config_cdc.sv
@@ -40,6 +40,7 @@
   output logic         commit_event,
   output logic [11:0]  commit_select,
   output logic         capture_release,
+  output logic         reset_push,
 
   input  logic [3:0]   underflow_set,
   input  logic         sync_error_set,
@@ -60,6 +61,7 @@
   input  logic         read_done
 );
 
+  localparam logic [2:0] OP_CONFIG = 3'd0;
   localparam logic [2:0] OP_COMMIT = 3'd1;
   localparam logic [2:0] OP_RELEASE = 3'd2;
   localparam logic [2:0] OP_CLEAR = 3'd3;
@@ -313,6 +315,11 @@
   assign commit_event = commit_event_q;
   assign commit_select = commit_select_q;
   assign capture_release = capture_release_q;
+
+  // the APB side's first push after its reset carries the reset values with operation and address 0; no
+  // access sends a configuration copy from word 0, because that word is read-only
+  assign reset_push = copy && (operation == OP_CONFIG) && (address == 11'd0);
+
   assign sync_error = sticky[4];
 
   assign read_request = read_request_q;
diff -ru a/rtl/top/prstx_run_control.sv b/rtl/top/prstx_run_control.sv
--- a/rtl/top/prstx_run_control.sv
+++ b/rtl/top/prstx_run_control.sv
@@ -35,6 +35,7 @@
   logic        idle;
   logic        start;
   logic        stop;
+  logic        start_run;
   logic        reading_next;
   logic        tail_next;
   logic [15:0] lead;
@@ -79,7 +80,10 @@
     end
   end
 
-  assign reading_next = !hold && (start || (reading && !stop));
+  // a length that became 0 after the occasion was taken drops the run at its start edge, since a count from 0
+  // would only stop after it wrapped
+  assign start_run = start && (cfg_run_length != 24'd0);
+  assign reading_next = !hold && (start_run || (reading && !stop));
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff -ru a/rtl/top/prstx_sync_control.sv b/rtl/top/prstx_sync_control.sv
--- a/rtl/top/prstx_sync_control.sv
+++ b/rtl/top/prstx_sync_control.sv
@@ -40,7 +40,7 @@
 
   // the first sync after a reset is sent even in phase, so the NCOs restart on it
   assign apply_now = reset_sync || (sync_capture && (!in_phase || !aligned));
-  assign sync_error_set = sync_capture && !in_phase && running_q;
+  assign sync_error_set = sync_capture && !in_phase && running_q && aligned;
 
   always_ff @(posedge clk) begin
     if (reset)
diff -ru a/rtl/top/prstx_update_register.sv b/rtl/top/prstx_update_register.sv
--- a/rtl/top/prstx_update_register.sv
+++ b/rtl/top/prstx_update_register.sv
@@ -5,6 +5,7 @@
   input  logic [1:0]   div_count,
   input  logic         occasion,
   input  logic         commit_arm,
+  input  logic         disarm,
   input  logic [11:0]  commit_select,
   input  logic [127:0] cfg_fcw,
   input  logic [127:0] cfg_phase,
@@ -53,7 +54,7 @@
     end else if (commit_arm) begin
       armed_q <= 1'b1;
       select_q <= commit_select;
-    end else if (commit_load) begin
+    end else if (commit_load || disarm) begin
       armed_q <= 1'b0;
     end
   end
