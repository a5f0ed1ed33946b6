diff --git a/tb/whitney_gmp_tb.sv b/tb/whitney_gmp_tb.sv
index cf6cb8b..3871215 100644
--- a/tb/whitney_gmp_tb.sv
+++ b/tb/whitney_gmp_tb.sv
@@ -15,9 +15,10 @@ module whitney_gmp_tb;
   localparam int FRAME_WORDS   = 956;
   localparam int ROW_HALVES    = 475;
   localparam int GROUPS        = 190;
-  localparam int DEADLINE_WAIT = 4;
+  localparam int DEADLINE_WAIT = 6;
   localparam int NEVER_WAIT    = 16;
   localparam int SWEEP_FRAMES  = 48;
+  localparam int END_SWEEP_FRAMES = 24;
 
   localparam int HISTORY_SLOTS = 256;
   localparam int HALF_SLOTS    = 65536;
@@ -44,6 +45,7 @@ module whitney_gmp_tb;
   localparam logic [15:0] REG_TRIGGER        = 16'h0030;
   localparam logic [15:0] REG_CAPTURE        = 16'h0034;
   localparam logic [15:0] REG_CAPTURE_POS    = 16'h0038;
+  localparam logic [15:0] REG_SCHED_END      = 16'h003C;
   localparam logic [15:0] REG_HISTORY        = 16'h0040;
   localparam logic [15:0] REG_HISTORY_STATUS = 16'h0044;
   localparam logic [15:0] REG_COUNTERS       = 16'h0100;
@@ -462,9 +464,13 @@ module whitney_gmp_tb;
   logic [63:0] schedule_model [256];
   logic [31:0] staged_low = '0;
   int          schedule_start_model = 0;
+  logic [8:0]  schedule_end_model = '0;
+  int          start_register_model = 0;
+  logic [8:0]  end_register_model = '0;
   bit          inject_on = 1'b0;
   int          inject_first_frame = 1 << 30;
   bit          frame_has_entry [FRAME_SLOTS];
+  int          frame_index_model [FRAME_SLOTS];
   logic [63:0] frame_entry     [FRAME_SLOTS];
   bit          frame_lenient   [FRAME_SLOTS];
   int          frame_flips     [FRAME_SLOTS][3];
@@ -940,6 +946,19 @@ module whitney_gmp_tb;
     cm_signalled = next;
   endtask
 
