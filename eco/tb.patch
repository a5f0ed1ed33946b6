diff --git a/tb/whitney_gmp_tb.sv b/tb/whitney_gmp_tb.sv
index 3871215..2fdd017 100644
--- a/tb/whitney_gmp_tb.sv
+++ b/tb/whitney_gmp_tb.sv
@@ -53,6 +53,7 @@ module whitney_gmp_tb;
   localparam logic [15:0] REG_CAPTURE_ENTRY  = 16'h8000;
 
   localparam logic [31:0] ID_VALUE = 32'h474D_5031;
+  localparam logic [3:0]  REVISION = 4'd1;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
   localparam logic [1:0]  NO_REPLY = 2'b11;
@@ -81,6 +82,7 @@ module whitney_gmp_tb;
   localparam int EV_TRIG_IN           = 21;
   localparam int EV_DELAY_CHECK_ERROR = 22;
   localparam int NUM_EVENTS           = 23;
+  localparam int EV_ANY_INJECTION     = 63;
 
   // block kinds
   localparam int BLOCK_IDLE      = 0;
@@ -433,6 +435,9 @@ module whitney_gmp_tb;
   int           eth_position = 0;
   bit           eth_broken   = 1'b0;
   int           break_next   = 0;
+  int           eth_length_next = 0;
+  int           shape_block  = -1;
+  int           shape_markers = 0;
 
   logic [63:0]  half_data  [HALF_SLOTS];
   int           half_frame [HALF_SLOTS];
@@ -532,6 +537,14 @@ module whitney_gmp_tb;
   int  drive_slot1 = 0;
   int  stretch_count = 0;
 
+  // one recorded stream, replayed under each trigger select
+  bit  stream_record = 1'b0;
+  int  stream_origin = 0;
+  int  stream_length = 0;
+  bit  trace_on      = 1'b0;
+  int  trace_pass    = 0;
+  bit  trig_trace [4][CASE_SLOTS];
+
   // ==========================================================================
   // Coding helpers
   // ==========================================================================
@@ -634,7 +647,10 @@ module whitney_gmp_tb;
 
   function automatic void new_ethernet_frame();
     logic [31:0] crc;
-    if (random_range(0, 99) < long_frame_pct)
+    if (eth_length_next > 0) begin
+      eth_length = eth_length_next;
+      eth_length_next = 0;
+    end else if (random_range(0, 99) < long_frame_pct)
       eth_length = random_range(1000, 1518);
     else
       eth_length = random_range(frame_min, frame_max);
@@ -652,6 +668,18 @@ module whitney_gmp_tb;
     eth_position = 0;
   endfunction
 
+  // Ethernet frame length that puts the terminate `blocks` data blocks after
+  // the start, or that leaves room for one more frame before that point
+  function automatic int shaped_length(input int blocks);
+    int length;
+    if (blocks >= 8 && blocks <= 189)
+      return 8 * blocks + random_range(0, blocks == 189 ? 6 : 7);
+    length = random_range(frame_min, frame_max);
+    if (blocks > 189 && length / 8 > blocks - 12)
+      length = 8 * (blocks - 12);
+    return length;
+  endfunction
+
   function automatic bit client_leadin_done();
     return gen_frame >= dut_first_frame + 2 && !dut_fresh;
   endfunction
@@ -677,6 +705,9 @@ module whitney_gmp_tb;
       marker_countdown = marker_period;
     end
 
+    if (shape_block >= 0 && block_total > shape_block && block_total <= shape_block + shape_markers)
+      marker_left = 1;
+
     if (marker_left > 0) begin
       marker = marker_value(marker_lane);
       bip = random64() >> 8;
@@ -706,7 +737,14 @@ module whitney_gmp_tb;
           end
         end else if (wind_down) begin
           client_state = CLIENT_TAIL;
+        end else if (shape_block >= 0 && block_total >= shape_block - 1) begin
+          // idle from the lone target on
         end else begin
