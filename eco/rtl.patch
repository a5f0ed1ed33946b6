diff --git a/rtl/gmp_pkg.sv b/rtl/gmp_pkg.sv
index 0e736c0..d21fc50 100644
--- a/rtl/gmp_pkg.sv
+++ b/rtl/gmp_pkg.sv
@@ -70,7 +70,17 @@ package gmp_pkg;
     EV_INJECTED_FCS      = 6'd19,
     EV_INJECTION_MISSED  = 6'd20,
     EV_TRIG_IN           = 6'd21,
-    EV_DELAY_CHECK_ERROR = 6'd22
+    EV_DELAY_CHECK_ERROR = 6'd22,
+    EV_ANY_INJECTION     = 6'd63
   } event_e;
 
+  // Revision field of PARAM[19:16]
+  localparam logic [3:0] REVISION = 4'd1;
+
+  // Code 63 at a trigger select: any applied injection of events 17 to 19.
+  // Every bit of each count is read, since event 18 can count two.
+  function automatic logic any_injection(input logic [NUM_EVENTS-1:0][1:0] count);
+    any_injection = |{count[EV_INJECTED_JC], count[EV_INJECTED_SH], count[EV_INJECTED_FCS]};
+  endfunction
+
 endpackage
diff --git a/rtl/event_counters.sv b/rtl/event_counters.sv
index 3846bfe..a123cdc 100644
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -76,11 +76,16 @@ module event_counters (
   // Trigger output
   // ---------------------------------------------------------------------------
 
+  // Code 63 serves the trigger only, never a counter.
+  logic trig_any_injection;
+
+  assign trig_any_injection = (trig_out_select == gmp_pkg::EV_ANY_INJECTION) && gmp_pkg::any_injection(event_count);
+
   always_ff @(posedge core_clk) begin
     if (core_reset)
       trig_out <= 1'b0;
     else
-      trig_out <= |event_table[trig_out_select];
+      trig_out <= (|event_table[trig_out_select]) || trig_any_injection;
   end
 
 endmodule
diff --git a/rtl/frame_capture.sv b/rtl/frame_capture.sv
index 68801ee..b0abc06 100644
--- a/rtl/frame_capture.sv
+++ b/rtl/frame_capture.sv
@@ -47,6 +47,7 @@ module frame_capture (
   // ---------------------------------------------------------------------------
 
   logic [63:0][1:0] event_table;
+  logic             trigger_any_injection;
   logic             trigger_now;
 
   always_comb begin
@@ -55,13 +56,17 @@ module frame_capture (
       event_table[e] = event_count[e];
   end
 
+  assign trigger_any_injection = (trigger_event_select == gmp_pkg::EV_ANY_INJECTION)
+                                 && gmp_pkg::any_injection(event_count);
+
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       trig_in_event <= 1'b0;
       trigger_now   <= 1'b0;
     end else begin
       trig_in_event <= trig_in;
-      trigger_now   <= trigger_source_event ? (|event_table[trigger_event_select]) : trig_in_event;
+      trigger_now   <= trigger_source_event ? ((|event_table[trigger_event_select]) || trigger_any_injection)
+                                            : trig_in_event;
     end
   end
 
diff --git a/rtl/core_registers.sv b/rtl/core_registers.sv
index 86e73cd..35010a4 100644
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -72,7 +72,7 @@ module core_registers (
   localparam int          COUNTERS    = gmp_pkg::N_COUNTERS;
   localparam int          INDEX_BITS  = $clog2(COUNTERS);
   localparam logic [31:0] ID_VALUE    = 32'h474D_5031;
-  localparam logic [31:0] PARAM_VALUE = {16'd0, 8'(gmp_pkg::LATENCY), 8'(COUNTERS)};
+  localparam logic [31:0] PARAM_VALUE = {12'd0, gmp_pkg::REVISION, 8'(gmp_pkg::LATENCY), 8'(COUNTERS)};
 
   typedef enum logic [4:0] {
     REG_UNMAPPED,