+  // entry of a fetch, counted from the first fetch after inject_enable rose,
+  // in the loop in force
+  function automatic int schedule_index(input int fetch);
+    int index;
+    index = schedule_start_model;
+    for (int i = 0; i < fetch; i++)
+      if (schedule_end_model[8] && index == int'(schedule_end_model[7:0]))
+        index = schedule_start_model;
+      else
+        index = (index + 1) % 256;
+    return index;
+  endfunction
+
   task automatic start_frame();
     gen_frame++;
     if (dut_fresh) begin
@@ -961,10 +980,11 @@ module whitney_gmp_tb;
     frame_flips[gen_frame % FRAME_SLOTS][CLASS_FCS] = 0;
     frame_lenient[gen_frame % FRAME_SLOTS] = 1'b0;
     frame_has_entry[gen_frame % FRAME_SLOTS] = 1'b0;
+    frame_index_model[gen_frame % FRAME_SLOTS] = -1;
     if (inject_on && gen_frame >= inject_first_frame) begin
       frame_has_entry[gen_frame % FRAME_SLOTS] = 1'b1;
-      frame_entry[gen_frame % FRAME_SLOTS] =
-        schedule_model[(schedule_start_model + gen_frame - inject_first_frame) % 256];
+      frame_index_model[gen_frame % FRAME_SLOTS] = schedule_index(gen_frame - inject_first_frame);
+      frame_entry[gen_frame % FRAME_SLOTS] = schedule_model[frame_index_model[gen_frame % FRAME_SLOTS]];
     end
     plan_justification();
   endtask
@@ -1088,9 +1108,15 @@ module whitney_gmp_tb;
     int           half0;
     int           half1;
     logic [131:0] packed_cycle;
+    logic [63:0]  upper;
+    logic [63:0]  lower;
 
     slot = target % HISTORY_SLOTS;
-    data = {random64(), random64()};
+    // The order in which a simulator evaluates the operands of one
+    // expression is undefined, so each draw is a statement of its own.
+    upper = random64();
+    lower = random64();
+    data = {upper, lower};
     valid = 2'b00;
     frame = 2'b00;
     position = -1;
@@ -1913,6 +1939,35 @@ module whitney_gmp_tb;
     return entry;
   endfunction
 
+  // both loop registers read back at once, whatever inject_enable is
+  task automatic write_schedule_start(input logic [31:0] value);
+    write_register(REG_SCHED_START, value);
+    start_register_model = int'(value[7:0]);
+    expect_register(REG_SCHED_START, 32'(value[7:0]), 32'hFFFF_FFFF, "SCHED_START after its write");
+  endtask
+
+  task automatic write_schedule_end(input logic [31:0] value);
+    write_register(REG_SCHED_END, value);
+    end_register_model = value[8:0];
+    expect_register(REG_SCHED_END, 32'(value[8:0]), 32'hFFFF_FFFF, "SCHED_END after its write");
+  endtask
+
+  // Each frame of a run of fetches must have fetched the listed entry and
+  // run its justification flip. The loop tests give every entry they can
+  // reach a justification select of its own, so a wrong entry shows.
+  task automatic expect_fetches(input int first, input int indices [$], input string label);
+    int frame;
+    for (int i = 0; i < indices.size(); i++) begin
+      frame = first + i;
+      if (!frame_has_entry[frame % FRAME_SLOTS] || frame_index_model[frame % FRAME_SLOTS] != indices[i])
+        report_error($sformatf("%s: frame %0d is modelled to fetch entry %0d, expected %0d", label, frame,
+                               frame_index_model[frame % FRAME_SLOTS], indices[i]));
+      else if (frame_flips[frame % FRAME_SLOTS][CLASS_JC] != 1)
+        report_error($sformatf("%s: frame %0d ran %0d justification flips, entry %0d asks one", label, frame,
+                               frame_flips[frame % FRAME_SLOTS][CLASS_JC], indices[i]));
+    end
+  endtask
+
   // ==========================================================================
   // Reset control
   // ==========================================================================
@@ -1923,6 +1978,10 @@ module whitney_gmp_tb;
     quiet_until = 1 << 30;
     trust_from = 1 << 30;
     inject_on = 1'b0;
+    schedule_start_model = 0;
+    schedule_end_model = '0;
+    start_register_model = 0;
+    end_register_model = '0;
     for (int i = 0; i < FRAME_SLOTS; i++)
       frame_lenient[i] = 1'b1;
   endtask
@@ -2034,7 +2093,22 @@ module whitney_gmp_tb;
     if (position < 60 || position > 800)
       report_note("injection enabled close to a frame start");
     write_register(REG_CONTROL, 32'h1);
+    start_register_model = start;
     schedule_start_model = start;
+    schedule_end_model = end_register_model;
+    inject_first_frame = gen_frame + 1;
+    inject_on = 1'b1;
+  endtask
+
+  // inject_enable rises with the loop registers as they were last written
+  task automatic resume_injection();
+    int position;
+    position = gen_row * ROW_WORDS + gen_word;
+    if (position < 60 || position > 800)
+      report_note("injection resumed close to a frame start");
+    write_register(REG_CONTROL, 32'h1);
+    schedule_start_model = start_register_model;
+    schedule_end_model = end_register_model;
     inject_first_frame = gen_frame + 1;
     inject_on = 1'b1;
   endtask
@@ -2156,8 +2230,15 @@ module whitney_gmp_tb;
   // ==========================================================================
 
   task automatic test_inject();
-    longint expected [64];
-    int     frames;
+    longint      expected [64];
+    int          frames;
+    int          loop_first;
+    int          fetches [$];
+    int          samples;
+    int          jc_select;
+    int          sh_select;
+    int          fcs_select;
+    logic [63:0] reserved;
     frames = 140;
     bench_start();
     pace_mode = PACE_RANDOM;
@@ -2172,9 +2253,14 @@ module whitney_gmp_tb;
     for (int i = 0; i < frames + 4; i++) begin
       if (i >= frames)
         schedule_write(i + 7, 64'h0);
-      else if (i >= 20)
-        schedule_write(i + 7, make_entry(random_range(0, 7), random_range(0, 60), random_range(0, 60), random64()));
-      else if (i == 3)
+      else if (i >= 20) begin
+        // Argument order is undefined, so each draw is a statement of its own.
+        jc_select = random_range(0, 7);
+        sh_select = random_range(0, 60);
+        fcs_select = random_range(0, 60);
+        reserved = random64();
+        schedule_write(i + 7, make_entry(jc_select, sh_select, fcs_select, reserved));
+      end else if (i == 3)
         schedule_write(i + 7, make_entry(-1, -1, -1, random64()));
       else if (i == 5)
         schedule_write(i + 7, make_entry(-1, 1023, 1000, random64()));
@@ -2193,6 +2279,32 @@ module whitney_gmp_tb;
     model_counts(expected);
     check_counters(expected, "inject");
     check_injection_registers("inject");
+
+    // loop from entry 253 through 255 to end_entry 2, three times round
+    disable_injection();
+    for (int i = 253; i < 259; i++) begin
+      sh_select = random_range(0, 12);
+      fcs_select = random_range(0, 12);
+      reserved = random64();
+      schedule_write(i % 256, make_entry(i % 8, sh_select, fcs_select, reserved));
+    end
+    schedule_write(3, 64'h0);
+    write_schedule_end(32'h102);
+    samples = latency_samples;
+    start_traffic();
+    wait_position(gen_frame + 1, 450);
+    enable_injection(253);
+    loop_first = inject_first_frame;
+    wait_position(loop_first + 18, 300);
+    for (int i = 0; i < 18; i++)
+      fetches.push_back((253 + i % 6) % 256);
+    expect_fetches(loop_first, fetches, "loop through entry 255");
+    drain_traffic();
+    model_counts(expected);
+    check_counters(expected, "inject loop");
+    check_injection_registers("inject loop");
+    if (latency_samples == samples)
+      report_error("no latency was measured while the loop ran");
     $display("inject: %0d frames checked, flips jc %0d sh %0d fcs %0d, %0d missed",
              frames_finalized, flips_seen[0], flips_seen[1], flips_seen[2], missed_expected);
     print_figures(1'b0);
@@ -2350,12 +2462,36 @@ module whitney_gmp_tb;
     write_register(REG_SCHED_START, 32'h0);
   endtask
 
+  // SCHED_END read in the first axi_clk cycle after core_rst_n rises,
+  // refused while the control side still sees the reset and 0 after it
+  task automatic first_end_read_after_core_reset();
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          attempts;
+    attempts = 0;
+    forever begin
+      axi_read(REG_SCHED_END, data, response);
+      if (response == NO_REPLY)
+        report_error("SCHED_END read after a core reset got no response");
+      else if (data != 0)
+        report_error($sformatf("SCHED_END reads %h (%b) after a core reset", data, response));
+      if (response == OKAY)
+        break;
+      attempts++;
+      if (attempts == 6) begin
+        report_error("SCHED_END reads after a core reset were still refused");
+        break;
+      end
+    end
+  endtask
+
   task automatic test_resets();
     logic [31:0] data;
     logic [31:0] prior;
     logic [1:0]  response;
     longint      expected [64];
     bit          done;
+    int          loop_first;
     bench_start();
     pace_mode = PACE_RANDOM;
     random_gap_pct = 12;
@@ -2471,6 +2607,38 @@ module whitney_gmp_tb;
     drain_traffic();
     model_counts(expected);
     check_counters(expected, "after axi resets");
+
+    // core reset alone while a loop runs: after it the schedule runs modulo
+    // 256 from entry 0
+    for (int i = 0; i < 8; i++)
+      schedule_write(i, make_entry(i, -1, -1, random64()));
+    write_schedule_end(32'h103);
+    start_traffic();
+    wait_position(gen_frame + 1, 300);
+    enable_injection(2);
+    loop_first = inject_first_frame;
+    wait_position(loop_first + 3, 300);
+    expect_fetches(loop_first, {2, 3, 2}, "loop before a core reset");
+    core_reset(3);
+    first_end_read_after_core_reset();
+    expect_register(REG_SCHED_START, 32'h0, 32'hFFFF_FFFF, "SCHED_START after a core reset in mid-injection");
+    expect_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a core reset in mid-injection");
+    configure_counters();
+    wait_position(dut_first_frame + 1, 300);
+    resume_injection();
+    loop_first = inject_first_frame;
+    wait_position(loop_first + 6, 100);
+    expect_fetches(loop_first, {0, 1, 2, 3, 4, 5}, "schedule after a core reset in mid-injection");
+    drain_traffic();
+
+    // The reset cleared the counter selects while words went on arriving, so
+    // only the injection counts are whole.
+    model_counts(expected);
+    for (int i = 0; i < 64; i++)
+      if (i < EV_INJECTED_JC || i > EV_INJECTION_MISSED)
+        expected[i] = -1;
+    check_counters(expected, "injection after a core reset");
+    check_injection_registers("injection after a core reset");
     print_figures(1'b0);
   endtask
 
@@ -2666,6 +2834,8 @@ module whitney_gmp_tb;
     longint      expected [64];
     int          fetch_frame;
     int          sweep_frame;
+    int          loop_first;
+    int          fetches [$];
     bench_start();
 
     // every entry written and read back, reserved bits included
@@ -2753,6 +2923,66 @@ module whitney_gmp_tb;
     wait_position(gen_frame + 1, 100);
     drain_traffic();
 
+    // loop end disabled: the schedule passes end_entry as in release 1.0
+    for (int i = 43; i < 69; i++)
+      schedule_write(i, make_entry(i % 8, -1, i % 2 == 0 ? 0 : -1, 64'h0));
+    write_schedule_end(32'h02D);
+    start_traffic();
+    wait_position(gen_frame + 1, 300);
+    enable_injection(44);
+    loop_first = inject_first_frame;
+    wait_position(loop_first + 5, 100);
+    expect_fetches(loop_first, {44, 45, 46, 47, 48}, "loop end disabled");
+    disable_injection();
+
+    // loop with its start below end_entry, rewritten while it runs
+    wait_position(gen_frame + 1, 300);
+    write_schedule_end(32'h13E);
+    enable_injection(60);
+    loop_first = inject_first_frame;
+    wait_position(loop_first + 1, 300);
+    write_schedule_end(32'h000);
+    wait_position(loop_first + 3, 300);
+    write_schedule_start(32'd66);
+    write_schedule_end(32'h143);
+    wait_position(loop_first + 7, 100);
+    expect_fetches(loop_first, {60, 61, 62, 60, 61, 62, 60}, "loop written in mid-injection");
+    disable_injection();
+    wait_position(gen_frame + 1, 300);
+    resume_injection();
+    loop_first = inject_first_frame;
+    wait_position(loop_first + 5, 100);
+    expect_fetches(loop_first, {66, 67, 66, 67, 66}, "loop after inject_enable rose again");
+    disable_injection();
+
+    // One-entry loop with SCHED_END rewritten in every frame, one cycle
+    // closer to the fetch each time, as the commits above. Each write would
+    // move the next fetch to entry 101 if it took effect.
+    for (int i = 99; i < 103; i++)
+      schedule_write(i, make_entry(i % 8, -1, -1, 64'h0));
+    write_schedule_end(32'h164);
+    wait_position(gen_frame + 1, 300);
+    enable_injection(100);
+    loop_first = inject_first_frame;
+    for (int step = 0; step < END_SWEEP_FRAMES; step++) begin
+      sweep_frame = gen_frame + (gen_row * ROW_WORDS + gen_word > 500 ? 1 : 0);
+      wait_position(sweep_frame, 100);
+      gap_left = 1;
+      wait_position(sweep_frame, FRAME_WORDS - 1 - step);
+      write_schedule_end(step % 2 == 0 ? 32'h000 : 32'h165);
+    end
+    wait_position(gen_frame + 1, 100);
+    for (int frame = loop_first; frame < gen_frame - 1; frame++)
+      fetches.push_back(100);
+    expect_fetches(loop_first, fetches, "one-entry loop");
+    disable_injection();
+    wait_position(gen_frame + 1, 100);
+    drain_traffic();
+    check_injection_registers("schedule loops");
+    model_counts(expected);
+    expected[EV_INJECTION_MISSED] = -1;
+    check_counters(expected, "schedule loops");
+
     // commit while the core is in reset is refused, and the memory keeps
     // its contents over the reset
     @(posedge core_clk);
@@ -2768,6 +2998,7 @@ module whitney_gmp_tb;
     wait_cycles(10);
     write_register(REG_SCHED_ADDR, 32'd20);
     expect_register(REG_SCHED_HI, new_entry[63:32], 32'hFFFF_FFFF, "schedule kept over a core reset");
+    expect_register(REG_SCHED_END, 32'h0, 32'hFFFF_FFFF, "SCHED_END after a core reset");
     print_figures(1'b0);
   endtask
 
@@ -3092,6 +3323,7 @@ module whitney_gmp_tb;
     expect_register(REG_TRIGGER, 32'h0, 32'hFFFF_FFFF, "TRIGGER reset");
     expect_register(REG_CAPTURE, 32'h0, 32'hFFFF_FFFF, "CAPTURE reset");
     expect_register(REG_CAPTURE_POS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_POS reset");
+    expect_register(REG_SCHED_END, 32'h0, 32'hFFFF_FFFF, "SCHED_END reset");
     expect_register(REG_HISTORY, 32'h0, 32'hFFFF_FFFF, "HISTORY reset");
     expect_register(REG_HISTORY_STATUS, 32'h0, 32'hFFFF_FFFF, "HISTORY_STATUS reset");
 
@@ -3100,6 +3332,14 @@ module whitney_gmp_tb;
     expect_register(REG_SCHED_ADDR, 32'hFF, 32'hFFFF_FFFF, "SCHED_ADDR");
     write_register(REG_SCHED_START, 32'hFFFF_FFA5);
     expect_register(REG_SCHED_START, 32'hA5, 32'hFFFF_FFFF, "SCHED_START");
+    write_register(REG_SCHED_END, 32'hFFFF_FFFF);
+    expect_register(REG_SCHED_END, 32'h1FF, 32'hFFFF_FFFF, "SCHED_END");
+    expect_register(REG_SCHED_START, 32'hA5, 32'hFFFF_FFFF, "SCHED_START after a SCHED_END write");
+    write_register(REG_SCHED_START, 32'hFFFF_FF5A);
+    expect_register(REG_SCHED_END, 32'h1FF, 32'hFFFF_FFFF, "SCHED_END after a SCHED_START write");
+    write_register(REG_SCHED_START, 32'hA5);
+    write_register(REG_SCHED_END, 32'hFFFF_FE3C);
+    expect_register(REG_SCHED_END, 32'h03C, 32'hFFFF_FFFF, "SCHED_END with end_enable 0");
     write_register(REG_TRIGGER, 32'hFFFF_FFFF);
     expect_register(REG_TRIGGER, 32'h0001_3F3F, 32'hFFFF_FFFF, "TRIGGER");
     write_register(REG_TRIGGER, 32'h0);
@@ -3153,7 +3393,7 @@ module whitney_gmp_tb;
     // unmapped and misaligned addresses
     for (int i = 0; i < 12; i++) begin
       case (i)
-        0: address = 16'h003C;
+        0: address = 16'h004C;
         1: address = 16'h0048;
         2: address = 16'h00FC;
         3: address = 16'h010C;
@@ -3170,6 +3410,7 @@ module whitney_gmp_tb;
       expect_slverr_write(16'(address), 32'hFFFF_FFFF, "unmapped write");
     end
     expect_register(REG_SCHED_START, 32'hA5, 32'hFFFF_FFFF, "SCHED_START after unmapped writes");
+    expect_register(REG_SCHED_END, 32'h03C, 32'hFFFF_FFFF, "SCHED_END after unmapped writes");
 
     // read and write presented together: the read is served first
     axi_style = 0;
@@ -3389,6 +3630,7 @@ module whitney_gmp_tb;
       crc5_bad_plan[i] = 1'b0;
       jc_value_plan[i] = 0;
       frame_has_entry[i] = 1'b0;
+      frame_index_model[i] = -1;
       frame_entry[i] = '0;
       frame_lenient[i] = 1'b0;
       frame_first_half[i] = -1;
