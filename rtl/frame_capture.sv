// ============================================================================
// frame_capture.sv    Capture store of valid words around a trigger
// ============================================================================

module frame_capture (
  input  logic                                    core_clk,
  input  logic                                    core_reset,
  input  logic                                    scan_en,

  // M stage
  input  logic                                    m_valid,
  input  logic [127:0]                            m_data,
  input  logic                                    m_in_frame,
  input  logic [1:0]                              m_row,
  input  logic [7:0]                              m_word,

  // trigger
  input  logic                                    trig_in,
  output logic                                    trig_in_event,
  input  logic [gmp_pkg::NUM_EVENTS-1:0][1:0]     event_count,
  input  logic [5:0]                              trigger_event_select,
  input  logic                                    trigger_source_event,

  // control and status
  input  logic                                    arm,
  input  logic [9:0]                              post_count,
  output logic                                    armed,
  output logic                                    triggered,
  output logic                                    frozen,
  output logic [9:0]                              trigger_entry,
  output logic [9:0]                              trigger_position,

  // read port, only while frozen
  input  logic                                    read_request,
  input  logic [9:0]                              read_entry,
  input  logic [1:0]                              read_word,
  output logic                                    read_valid,
  output logic [31:0]                             read_data
);

  localparam int         BANKS       = 4;
  localparam logic [9:0] NO_POSITION = 10'h3FF;
  localparam int         ROW_WORDS   = gmp_pkg::WORDS_PER_ROW;

  // ---------------------------------------------------------------------------
  // Trigger
  // ---------------------------------------------------------------------------

  logic [63:0][1:0] event_table;
  logic             trigger_any_injection;
  logic             trigger_now;

  always_comb begin
    event_table = '0;
    for (int e = 1; e < gmp_pkg::NUM_EVENTS; e++)
      event_table[e] = event_count[e];
  end

  assign trigger_any_injection = (trigger_event_select == gmp_pkg::EV_ANY_INJECTION)
                                 && gmp_pkg::any_injection(event_count);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      trig_in_event <= 1'b0;
      trigger_now   <= 1'b0;
    end else begin
      trig_in_event <= trig_in;
      trigger_now   <= trigger_source_event ? ((|event_table[trigger_event_select]) || trigger_any_injection)
                                            : trig_in_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Central write register
  // ---------------------------------------------------------------------------

  logic         central_valid;
  logic [127:0] central_data;
  logic         central_in_frame;
  logic [9:0]   central_position;
  logic [9:0]   row_base;

  always_comb begin
    case (m_row)
      2'd0:    row_base = 10'd0;
      2'd1:    row_base = 10'(ROW_WORDS);
      2'd2:    row_base = 10'(2 * ROW_WORDS);
      default: row_base = 10'(3 * ROW_WORDS);
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      central_valid <= 1'b0;
    else
      central_valid <= m_valid && armed;
  end

  logic central_load;
  logic central_clock;

  assign central_load = m_valid && armed;

  clock_gate u_central_gate (
    .clock       (core_clk),
    .enable      (central_load),
    .test_enable (scan_en),
    .gated_clock (central_clock)
  );

  always_ff @(posedge central_clock) begin
    central_data     <= m_data;
    central_in_frame <= m_in_frame;
    central_position <= row_base + 10'(m_word);
  end

  // ---------------------------------------------------------------------------
  // Capture control
  // ---------------------------------------------------------------------------

  // A trigger in a cycle without a word waits for the next word written,
  // which becomes the trigger word.
  logic       write_now;
  logic       trigger_waiting;
  logic       trigger_word;
  logic [9:0] write_pointer;
  logic [9:0] post_remaining;

  assign write_now    = central_valid && armed;
  assign trigger_word = write_now && !triggered && (trigger_now || trigger_waiting);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed            <= 1'b0;
      triggered        <= 1'b0;
      frozen           <= 1'b0;
      trigger_waiting  <= 1'b0;
      trigger_entry    <= '0;
      trigger_position <= '0;
      write_pointer    <= '0;
      post_remaining   <= '0;
    end else if (arm) begin
      armed            <= 1'b1;
      triggered        <= 1'b0;
      frozen           <= 1'b0;
      trigger_waiting  <= 1'b0;
      write_pointer    <= '0;
      post_remaining   <= post_count;
    end else begin
      if (write_now)
        write_pointer <= write_pointer + 10'd1;

      if (armed && !triggered && trigger_now && !write_now)
        trigger_waiting <= 1'b1;

      if (trigger_word) begin
        triggered        <= 1'b1;
        trigger_waiting  <= 1'b0;
        trigger_entry    <= write_pointer;
        trigger_position <= central_in_frame ? central_position : NO_POSITION;
      end

      // freeze after post_count more words
      if ((trigger_word && post_remaining == 10'd0) ||
          (write_now && triggered && post_remaining == 10'd1)) begin
        armed  <= 1'b0;
        frozen <= 1'b1;
      end

      if (write_now && triggered)
        post_remaining <= post_remaining - 10'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair registers
  // ---------------------------------------------------------------------------

  // One copy per macro pair, placed in the pair's pin channel. Each copy
  // loads only for its own bank, so the copies differ and synthesis cannot
  // merge them.
  logic [BANKS-1:0]        pair_chip_enable_q;
  logic [BANKS-1:0]        pair_write_enable_q;
  logic [BANKS-1:0][7:0]   pair_address_q;
  logic [BANKS-1:0][127:0] pair_write_data_q;
  logic [BANKS-1:0]        pair_macro_clock;

  // The address takes the read entry as well as the write pointer, so its
  // gate opens on a read of the bank too. A gate on writes alone would
  // leave every capture read at the bank's last written entry.
  for (genvar b = 0; b < BANKS; b++) begin : g_pair
    logic                             bank_write;
    logic                             bank_read;
    logic                             address_load;
    logic                             address_clock;
    logic                             data_clock;
    (* keep = "true" *) logic         chip_enable_q;
    (* keep = "true" *) logic         write_enable_q;
    (* keep = "true" *) logic [7:0]   address_q;
    (* keep = "true" *) logic [127:0] write_data_q;

    assign bank_write   = write_now && write_pointer[9:8] == 2'(b);
    assign bank_read    = read_request && read_entry[9:8] == 2'(b);
    assign address_load = bank_write || bank_read;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        chip_enable_q  <= 1'b0;
        write_enable_q <= 1'b0;
      end else begin
        chip_enable_q  <= bank_write || bank_read;
        write_enable_q <= bank_write;
      end
    end

    clock_gate u_address_gate (
      .clock       (core_clk),
      .enable      (address_load),
      .test_enable (scan_en),
      .gated_clock (address_clock)
    );

    clock_gate u_data_gate (
      .clock       (core_clk),
      .enable      (bank_write),
      .test_enable (scan_en),
      .gated_clock (data_clock)
    );

    always_ff @(posedge address_clock) begin
      if (bank_write)
        address_q <= write_pointer[7:0];
      else
        address_q <= read_entry[7:0];
    end

    always_ff @(posedge data_clock) begin
      write_data_q <= central_data;
    end

    // The pair's macros see an edge only at the end of a cycle in which their
    // registered chip enable is high, which is the only edge at which they
    // read or write. The gate's enable is that register, the value that the
    // macros sample at the edge, never its D, which is a cycle early.
    clock_gate u_macro_gate (
      .clock       (core_clk),
      .enable      (chip_enable_q),
      .test_enable (scan_en),
      .gated_clock (pair_macro_clock[b])
    );

    assign pair_chip_enable_q[b]  = chip_enable_q;
    assign pair_write_enable_q[b] = write_enable_q;
    assign pair_address_q[b]      = address_q;
    assign pair_write_data_q[b]   = write_data_q;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // The define selects one 256 x 128 macro for each bank in place of a pair
  // of 256 x 64. It is a preprocessor choice, not a generate branch, so the
  // instance names of the pairs stay as released.
`ifdef CAPTURE_256X128
  logic [BANKS-1:0][127:0] macro_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x128 u_sram (
      .clock        (pair_macro_clock[b]),
      .chip_enable  (pair_chip_enable_q[b]),
      .write_enable (pair_write_enable_q[b]),
      .address      (pair_address_q[b]),
      .write_data   (pair_write_data_q[b]),
      .read_data    (macro_read_data[b])
    );
  end
`else
  // half 0 holds bytes 0 to 7 of the word
  logic [BANKS-1:0][1:0][63:0] macro_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_256x64 u_sram (
        .clock        (pair_macro_clock[b]),
        .chip_enable  (pair_chip_enable_q[b]),
        .write_enable (pair_write_enable_q[b]),
        .address      (pair_address_q[b]),
        .write_data   (pair_write_data_q[b][127-64*h -: 64]),
        .read_data    (macro_read_data[b][h])
      );
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  logic        read_stage1;
  logic        read_stage2;
  logic [1:0]  read_bank_stage1;
  logic [1:0]  read_bank_stage2;
  logic [1:0]  read_word_stage1;
  logic [1:0]  read_word_stage2;
  logic [63:0] selected_half;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      read_stage1 <= read_request;
      read_stage2 <= read_stage1;
      read_valid  <= read_stage2;
    end

    read_bank_stage1 <= read_entry[9:8];
    read_word_stage1 <= read_word;
    read_bank_stage2 <= read_bank_stage1;
    read_word_stage2 <= read_word_stage1;
  end

`ifdef CAPTURE_256X128
  assign selected_half = read_word_stage2[1] ? macro_read_data[read_bank_stage2][63:0]
                                             : macro_read_data[read_bank_stage2][127:64];
`else
  assign selected_half = macro_read_data[read_bank_stage2][read_word_stage2[1]];
`endif

  always_ff @(posedge core_clk) begin
    if (read_stage2)
      read_data <= read_word_stage2[0] ? selected_half[31:0] : selected_half[63:32];
  end

endmodule
