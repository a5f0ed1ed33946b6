rtl.patch    Release 2.3: a frame start takes the Cm that is being decoded

The frame start loads cm_current from the next-state value of cm_next
(cm_next_d, a new output of gmp_overhead). cm_frame and cm_offset load from
the pending registers in every cycle of row 0, and the first group of a frame
(words 1 to 3 of row 0) takes its decision and acc from cm_current,
which holds the frame's Cm from the cycle after the frame start on. PARAM's
revision field reads 2. Applied by make to a copy of rtl/ (eco/eco.mk).

--- a/rtl/gmp_overhead.sv
+++ b/rtl/gmp_overhead.sv
@@ -16,6 +16,7 @@
   input  logic        m_frame_parity,
 
   output logic [13:0] cm_next,
+  output logic [13:0] cm_next_d,
   output logic [9:0]  sum_d,
 
   output logic        jc_candidate,
@@ -204,6 +205,25 @@
     cm_minus <= cm_next - 14'd1;
   end
 
+  // The value that cm_next takes at the end of this cycle, so that a frame
+  // start in the decode cycle can take the Cm that is being decoded
+  // (gmp_positions). It follows the register's assignments below.
+  always_comb begin
+    cm_next_d = cm_next;
+    if (decode_strobe) begin
+      if (take_field) begin
+        cm_next_d = c_field;
+      end else if (take_increment) begin
+        cm_next_d = cm_plus;
+      end else if (take_decrement) begin
+        cm_next_d = cm_minus;
+      end
+    end
+    if (core_reset) begin
+      cm_next_d = 14'd0;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       cm_next       <= 14'd0;
--- a/rtl/gmp_pkg.sv
+++ b/rtl/gmp_pkg.sv
@@ -74,8 +74,9 @@
     EV_ANY_INJECTION     = 6'd63
   } event_e;
 
-  // Revision field of PARAM[19:16]
-  localparam logic [3:0] REVISION = 4'd1;
+  // Revision field of PARAM[19:16]: 2 from release 2.3, whose frame start
+  // takes the Cm decoded in its own cycle (specification, section Errata)
+  localparam logic [3:0] REVISION = 4'd2;
 
   // Code 63 at a trigger select: any applied injection of events 17 to 19.
   // Every bit of each count is read, since event 18 can count two.
--- a/rtl/gmp_positions.sv
+++ b/rtl/gmp_positions.sv
@@ -16,6 +16,7 @@
   input  logic [5:0]           m_stamp,
   input  logic                 m_frame_parity,
   input  logic [13:0]          cm_next,
+  input  logic [13:0]          cm_next_d,
 
   output logic [13:0]          cm_current,
 
@@ -70,11 +71,21 @@
   // ---------------------------------------------------------------------------
 
   // A Cm above 190 is clamped to 190 (every group data). The clamp and the
-  // offset are computed ahead of the frame start, off the accumulator path.
+  // offset are computed ahead of the frame start, off the accumulator path,
+  // and reach the pending registers 2 and 3 cycles after cm_next. A frame
+  // start takes the Cm that is being decoded in its own cycle (cm_next_d)
+  // into cm_current. cm_frame and cm_offset are loaded from the pending
+  // registers in every cycle of row 0, so that they hold the clamp and offset
+  // of a Cm decoded up to 3 cycles before the marker by the frame's second
+  // group boundary (word 6 of row 0); the first boundary takes its decision
+  // from cm_current (below).
   logic [7:0] cm_pending;
   logic [8:0] cm_pending_offset;
   logic [7:0] cm_frame;
   logic [8:0] cm_offset;
+  logic       row0_window;
+
+  assign row0_window = m_in_frame & (m_row == 2'd0);
 
   always_ff @(posedge core_clk) begin
     cm_pending        <= (cm_next > 14'(GROUPS)) ? 8'(GROUPS) : cm_next[7:0];
@@ -84,12 +95,18 @@
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       cm_current <= 14'd0;
-      cm_frame   <= 8'd0;
-      cm_offset  <= 9'd0 - GROUP_COUNT;
     end else if (frame_start) begin
-      cm_current <= cm_next;
-      cm_frame   <= cm_pending;
-      cm_offset  <= cm_pending_offset;
+      cm_current <= cm_next_d;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      cm_frame  <= 8'd0;
+      cm_offset <= 9'd0 - GROUP_COUNT;
+    end else if (row0_window) begin
+      cm_frame  <= cm_pending;
+      cm_offset <= cm_pending_offset;
     end
   end
 
@@ -111,10 +128,27 @@
   assign next_data   = ~acc_wrapped[8];
   assign acc_next    = next_data ? acc_wrapped[7:0] : acc_sum[7:0];
 
+  // The first boundary of a frame is word 1 of row 0, where acc is 0: group
+  // 1 carries data exactly when Cm reaches 190, and acc then holds 0 or Cm.
+  // It reads cm_current, which holds the frame's Cm from the cycle after the
+  // frame start on. Words 2 and 3 take the same values again, which acc and
+  // group_data already hold there, so that the decode needs no word bit
+  // below bit 2.
+  logic       first_group;
+  logic       first_data;
+  logic [7:0] first_acc;
+
+  assign first_group   = m_valid & m_in_frame & (m_row == 2'd0) & (m_word[7:2] == 6'd0) & ~frame_start;
+  assign first_data    = (cm_current >= 14'(GROUPS));
+  assign first_acc     = first_data ? 8'd0 : cm_current[7:0];
+
   always_ff @(posedge core_clk) begin
     if (core_reset | frame_start) begin
       acc        <= 8'd0;
       group_data <= 1'b0;
+    end else if (first_group) begin
+      acc        <= first_acc;
+      group_data <= first_data;
     end else if (boundary) begin
       acc        <= acc_next;
       group_data <= next_data;
@@ -141,8 +175,8 @@
       p_client <= 2'b00;
     end else begin
       p_valid     <= m_valid;
-      p_client[0] <= payload_word & (boundary_at_lane0 ? next_data : group_data);
-      p_client[1] <= payload_word & ~row_end_word & (boundary ? next_data : group_data);
+      p_client[0] <= first_group ? first_data : payload_word & (boundary_at_lane0 ? next_data : group_data);
+      p_client[1] <= first_group ? first_data : payload_word & ~row_end_word & (boundary ? next_data : group_data);
     end
   end
 
--- a/rtl/whitney_gmp.sv
+++ b/rtl/whitney_gmp.sv
@@ -212,6 +212,7 @@
   // ---------------------------------------------------------------------------
 
   logic [13:0]     cm_next;
+  logic [13:0]     cm_next_d;
   logic [13:0]     cm_current;
   logic [9:0]      sum_d;
   logic            jc_candidate;
@@ -234,6 +235,7 @@
     .m_stamp         (m_stamp),
     .m_frame_parity  (m_frame_parity),
     .cm_next         (cm_next),
+    .cm_next_d       (cm_next_d),
     .sum_d           (sum_d),
     .jc_candidate    (jc_candidate),
     .jc_stamp        (jc_stamp),
@@ -260,6 +262,7 @@
     .m_stamp        (m_stamp),
     .m_frame_parity (m_frame_parity),
     .cm_next        (cm_next),
+    .cm_next_d      (cm_next_d),
     .cm_current     (cm_current),
     .p_valid        (p_valid),
     .p_data         (p_data),