+          // Two idles after each terminate make no idle target, and the
+          // frame whose terminate falls two blocks before shape_block
+          // leaves shape_block the only one.
+          if (shape_block >= 0)
+            eth_length_next = shaped_length(shape_block - 3 - block_total);
           new_ethernet_frame();
           octets = {8'h78, 48'h5555_5555_5555, 8'hD5};
           kind = BLOCK_START;
@@ -1173,6 +1211,11 @@ module whitney_gmp_tb;
     hist_half0[slot]    = half0;
     hist_half1[slot]    = half1;
     hist_trusted[slot]  = target >= trust_from;
+    if (stream_record && target >= stream_origin && target - stream_origin < CASE_SLOTS) begin
+      case_ingress[target - stream_origin] = {data, valid[0], frame[0], valid[1], frame[1]};
+      case_egress[target - stream_origin] = {data, valid[0], frame[0], valid[1], frame[1]};
+      stream_length = target - stream_origin + 1;
+    end
     if (!case_on && !play_on)
       advance_lock();
     if (dump_ingress && target >= trust_from)
@@ -1235,6 +1278,8 @@ module whitney_gmp_tb;
         report_error($sformatf("scan_out %h while scan_mode is 0", scan_out));
       if (trig_out === 1'b1 && count_trig_out)
         trig_out_high++;
+      if (trace_on && cycle >= stream_origin && cycle - stream_origin < CASE_SLOTS)
+        trig_trace[trace_pass][cycle - stream_origin] = trig_out === 1'b1;
     end
   end
 
@@ -1578,6 +1623,8 @@ module whitney_gmp_tb;
                                source, difference));
       else
         account_flip(slot, difference);
+      if (stream_record && source >= stream_origin && source - stream_origin < CASE_SLOTS)
+        case_egress[source - stream_origin][131:4] ^= difference;
     end
 
     if (record_on) begin
@@ -1823,8 +1870,10 @@ module whitney_gmp_tb;
     end
     if (data[15:8] != LATENCY)
       report_error($sformatf("PARAM reports latency %0d", data[15:8]));
-    if (data[31:16] != 0)
-      report_error($sformatf("PARAM unused bits %h", data[31:16]));
+    if (data[19:16] != REVISION)
+      report_error($sformatf("PARAM reports revision %0d", data[19:16]));
+    if (data[31:20] != 0)
+      report_error($sformatf("PARAM unused bits %h", data[31:20]));
   endtask
 
   // counters 1..22 count their own event; the rest repeat some and test
