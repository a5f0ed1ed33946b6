// ============================================================================
// core_registers.sv    Control and status registers on core_clk
// ============================================================================

module core_registers (
  input  logic                                    core_clk,
  input  logic                                    core_reset,
  input  logic                                    scan_en,

  // handshake
  input  logic                                    access_start,
  input  logic [15:2]                             access_address,
  input  logic                                    access_write,
  input  logic [31:0]                             access_write_data,
  output logic                                    access_done,
  output logic [31:0]                             access_read_data,
  output logic                                    access_error,

  // control
  output logic                                    inject_enable,
  output logic                                    clear_counters,
  output logic                                    snapshot_command,

  // status
  input  logic                                    frame_position_known,
  input  logic                                    block_lock,
  input  logic [13:0]                             cm_current,
  input  logic [9:0]                              sum_d,
  input  logic [1:0]                              injected_jc,
  input  logic [1:0]                              injected_sh,
  input  logic [1:0]                              injected_fcs,

  // schedule, answered by the injector
  output logic                                    schedule_request,
  output logic                                    schedule_write,
  output logic [1:0]                              schedule_select,
  output logic                                    schedule_end,
  output logic [31:0]                             schedule_write_data,
  input  logic                                    schedule_done,
  input  logic [31:0]                             schedule_read_data,

  // trigger
  output logic [5:0]                              trig_out_select,
  output logic [5:0]                              capture_event_select,
  output logic                                    capture_source_event,

  // capture
  output logic                                    capture_arm,
  output logic [9:0]                              capture_post_count,
  input  logic                                    capture_armed,
  input  logic                                    capture_triggered,
  input  logic                                    capture_frozen,
  input  logic [9:0]                              capture_trigger_entry,
  input  logic [9:0]                              capture_trigger_position,
  output logic                                    capture_read_request,
  output logic [9:0]                              capture_read_entry,
  output logic [1:0]                              capture_read_word,
  input  logic                                    capture_read_valid,
  input  logic [31:0]                             capture_read_data,

  // history
  output logic [15:0]                             history_period,
  input  logic [7:0]                              history_write_pointer,
  input  logic                                    history_busy,
  input  logic [15:0]                             history_snapshots_taken,

  // counters
  output logic [gmp_pkg::N_COUNTERS-1:0][5:0]     counter_select,
  input  logic [gmp_pkg::N_COUNTERS-1:0][47:0]    counter_value
);

  localparam int          COUNTERS    = gmp_pkg::N_COUNTERS;
  localparam int          INDEX_BITS  = $clog2(COUNTERS);
  localparam logic [31:0] ID_VALUE    = 32'h474D_5031;
  localparam logic [31:0] PARAM_VALUE = {12'd0, gmp_pkg::REVISION, 8'(gmp_pkg::LATENCY), 8'(COUNTERS)};

  typedef enum logic [4:0] {
    REG_UNMAPPED,
    REG_ID,
    REG_PARAM,
    REG_CONTROL,
    REG_STATUS,
    REG_CM,
    REG_INJ_JC,
    REG_INJ_SH,
    REG_INJ_FCS,
    REG_SCHEDULE,
    REG_TRIGGER,
    REG_CAPTURE,
    REG_CAPTURE_POS,
    REG_HISTORY,
    REG_HISTORY_STATUS,
    REG_COUNTER_SELECT,
    REG_COUNTER_LOW,
    REG_COUNTER_HIGH,
    REG_CAPTURE_ENTRY
  } register_e;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SELECT,
    WAIT_SCHEDULE,
    WAIT_CAPTURE
  } phase_e;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  register_e  decoded;
  logic [7:0] counter_offset;

  assign counter_offset = access_address[11:4] - 8'h10;

  always_comb begin
    decoded = REG_UNMAPPED;
    if (access_address[15:8] == 8'h00) begin
      case (access_address[7:2])
        6'h00:   decoded = REG_ID;
        6'h01:   decoded = REG_PARAM;
        6'h02:   decoded = REG_CONTROL;
        6'h03:   decoded = REG_STATUS;
        6'h04:   decoded = REG_CM;
        6'h05:   decoded = REG_INJ_JC;
        6'h06:   decoded = REG_INJ_SH;
        6'h07:   decoded = REG_INJ_FCS;
        6'h08:   decoded = REG_SCHEDULE;
        6'h09:   decoded = REG_SCHEDULE;
        6'h0A:   decoded = REG_SCHEDULE;
        6'h0B:   decoded = REG_SCHEDULE;
        6'h0C:   decoded = REG_TRIGGER;
        6'h0D:   decoded = REG_CAPTURE;
        6'h0E:   decoded = REG_CAPTURE_POS;
        6'h0F:   decoded = REG_SCHEDULE;
        6'h10:   decoded = REG_HISTORY;
        6'h11:   decoded = REG_HISTORY_STATUS;
        default: decoded = REG_UNMAPPED;
      endcase
    end else if (access_address[15:12] == 4'h0 && counter_offset < 8'(COUNTERS)) begin
      case (access_address[3:2])
        2'd0:    decoded = REG_COUNTER_SELECT;
        2'd1:    decoded = REG_COUNTER_LOW;
        2'd2:    decoded = REG_COUNTER_HIGH;
        default: decoded = REG_UNMAPPED;
      endcase
    end else if (access_address[15:14] == 2'b10) begin
      decoded = REG_CAPTURE_ENTRY;
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  phase_e                phase;
  register_e             register_q;
  logic                  write_q;
  logic [31:0]           write_data_q;
  logic [13:2]           address_q;
  logic [INDEX_BITS-1:0] counter_index;
  logic [COUNTERS-1:0]   counter_hit_q;
  logic [31:0]           simple_read_q;
  logic [47:0]           counter_read_q;
  logic [15:0]           shadow_read_q;
  logic [COUNTERS-1:0][15:0] counter_shadow;
  logic [31:0]           inject_jc_count;
  logic [31:0]           inject_sh_count;
  logic [31:0]           inject_fcs_count;

  assign counter_index = address_q[INDEX_BITS+3:4] - INDEX_BITS'(16);

  // Indexes past the last counter read zero rather than an undefined value
  logic counter_in_range;

  assign counter_in_range = (counter_index < INDEX_BITS'(COUNTERS));

  logic access_accept;

  assign access_accept = (phase == IDLE) && access_start;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase                <= IDLE;
      access_done          <= 1'b0;
      access_read_data     <= '0;
      access_error         <= 1'b0;
      schedule_request     <= 1'b0;
      capture_read_request <= 1'b0;
    end else begin
      access_done          <= 1'b0;
      schedule_request     <= 1'b0;
      capture_read_request <= 1'b0;

      case (phase)
        IDLE: begin
          if (access_start)
            phase <= DECODE;
        end

        DECODE: begin
          if (register_q == REG_UNMAPPED) begin
            access_done      <= 1'b1;
            access_error     <= 1'b1;
            access_read_data <= '0;
            phase            <= IDLE;
          end else if (register_q == REG_SCHEDULE) begin
            schedule_request <= 1'b1;
            phase            <= WAIT_SCHEDULE;
          end else if (register_q == REG_CAPTURE_ENTRY && !write_q && capture_frozen) begin
            capture_read_request <= 1'b1;
            phase                <= WAIT_CAPTURE;
          end else if (register_q == REG_CAPTURE_ENTRY && !write_q) begin
            access_done      <= 1'b1;
            access_error     <= 1'b1;
            access_read_data <= '0;
            phase            <= IDLE;
          end else if (write_q) begin
            access_done      <= 1'b1;
            access_error     <= 1'b0;
            access_read_data <= '0;
            phase            <= IDLE;
          end else begin
            phase <= SELECT;
          end
        end

        SELECT: begin
          access_done  <= 1'b1;
          access_error <= 1'b0;
          case (register_q)
            REG_COUNTER_LOW:  access_read_data <= counter_read_q[31:0];
            REG_COUNTER_HIGH: access_read_data <= {16'd0, shadow_read_q};
            default:          access_read_data <= simple_read_q;
          endcase
          phase <= IDLE;
        end

        WAIT_SCHEDULE: begin
          if (schedule_done) begin
            access_done      <= 1'b1;
            access_error     <= 1'b0;
            access_read_data <= write_q ? 32'd0 : schedule_read_data;
            phase            <= IDLE;
          end
        end

        WAIT_CAPTURE: begin
          if (capture_read_valid) begin
            access_done      <= 1'b1;
            access_error     <= 1'b0;
            access_read_data <= capture_read_data;
            phase            <= IDLE;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------

  // The counter index is also kept one-hot, so that each counter's select and
  // shadow gate is enabled from a register rather than a decode.
  logic                  request_load;
  logic                  request_clock;
  logic [INDEX_BITS-1:0] access_counter_index;

  assign request_load         = core_reset || access_accept;
  assign access_counter_index = access_address[INDEX_BITS+3:4] - INDEX_BITS'(16);

  clock_gate u_request_gate (
    .clock       (core_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (core_reset) begin
      register_q    <= REG_UNMAPPED;
      write_q       <= 1'b0;
      write_data_q  <= '0;
      address_q     <= '0;
      counter_hit_q <= '0;
    end else begin
      register_q    <= decoded;
      write_q       <= access_write;
      write_data_q  <= access_write_data;
      address_q     <= access_address[13:2];
      counter_hit_q <= COUNTERS'(1) << access_counter_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarded requests
  // ---------------------------------------------------------------------------

  assign schedule_write      = write_q;
  assign schedule_select     = address_q[3:2];
  assign schedule_end        = address_q[4];
  assign schedule_write_data = write_data_q;
  assign capture_read_entry  = address_q[13:4];
  assign capture_read_word   = address_q[3:2];

  // ---------------------------------------------------------------------------
  // Write strobes
  // ---------------------------------------------------------------------------

  // A write is decoded as the request is taken, so each strobe is high in
  // exactly the DECODE cycle of its write. The shadow strobe is high in the
  // SELECT cycle of a LOW read.
  logic register_write;
  logic trigger_write_q;
  logic capture_write_q;
  logic history_write_q;
  logic select_write_q;
  logic shadow_load_q;

  assign register_write = (phase == DECODE) && write_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      trigger_write_q <= 1'b0;
      capture_write_q <= 1'b0;
      history_write_q <= 1'b0;
      select_write_q  <= 1'b0;
      shadow_load_q   <= 1'b0;
    end else begin
      trigger_write_q <= access_accept && access_write && decoded == REG_TRIGGER;
      capture_write_q <= access_accept && access_write && decoded == REG_CAPTURE;
      history_write_q <= access_accept && access_write && decoded == REG_HISTORY;
      select_write_q  <= access_accept && access_write && decoded == REG_COUNTER_SELECT;
      shadow_load_q   <= (phase == DECODE) && !write_q && register_q == REG_COUNTER_LOW;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      inject_enable    <= 1'b0;
      clear_counters   <= 1'b0;
      snapshot_command <= 1'b0;
      capture_arm      <= 1'b0;
    end else begin
      clear_counters   <= register_write && register_q == REG_CONTROL && write_data_q[1];
      snapshot_command <= register_write && register_q == REG_CONTROL && write_data_q[2];
      capture_arm      <= register_write && register_q == REG_CAPTURE && write_data_q[0];

      if (register_write && register_q == REG_CONTROL)
        inject_enable <= write_data_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic trigger_load;
  logic trigger_clock;
  logic capture_load;
  logic capture_clock;
  logic history_load;
  logic history_clock;

  assign trigger_load = core_reset || trigger_write_q;
  assign capture_load = core_reset || capture_write_q;
  assign history_load = core_reset || history_write_q;

  clock_gate u_trigger_gate (
    .clock       (core_clk),
    .enable      (trigger_load),
    .test_enable (scan_en),
    .gated_clock (trigger_clock)
  );

  clock_gate u_capture_gate (
    .clock       (core_clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  clock_gate u_history_gate (
    .clock       (core_clk),
    .enable      (history_load),
    .test_enable (scan_en),
    .gated_clock (history_clock)
  );

  always_ff @(posedge trigger_clock) begin
    if (core_reset) begin
      trig_out_select      <= '0;
      capture_event_select <= '0;
      capture_source_event <= 1'b0;
    end else begin
      trig_out_select      <= write_data_q[5:0];
      capture_event_select <= write_data_q[13:8];
      capture_source_event <= write_data_q[16];
    end
  end

  always_ff @(posedge capture_clock) begin
    if (core_reset)
      capture_post_count <= '0;
    else
      capture_post_count <= write_data_q[25:16];
  end

  always_ff @(posedge history_clock) begin
    if (core_reset)
      history_period <= '0;
    else
      history_period <= write_data_q[15:0];
  end

  // ---------------------------------------------------------------------------
  // Counter selects and shadows
  // ---------------------------------------------------------------------------

  // Reading LOW latches the high half into the counter's shadow.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        select_load;
    logic        select_clock;
    logic [5:0]  select_q;
    logic        shadow_load;
    logic        shadow_clock;
    logic [15:0] shadow_q;

    assign select_load = core_reset || (select_write_q && counter_hit_q[k]);
    assign shadow_load = core_reset || (shadow_load_q && counter_hit_q[k]);

    clock_gate u_select_gate (
      .clock       (core_clk),
      .enable      (select_load),
      .test_enable (scan_en),
      .gated_clock (select_clock)
    );

    clock_gate u_shadow_gate (
      .clock       (core_clk),
      .enable      (shadow_load),
      .test_enable (scan_en),
      .gated_clock (shadow_clock)
    );

    always_ff @(posedge select_clock) begin
      if (core_reset)
        select_q <= '0;
      else
        select_q <= write_data_q[5:0];
    end

    always_ff @(posedge shadow_clock) begin
      if (core_reset)
        shadow_q <= '0;
      else
        shadow_q <= counter_read_q[47:32];
    end

    assign counter_select[k] = select_q;
    assign counter_shadow[k] = shadow_q;
  end

  // ---------------------------------------------------------------------------
  // Injection counts
  // ---------------------------------------------------------------------------

  logic inject_jc_load;
  logic inject_jc_clock;
  logic inject_sh_load;
  logic inject_sh_clock;
  logic inject_fcs_load;
  logic inject_fcs_clock;

  assign inject_jc_load  = core_reset || (injected_jc != 2'd0);
  assign inject_sh_load  = core_reset || (injected_sh != 2'd0);
  assign inject_fcs_load = core_reset || (injected_fcs != 2'd0);

  clock_gate u_inject_jc_gate (
    .clock       (core_clk),
    .enable      (inject_jc_load),
    .test_enable (scan_en),
    .gated_clock (inject_jc_clock)
  );

  clock_gate u_inject_sh_gate (
    .clock       (core_clk),
    .enable      (inject_sh_load),
    .test_enable (scan_en),
    .gated_clock (inject_sh_clock)
  );

  clock_gate u_inject_fcs_gate (
    .clock       (core_clk),
    .enable      (inject_fcs_load),
    .test_enable (scan_en),
    .gated_clock (inject_fcs_clock)
  );

  always_ff @(posedge inject_jc_clock) begin
    if (core_reset)
      inject_jc_count <= '0;
    else
      inject_jc_count <= inject_jc_count + 32'(injected_jc);
  end

  always_ff @(posedge inject_sh_clock) begin
    if (core_reset)
      inject_sh_count <= '0;
    else
      inject_sh_count <= inject_sh_count + 32'(injected_sh);
  end

  always_ff @(posedge inject_fcs_clock) begin
    if (core_reset)
      inject_fcs_count <= '0;
    else
      inject_fcs_count <= inject_fcs_count + 32'(injected_fcs);
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // The counter is taken into a register before its halves are split, so a
  // read of LOW and the shadow it leaves come from one cycle's value.
  logic read_load;
  logic read_clock;

  assign read_load = (phase == DECODE);

  clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    counter_read_q <= counter_in_range ? counter_value[counter_index] : '0;
    shadow_read_q  <= counter_in_range ? counter_shadow[counter_index] : '0;

    case (register_q)
      REG_ID:             simple_read_q <= ID_VALUE;
      REG_PARAM:          simple_read_q <= PARAM_VALUE;
      REG_CONTROL:        simple_read_q <= {31'd0, inject_enable};
      REG_STATUS:         simple_read_q <= {27'd0, capture_frozen, capture_triggered,
                                            capture_armed, block_lock, frame_position_known};
      REG_CM:             simple_read_q <= {6'd0, sum_d, 2'd0, cm_current};
      REG_INJ_JC:         simple_read_q <= inject_jc_count;
      REG_INJ_SH:         simple_read_q <= inject_sh_count;
      REG_INJ_FCS:        simple_read_q <= inject_fcs_count;
      REG_TRIGGER:        simple_read_q <= {15'd0, capture_source_event, 2'd0,
                                            capture_event_select, 2'd0, trig_out_select};
      REG_CAPTURE:        simple_read_q <= {6'd0, capture_post_count, 15'd0, capture_armed};
      REG_CAPTURE_POS:    simple_read_q <= {capture_triggered, 5'd0, capture_trigger_position,
                                            6'd0, capture_trigger_entry};
      REG_HISTORY:        simple_read_q <= {16'd0, history_period};
      REG_HISTORY_STATUS: simple_read_q <= {history_snapshots_taken, 7'd0, history_busy,
                                            history_write_pointer};
      REG_COUNTER_SELECT: simple_read_q <= counter_in_range ? {26'd0, counter_select[counter_index]} : '0;
      default:            simple_read_q <= '0;
    endcase
  end

endmodule
