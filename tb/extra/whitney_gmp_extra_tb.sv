// ============================================================================
// whitney_gmp_extra_tb.sv    Arm cycle, lock, marker, AXI and injection checks
// ============================================================================

`timescale 1ns/1ps

module whitney_gmp_extra_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int ROW_WORDS   = 239;
  localparam int FRAME_WORDS = 956;
  localparam int ROW_HALVES  = 475;
  localparam int GROUPS      = 190;
  localparam int SLOTS       = 8192;
  localparam int HALF_SLOTS  = 16384;
  localparam int AXI_TIMEOUT = 400;
  localparam int POLL_LIMIT  = 60;
  localparam int LATENCY     = 22;
  localparam int NUM_EVENTS  = 23;
  localparam int CASE_LINES  = 16384;

  // register map
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0008;
  localparam logic [15:0] REG_STATUS        = 16'h000C;
  localparam logic [15:0] REG_CM            = 16'h0010;
  localparam logic [15:0] REG_INJ_JC        = 16'h0014;
  localparam logic [15:0] REG_INJ_SH        = 16'h0018;
  localparam logic [15:0] REG_INJ_FCS       = 16'h001C;
  localparam logic [15:0] REG_SCHED_ADDR    = 16'h0020;
  localparam logic [15:0] REG_SCHED_LO      = 16'h0024;
  localparam logic [15:0] REG_SCHED_HI      = 16'h0028;
  localparam logic [15:0] REG_SCHED_START   = 16'h002C;
  localparam logic [15:0] REG_TRIGGER       = 16'h0030;
  localparam logic [15:0] REG_CAPTURE       = 16'h0034;
  localparam logic [15:0] REG_CAPTURE_POS   = 16'h0038;
  localparam logic [15:0] REG_UNMAPPED      = 16'h004C;
  localparam logic [15:0] REG_COUNTERS      = 16'h0100;
  localparam logic [15:0] REG_HISTORY_ENTRY = 16'h1000;
  localparam logic [15:0] REG_CAPTURE_ENTRY = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h474D_5031;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;
  localparam logic [1:0]  NO_REPLY = 2'b11;

  // event codes
  localparam int EV_VALID_WORD   = 1;
  localparam int EV_FRAME_START  = 2;
  localparam int EV_MARKER_ERROR = 3;
  localparam int EV_CLIENT_WORD  = 9;
  localparam int EV_LOCK_GAINED  = 10;
  localparam int EV_LOCK_LOST    = 11;
  localparam int EV_SH_ERROR     = 12;
  localparam int EV_INJECTED_JC  = 17;
  localparam int EV_INJECTED_SH  = 18;
  localparam int EV_INJECTED_FCS = 19;
  localparam int EV_MISSED       = 20;

  // Lock is declared on the 64th valid header. From stream bit 0 that is
  // block 63, which ends with client word 32 (halves 64 and 65), so half 65
  // is the last one that the decision needs.
  localparam int LOCK_HALF = 65;

  // From the slot of that half to trig_out high: lane merge 2 cycles after
  // the slot, block sync result at E(s+6), trig_out registered one edge later.
  localparam int LOCK_DELAY = 9;

  // traffic kinds
  localparam int TRAFFIC_OFF    = 0;
  localparam int TRAFFIC_TAGGED = 1;
  localparam int TRAFFIC_GMP    = 2;
  localparam int TRAFFIC_CASE   = 3;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        rx_clk0     = 1'b0;
  logic [63:0] rx_data0    = '0;
  logic        rx_valid0   = 1'b0;
  logic        rx_frame0   = 1'b0;
  logic        rx_clk1     = 1'b0;
  logic [63:0] rx_data1    = '0;
  logic        rx_valid1   = 1'b0;
  logic        rx_frame1   = 1'b0;
  wire         tx_clk0;
  wire  [63:0] tx_data0;
  wire         tx_valid0;
  wire         tx_frame0;
  wire         tx_clk1;
  wire  [63:0] tx_data1;
  wire         tx_valid1;
  wire         tx_frame1;
  logic        axi_clk     = 1'b0;
  logic        axi_rst_n   = 1'b0;
  logic [15:0] axi_awaddr  = '0;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  logic        axi_wvalid  = 1'b0;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  logic        axi_bready  = 1'b0;
  logic [15:0] axi_araddr  = '0;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  logic        axi_rready  = 1'b0;
  logic        trig_in     = 1'b0;
  wire         trig_out;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [15:0] scan_in     = '0;
  wire  [15:0] scan_out;

  whitney_gmp dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_clk0     (rx_clk0),
    .rx_data0    (rx_data0),
    .rx_valid0   (rx_valid0),
    .rx_frame0   (rx_frame0),
    .rx_clk1     (rx_clk1),
    .rx_data1    (rx_data1),
    .rx_valid1   (rx_valid1),
    .rx_frame1   (rx_frame1),
    .tx_clk0     (tx_clk0),
    .tx_data0    (tx_data0),
    .tx_valid0   (tx_valid0),
    .tx_frame0   (tx_frame0),
    .tx_clk1     (tx_clk1),
    .tx_data1    (tx_data1),
    .tx_valid1   (tx_valid1),
    .tx_frame1   (tx_frame1),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .trig_in     (trig_in),
    .trig_out    (trig_out),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  logic [63:0] random_state = 64'hD1B5_4A32_D192_ED03;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name   = "arm";
  int    seed        = 1;
  real   core_period = 1.0;
  real   rx_phase0   = 0.300;
  real   rx_phase1   = 0.300;
  real   rx_delay0   = 0.200;
  real   rx_delay1   = 0.200;
  real   axi_delay   = 0.250;
  real   trig_delay  = 0.250;
  real   reset_delay = 0.300;
  int    timeout_us  = 100;

  task automatic read_settings();
    int  value;
    real period;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if ($value$plusargs("rx_phase0=%d", value)) rx_phase0 = value / 1000.0;
    if ($value$plusargs("rx_phase1=%d", value)) rx_phase1 = value / 1000.0;
    if ($value$plusargs("rx_delay0=%d", value)) rx_delay0 = value / 1000.0;
    if ($value$plusargs("rx_delay1=%d", value)) rx_delay1 = value / 1000.0;
    if ($value$plusargs("axi_delay=%d", value)) axi_delay = value / 1000.0;
    if ($value$plusargs("timeout_us=%d", value)) timeout_us = value;
    random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 23) ^ 64'(seed);
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int cycle       = 0;
  int error_count = 0;
  int check_count = 0;

  task automatic report_error(input string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic expect_true(input bit condition, input string text);
    check_count++;
    if (!condition)
      report_error(text);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk toggles with every core_clk rise, so each of its rising edges
  // falls on a core_clk rising edge
  task automatic run_clocks();
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  always @(posedge core_clk) begin
    #(rx_phase0);
    rx_clk0 = 1'b1;
    #(core_period / 2.0);
    rx_clk0 = 1'b0;
  end

  always @(posedge core_clk) begin
    #(rx_phase1);
    rx_clk1 = 1'b1;
    #(core_period / 2.0);
    rx_clk1 = 1'b0;
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  // Slot s is driven after the rx edges of cycle s - 1 and captured in
  // cycle s. Each word of the tagged traffic carries its slot in bits
  // [127:96], so a capture entry names the word it holds.
  int           traffic       = TRAFFIC_OFF;
  logic [127:0] slot_data     [SLOTS];
  logic         slot_valid    [SLOTS];
  logic         slot_frame    [SLOTS];
  logic         slot_valid1   [SLOTS];
  logic         slot_frame1   [SLOTS];
  logic [127:0] slot_expect   [SLOTS];
  int           slot_position [SLOTS];
  bit           gap_slot      [int];
  int           tagged_position = 0;
  int           valid_sent      = 0;
  int           markers_sent    = 0;

  // Case files of the reference model. Line i is driven in slot
  // case_origin + i, and its egress line is expected 22 cycles later.
  logic [131:0] case_ingress    [CASE_LINES];
  logic [131:0] case_egress     [CASE_LINES];
  logic [63:0]  case_schedule   [256];
  logic [47:0]  case_header     [64];
  int           case_origin     = 0;
  int           case_length     = 0;
  int           case_lines_sent = 0;

  // ==========================================================================
  // ODU4 frames with a GMP client of idle blocks
  // ==========================================================================

  int           cm_value         = 188;
  int           frame_cm         = 0;
  int           decoded_cm       = 0;
  int           jc_rows          = 0;
  int           cm_change_frame  = -1;
  int           cm_change_value  = 0;
  int           frame_index      = -1;
  int           gen_row          = 0;
  int           gen_word         = 0;
  int           restart_frame    = -1;
  int           restart_position = -1;
  int           early_markers    = 0;
  int           frame_start_slot = -1;
  int           jc3_slot         = -1;
  int           halves_sent      = 0;
  int           blocks_sent      = 0;
  int           half_slot        [HALF_SLOTS];
  logic [191:0] client_bits      = '0;
  int           client_count     = 0;
  logic [57:0]  scrambler        = '1;
  int           bad_from         [8];
  int           bad_to           [8];
  int           bad_ranges       = 0;

  function automatic logic [7:0] crc8_jc(input logic [15:0] message);
    logic [7:0] remainder;
    remainder = '0;
    for (int i = 15; i >= 0; i--)
      remainder = {remainder[6:0], 1'b0} ^ ((remainder[7] ^ message[i]) ? 8'h0D : 8'h00);
    return remainder;
  endfunction

  // payload bit i is bit i mod 8 of octet i/8 and is sent as bit 63 - i
  function automatic logic [63:0] stream_order(input logic [63:0] octets);
    logic [63:0] payload;
    for (int i = 0; i < 64; i++)
      payload[63 - i] = octets[56 - 8 * (i / 8) + (i % 8)];
    return payload;
  endfunction

  function automatic logic [63:0] scramble(input logic [63:0] payload);
    logic [63:0] result;
    for (int i = 63; i >= 0; i--) begin
      result[i] = payload[i] ^ scrambler[38] ^ scrambler[57];
      scrambler = {scrambler[56:0], result[i]};
    end
    return result;
  endfunction

  function automatic bit header_invalid(input int block);
    for (int i = 0; i < bad_ranges; i++)
      if (block >= bad_from[i] && block < bad_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [65:0] next_block();
    logic [1:0]  header;
    logic [63:0] payload;
    header = 2'b10;
    payload = scramble(stream_order({8'h1E, 56'h0}));
    if (header_invalid(blocks_sent))
      header = blocks_sent % 2 == 0 ? 2'b00 : 2'b11;
    blocks_sent++;
    return {header, payload};
  endfunction

  function automatic logic [63:0] client_half();
    while (client_count < 64) begin
      client_bits = (client_bits << 66) | {126'h0, next_block()};
      client_count += 66;
    end
    client_count -= 64;
    return client_bits[client_count +: 64];
  endfunction

  function automatic bit group_has_data(input int group, input int cm);
    return cm > 0 && ((group * cm) % GROUPS) < cm;
  endfunction

  // JC1 to JC3 carry Cm with II = DI = 0 and a good CRC-8; D1 to D10 are 0
  function automatic logic [127:0] overhead_word(input int row);
    logic [127:0] word;
    logic [13:0]  c_field;
    logic [7:0]   jc [3];
    word = {random64(), 64'h0};
    word[63:0] = random64();
    c_field = 14'(cm_value);
    jc[0] = c_field[13:6];
    jc[1] = {c_field[5:0], 2'b00};
    jc[2] = crc8_jc({jc[0], jc[1]});
    if (row == 0)
      word[127:80] = 48'hF6F6_F628_2828;
    word[15:0] = row <= 2 ? {8'h00, jc[row]} : 16'h0000;
    return word;
  endfunction

  // new client stream for a design that has just left reset
  task automatic restart_stream(input int cm);
    cm_value = cm;
    frame_cm = 0;
    decoded_cm = 0;
    jc_rows = 0;
    cm_change_frame = -1;
    frame_index = -1;
    gen_row = 0;
    gen_word = 0;
    restart_frame = -1;
    early_markers = 0;
    halves_sent = 0;
    blocks_sent = 0;
    client_count = 0;
    bad_ranges = 0;
  endtask

  task automatic gmp_word(input int slot, output logic [127:0] data, output bit marker, output int position);
    logic [63:0] half;
    int          index;

    if (frame_index == restart_frame && gen_row * ROW_WORDS + gen_word == restart_position) begin
      gen_row = 0;
      gen_word = 0;
      restart_frame = -1;
      early_markers++;
    end

    // Cm decoded in a frame applies to the next one, which may start at an
    // early marker; the Cm sent changes only at a frame start
    if (gen_row == 0 && gen_word == 0) begin
      frame_index++;
      frame_start_slot = slot;
      frame_cm = decoded_cm;
      if (frame_index == cm_change_frame)
        cm_value = cm_change_value;
    end
    position = gen_row * ROW_WORDS + gen_word;
    marker = position == 0;

    // JC1 to JC3 of one frame decode Cm when JC3 arrives
    if (gen_word == 0) begin
      data = overhead_word(gen_row);
      if (gen_row == 0)
        jc_rows = 1;
      else if (gen_row == 1)
        jc_rows = jc_rows == 1 ? 2 : 0;
      else if (gen_row == 2) begin
        if (jc_rows == 2)
          decoded_cm = cm_value;
        jc_rows = 0;
        jc3_slot = slot;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        half = random64();
        index = gen_row * ROW_HALVES + 2 * (gen_word - 1) + lane;
        if (!(gen_word == ROW_WORDS - 1 && lane == 1) && group_has_data(index / 10 + 1, frame_cm)) begin
          half = client_half();
          half_slot[halves_sent % HALF_SLOTS] = slot;
          halves_sent++;
        end
        data[127 - 64 * lane -: 64] = half;
      end
    end

    gen_word++;
    if (gen_word == ROW_WORDS) begin
      gen_word = 0;
      gen_row = (gen_row + 1) % 4;
    end
  endtask

  // ==========================================================================
  // Word production and lane drivers
  // ==========================================================================

  task automatic produce(input int slot);
    logic [127:0] data;
    logic [127:0] expect_data;
    logic [63:0]  upper;
    bit           valid;
    bit           marker;
    bit           valid1;
    bit           marker1;
    int           position;
    int           index;
    int           line;

    index = slot % SLOTS;
    upper = random64();
    data = {upper, random64()};
    valid = 1'b0;
    marker = 1'b0;
    position = -1;

    if (gap_slot.exists(slot)) begin
      gap_slot.delete(slot);
    end else if (traffic == TRAFFIC_TAGGED) begin
      valid = 1'b1;
      position = tagged_position;
      marker = position == 0;
      tagged_position = (tagged_position + 1) % FRAME_WORDS;
      data[127:64] = {32'(slot), 32'(slot) ^ 32'hC3A5_5A3C};
    end else if (traffic == TRAFFIC_GMP) begin
      valid = 1'b1;
      gmp_word(slot, data, marker, position);
    end

    valid1 = valid;
    marker1 = marker;
    expect_data = data;
    line = slot - case_origin;
    if (traffic == TRAFFIC_CASE && line >= 0 && line < case_length) begin
      data = case_ingress[line][131:4];
      {valid, marker, valid1, marker1} = case_ingress[line][3:0];
      expect_data = case_egress[line][131:4];
      case_lines_sent = line + 1;
    end

    if (valid) begin
      valid_sent++;
      if (marker)
        markers_sent++;
    end
    slot_data[index]     = data;
    slot_valid[index]    = valid;
    slot_frame[index]    = marker;
    slot_valid1[index]   = valid1;
    slot_frame1[index]   = marker1;
    slot_expect[index]   = expect_data;
    slot_position[index] = position;
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    produce(cycle + 1);
  end

  int lane0_slot;
  int lane1_slot;

  always @(posedge rx_clk0) begin
    lane0_slot = (cycle + 1) % SLOTS;
    #(rx_delay0);
    rx_data0  = slot_data[lane0_slot][127:64];
    rx_valid0 = slot_valid[lane0_slot];
    rx_frame0 = slot_frame[lane0_slot];
  end

  always @(posedge rx_clk1) begin
    lane1_slot = (cycle + 1) % SLOTS;
    #(rx_delay1);
    rx_data1  = slot_data[lane1_slot][63:0];
    rx_valid1 = slot_valid1[lane1_slot];
    rx_frame1 = slot_frame1[lane1_slot];
  end

  // ==========================================================================
  // Trigger input and trig_out
  // ==========================================================================

  bit trig_pulse [int];
  bit trig_hold  = 1'b0;
  int trig_out_cycles [$];

  always @(posedge core_clk) begin
    #(trig_delay);
    trig_in = trig_hold || trig_pulse.exists(cycle);
  end

  always @(negedge core_clk)
    if (trig_out === 1'b1)
      trig_out_cycles.push_back(cycle);

  function automatic int trig_out_count(input int first, input int last);
    int count;
    count = 0;
    foreach (trig_out_cycles[i])
      if (trig_out_cycles[i] >= first && trig_out_cycles[i] <= last)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // AXI response hold
  // ==========================================================================

  // Sampled at the core_clk fall inside each axi_clk cycle. While a valid is
  // low, its channel's response and data must stay at the last ones given,
  // or at 0 after an axi reset.
  logic [1:0]  held_bresp  = '0;
  logic [31:0] held_rdata  = '0;
  logic [1:0]  held_rresp  = '0;
  bit          hold_armed  = 1'b0;
  int          hold_errors = 0;
  int          hold_samples = 0;

  always @(negedge core_clk) begin
    if (axi_clk) begin
      if (!axi_rst_n) begin
        hold_armed = 1'b0;
      end else if (!hold_armed) begin
        hold_armed = 1'b1;
        held_bresp = '0;
        held_rdata = '0;
        held_rresp = '0;
      end
      if (hold_armed) begin
        hold_samples++;
        if (axi_bvalid === 1'b1) begin
          held_bresp = axi_bresp;
        end else if (axi_bresp !== held_bresp) begin
          hold_errors++;
          report_error($sformatf("axi_bresp %b with axi_bvalid low, the last write response was %b", axi_bresp,
                                 held_bresp));
          held_bresp = axi_bresp;
        end
        if (axi_rvalid === 1'b1) begin
          held_rdata = axi_rdata;
          held_rresp = axi_rresp;
        end else if (axi_rdata !== held_rdata || axi_rresp !== held_rresp) begin
          hold_errors++;
          report_error($sformatf("axi_rdata %h axi_rresp %b with axi_rvalid low, the last read gave %h %b", axi_rdata,
                                 axi_rresp, held_rdata, held_rresp));
          held_rdata = axi_rdata;
          held_rresp = axi_rresp;
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int axi_parity   = 0;
  int axi_accesses = 0;

  // cycle of the axi_clk edge at which the last access was accepted (its
  // ready sampled high)
  int accept_cycle = -1;

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
  endtask

  // Starts at the current point, which must lie axi_delay after an axi_clk
  // edge. response_cycle is the cycle of the edge that took the response.
  task automatic axi_write_now(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                               output logic [1:0] response, output int response_cycle);
    bit accepted;
    int waited;
    axi_accesses++;
    response = NO_REPLY;
    response_cycle = -1;
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobes;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      accepted = axi_awready && axi_wready;
      waited++;
      #(axi_delay);
    end while (!accepted && waited < AXI_TIMEOUT);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    if (!accepted) begin
      report_error($sformatf("AXI write to %h not accepted", address));
      axi_idle();
      return;
    end
    accept_cycle = cycle;
    waited = 0;
    do begin
      @(posedge axi_clk);
      accepted = axi_bvalid;
      if (accepted)
        response = axi_bresp;
      waited++;
      #(axi_delay);
    end while (!accepted && waited < AXI_TIMEOUT);
    axi_bready = 1'b0;
    if (!accepted)
      report_error($sformatf("AXI write to %h got no response", address));
    else
      response_cycle = cycle;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    int response_cycle;
    @(posedge axi_clk);
    #(axi_delay);
    axi_write_now(address, data, strobes, response, response_cycle);
  endtask

  // Starts at the current point, which must lie axi_delay after an axi_clk
  // edge.
  task automatic axi_read_now(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit accepted;
    int waited;
    axi_accesses++;
    response = NO_REPLY;
    data = '0;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      accepted = axi_arready;
      waited++;
      #(axi_delay);
    end while (!accepted && waited < AXI_TIMEOUT);
    axi_arvalid = 1'b0;
    axi_araddr  = 16'hFFFF;
    if (!accepted) begin
      report_error($sformatf("AXI read of %h not accepted", address));
      axi_idle();
      return;
    end
    accept_cycle = cycle;
    waited = 0;
    do begin
      @(posedge axi_clk);
      accepted = axi_rvalid;
      if (accepted) begin
        data = axi_rdata;
        response = axi_rresp;
      end
      waited++;
      #(axi_delay);
    end while (!accepted && waited < AXI_TIMEOUT);
    axi_rready = 1'b0;
    if (!accepted)
      report_error($sformatf("AXI read of %h got no response", address));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge axi_clk);
    #(axi_delay);
    axi_read_now(address, data, response);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    expect_true(response == OKAY, $sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    expect_true(response == OKAY, $sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string name);
    logic [31:0] data;
    read_register(address, data);
    expect_true((data & mask) === (expected & mask),
                $sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  task automatic expect_slverr_read(input logic [15:0] address, input string name);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    expect_true(response == SLVERR && data === 32'h0,
                $sformatf("%s: read of %h answered %b with %h, expected SLVERR and 0", name, address, response, data));
  endtask

  task automatic expect_write_response(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                       input logic [1:0] expected, input string name);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    expect_true(response == expected,
                $sformatf("%s: write to %h answered %b, expected %b", name, address, response, expected));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      @(posedge core_clk);
  endtask

  task automatic bench_start();
    fork
      run_clocks();
    join_none
    repeat (12) @(posedge core_clk);
    @(posedge axi_clk);
    #(axi_delay);
    axi_rst_n = 1'b1;
    axi_parity = cycle % 2;
    @(posedge core_clk);
    #(reset_delay);
    core_rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  endtask

  // pin low for `cycles` core periods; the control side then still sees the
  // reset for up to 6 axi_clk cycles
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(reset_delay);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(reset_delay);
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    @(posedge axi_clk);
    #(axi_delay);
    axi_rst_n = 1'b0;
    repeat (cycles) @(posedge axi_clk);
    #(axi_delay);
    axi_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  int counter_code [8] = '{EV_VALID_WORD, EV_FRAME_START, EV_MARKER_ERROR, EV_CLIENT_WORD, EV_LOCK_GAINED,
                           EV_LOCK_LOST, EV_SH_ERROR, 0};

  function automatic string event_name(input int code);
    case (code)
      EV_VALID_WORD:   return "valid word";
      EV_FRAME_START:  return "frame start";
      EV_MARKER_ERROR: return "marker error";
      EV_CLIENT_WORD:  return "client word";
      EV_LOCK_GAINED:  return "lock gained";
      EV_LOCK_LOST:    return "lock lost";
      EV_SH_ERROR:     return "sync-header error";
      default:         return $sformatf("code %0d", code);
    endcase
  endfunction

  task automatic configure_counters();
    for (int i = 0; i < 7; i++)
      write_register(REG_COUNTERS + 16'(16 * i), 32'(counter_code[i]));
  endtask

  task automatic expect_counter(input int code, input longint expected, input string label);
    logic [31:0] low;
    logic [31:0] high;
    longint      value;
    int          index;
    index = -1;
    for (int i = 0; i < 7; i++)
      if (counter_code[i] == code)
        index = i;
    read_register(REG_COUNTERS + 16'(16 * index + 4), low);
    read_register(REG_COUNTERS + 16'(16 * index + 8), high);
    value = {16'h0, high[15:0], low};
    expect_true(value == expected, $sformatf("%s: %s count %0d, expected %0d", label, event_name(code), value, expected));
  endtask

  // ==========================================================================
  // Capture helpers
  // ==========================================================================

  int arm_offset  = 0;
  int trig_offset = 0;

  // first cycle at or after `earliest` on which an axi_clk edge falls
  function automatic int write_cycle_from(input int earliest);
    return earliest % 2 == axi_parity ? earliest : earliest + 1;
  endfunction

  // slot of the word merged in the arm cycle of a CAPTURE write started at
  // the axi_clk edge of cycle `write_cycle`
  function automatic int arm_slot(input int write_cycle);
    return write_cycle + arm_offset;
  endfunction

  // trig_in pulse whose trigger reaches the store in the cycle in which the
  // word of slot `slot` is written
  function automatic int pulse_for(input int slot);
    return slot - trig_offset;
  endfunction

  // waits for the axi_clk edge of cycle `start` and axi_delay after it
  task automatic start_at(input int start, input string what);
    do begin
      @(posedge axi_clk);
      #(axi_delay);
    end while (cycle < start);
    if (cycle != start)
      report_error($sformatf("%s planned for cycle %0d began in cycle %0d", what, start, cycle));
  endtask

  task automatic arm_at(input int write_cycle, input int post, output int response_cycle);
    logic [1:0] response;
    start_at(write_cycle, "arm write");
    axi_write_now(REG_CAPTURE, (32'(post) << 16) | 32'h1, 4'hF, response, response_cycle);
    expect_true(response == OKAY, $sformatf("CAPTURE write answered %b", response));
  endtask

  // a register write or read begun at the axi_clk edge of cycle `start`,
  // which the design accepts at the edge of cycle start + 4
  task automatic write_register_at(input int start, input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    int         response_cycle;
    start_at(start, "write");
    axi_write_now(address, data, 4'hF, response, response_cycle);
    expect_true(response == OKAY, $sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_register_at(input int start, input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    start_at(start, "read");
    axi_read_now(address, data, response);
    expect_true(response == OKAY, $sformatf("read of %h answered %b", address, response));
  endtask

  task automatic arm(input int write_cycle, input int post);
    int response_cycle;
    arm_at(write_cycle, post, response_cycle);
  endtask

  task automatic wait_frozen(input string label);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (!status[4] && polls < POLL_LIMIT);
    expect_true(status[4:2] == 3'b110, $sformatf("%s: STATUS %h, expected triggered and frozen", label, status));
  endtask

  task automatic expect_state(input logic [2:0] state, input string label);
    expect_register(REG_STATUS, 32'(state) << 2, 32'h1C, {label, " STATUS"});
  endtask

  task automatic entry_tag(input int entry, output int tag);
    logic [31:0] data;
    read_register(REG_CAPTURE_ENTRY + 16'(16 * entry), data);
    tag = data;
  endtask

  task automatic expect_entry(input int entry, input int slot, input string label);
    int tag;
    entry_tag(entry, tag);
    expect_true(tag == slot, $sformatf("%s: entry %0d holds the word of slot %0d, expected slot %0d", label, entry, tag,
                                       slot));
  endtask

  task automatic expect_not_entry(input int entry, input int slot, input string label);
    int tag;
    entry_tag(entry, tag);
    expect_true(tag != slot, $sformatf("%s: entry %0d holds the word of slot %0d, which must not be stored there", label,
                                       entry, slot));
  endtask

  // all four words of an entry against the word driven in its slot
  task automatic expect_whole_entry(input int entry, input int slot, input string label);
    logic [31:0]  data;
    logic [127:0] stored;
    for (int w = 0; w < 4; w++) begin
      read_register(REG_CAPTURE_ENTRY + 16'(16 * entry + 4 * w), data);
      stored[127 - 32 * w -: 32] = data;
    end
    expect_true(stored === slot_data[slot % SLOTS], $sformatf("%s: entry %0d holds %h, slot %0d drove %h", label, entry,
                                                              stored, slot, slot_data[slot % SLOTS]));
  endtask

  task automatic read_position(output int entry, output int position, output bit valid);
    logic [31:0] data;
    read_register(REG_CAPTURE_POS, data);
    entry = data[9:0];
    position = data[25:16];
    valid = data[31];
  endtask

  // the frozen capture's trigger word came from slot `slot`
  task automatic expect_trigger(input int slot, input string label, output int entry);
    int position;
    bit valid;
    int tag;
    read_position(entry, position, valid);
    expect_true(valid, $sformatf("%s: CAPTURE_POS not valid after the trigger", label));
    entry_tag(entry, tag);
    expect_true(tag == slot, $sformatf("%s: trigger entry %0d holds slot %0d, expected slot %0d", label, entry, tag, slot));
    expect_true(position == slot_position[slot % SLOTS],
                $sformatf("%s: trigger position %0d, slot %0d was sent at %0d", label, position, slot,
                          slot_position[slot % SLOTS]));
  endtask

  // ==========================================================================
  // Test: arm cycle
  // ==========================================================================

  // Each capture uses full-rate tagged traffic, so the word of slot s is
  // stored at entry s - (first slot of the capture). The arm cycle is
  // located once from an arm of the idle store, whose entry 0 is the first
  // word merged after the arm cycle, and every later arm is written at the
  // same phase of axi_clk.
  task automatic test_arm();
    int write_cycle;
    int response_cycle;
    int a;
    int old_first;
    int old_last;
    int first;
    int pulse;
    int entry;
    int position;
    int kept_entry;
    int kept_position;
    int tag;
    int post;
    int accepted;
    bit valid;
    logic [31:0] data;

    bench_start();
    expect_slverr_read(REG_CAPTURE_ENTRY, "capture entry before any capture");
    write_register(REG_TRIGGER, 32'h0);
    traffic = TRAFFIC_TAGGED;
    wait_cycles(40);

    // Idle store after reset
    write_cycle = write_cycle_from(cycle + 6);
    pulse = write_cycle + 80;
    trig_pulse[pulse] = 1'b1;
    arm_at(write_cycle, 6, response_cycle);
    accepted = accept_cycle;
    wait_frozen("idle arm");
    entry_tag(0, first);
    arm_offset = first - 1 - write_cycle;
    read_position(entry, position, valid);
    entry_tag(entry, tag);
    trig_offset = tag - pulse;
    $display("arm: write accepted in cycle write + %0d, word merged in the arm cycle is slot write + %0d, trigger word is slot pulse + %0d, response in cycle write + %0d",
             accepted - write_cycle, arm_offset, trig_offset, response_cycle - write_cycle);
    // The arm cycle at the pins (interface document, section Control
    // port): it begins 4 core_clk edges after the edge that accepts the
    // write, so its word is the one captured at the rx pins 2 cycles after
    // that edge, and axi_bvalid rises 4 edges after the arm cycle begins
    // and is taken at the next axi_clk edge.
    expect_true(first - 1 == accepted + 2,
                $sformatf("arm cycle located at the merge of slot %0d, write accepted in cycle %0d, expected slot %0d",
                          first - 1, accepted, accepted + 2));
    expect_true(response_cycle == accepted + 10,
                $sformatf("write response taken in cycle %0d, write accepted in cycle %0d, expected cycle %0d",
                          response_cycle, accepted, accepted + 10));
    expect_true(entry == tag - first, $sformatf("idle arm: trigger entry %0d holds slot %0d, entry 0 slot %0d", entry,
                                                tag, first));
    expect_trigger(tag, "idle arm", entry);
    expect_whole_entry(0, first, "idle arm");
    expect_entry(entry + 6, tag + 6, "idle arm, last post-trigger word");
    expect_not_entry(entry + 7, tag + 7, "idle arm, after the freeze");

    // Frozen store
    read_position(kept_entry, kept_position, valid);
    write_cycle = write_cycle_from(cycle + 6);
    a = arm_slot(write_cycle);
    pulse = a + 120;
    trig_pulse[pulse] = 1'b1;
    arm(write_cycle, 6);
    expect_state(3'b001, "arm from frozen");
    read_register(REG_CAPTURE_POS, data);
    expect_true(data == {6'h0, 10'(kept_position), 6'h0, 10'(kept_entry)},
                $sformatf("CAPTURE_POS %h after the arm, expected valid 0 and the last trigger's %0d and %0d", data,
                          kept_position, kept_entry));
    expect_slverr_read(REG_CAPTURE_ENTRY + 16'h30, "capture entry while armed");
    wait_frozen("arm from frozen");
    expect_entry(0, a + 1, "arm from frozen, entry 0");
    expect_trigger(pulse + trig_offset, "arm from frozen", entry);
    expect_true(entry == pulse + trig_offset - (a + 1), $sformatf("arm from frozen: trigger entry %0d", entry));

    // Running store, a word written in the arm cycle
    write_cycle = write_cycle_from(cycle + 6);
    old_first = arm_slot(write_cycle) + 1;
    arm(write_cycle, 8);
    write_cycle = write_cycle_from(cycle + 300);
    a = arm_slot(write_cycle);
    pulse = a + 120;
    trig_pulse[pulse] = 1'b1;
    arm(write_cycle, 8);
    expect_state(3'b001, "arm while running");
    wait_frozen("arm while running");
    expect_whole_entry(0, a, "arm while running, entry 0");
    expect_entry(1, a + 1, "arm while running, entry 1");
    expect_trigger(pulse + trig_offset, "arm while running", entry);
    expect_entry(a - 2 - old_first, a - 2, "arm while running, ending capture");
    expect_entry(a - 1 - old_first, a - 1, "arm while running, word written in the arm cycle");
    expect_not_entry(a - old_first, a, "arm while running, word merged in the arm cycle");

    // Running store, no word written in the arm cycle
    write_cycle = write_cycle_from(cycle + 6);
    old_first = arm_slot(write_cycle) + 1;
    arm(write_cycle, 8);
    write_cycle = write_cycle_from(cycle + 300);
    a = arm_slot(write_cycle);
    gap_slot[a - 1] = 1'b1;
    pulse = a + 100;
    trig_pulse[pulse] = 1'b1;
    arm(write_cycle, 8);
    wait_frozen("arm while running after a gap");
    expect_entry(0, a, "arm while running after a gap, entry 0");
    expect_entry(a - 2 - old_first, a - 2, "arm while running after a gap, ending capture");
    expect_not_entry(a - 1 - old_first, a, "arm while running after a gap, next entry of the ending capture");

    // Running store, no word merged in the arm cycle
    write_cycle = write_cycle_from(cycle + 6);
    old_first = arm_slot(write_cycle) + 1;
    arm(write_cycle, 8);
    write_cycle = write_cycle_from(cycle + 300);
    a = arm_slot(write_cycle);
    gap_slot[a] = 1'b1;
    pulse = a + 100;
    trig_pulse[pulse] = 1'b1;
    arm(write_cycle, 8);
    wait_frozen("arm while running, gap in the arm cycle");
    expect_entry(0, a + 1, "arm while running, gap in the arm cycle, entry 0");
    expect_entry(a - 1 - old_first, a - 1, "arm while running, gap in the arm cycle, word written in it");
    expect_not_entry(a - old_first, a + 1, "arm while running, gap in the arm cycle, next entry of the ending capture");

    // Last post-trigger word written in the arm cycle: the arm wins, since
    // the store is armed in the cycle of its freeze (specification, section
    // 7.1 Arm cycle)
    post = 3;
    write_cycle = write_cycle_from(cycle + 6);
    old_first = arm_slot(write_cycle) + 1;
    arm(write_cycle, post);
    write_cycle = write_cycle_from(cycle + 300);
    a = arm_slot(write_cycle);
    trig_pulse[pulse_for(a - 1 - post)] = 1'b1;
    pulse = a + 100;
    trig_pulse[pulse] = 1'b1;
    arm(write_cycle, 8);
    expect_state(3'b001, "arm at the freeze");
    read_register(REG_CAPTURE_POS, data);
    expect_true(data == {6'h0, 10'(slot_position[(a - 1 - post) % SLOTS]), 6'h0, 10'(a - 1 - post - old_first)},
                $sformatf("arm at the freeze: CAPTURE_POS %h, expected valid 0 and the ended capture's trigger", data));
    wait_frozen("arm at the freeze");
    expect_entry(0, a, "arm at the freeze, entry 0");
    expect_trigger(pulse + trig_offset, "arm at the freeze", entry);
    expect_entry(a - 1 - post - old_first, a - 1 - post, "arm at the freeze, trigger word of the ended capture");
    expect_entry(a - 1 - old_first, a - 1, "arm at the freeze, last post-trigger word");
    expect_not_entry(a - old_first, a, "arm at the freeze, word merged in the arm cycle");

    // Freeze one cycle before the arm: the arm finds the store frozen
    write_cycle = write_cycle_from(cycle + 6);
    old_first = arm_slot(write_cycle) + 1;
    arm(write_cycle, post);
    write_cycle = write_cycle_from(cycle + 300);
    a = arm_slot(write_cycle);
    trig_pulse[pulse_for(a - 2 - post)] = 1'b1;
    pulse = a + 100;
    trig_pulse[pulse] = 1'b1;
    arm(write_cycle, 8);
    expect_state(3'b001, "arm after the freeze");
    wait_frozen("arm after the freeze");
    expect_entry(0, a + 1, "arm after the freeze, entry 0");
    expect_entry(a - 2 - old_first, a - 2, "arm after the freeze, last post-trigger word");
    expect_not_entry(a - 1 - old_first, a - 1, "arm after the freeze, word written in the arm cycle");

    // Trigger reaching the frozen store in the arm cycle is dropped
    write_cycle = write_cycle_from(cycle + 6);
    a = arm_slot(write_cycle);
    trig_pulse[pulse_for(a - 1)] = 1'b1;
    arm(write_cycle, 4);
    wait_cycles(40);
    expect_state(3'b001, "trigger in the arm cycle from frozen");
    expect_register(REG_CAPTURE_POS, 32'h0, 32'h8000_0000, "trigger in the arm cycle from frozen, CAPTURE_POS");
    pulse = cycle + 20;
    trig_pulse[pulse] = 1'b1;
    wait_frozen("trigger in the arm cycle from frozen");
    expect_entry(0, a + 1, "trigger in the arm cycle from frozen, entry 0");
    expect_trigger(pulse + trig_offset, "trigger in the arm cycle from frozen", entry);

    // Trigger one cycle after the arm cycle waits for entry 0
    write_cycle = write_cycle_from(cycle + 6);
    a = arm_slot(write_cycle);
    trig_pulse[pulse_for(a)] = 1'b1;
    arm(write_cycle, 4);
    wait_frozen("trigger after the arm cycle from frozen");
    expect_trigger(a + 1, "trigger after the arm cycle from frozen", entry);
    expect_true(entry == 0, $sformatf("trigger after the arm cycle from frozen: trigger entry %0d, expected 0", entry));

    // Trigger in the arm cycle of a running store is dropped by both captures
    write_cycle = write_cycle_from(cycle + 6);
    old_first = arm_slot(write_cycle) + 1;
    arm(write_cycle, 4);
    write_cycle = write_cycle_from(cycle + 300);
    a = arm_slot(write_cycle);
    trig_pulse[pulse_for(a - 1)] = 1'b1;
    arm(write_cycle, 4);
    wait_cycles(40);
    expect_state(3'b001, "trigger in the arm cycle while running");
    expect_register(REG_CAPTURE_POS, 32'h0, 32'h8000_0000, "trigger in the arm cycle while running, CAPTURE_POS");
    pulse = cycle + 20;
    trig_pulse[pulse] = 1'b1;
    wait_frozen("trigger in the arm cycle while running");
    expect_entry(0, a, "trigger in the arm cycle while running, entry 0");
    expect_entry(a - 1 - old_first, a - 1, "trigger in the arm cycle while running, word written in it");
    expect_trigger(pulse + trig_offset, "trigger in the arm cycle while running", entry);

    // Trigger one cycle after the arm cycle of a running store
    write_cycle = write_cycle_from(cycle + 6);
    arm(write_cycle, 4);
    write_cycle = write_cycle_from(cycle + 300);
    a = arm_slot(write_cycle);
    trig_pulse[pulse_for(a)] = 1'b1;
    arm(write_cycle, 4);
    wait_frozen("trigger after the arm cycle while running");
    expect_trigger(a, "trigger after the arm cycle while running", entry);
    expect_true(entry == 0, $sformatf("trigger after the arm cycle while running: trigger entry %0d, expected 0", entry));

    // A trigger waiting for a word at the arm is dropped
    write_cycle = write_cycle_from(cycle + 6);
    old_first = arm_slot(write_cycle) + 1;
    arm(write_cycle, 4);
    write_cycle = write_cycle_from(cycle + 300);
    a = arm_slot(write_cycle);
    for (int s = a - 60; s <= a + 20; s++)
      gap_slot[s] = 1'b1;
    trig_pulse[pulse_for(a - 30)] = 1'b1;
    arm(write_cycle, 4);
    wait_cycles(60);
    expect_state(3'b001, "trigger waiting at the arm");
    pulse = cycle + 20;
    trig_pulse[pulse] = 1'b1;
    wait_frozen("trigger waiting at the arm");
    expect_entry(0, a + 21, "trigger waiting at the arm, entry 0");
    expect_entry(a - 61 - old_first, a - 61, "trigger waiting at the arm, ending capture");
    expect_trigger(pulse + trig_offset, "trigger waiting at the arm", entry);

    // trig_in held high across the arm
    write_cycle = write_cycle_from(cycle + 30);
    a = arm_slot(write_cycle);
    wait_until(write_cycle - 20);
    trig_hold = 1'b1;
    arm(write_cycle, 5);
    wait_cycles(30);
    trig_hold = 1'b0;
    wait_frozen("trig_in held across the arm");
    expect_trigger(a + 1, "trig_in held across the arm", entry);
    expect_true(entry == 0, $sformatf("trig_in held across the arm: trigger entry %0d, expected 0", entry));
    expect_entry(5, a + 6, "trig_in held across the arm, last post-trigger word");
    expect_not_entry(6, a + 7, "trig_in held across the arm, after the freeze");

    // post_count is taken at the arm
    write_cycle = write_cycle_from(cycle + 6);
    arm(write_cycle, 12);
    write_register(REG_CAPTURE, 32'd3 << 16);
    expect_register(REG_CAPTURE, (32'd3 << 16) | 32'h1, 32'hFFFF_FFFF, "CAPTURE after a write with arm 0");
    expect_state(3'b001, "after a write with arm 0");
    pulse = cycle + 20;
    trig_pulse[pulse] = 1'b1;
    wait_frozen("post_count taken at the arm");
    expect_trigger(pulse + trig_offset, "post_count taken at the arm", entry);
    expect_entry(entry + 12, pulse + trig_offset + 12, "post_count taken at the arm, last post-trigger word");
    expect_not_entry(entry + 13, pulse + trig_offset + 13, "post_count taken at the arm, after the freeze");
    expect_register(REG_CAPTURE, 32'd3 << 16, 32'hFFFF_FFFF, "CAPTURE after the freeze");

    // The cycle of a freeze (specification, section Arm cycle): the
    // store stays armed through the cycle in which its last post-trigger
    // word is written, so CAPTURE[0] and STATUS.armed read 1 in it, and
    // STATUS.frozen reads 1 from the next cycle. A read returns the values
    // of the cycle that begins 3 core_clk edges after the edge that accepts
    // it (interface document, section Control port).
    post = 4;
    for (int k = 0; k < 4; k++) begin
      string label;
      int    freeze;
      int    start;
      label = $sformatf("%s read in the %s", k < 2 ? "CAPTURE" : "STATUS",
                        k % 2 == 0 ? "cycle of the freeze" : "cycle after the freeze");
      write_cycle = write_cycle_from(cycle + 6);
      arm(write_cycle, post);
      pulse = cycle + 40;
      freeze = pulse + trig_offset + post + 3;
      start = freeze + k % 2 - 7;
      if (start % 2 != axi_parity) begin
        pulse++;
        freeze++;
        start++;
      end
      trig_pulse[pulse] = 1'b1;
      read_register_at(start, k < 2 ? REG_CAPTURE : REG_STATUS, data);
      expect_true(accept_cycle == start + 4, $sformatf("%s: read accepted in cycle %0d, planned for cycle %0d", label,
                                                       accept_cycle, start + 4));
      if (k < 2)
        expect_true(data[0] == (k == 0), $sformatf("%s: CAPTURE %h, expected arm %0d", label, data, k == 0));
      else
        expect_true(data[4:2] == (k == 2 ? 3'b011 : 3'b110),
                    $sformatf("%s: STATUS %h, expected %s", label, data,
                              k == 2 ? "armed and triggered" : "triggered and frozen"));
      wait_frozen(label);
      expect_trigger(pulse + trig_offset, label, entry);
      expect_entry(entry + post, pulse + trig_offset + post, {label, ", last post-trigger word"});
      expect_not_entry(entry + post + 1, pulse + trig_offset + post + 1, {label, ", after the freeze"});
    end

    // A TRIGGER write acts in the same cycle as the arm of a CAPTURE write
    // (specification, section Arm cycle; interface document, section
    // Requests that meet): events from that cycle on are judged by the new
    // selects. Every cycle merges a valid word (event 1), so trig_out
    // follows the new trig_out_select from the next cycle, and the capture
    // triggers on the word merged in that cycle.
    trig_out_cycles.delete();
    write_cycle = write_cycle_from(cycle + 6);
    arm(write_cycle, 4);
    write_register_at(write_cycle_from(cycle + 6), REG_TRIGGER, 32'h0001_0101);
    accepted = accept_cycle;
    wait_frozen("TRIGGER write to event 1");
    expect_true(trig_out_count(0, accepted + 4) == 0 && trig_out_count(accepted + 5, accepted + 5) == 1,
                $sformatf("TRIGGER write to event 1 accepted in cycle %0d: trig_out first high in cycle %0d, expected %0d",
                          accepted, trig_out_cycles.size() > 0 ? trig_out_cycles[0] : -1, accepted + 5));
    expect_trigger(accepted + 2, "TRIGGER write to event 1", entry);
    write_register_at(write_cycle_from(cycle + 6), REG_TRIGGER, 32'h0);
    accepted = accept_cycle;
    wait_cycles(20);
    expect_true(trig_out_count(accepted + 1, accepted + 4) == 4 && trig_out_count(accepted + 5, cycle) == 0,
                $sformatf("TRIGGER write to event 0 accepted in cycle %0d: trig_out high in %0d of cycles %0d to %0d, and in %0d after",
                          accepted, trig_out_count(accepted + 1, accepted + 4), accepted + 1, accepted + 4,
                          trig_out_count(accepted + 5, cycle)));

    // A COUNTER_SELECT write takes effect in the same cycle (interface
    // document, section Requests that meet): counter 0 counts the valid
    // words merged from that cycle on, and a read returns its value of the
    // cycle that begins 3 core_clk edges after the read is accepted, in
    // which it holds the events of two cycles before.
    write_register_at(write_cycle_from(cycle + 6), REG_COUNTERS, EV_VALID_WORD);
    accepted = accept_cycle;
    read_register_at(write_cycle_from(cycle + 20), REG_COUNTERS + 16'h4, data);
    expect_true(data == accept_cycle + 3 - 2 - (accepted + 4) + 1,
                $sformatf("COUNTER_SELECT write accepted in cycle %0d: counter 0 reads %0d in cycle %0d, expected %0d",
                          accepted, data, accept_cycle + 3, accept_cycle + 3 - 2 - (accepted + 4) + 1));

    // core reset disarms and hides the store
    traffic = TRAFFIC_OFF;
    core_reset(3);
    repeat (10) @(posedge axi_clk);
    expect_state(3'b000, "after a core reset");
    expect_slverr_read(REG_CAPTURE_ENTRY, "capture entry after a core reset");
  endtask

  // ==========================================================================
  // Test: block lock after a core reset, and the invalid-header window
  // ==========================================================================

  int expected_sh_errors = 0;

  // Starts a stream of frames on a design fresh from reset and checks that
  // trig_out shows lock gained exactly at the cycle that the stream gives.
  task automatic lock_after_reset(input int cm, input string label);
    int lock_cycle;
    int seen;
    configure_counters();
    write_register(REG_TRIGGER, EV_LOCK_GAINED);
    expect_register(REG_STATUS, 32'h0, 32'h3, {label, " STATUS before traffic"});
    trig_out_cycles.delete();
    valid_sent = 0;
    markers_sent = 0;
    restart_stream(cm);
    traffic = TRAFFIC_GMP;
    wait_cycles(400);
    expect_register(REG_STATUS, 32'h1, 32'h3, {label, " STATUS in the first frame"});
    while (halves_sent <= LOCK_HALF)
      @(posedge core_clk);
    lock_cycle = half_slot[LOCK_HALF] + LOCK_DELAY;
    wait_until(lock_cycle + 2);
    expect_register(REG_STATUS, 32'h3, 32'h3, {label, " STATUS when lock is due"});
    seen = trig_out_cycles.size() > 0 ? trig_out_cycles[0] : -1;
    expect_true(trig_out_cycles.size() == 1 && seen == lock_cycle,
                $sformatf("%s: trig_out under lock gained high in %0d cycles, first %0d, expected only cycle %0d",
                          label, trig_out_cycles.size(), seen, lock_cycle));
  endtask

  task automatic add_invalid_headers(input int first, input int count);
    bad_from[bad_ranges] = first;
    bad_to[bad_ranges] = first + count;
    bad_ranges++;
    expected_sh_errors += count;
  endtask

  // half that completes the client word holding the last bit of block
  // `block`, with which the block sync takes the block
  function automatic int block_half(input int block);
    int half;
    half = (66 * block + 65) / 64;
    return half | 1;
  endfunction

  task automatic test_lock();
    int   lost_cycle;
    int   due;
    int   loss_block;
    logic [31:0] status;

    bench_start();
    lock_after_reset(188, "first reset");

    // Windows of 1,024 headers follow one another from the header after
    // the one that gave lock, block 63 (specification, section 64B/66B
    // blocks). Blocks 64 to 1087 form the first window, with 64 invalid
    // headers (40, then 24 at its end), and 1088 to 2111 the second, with
    // 32 (one at each end and 30 inside); the third begins with 64. Windows
    // one header later or earlier would hold 65.
    write_register(REG_TRIGGER, EV_LOCK_LOST);
    trig_out_cycles.delete();
    expected_sh_errors = 0;
    add_invalid_headers(164, 40);
    add_invalid_headers(1064, 24);
    add_invalid_headers(1088, 1);
    add_invalid_headers(1304, 30);
    add_invalid_headers(2111, 1);
    add_invalid_headers(2112, 64);
    while (blocks_sent < 2176 + 600)
      @(posedge core_clk);
    wait_cycles(40);
    expect_true(trig_out_cycles.size() == 0,
                $sformatf("lock lost %0d times over 64 invalid headers in one window and 32 and 64 in the next two",
                          trig_out_cycles.size()));
    expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS after 64, 32 and 64 invalid headers in three windows");
    expect_counter(EV_SH_ERROR, expected_sh_errors, "64, 32 and 64 invalid headers in three windows");

    // The 65th invalid header of the fourth window loses lock, and event 11
    // is registered 6 cycles after the lane merge of the half that
    // completes that block (specification, section 64B/66B blocks).
    loss_block = 3436 + 64;
    add_invalid_headers(3436, 65);
    while (halves_sent <= block_half(loss_block))
      @(posedge core_clk);
    due = half_slot[block_half(loss_block) % HALF_SLOTS] + LOCK_DELAY;
    wait_until(due + 40);
    lost_cycle = trig_out_cycles.size() > 0 ? trig_out_cycles[0] : -1;
    $display("lock: 65th invalid header in block %0d, lock lost in cycle %0d, the block completes in slot %0d",
             loss_block, lost_cycle, half_slot[block_half(loss_block) % HALF_SLOTS]);
    expect_true(trig_out_cycles.size() == 1 && lost_cycle == due,
                $sformatf("lock lost in %0d cycles, first %0d, expected once in cycle %0d", trig_out_cycles.size(),
                          lost_cycle, due));

    // the hunt finds the block boundary again
    while (blocks_sent < loss_block + 1200)
      @(posedge core_clk);
    traffic = TRAFFIC_OFF;
    wait_cycles(60);
    expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS after the hunt");
    expect_counter(EV_LOCK_GAINED, 2, "window run");
    expect_counter(EV_LOCK_LOST, 1, "window run");
    expect_counter(EV_SH_ERROR, expected_sh_errors, "window run");
    expect_counter(EV_CLIENT_WORD, halves_sent / 2, "window run");
    expect_counter(EV_VALID_WORD, valid_sent, "window run");
    expect_counter(EV_MARKER_ERROR, 0, "window run");

    // Reset in mid-traffic, so that the compactor holds a client word
    traffic = TRAFFIC_GMP;
    wait_cycles(300);
    core_reset(3);
    traffic = TRAFFIC_OFF;
    repeat (10) @(posedge axi_clk);
    read_register(REG_STATUS, status);
    expect_true(status[1:0] == 2'b00, $sformatf("STATUS %h after a core reset, expected no frame and no lock", status));
    lock_after_reset(180, "reset in traffic");
    wait_cycles(200);
    traffic = TRAFFIC_OFF;
    wait_cycles(60);
    expect_counter(EV_LOCK_GAINED, 1, "reset in traffic");
    expect_counter(EV_SH_ERROR, 0, "reset in traffic");
    expect_counter(EV_CLIENT_WORD, halves_sent / 2, "reset in traffic");
    expect_counter(EV_FRAME_START, markers_sent, "reset in traffic");
  endtask

  // ==========================================================================
  // Test: early frame markers
  // ==========================================================================

  // The trigger word is found among the recent slots by its data, and its
  // reported position must be the one the stream gave it.
  task automatic expect_trigger_position(input string label);
    int           entry;
    int           position;
    bit           valid;
    logic [31:0]  data;
    logic [127:0] stored;
    int           found;
    read_position(entry, position, valid);
    expect_true(valid, $sformatf("%s: CAPTURE_POS not valid", label));
    for (int w = 0; w < 4; w++) begin
      read_register(REG_CAPTURE_ENTRY + 16'(16 * entry + 4 * w), data);
      stored[127 - 32 * w -: 32] = data;
    end
    found = -1;
    for (int s = cycle; s > cycle - SLOTS + 8 && s > 0; s--)
      if (slot_valid[s % SLOTS] && slot_data[s % SLOTS] === stored) begin
        found = s;
        break;
      end
    if (found < 0) begin
      report_error($sformatf("%s: trigger entry %0d holds %h, which no recent slot drove", label, entry, stored));
      return;
    end
    expect_true(position == slot_position[found % SLOTS],
                $sformatf("%s: trigger position %0d, the word was sent at row %0d word %0d", label, position,
                          slot_position[found % SLOTS] / ROW_WORDS, slot_position[found % SLOTS] % ROW_WORDS));
  endtask

  // An early marker at `position` of the frame after the current one, which
  // announces Cm `announced` in its JC1 to JC3. A trigger at `row` and
  // `word` of the frame that the marker starts must find the position
  // that the stream gave the word, and CM must read `cm`, the Cm decoded
  // last before the marker (specification, section Justification
  // overhead).
  int cut_frame = -1;

  task automatic early_marker(input int position, input int announced, input int row, input int word, input int cm,
                              input string label);
    logic [31:0] data;
    cut_frame = frame_index + 1;
    restart_frame = cut_frame;
    restart_position = position;
    cm_change_frame = cut_frame;
    cm_change_value = announced;
    write_register(REG_CAPTURE, (32'd2 << 16) | 32'h1);
    while (!(frame_index == cut_frame + 1 && gen_row == row && gen_word >= word))
      @(posedge core_clk);
    trig_pulse[cycle + 2] = 1'b1;
    wait_frozen(label);
    expect_trigger_position(label);
    read_register(REG_CM, data);
    expect_true(data[13:0] == 14'(cm), $sformatf("%s: CM reads %0d in the frame that the marker starts, expected %0d",
                                                 label, data[13:0], cm));
  endtask

  // cycle `target` at its start, after the bench's cycle count has moved
  task automatic at_cycle(input int target);
    while (cycle < target) begin
      @(posedge core_clk);
      #0.1;
    end
  endtask

  // The first frame marker after a core reset is the first one on a word
  // captured after the reset ends, two core_clk edges after core_rst_n
  // rises (specification, section Frame position). The stream's first
  // marker comes `offset` cycles after the first word captured after the
  // reset; one cycle earlier it is not seen, and the position stays
  // unknown until the stream's next marker.
  task automatic first_marker_after_reset(input int offset);
    string       label;
    int          release_cycle;
    int          first_slot;
    logic [31:0] status;
    label = $sformatf("marker %0d cycles after the first word captured after a core reset", offset);
    traffic = TRAFFIC_OFF;
    at_cycle(cycle + 1);
    #(reset_delay);
    core_rst_n = 1'b0;
    release_cycle = cycle + 8;
    first_slot = release_cycle + 2;
    at_cycle(first_slot + offset - 2);
    restart_stream(180);
    traffic = TRAFFIC_GMP;
    at_cycle(release_cycle);
    #(reset_delay - 0.1);
    core_rst_n = 1'b1;
    repeat (10) @(posedge axi_clk);
    at_cycle(first_slot + 300);
    read_register(REG_STATUS, status);
    expect_true(status[0] == (offset >= 0), $sformatf("%s: STATUS %h, expected frame_known %0d", label, status,
                                                      offset >= 0));
    while (frame_index < 1 || gen_row < 1)
      @(posedge core_clk);
    read_register(REG_STATUS, status);
    expect_true(status[0] == 1'b1, $sformatf("%s: STATUS %h after the next marker, expected frame_known 1", label,
                                             status));
    traffic = TRAFFIC_OFF;
  endtask

  task automatic test_marker();
    bench_start();
    configure_counters();
    write_register(REG_TRIGGER, EV_LOCK_LOST);
    valid_sent = 0;
    markers_sent = 0;
    restart_stream(180);
    traffic = TRAFFIC_GMP;
    while (frame_index < 2)
      @(posedge core_clk);
    expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS before the early markers");

    // The frame cut at row 1 word 61 announces 170 in JC1 and JC2 only, so
    // the new frame keeps 180. The one cut at row 3 word 100 announces 176
    // in full, and the one cut at row 2 word 4, four words after its JC3,
    // 184; the frames that the markers start take them.
    early_marker(ROW_WORDS + 61, 170, 1, 100, 180, "early marker in row 1");
    early_marker(3 * ROW_WORDS + 100, 176, 2, 30, 176, "early marker in row 3");
    early_marker(2 * ROW_WORDS + 4, 184, 1, 120, 184, "early marker 4 words after JC3");

    while (frame_index < cut_frame + 3)
      @(posedge core_clk);
    traffic = TRAFFIC_OFF;
    wait_cycles(60);
    expect_true(early_markers == 3, $sformatf("the stream sent %0d early markers, the test needs 3", early_markers));
    expect_true(trig_out_cycles.size() == 0, $sformatf("lock lost %0d times around early markers",
                                                       trig_out_cycles.size()));
    expect_register(REG_STATUS, 32'h3, 32'h3, "STATUS after the early markers");
    expect_counter(EV_LOCK_GAINED, 1, "early markers");
    expect_counter(EV_LOCK_LOST, 0, "early markers");
    expect_counter(EV_SH_ERROR, 0, "early markers");
    expect_counter(EV_MARKER_ERROR, 3, "early markers");
    expect_counter(EV_FRAME_START, markers_sent, "early markers");
    expect_counter(EV_VALID_WORD, valid_sent, "early markers");
    expect_counter(EV_CLIENT_WORD, halves_sent / 2, "early markers");

    first_marker_after_reset(-1);
    first_marker_after_reset(0);
  endtask

  // ==========================================================================
  // Test: AXI responses held between handshakes
  // ==========================================================================

  task automatic expect_outputs(input logic [1:0] bresp, input logic [31:0] rdata, input logic [1:0] rresp,
                                input string label);
    @(negedge axi_clk);
    expect_true(axi_bvalid === 1'b0 && axi_rvalid === 1'b0 && axi_bresp === bresp && axi_rdata === rdata
                && axi_rresp === rresp,
                $sformatf("%s: bvalid %b bresp %b, rvalid %b rdata %h rresp %b, expected bresp %b rdata %h rresp %b",
                          label, axi_bvalid, axi_bresp, axi_rvalid, axi_rdata, axi_rresp, bresp, rdata, rresp));
  endtask

  task automatic test_response();
    logic [31:0] data;
    logic [1:0]  response;

    bench_start();
    expect_outputs(OKAY, ID_VALUE, OKAY, "after reading ID");

    // write response held across reads answered SLVERR
    write_register(REG_TRIGGER, 32'h0000_0A0B);
    expect_slverr_read(REG_UNMAPPED, "unmapped read");
    expect_outputs(OKAY, 32'h0, SLVERR, "after an unmapped read");
    expect_slverr_read(REG_STATUS + 16'h1, "unaligned read");
    expect_slverr_read(REG_CAPTURE_ENTRY + 16'h40, "capture entry before any capture");
    expect_register(REG_TRIGGER, 32'h0000_0A0B, 32'hFFFF_FFFF, "TRIGGER");
    expect_outputs(OKAY, 32'h0000_0A0B, OKAY, "after reading TRIGGER");

    // read data held across writes
    expect_write_response(REG_UNMAPPED, 32'h1234_5678, 4'hF, SLVERR, "unmapped write");
    expect_outputs(SLVERR, 32'h0000_0A0B, OKAY, "after an unmapped write");
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_register(REG_STATUS, data);
    expect_outputs(SLVERR, data, OKAY, "after reading STATUS");
    expect_write_response(REG_CAPTURE_ENTRY, 32'hFFFF_FFFF, 4'hF, OKAY, "write to CAPTURE_ENTRY");
    expect_write_response(REG_TRIGGER, 32'h0000_0101, 4'h0, OKAY, "write with every strobe low");
    expect_register(REG_TRIGGER, 32'h0000_0A0B, 32'hFFFF_FFFF, "TRIGGER after a write with every strobe low");
    expect_write_response(REG_CONTROL + 16'h2, 32'h0, 4'hF, SLVERR, "unaligned write");
    axi_read(REG_HISTORY_ENTRY, data, response);
    expect_true(response == OKAY, $sformatf("history read answered %b", response));
    expect_outputs(SLVERR, data, OKAY, "after a history read");

    // core-side accesses during a core reset
    write_register(REG_TRIGGER, 32'h0000_0000);
    fork
      core_reset(40);
      begin
        repeat (4) @(posedge axi_clk);
        expect_slverr_read(REG_STATUS, "read in a core reset");
        expect_outputs(OKAY, 32'h0, SLVERR, "after a read in a core reset");
        expect_write_response(REG_TRIGGER, 32'h0000_0505, 4'hF, SLVERR, "write in a core reset");
        axi_read(REG_HISTORY_ENTRY + 16'h8, data, response);
        expect_true(response == OKAY, $sformatf("history read in a core reset answered %b", response));
      end
    join
    repeat (10) @(posedge axi_clk);
    expect_register(REG_TRIGGER, 32'h0, 32'hFFFF_FFFF, "TRIGGER after a core reset");

    // axi reset returns all three to 0 until each channel's next response
    expect_write_response(REG_UNMAPPED, 32'h0, 4'hF, SLVERR, "unmapped write before an axi reset");
    expect_slverr_read(REG_UNMAPPED, "unmapped read before an axi reset");
    axi_reset(3);
    expect_outputs(OKAY, 32'h0, OKAY, "after an axi reset");
    write_register(REG_TRIGGER, 32'h0000_0303);
    expect_outputs(OKAY, 32'h0, OKAY, "after the first write since the axi reset");
    expect_write_response(REG_UNMAPPED, 32'h0, 4'hF, SLVERR, "unmapped write after an axi reset");
    expect_outputs(SLVERR, 32'h0, OKAY, "after an unmapped write since the axi reset");
    expect_register(REG_TRIGGER, 32'h0000_0303, 32'hFFFF_FFFF, "TRIGGER after the axi reset");
    expect_outputs(SLVERR, 32'h0000_0303, OKAY, "after the first read since the axi reset");
    wait_cycles(20);
  endtask

  // ==========================================================================
  // Test: errata, Cm after an early marker
  // ==========================================================================

  // Cm after an early marker (specification, section Errata). The frame cut
  // short announces a new Cm in JC1 to JC3, and the marker comes `gap`
  // words after its JC3, so the frame that it starts must take the new Cm
  // in CM and in its client positions (sections Justification overhead and
  // Client positions). An RTL that takes the previous Cm, or a mix of the
  // two, for the client positions misreads the client stream of that
  // frame: sync-header errors and loss of lock.
  //
  // Group 1 carries data exactly when Cm is 190 or more, so the changes of
  // Cm across 190 are the ones that test the first group of the new frame.
  // From 180 to 170 it is stuff on both sides of the change.
  int errata_previous_cm [3] = '{180, 180, 190};
  int errata_new_cm      [3] = '{170, 190, 180};

  task automatic errata_cm_case(input int previous_cm, input int new_cm, input int gap);
    string       label;
    logic [31:0] data;
    label = $sformatf("Cm %0d to %0d, early marker %0d words after JC3", previous_cm, new_cm, gap);
    configure_counters();
    write_register(REG_TRIGGER, EV_LOCK_LOST);
    trig_out_cycles.delete();
    valid_sent = 0;
    markers_sent = 0;
    restart_stream(previous_cm);
    traffic = TRAFFIC_GMP;
    while (frame_index < 2)
      @(posedge core_clk);
    expect_register(REG_STATUS, 32'h3, 32'h3, {label, ": STATUS before the marker"});
    early_marker(2 * ROW_WORDS + gap, new_cm, 1, 100, new_cm, label);
    while (frame_index < cut_frame + 3)
      @(posedge core_clk);
    traffic = TRAFFIC_OFF;
    wait_cycles(60);

    // later frames keep the new Cm
    read_register(REG_CM, data);
    expect_true(data[13:0] == 14'(new_cm), $sformatf("%s: CM reads %0d in the frames that follow, expected %0d",
                                                     label, data[13:0], new_cm));

    // client stream and counters
    expect_true(early_markers == 1, $sformatf("%s: the stream sent %0d early markers", label, early_markers));
    expect_true(trig_out_cycles.size() == 0, $sformatf("%s: lock lost %0d times", label, trig_out_cycles.size()));
    expect_register(REG_STATUS, 32'h3, 32'h3, {label, ": STATUS after the marker"});
    expect_counter(EV_SH_ERROR, 0, label);
    expect_counter(EV_MARKER_ERROR, 1, label);
    expect_counter(EV_FRAME_START, markers_sent, label);
    expect_counter(EV_VALID_WORD, valid_sent, label);
    expect_counter(EV_CLIENT_WORD, halves_sent / 2, label);
  endtask

  task automatic test_errata();
    int    gaps [$];
    string list;
    bit    first;
    bench_start();
    if (!$value$plusargs("gaps=%s", list))
      gaps = '{1, 2, 3};
    else
      foreach (list[i]) gaps.push_back(list.substr(i, i).atoi());
    first = 1'b1;
    foreach (errata_new_cm[c])
      foreach (gaps[i]) begin
        if (!first) begin
          core_reset(3);
          repeat (10) @(posedge axi_clk);
        end
        first = 1'b0;
        errata_cm_case(errata_previous_cm[c], errata_new_cm[c], gaps[i]);
      end
  endtask

  // ==========================================================================
  // Egress check
  // ==========================================================================

  // Sampled at the core_clk fall, in the middle of the tx data eye. The
  // word of slot s leaves in cycle s + 22 as expected for its slot, with
  // the bits of flip_plan[s] inverted on top.
  bit           egress_check = 1'b0;
  int           egress_from  = 0;
  int           egress_words = 0;
  int           egress_bits  = 0;
  logic [127:0] flip_plan    [int];
  logic [127:0] tx_seen      [SLOTS];

  always @(negedge core_clk) begin : egress_monitor
    int           source;
    int           index;
    logic [127:0] actual;
    logic [127:0] expected;
    logic [127:0] lanes;
    actual = {tx_data0, tx_data1};
    tx_seen[cycle % SLOTS] = actual;
    if (egress_check && cycle >= egress_from) begin
      source = cycle - LATENCY;
      index = source % SLOTS;
      expected = slot_expect[index] ^ (flip_plan.exists(source) ? flip_plan[source] : 128'h0);
      lanes = {{64{slot_valid[index]}}, {64{slot_valid1[index]}}};
      if ({tx_valid0, tx_frame0, tx_valid1, tx_frame1}
          !== {slot_valid[index], slot_frame[index], slot_valid1[index], slot_frame1[index]})
        report_error($sformatf("egress of slot %0d: tx valid %b%b frame %b%b, the slot drove valid %b%b frame %b%b",
                               source, tx_valid0, tx_valid1, tx_frame0, tx_frame1, slot_valid[index],
                               slot_valid1[index], slot_frame[index], slot_frame1[index]));
      else if (((actual ^ expected) & lanes) !== 128'h0)
        report_error($sformatf("egress of slot %0d: %h left, expected %h (difference %h)", source, actual & lanes,
                               expected & lanes, (actual ^ expected) & lanes));
      if (slot_valid[index] || slot_valid1[index])
        egress_words++;
      egress_bits += $countones((actual ^ slot_data[index]) & lanes);
    end
  end

  // ==========================================================================
  // Event counters and schedule
  // ==========================================================================

  string event_names [NUM_EVENTS] = '{"none", "valid word", "frame start", "marker error", "lane mismatch",
                                      "CRC-8 error", "CRC-5 error", "Cm change", "Cm recovery failure",
                                      "client word", "block lock gained", "block lock lost", "sync-header error",
                                      "alignment marker", "decode error", "good frame", "FCS error",
                                      "injected justification", "injected sync header", "injected FCS",
                                      "injection missed", "trig_in", "delay-line check error"};

  // counter i counts event i
  task automatic select_event_counters();
    for (int code = 1; code < NUM_EVENTS; code++)
      write_register(REG_COUNTERS + 16'(16 * code), 32'(code));
  endtask

  task automatic read_event_counter(input int code, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(REG_COUNTERS + 16'(16 * code + 4), low);
    read_register(REG_COUNTERS + 16'(16 * code + 8), high);
    value = {16'h0, high[15:0], low};
  endtask

  task automatic expect_event_count(input int code, input longint expected, input string label);
    longint value;
    read_event_counter(code, value);
    expect_true(value == expected, $sformatf("%s: %s count %0d, expected %0d", label, event_names[code], value,
                                             expected));
  endtask

  task automatic schedule_write(input int index, input logic [63:0] entry);
    write_register(REG_SCHED_ADDR, 32'(index));
    write_register(REG_SCHED_LO, entry[31:0]);
    write_register(REG_SCHED_HI, entry[63:32]);
  endtask

  // ==========================================================================
  // Test: inject_enable cleared around a flip-table write
  // ==========================================================================

  // JC3 (row 2, word 0) captured in slot s is merged in cycle s + 2, and its
  // flip is written in cycle s + 4. A CONTROL write accepted at the axi_clk
  // edge of cycle s + offset completes in cycle s + 4 + offset (interface
  // document, section Control port). From that cycle on no flip is written
  // and no missed event is counted, so of offsets -1, 0 and 1 only 1 lets
  // the flip through. The flip inverts bit jc_k of byte 15, which is bit
  // jc_k of the word.
  localparam int NO_CLEAR = 99;

  int jc_applied = 0;

  function automatic logic [63:0] jc_entry(input int k);
    logic [63:0] entry;
    entry = random64() & ~64'h0000_83FF_83FF_8007;
    return entry | 64'h8000 | 64'(k);
  endfunction

  task automatic jc_frame(input int frame, input int offset, input int k, input bit applied, input string label);
    int           slot;
    logic [31:0]  register_before;
    logic [31:0]  register_after;
    longint       count_before [EV_INJECTED_JC:EV_MISSED];
    longint       count_after;
    logic [127:0] difference;

    while (frame_index < frame)
      @(posedge core_clk);

    // a gap in row 1 moves JC3 to the axi_clk phase that the write needs
    slot = frame_start_slot + 2 * ROW_WORDS;
    if (offset != NO_CLEAR && (slot + offset) % 2 != axi_parity) begin
      gap_slot[frame_start_slot + ROW_WORDS + 10] = 1'b1;
      slot++;
    end
    if (applied)
      flip_plan[slot] = 128'h1 << k;
    read_register(REG_INJ_JC, register_before);
    for (int code = EV_INJECTED_JC; code <= EV_MISSED; code++)
      read_event_counter(code, count_before[code]);

    if (offset != NO_CLEAR) begin
      write_register_at(slot + offset - 4, REG_CONTROL, 32'h0);
      expect_true(accept_cycle == slot + offset,
                  $sformatf("%s: CONTROL write accepted in cycle %0d, planned for cycle %0d", label, accept_cycle,
                            slot + offset));
    end

    // the word at the pins, INJ_JC and events 17 to 20
    wait_until(slot + LATENCY + 4);
    expect_true(jc3_slot == slot, $sformatf("%s: JC3 sent in slot %0d, planned for slot %0d", label, jc3_slot, slot));
    difference = tx_seen[(slot + LATENCY) % SLOTS] ^ slot_data[slot % SLOTS];
    expect_true(difference === (applied ? 128'h1 << k : 128'h0),
                $sformatf("%s: JC3 left with bits %h inverted, expected %h", label, difference,
                          applied ? 128'h1 << k : 128'h0));
    read_register(REG_INJ_JC, register_after);
    expect_true(register_after - register_before == 32'(applied),
                $sformatf("%s: INJ_JC went from %0d to %0d, expected %0d more", label, register_before,
                          register_after, applied));
    for (int code = EV_INJECTED_JC; code <= EV_MISSED; code++) begin
      read_event_counter(code, count_after);
      expect_true(count_after - count_before[code] == (code == EV_INJECTED_JC ? longint'(applied) : 0),
                  $sformatf("%s: %s count went from %0d to %0d, expected %0d more", label, event_names[code],
                            count_before[code], count_after, code == EV_INJECTED_JC ? applied : 0));
    end

    // The event comes in the cycle after the flip-table write and trig_out
    // in the cycle after the event.
    expect_true(trig_out_count(slot + 6, slot + 6) == int'(applied)
                && trig_out_count(slot - 400, slot + 40) == int'(applied),
                $sformatf("%s: trig_out under event 17 high in %0d cycles around the flip-table write in cycle %0d, %s",
                          label, trig_out_count(slot - 400, slot + 40), slot + 4,
                          applied ? "expected once, in the second cycle after it" : "expected none"));

    if (applied)
      jc_applied++;
    $display("inject_fall: %s, JC3 in slot %0d, flip-table write in cycle %0d, INJ_JC %0d", label, slot, slot + 4,
             register_after);
  endtask

  // Entry 0 enables nothing and 1 to 3 the justification class alone. Frame
  // 0 has no target, because its JC3 is the first one decoded. The frames
  // after each clear fetch entry 3, the SCHED_START written before the first
  // of them.
  task automatic test_inject_fall();
    bench_start();
    schedule_write(0, random64() & ~64'h0000_83FF_83FF_8007);
    schedule_write(1, jc_entry(2));
    schedule_write(2, jc_entry(6));
    schedule_write(3, jc_entry(5));
    write_register(REG_SCHED_START, 32'h0);
    select_event_counters();
    write_register(REG_TRIGGER, EV_INJECTED_JC);
    write_register(REG_CONTROL, 32'h1);
    trig_out_cycles.delete();
    egress_from = cycle + 1;
    egress_check = 1'b1;
    restart_stream(188);
    traffic = TRAFFIC_GMP;

    jc_frame(0, NO_CLEAR, 0, 1'b0, "frame 0");
    jc_frame(1, NO_CLEAR, 2, 1'b1, "frame 1");
    jc_frame(2, 0, 6, 1'b0, "cleared in the flip-table write cycle");
    write_register(REG_SCHED_START, 32'h3);
    write_register(REG_CONTROL, 32'h1);
    jc_frame(3, 1, 5, 1'b1, "cleared in the cycle after the flip-table write");
    write_register(REG_CONTROL, 32'h1);
    jc_frame(4, -1, 5, 1'b0, "cleared in the cycle before the flip-table write");
    write_register(REG_CONTROL, 32'h1);
    jc_frame(5, NO_CLEAR, 5, 1'b1, "frame after the clears");
    write_register(REG_CONTROL, 32'h0);
    traffic = TRAFFIC_OFF;
    wait_cycles(60);

    expect_register(REG_INJ_JC, 32'(jc_applied), 32'hFFFF_FFFF, "INJ_JC at the end");
    expect_register(REG_INJ_SH, 32'h0, 32'hFFFF_FFFF, "INJ_SH at the end");
    expect_register(REG_INJ_FCS, 32'h0, 32'hFFFF_FFFF, "INJ_FCS at the end");
    for (int code = EV_INJECTED_JC; code <= EV_MISSED; code++)
      expect_event_count(code, code == EV_INJECTED_JC ? jc_applied : 0, "at the end");
    expect_true(trig_out_cycles.size() == jc_applied,
                $sformatf("trig_out under event 17 high in %0d cycles, expected %0d", trig_out_cycles.size(),
                          jc_applied));
    expect_true(egress_words > 5 * FRAME_WORDS, $sformatf("only %0d egress words checked", egress_words));
  endtask

  // ==========================================================================
  // Test: cases of the reference model
  // ==========================================================================

  // Every line of the four files must be read. Lines are preset to all
  // ones, which no line of a case holds, so that an unread line shows in a
  // two-state simulation as well.
  task automatic load_case(input string name, output bit loaded);
    int length;
    for (int i = 0; i < CASE_LINES; i++) begin
      case_ingress[i] = '1;
      case_egress[i] = '1;
    end
    for (int i = 0; i < 256; i++)
      case_schedule[i] = '1;
    for (int i = 0; i < 64; i++)
      case_header[i] = '1;
    $readmemh({"tests/cases/", name, ".header.hex"}, case_header);
    $readmemh({"tests/cases/", name, ".schedule.hex"}, case_schedule);
    $readmemh({"tests/cases/", name, ".ingress.hex"}, case_ingress);
    $readmemh({"tests/cases/", name, ".egress.hex"}, case_egress);

    loaded = 1'b0;
    foreach (case_header[i])
      if (&case_header[i]) begin
        report_error($sformatf("case %s: header word %0d not read", name, i));
        return;
      end
    foreach (case_schedule[i])
      if (&case_schedule[i]) begin
        report_error($sformatf("case %s: schedule entry %0d not read", name, i));
        return;
      end
    length = int'(case_header[0]);
    if (length <= 0 || length > CASE_LINES - 1 || case_header[3] != LATENCY) begin
      report_error($sformatf("case %s: header gives %0d lines and latency %0d", name, length, case_header[3]));
      return;
    end
    for (int i = 0; i <= length; i++)
      if ((&case_ingress[i]) != (i == length) || (&case_egress[i]) != (i == length)) begin
        report_error($sformatf("case %s: the stream files do not hold the %0d lines of the header", name, length));
        return;
      end
    for (int i = 0; i < length; i++)
      if (case_ingress[i][3:0] != case_egress[i][3:0]) begin
        report_error($sformatf("case %s: line %0d has other valid or frame bits in the egress file", name, i));
        return;
      end
    case_length = length;
    loaded = 1'b1;
  endtask

  // Played as the model assumes, with the counters cleared at reset, the
  // schedule and inject_enable set before line 0 and the counts read after
  // the last line has passed
  task automatic run_case(input string name);
    bit loaded;
    int start;

    bench_start();
    load_case(name, loaded);
    if (!loaded)
      return;
    select_event_counters();
    start = int'(case_header[2]);
    for (int i = 0; i < int'(case_header[5]) + 2; i++)
      schedule_write((start + i) % 256, case_schedule[(start + i) % 256]);
    write_register(REG_SCHED_START, 32'(start));
    if (case_header[1] != 0)
      write_register(REG_CONTROL, 32'h1);

    egress_from = cycle + 1;
    egress_check = 1'b1;
    egress_words = 0;
    egress_bits = 0;
    case_origin = cycle + 2;
    case_lines_sent = 0;
    traffic = TRAFFIC_CASE;
    $display("case %s: line 0 in slot %0d", name, case_origin);
    wait_until(case_origin + case_length + LATENCY + 40);
    traffic = TRAFFIC_OFF;
    egress_check = 1'b0;

    expect_true(case_lines_sent == case_length,
                $sformatf("case %s: %0d of %0d lines sent", name, case_lines_sent, case_length));
    expect_true(egress_bits == int'(case_header[4]),
                $sformatf("case %s: %0d bits inverted at the egress, the model gives %0d", name, egress_bits,
                          case_header[4]));
    for (int code = 1; code < NUM_EVENTS; code++)
      expect_event_count(code, longint'(case_header[8 + code]), {"case ", name});
    expect_register(REG_INJ_JC, 32'(case_header[8 + EV_INJECTED_JC]), 32'hFFFF_FFFF, {"case ", name, ": INJ_JC"});
    expect_register(REG_INJ_SH, 32'(case_header[8 + EV_INJECTED_SH]), 32'hFFFF_FFFF, {"case ", name, ": INJ_SH"});
    expect_register(REG_INJ_FCS, 32'(case_header[8 + EV_INJECTED_FCS]), 32'hFFFF_FFFF, {"case ", name, ": INJ_FCS"});
    $display("case %s: %0d lines, %0d egress words, %0d bits inverted, injected %0d %0d %0d, missed %0d", name,
             case_length, egress_words, egress_bits, case_header[8 + EV_INJECTED_JC],
             case_header[8 + EV_INJECTED_SH], case_header[8 + EV_INJECTED_FCS], case_header[8 + EV_MISSED]);
  endtask

  task automatic test_case_file();
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      report_error("+test=case needs +case=NAME");
      return;
    end
    run_case(name);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_data[i] = '0;
      slot_valid[i] = 1'b0;
      slot_frame[i] = 1'b0;
      slot_valid1[i] = 1'b0;
      slot_frame1[i] = 1'b0;
      slot_expect[i] = '0;
      slot_position[i] = -1;
    end
    for (int i = 0; i < HALF_SLOTS; i++)
      half_slot[i] = -1;

    read_settings();
    $display("test %s, period %0.3f ns, rx phases %0.0f/%0.0f ps, rx delays %0.0f/%0.0f ps, axi delay %0.0f ps",
             test_name, core_period, rx_phase0 * 1000.0, rx_phase1 * 1000.0, rx_delay0 * 1000.0, rx_delay1 * 1000.0,
             axi_delay * 1000.0);
    case (test_name)
      "arm":             test_arm();
      "lock":            test_lock();
      "marker":          test_marker();
      "response":        test_response();
      "errata":          test_errata();
      "inject_fall":     test_inject_fall();
      "short_frames":    run_case("x01_short_frames");
      "short_unreached": run_case("x02_short_unreached");
      "case":            test_case_file();
      default:           report_error({"unknown test ", test_name});
    endcase
    wait_cycles(4);
    expect_true(hold_samples > 0, "the AXI hold monitor took no sample");
    $display("test %s done at cycle %0d: %0d checks, %0d AXI accesses, %0d hold samples, %0d errors", test_name, cycle,
             check_count, axi_accesses, hold_samples, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(real'(timeout_us) * 1000.0);
    $display("ERROR watchdog: test %s still running after %0d us", test_name, timeout_us);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