@@ -3607,6 +3656,361 @@ module whitney_gmp_tb;
     print_figures(1'b0);
   endtask
 
+  // ==========================================================================
+  // Test: code 63 at both trigger selects
+  // ==========================================================================
+
+  // The stream is generated and checked once with code 63 at both selects,
+  // then replayed after a core reset under codes 17, 18 and 19 alone. Every
+  // AXI access of a pass falls at the same stream offset in each pass.
+  localparam int TRIGGER_PASSES = 4;
+  localparam int TRIGGER_FRAMES = 12;
+  localparam int TRIGGER_START  = 40;
+  localparam int PAIR_FRAME     = 7;
+  localparam int FRAME_HALVES   = 1900;
+
+  int          trigger_code [TRIGGER_PASSES] = '{EV_ANY_INJECTION, EV_INJECTED_JC, EV_INJECTED_SH, EV_INJECTED_FCS};
+  logic [31:0] window_result [TRIGGER_PASSES][TRIGGER_FRAMES];
+  int          pair_frame = -1;
+
+  function automatic logic [31:0] trigger_value(input int code);
+    return (32'h1 << 16) | (32'(code) << 8) | 32'(code);
+  endfunction
+
+  task automatic wait_stream(input int offset);
+    while (cycle - stream_origin < offset)
+      @(posedge core_clk);
+    #0.1;
+  endtask
+
+  function automatic int client_word(input int stream_bit);
+    return (stream_bit / 64 - dut_half_base) / 2;
+  endfunction
+
+  // Frame n ends on a lone idle target X, and the first idle target Y of
+  // frame n + 1 follows it. Every frame holds an even number of halves, so
+  // frame n + 1 starts a client word, and Y seldom completes in the same
+  // word as the block after it. Up to two markers between X and Y move Y
+  // until it does, so that X and Y are decided in the same cycle.
+  task automatic plan_pair();
+    int end_half;
+    int block;
+    int last_bit;
+    end_half = frame_first_half[(dut_first_frame + PAIR_FRAME - 1) % FRAME_SLOTS] + 2 * FRAME_HALVES;
+    block = (64 * end_half - 1) / 66;
+    gap_min = 2;
+    gap_max = 2;
+    for (int markers = 0; markers < 3; markers++) begin
+      last_bit = 66 * (block + markers) + 131;
+      if (client_word(last_bit) == client_word(last_bit + 66)) begin
+        shape_block = block;
+        shape_markers = markers;
+        pair_frame = dut_first_frame + PAIR_FRAME;
+        return;
+      end
+    end
+    report_error("no marker count puts two sync-header targets in one client word");
+  endtask
+
+  // accesses of one pass, by stream offset
+  task automatic trigger_accesses(input int pass);
+    wait_stream(2 * FRAME_WORDS + 450);
+    if (pass == 0) begin
+      enable_injection(TRIGGER_START);
+    end else begin
+      write_register(REG_SCHED_START, TRIGGER_START);
+      write_register(REG_CONTROL, 32'h1);
+    end
+    for (int frame = 2; frame <= TRIGGER_FRAMES; frame++) begin
+      wait_stream(frame * FRAME_WORDS + 800);
+      if (pass == 0 && frame == PAIR_FRAME - 1)
+        plan_pair();
+      if (frame > 2)
+        read_register(REG_CAPTURE_POS, window_result[pass][frame - 3]);
+      if (frame == TRIGGER_FRAMES)
+        break;
+      // An arm that meets a written word counts it or not by the store's
+      // state, which is not the same in every pass. A capture on valid
+      // words freezes the store first, in every pass alike.
+      write_register(REG_TRIGGER, (trigger_value(trigger_code[pass]) & ~32'h3F00) | (32'(EV_VALID_WORD) << 8));
+      write_register(REG_TRIGGER, trigger_value(trigger_code[pass]));
+      arm_capture(0);
+    end
+  endtask
+
+  // start of a recorded or replayed stream on the recorded axi_clk phase
+  task automatic start_stream(input int pass);
+    @(posedge core_clk);
+    #0.1;
+    if (pass > 0 && (cycle + 2 - stream_origin) % 2 != 0) begin
+      @(posedge core_clk);
+      #0.1;
+    end
+    stream_origin = cycle + 2;
+    axi_style = 0;
+    trace_pass = pass;
+    trace_on = 1'b1;
+  endtask
+
+  task automatic trigger_replay(input int pass, input longint first [64], input int flips [3]);
+    longint expected [64];
+    core_reset(4);
+    wait_cycles(10);
+    configure_counters();
+    write_register(REG_TRIGGER, trigger_value(trigger_code[pass]));
+    case_replay = 1'b0;
+    case_index = 0;
+    case_length = stream_length;
+    start_stream(pass);
+    case_on = 1'b1;
+    fork
+      trigger_accesses(pass);
+      while (case_index < case_length)
+        @(posedge core_clk);
+    join
+    wait_cycles(LATENCY + 40);
+    case_on = 1'b0;
+    trace_on = 1'b0;
+
+    for (int i = 0; i < 64; i++)
+      expected[i] = event_value(first, i);
+    expected[0] = 0;
+    check_counters(expected, $sformatf("trigger replay with code %0d", trigger_code[pass]));
+    expect_register(REG_INJ_JC, flips[CLASS_JC], 32'hFFFF_FFFF, "trigger replay INJ_JC");
+    expect_register(REG_INJ_SH, flips[CLASS_SH], 32'hFFFF_FFFF, "trigger replay INJ_SH");
+    expect_register(REG_INJ_FCS, flips[CLASS_FCS], 32'hFFFF_FFFF, "trigger replay INJ_FCS");
+    write_register(REG_CONTROL, 32'h0);
+  endtask
+
+  // Each window runs from one arm to the next. Code 63 must capture the
+  // earliest trigger of codes 17 to 19, at its entry and position.
+  task automatic compare_windows(output int earliest [3]);
+    int first;
+    for (int c = 0; c < 3; c++)
+      earliest[c] = 0;
+    for (int w = 0; w < TRIGGER_FRAMES - 2; w++) begin
+      first = 0;
+      for (int pass = 1; pass < TRIGGER_PASSES; pass++) begin
+        if (!window_result[pass][w][31])
+          continue;
+        if (first == 0 || window_result[pass][w][9:0] < window_result[first][w][9:0])
+          first = pass;
+        else if (window_result[pass][w][9:0] == window_result[first][w][9:0]
+                 && window_result[pass][w][25:16] != window_result[first][w][25:16])
+          report_error($sformatf("window %0d: codes %0d and %0d trigger at entry %0d, positions %0d and %0d", w,
+                                 trigger_code[first], trigger_code[pass], window_result[pass][w][9:0],
+                                 window_result[first][w][25:16], window_result[pass][w][25:16]));
+      end
+      if (first == 0) begin
+        if (window_result[0][w][31])
+          report_error($sformatf("window %0d: code 63 triggers at entry %0d, codes 17 to 19 never",
+                                 w, window_result[0][w][9:0]));
+      end else begin
+        earliest[first - 1]++;
+        if (window_result[0][w] != window_result[first][w])
+          report_error($sformatf("window %0d: CAPTURE_POS %h under code 63, %h under code %0d, the earliest",
+                                 w, window_result[0][w], window_result[first][w], trigger_code[first]));
+      end
+    end
+  endtask
+
+  task automatic compare_traces(input int flips [3]);
+    int high [TRIGGER_PASSES];
+    int mismatches;
+    bit any;
+    mismatches = 0;
+    for (int pass = 0; pass < TRIGGER_PASSES; pass++)
+      high[pass] = 0;
+    for (int i = 0; i < stream_length; i++) begin
+      any = trig_trace[1][i] | trig_trace[2][i] | trig_trace[3][i];
+      for (int pass = 0; pass < TRIGGER_PASSES; pass++)
+        high[pass] += trig_trace[pass][i];
+      if (trig_trace[0][i] != any) begin
+        mismatches++;
+        if (mismatches <= 5)
+          report_error($sformatf("stream cycle %0d: trig_out %b under code 63, %b/%b/%b under codes 17/18/19", i,
+                                 trig_trace[0][i], trig_trace[1][i], trig_trace[2][i], trig_trace[3][i]));
+      end
+    end
+    if (mismatches > 5)
+      report_error($sformatf("trig_out under code 63 differs from codes 17 to 19 in %0d cycles", mismatches));
+
+    // codes 17 and 19 count one a cycle, and one cycle counts two sync headers
+    if (high[1] != flips[CLASS_JC])
+      report_error($sformatf("trig_out high in %0d cycles under code 17 for %0d flips", high[1], flips[CLASS_JC]));
+    if (high[2] != flips[CLASS_SH] - 1)
+      report_error($sformatf("trig_out high in %0d cycles under code 18 for %0d flips, two in one cycle", high[2],
+                             flips[CLASS_SH]));
+    if (high[3] != flips[CLASS_FCS])
+      report_error($sformatf("trig_out high in %0d cycles under code 19 for %0d flips", high[3], flips[CLASS_FCS]));
+    $display("trigger: trig_out high in %0d/%0d/%0d/%0d cycles under codes 63/17/18/19", high[0], high[1], high[2],
+             high[3]);
+  endtask
+
+  // TRIGGER read in the first axi_clk cycle after core_rst_n rises, refused
+  // while the control side still sees the reset and 0 after it
+  task automatic first_trigger_read_after_core_reset();
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          attempts;
+    attempts = 0;
+    forever begin
+      axi_read(REG_TRIGGER, data, response);
+      if (response == NO_REPLY)
+        report_error("TRIGGER read after a core reset got no response");
+      else if (data != 0)
+        report_error($sformatf("TRIGGER reads %h (%b) after a core reset", data, response));
+      if (response == OKAY)
+        break;
+      attempts++;
+      if (attempts == 6) begin
+        report_error("TRIGGER reads after a core reset were still refused");
+        break;
+      end
+    end
+  endtask
+
+  function automatic int flip_total();
+    return flips_seen[CLASS_JC] + flips_seen[CLASS_SH] + flips_seen[CLASS_FCS];
+  endfunction
+
+  // Code 63 in force across a core reset in mid-traffic. The reset returns
+  // TRIGGER to 0, so trig_out and the capture stay quiet while injection runs
+  // until code 63 is written again. Flips in flight at the reset are lost, so
+  // trig_out is held to the flips only after the drain.
+  task automatic trigger_across_reset();
+    longint expected [64];
+    int     flips;
+    shape_block = -1;
+    gap_min = 2;
+    gap_max = 6;
+    core_reset(4);
+    wait_cycles(10);
+    configure_counters();
+    write_register(REG_TRIGGER, trigger_value(EV_ANY_INJECTION));
+    start_traffic();
+    wait_cycles(4);
+    trig_out_high = 0;
+    count_trig_out = 1'b1;
+    wait_position(dut_first_frame + 2, 450);
+    enable_injection(TRIGGER_START);
+    arm_capture(0);
+    wait_position(inject_first_frame + 1, 700);
+    count_trig_out = 1'b0;
+    if (trig_out_high == 0)
+      report_error("trig_out never high under code 63 before the core reset");
+
+    core_reset(3);
+    first_trigger_read_after_core_reset();
+    expect_register(REG_STATUS, 32'h0, 32'h1C, "STATUS after a core reset with code 63 selected");
+    expect_register(REG_CAPTURE_POS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_POS after a core reset with code 63 selected");
+    configure_counters();
+    arm_capture(0);
+    trig_out_high = 0;
+    count_trig_out = 1'b1;
+    wait_position(dut_first_frame + 2, 450);
+    enable_injection(TRIGGER_START);
+    flips = flip_total();
+    wait_position(inject_first_frame + 2, 100);
+    count_trig_out = 1'b0;
+    if (flip_total() == flips)
+      report_error("no flip after the core reset");
+    if (trig_out_high != 0)
+      report_error($sformatf("trig_out high in %0d cycles with TRIGGER at its reset value", trig_out_high));
+    expect_register(REG_STATUS, 32'h4, 32'h1C, "STATUS with TRIGGER at its reset value");
+
+    write_register(REG_TRIGGER, trigger_value(EV_ANY_INJECTION));
+    expect_register(REG_TRIGGER, trigger_value(EV_ANY_INJECTION), 32'hFFFF_FFFF, "TRIGGER written again");
+    arm_capture(0);
+    flips = flip_total();
+    trig_out_high = 0;
+    count_trig_out = 1'b1;
+    wait_position(inject_first_frame + 4, 100);
+    drain_traffic();
+    count_trig_out = 1'b0;
+    if (trig_out_high == 0 || trig_out_high > flip_total() - flips)
+      report_error($sformatf("trig_out high in %0d cycles under code 63 again, for %0d flips", trig_out_high,
+                             flip_total() - flips));
+    expect_register(REG_STATUS, 32'h18, 32'h1C, "STATUS after code 63 is written again");
+
+    // The reset cleared the counter selects while words went on arriving, so
+    // only the injection counts are whole.
+    model_counts(expected);
+    for (int i = 0; i < 64; i++)
+      if (i < EV_INJECTED_JC || i > EV_INJECTION_MISSED)
+        expected[i] = -1;
+    check_counters(expected, "trigger after a core reset");
+    check_injection_registers("trigger after a core reset");
+  endtask
+
+  task automatic test_trigger();
+    longint      expected [64];
+    longint      first [64];
+    int          flips [3];
+    int          earliest [3];
+    bench_start();
+    pace_mode = PACE_FULL;
+    marker_period = 0;
+    frame_min = 64;
+    frame_max = 300;
+    gap_min = 2;
+    gap_max = 6;
+    // Cm 190 fills group 1, so the client stream crosses each frame end
+    // without a stuff gap and targets on both sides can meet the deadline.
+    cm_pattern = '{190, 190, 190, 190, 190, 190, 190, 190};
+
+    // JC alone, then each class ahead of the others, then every class at
+    // index 0 for the frame end with two sync-header targets
+    schedule_write(TRIGGER_START, make_entry(3, -1, -1, random64()));
+    schedule_write(TRIGGER_START + 1, make_entry(5, 1, 12, random64()));
+    schedule_write(TRIGGER_START + 2, make_entry(0, 20, 0, random64()));
+    schedule_write(TRIGGER_START + 3, make_entry(6, 2, 3, random64()));
+    for (int i = 4; i < 14; i++)
+      schedule_write(TRIGGER_START + i, i < 10 ? make_entry(i % 8, 0, 0, random64()) : 64'h0);
+    write_register(REG_TRIGGER, trigger_value(EV_ANY_INJECTION));
+    for (int pass = 0; pass < TRIGGER_PASSES; pass++)
+      for (int i = 0; i < CASE_SLOTS; i++)
+        trig_trace[pass][i] = 1'b0;
+
+    // recorded pass under code 63, checked flip by flip
+    start_stream(0);
+    stream_length = 0;
+    stream_record = 1'b1;
+    start_traffic();
+    trigger_accesses(0);
+    drain_traffic();
+    stream_record = 1'b0;
+    trace_on = 1'b0;
+    model_counts(expected);
+    check_counters(expected, "trigger code 63");
+    check_injection_registers("trigger code 63");
+    read_all_counters(first);
+    for (int c = 0; c < 3; c++)
+      flips[c] = flips_seen[c];
+    if (pair_frame < 0 || frame_flips[pair_frame % FRAME_SLOTS][CLASS_SH] != 1
+        || frame_flips[(pair_frame + 1) % FRAME_SLOTS][CLASS_SH] != 1)
+      report_error($sformatf("frames %0d and %0d did not run one sync-header flip each", pair_frame, pair_frame + 1));
+    else if (arrival_of_bit(66 * (shape_block + shape_markers) + 131)
+             != arrival_of_bit(66 * (shape_block + shape_markers) + 197))
+      report_error("the two sync-header targets are not decided in one cycle");
+    $display("trigger: %0d cycles recorded, flips jc %0d sh %0d fcs %0d", stream_length, flips[0], flips[1], flips[2]);
+    $display("trigger: sync-header targets at the end of frame %0d and after %0d markers", pair_frame - dut_first_frame,
+             shape_markers);
+
+    for (int pass = 1; pass < TRIGGER_PASSES; pass++)
+      trigger_replay(pass, first, flips);
+    compare_traces(flips);
+    compare_windows(earliest);
+    for (int c = 0; c < 3; c++)
+      if (earliest[c] == 0)
+        report_error($sformatf("no window in which code %0d triggers first", trigger_code[c + 1]));
+    $display("trigger: %0d windows, earliest jc %0d sh %0d fcs %0d", TRIGGER_FRAMES - 2, earliest[0], earliest[1],
+             earliest[2]);
+
+    trigger_across_reset();
+    print_figures(1'b0);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -3663,6 +4067,7 @@ module whitney_gmp_tb;
       "decode":    test_decode();
       "registers": test_registers();
       "case":      test_case();
+      "trigger":   test_trigger();
       default:     report_error({"unknown test ", test_name});
     endcase
     wait_cycles(4);
