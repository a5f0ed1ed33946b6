// ============================================================================
// event_counters.sv    Live 48-bit event counters and trigger output
// ============================================================================

module event_counters (
  input  logic                                    core_clk,
  input  logic                                    core_reset,
  input  logic                                    scan_en,

  input  logic [gmp_pkg::NUM_EVENTS-1:0][1:0]     event_count,
  input  logic [gmp_pkg::N_COUNTERS-1:0][5:0]     counter_select,
  input  logic                                    clear,
  output logic [gmp_pkg::N_COUNTERS-1:0][47:0]    counter_value,

  input  logic [5:0]                              trig_out_select,
  output logic                                    trig_out
);

  localparam int SELECT_RANGE = 2 ** gmp_pkg::EVENT_BITS;

  // ---------------------------------------------------------------------------
  // Event table
  // ---------------------------------------------------------------------------

  // Code 0 and the reserved codes read as zero whatever the top drives.
  logic [SELECT_RANGE-1:0][1:0] event_table;

  always_comb begin
    event_table = '0;
    for (int e = 1; e < gmp_pkg::NUM_EVENTS; e++)
      event_table[e] = event_count[e];
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // The selected count is registered first, so that the 48-bit add has the
  // next cycle to itself. A clear also drops the count already staged.
  logic [gmp_pkg::N_COUNTERS-1:0][1:0] selected_count_q;

  always_ff @(posedge core_clk) begin
    if (core_reset || clear)
      selected_count_q <= '0;
    else
      for (int i = 0; i < gmp_pkg::N_COUNTERS; i++)
        selected_count_q[i] <= event_table[counter_select[i]];
  end

  // A counter is clocked only when its staged count is non-zero or it clears.
  for (genvar i = 0; i < gmp_pkg::N_COUNTERS; i++) begin : g_counter
    logic        load;
    logic        counter_clock;
    logic [47:0] value;

    assign load = core_reset || clear || (selected_count_q[i] != 2'd0);

    clock_gate u_clock_gate (
      .clock       (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (core_reset || clear)
        value <= '0;
      else
        value <= value + gmp_pkg::COUNTER_BITS'(selected_count_q[i]);
    end

    assign counter_value[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Trigger output
  // ---------------------------------------------------------------------------

  // Code 63 serves the trigger only, never a counter.
  logic trig_any_injection;

  assign trig_any_injection = (trig_out_select == gmp_pkg::EV_ANY_INJECTION) && gmp_pkg::any_injection(event_count);

  always_ff @(posedge core_clk) begin
    if (core_reset)
      trig_out <= 1'b0;
    else
      trig_out <= (|event_table[trig_out_select]) || trig_any_injection;
  end

endmodule
