diff --git a/rtl/core_registers.sv b/rtl/core_registers.sv
index 8ddc090..86e73cd 100644
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -34,6 +34,7 @@ module core_registers (
   output logic                                    schedule_request,
   output logic                                    schedule_write,
   output logic [1:0]                              schedule_select,
+  output logic                                    schedule_end,
   output logic [31:0]                             schedule_write_data,
   input  logic                                    schedule_done,
   input  logic [31:0]                             schedule_read_data,
@@ -131,6 +132,7 @@ module core_registers (
         6'h0C:   decoded = REG_TRIGGER;
         6'h0D:   decoded = REG_CAPTURE;
         6'h0E:   decoded = REG_CAPTURE_POS;
+        6'h0F:   decoded = REG_SCHEDULE;
         6'h10:   decoded = REG_HISTORY;
         6'h11:   decoded = REG_HISTORY_STATUS;
         default: decoded = REG_UNMAPPED;
@@ -299,6 +301,7 @@ module core_registers (
 
   assign schedule_write      = write_q;
   assign schedule_select     = address_q[3:2];
+  assign schedule_end        = address_q[4];
   assign schedule_write_data = write_data_q;
   assign capture_read_entry  = address_q[13:4];
   assign capture_read_word   = address_q[3:2];
diff --git a/rtl/error_injector.sv b/rtl/error_injector.sv
index 8597b7e..d4c0699 100644
--- a/rtl/error_injector.sv
+++ b/rtl/error_injector.sv
@@ -13,6 +13,7 @@ module error_injector
   input  logic            request_write,
   input  logic            request_read,
   input  logic [1:0]      request_select,
+  input  logic            request_end,
   input  logic [31:0]     request_wdata,
   output logic [31:0]     response_rdata,
   output logic            response_ready,
@@ -67,6 +68,7 @@ module error_injector
 
   logic [7:0]  sched_addr;
   logic [7:0]  sched_start;
+  logic [8:0]  sched_end;
   logic [31:0] staged_low;
   logic [31:0] staged_high;
   logic        op_pending;
@@ -143,6 +145,8 @@ module error_injector
   logic addr_clock;
   logic start_load;
   logic start_clock;
+  logic end_load;
+  logic end_clock;
   logic response_load;
   logic response_clock;
   logic register_read;
@@ -151,7 +155,8 @@ module error_injector
   assign low_load      = request_write && request_select == SELECT_LOW;
   assign high_load     = request_write && request_select == SELECT_HIGH;
   assign addr_load     = reset || (request_write && request_select == SELECT_ADDR);
-  assign start_load    = reset || (request_write && request_select == SELECT_START);
+  assign start_load    = reset || (request_write && request_select == SELECT_START && !request_end);
+  assign end_load      = reset || (request_write && request_select == SELECT_START && request_end);
   assign response_load = reset || op_issued || request_write || request_read;
 
   clock_gate u_low_gate (
@@ -182,6 +187,13 @@ module error_injector
     .gated_clock (start_clock)
   );
 
+  clock_gate u_end_gate (
+    .clock       (clk),
+    .enable      (end_load),
+    .test_enable (scan_en),
+    .gated_clock (end_clock)
+  );
+
   clock_gate u_response_gate (
     .clock       (clk),
     .enable      (response_load),
@@ -211,6 +223,14 @@ module error_injector
       sched_start <= request_wdata[7:0];
   end
 
+  // SCHED_END shares SCHED_START's select and is told from it by request_end.
+  always_ff @(posedge end_clock) begin
+    if (reset)
+      sched_end <= '0;
+    else
+      sched_end <= request_wdata[8:0];
+  end
+
   // The answer is read only with response_ready. The gate opens on every
   // request, which keeps its enable one gate deep, and a LOW or HIGH read
   // loads zero until its memory answer arrives with op_issued.
@@ -221,6 +241,8 @@ module error_injector
       response_rdata <= '0;
     else if (register_read && request_select == SELECT_ADDR)
       response_rdata <= {24'd0, sched_addr};
+    else if (register_read && request_end)
+      response_rdata <= {23'd0, sched_end};
     else if (register_read)
       response_rdata <= {24'd0, sched_start};
     else if (!op_issued)
@@ -247,10 +269,42 @@ module error_injector
 
   assign fetch_now = m_sof && inject_enable;
 
+  // The loop in force: copies of SCHED_START and SCHED_END that load only
+  // while injection is off, so that writes during injection take effect the
+  // next time inject_enable rises.
+  logic       active_load;
+  logic       active_clock;
+  logic [7:0] active_start;
+  logic [8:0] active_end;
+  logic       loop_turn;
+
+  assign active_load = reset || !inject_enable;
+  assign loop_turn   = active_end[8] && (frame_index == active_end[7:0]);
+
+  clock_gate u_active_gate (
+    .clock       (clk),
+    .enable      (active_load),
+    .test_enable (scan_en),
+    .gated_clock (active_clock)
+  );
+
+  always_ff @(posedge active_clock) begin
+    if (reset) begin
+      active_start <= '0;
+      active_end   <= '0;
+    end else begin
+      active_start <= sched_start;
+      active_end   <= sched_end;
+    end
+  end
+
   // frame_index follows SCHED_START while injection is off, so the first frame
-  // start after inject_enable rises fetches that entry.
+  // start after inject_enable rises fetches that entry. The fetch after the
+  // loop's end entry fetches the loop's start entry.
   always_ff @(posedge clk) begin
-    if (fetch_now) begin
+    if (fetch_now && loop_turn) begin
+      frame_index <= active_start;
+    end else if (fetch_now) begin
       frame_index <= frame_index + 8'd1;
     end else if (!inject_enable) begin
       frame_index <= sched_start;
diff --git a/rtl/whitney_gmp.sv b/rtl/whitney_gmp.sv
index 218d3c4..4b817ba 100644
--- a/rtl/whitney_gmp.sv
+++ b/rtl/whitney_gmp.sv
@@ -402,6 +402,7 @@ module whitney_gmp
   logic        schedule_request;
   logic        schedule_write;
   logic [1:0]  schedule_select;
+  logic        schedule_end;
   logic [31:0] schedule_write_data;
   logic        schedule_done;
   logic [31:0] schedule_read_data;
@@ -418,6 +419,7 @@ module whitney_gmp
     .request_write   (schedule_request & schedule_write),
     .request_read    (schedule_request & ~schedule_write),
     .request_select  (schedule_select),
+    .request_end     (schedule_end),
     .request_wdata   (schedule_write_data),
     .response_rdata  (schedule_read_data),
     .response_ready  (schedule_done),
@@ -708,6 +710,7 @@ module whitney_gmp
     .schedule_request         (schedule_request),
     .schedule_write           (schedule_write),
     .schedule_select          (schedule_select),
+    .schedule_end             (schedule_end),
     .schedule_write_data      (schedule_write_data),
     .schedule_done            (schedule_done),
     .schedule_read_data       (schedule_read_data),
