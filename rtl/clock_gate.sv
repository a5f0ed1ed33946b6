// ============================================================================
// clock_gate.sv    Integrated clock gate for one register bank
// ============================================================================

// The enable is latched while the clock is low, so it must settle before the
// rising edge at the gate, which is clocked ahead of its bank.
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
