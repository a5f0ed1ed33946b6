// ============================================================================
// gmp_overhead.sv    Justification overhead checks and Cm decode
// ============================================================================

module gmp_overhead (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        m_valid,
  input  logic        m_in_frame,
  input  logic [1:0]  m_row,
  input  logic [7:0]  m_word,
  input  logic [4:0]  m_jc_high,
  input  logic [7:0]  m_jc_low,
  input  logic [5:0]  m_stamp,
  input  logic        m_frame_parity,

  output logic [13:0] cm_next,
  output logic [13:0] cm_next_d,
  output logic [9:0]  sum_d,

  output logic        jc_candidate,
  output logic [5:0]  jc_stamp,
  output logic        jc_frame_parity,

  output logic        ev_crc8_error,
  output logic        ev_crc5_error,
  output logic        ev_cm_change,
  output logic        ev_cm_fail
);

  // Increment bits C1, C3 .. C13 and decrement bits C2, C4 .. C14
  localparam logic [13:0] INCREMENT_BITS = 14'h2AAA;
  localparam logic [13:0] DECREMENT_BITS = 14'h1555;

  // ---------------------------------------------------------------------------
  // CRC functions
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] crc8_of(input logic [15:0] message);
    logic [7:0] state;
    logic       feedback;
    state = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      feedback = state[7] ^ message[i];
      state    = {state[6:0], 1'b0} ^ (feedback ? 8'h0D : 8'h00);
    end
    return state;
  endfunction

  function automatic logic [4:0] crc5_of(input logic [9:0] message);
    logic [4:0] state;
    logic       feedback;
    state = 5'h00;
    for (int i = 9; i >= 0; i--) begin
      feedback = state[4] ^ message[i];
      state    = {state[3:0], 1'b0} ^ (feedback ? 5'h03 : 5'h00);
    end
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Overhead word select
  // ---------------------------------------------------------------------------

  logic       overhead_word;
  logic       row0_word;
  logic       row1_word;
  logic       row2_word;

  assign overhead_word = m_valid & m_in_frame & (m_word == 8'd0);
  assign row0_word     = overhead_word & (m_row == 2'd0);
  assign row1_word     = overhead_word & (m_row == 2'd1);
  assign row2_word     = overhead_word & (m_row == 2'd2);

  // ---------------------------------------------------------------------------
  // JC capture and CRC checks
  // ---------------------------------------------------------------------------

  logic [7:0]  jc1;
  logic [7:0]  jc2;
  logic [4:0]  d_high;
  logic [4:0]  d_low;
  logic [7:0]  crc8_expected;
  logic [4:0]  crc5_expected;
  logic        seen_row0;
  logic        seen_row1;

  logic        decode_strobe;
  logic        crc8_good;
  logic        crc5_good;
  logic        c_same;
  logic        c_increment;
  logic        c_decrement;

  logic [13:0] c_field;
  logic        cm_known;
  logic        jc_recoverable;
  logic        increment_indicator;
  logic        decrement_indicator;

  assign c_field             = {jc1, jc2[7:2]};
  assign increment_indicator = jc2[1];
  assign decrement_indicator = jc2[0];

  // A JC3 target is offered only where the CRC-8 is good and JC1 and JC2
  // alone still give the new Cm, so that a corrupted CRC-8 counts one event
  // and changes nothing else.
  assign jc_recoverable = cm_known & (crc8_expected == m_jc_low) & (
      (~increment_indicator & ~decrement_indicator & (c_field == cm_next)) |
      ( increment_indicator & ~decrement_indicator & (c_field == (cm_next ^ INCREMENT_BITS))) |
      (~increment_indicator &  decrement_indicator & (c_field == (cm_next ^ DECREMENT_BITS))));

  always_ff @(posedge core_clk) begin
    if (row0_word) begin
      jc1    <= m_jc_low;
      d_high <= m_jc_high;
    end
    if (row1_word) begin
      jc2           <= m_jc_low;
      d_low         <= m_jc_high;
      crc8_expected <= crc8_of({jc1, m_jc_low});
      crc5_expected <= crc5_of({d_high, m_jc_high});
    end
  end

  // Compares against the current Cm are made while JC3 is in the merge
  // register, so that the decode cycle holds only the selection.
  always_ff @(posedge core_clk) begin
    crc8_good   <= (crc8_expected == m_jc_low);
    crc5_good   <= (crc5_expected == m_jc_high);
    c_same      <= (c_field == cm_next);
    c_increment <= (c_field == (cm_next ^ INCREMENT_BITS));
    c_decrement <= (c_field == (cm_next ^ DECREMENT_BITS));
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      seen_row0       <= 1'b0;
      seen_row1       <= 1'b0;
      decode_strobe   <= 1'b0;
      jc_candidate    <= 1'b0;
      jc_stamp        <= 6'd0;
      jc_frame_parity <= 1'b0;
    end else begin
      if (row0_word) begin
        seen_row0 <= 1'b1;
        seen_row1 <= 1'b0;
      end else if (row1_word) begin
        seen_row1 <= seen_row0;
      end else if (row2_word) begin
        seen_row0 <= 1'b0;
        seen_row1 <= 1'b0;
      end

      decode_strobe   <= row2_word & seen_row1;
      jc_candidate    <= row2_word & seen_row1 & jc_recoverable;
      jc_stamp        <= m_stamp;
      jc_frame_parity <= m_frame_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Cm decode
  // ---------------------------------------------------------------------------

  logic [13:0] cm_plus;
  logic [13:0] cm_minus;

  logic        take_field;
  logic        take_increment;
  logic        take_decrement;
  logic        keep_last;
  logic        recovery_failed;

  always_comb begin
    take_field     = 1'b0;
    take_increment = 1'b0;
    take_decrement = 1'b0;
    keep_last      = 1'b0;

    if (crc8_good) begin
      if (increment_indicator == decrement_indicator) begin
        take_field = 1'b1;
      end else if (increment_indicator) begin
        take_increment = cm_known;
      end else begin
        take_decrement = cm_known;
      end
    end else begin
      if (increment_indicator & ~decrement_indicator & c_increment) begin
        take_increment = cm_known;
      end else if (decrement_indicator & ~increment_indicator & c_decrement) begin
        take_decrement = cm_known;
      end else if (~increment_indicator & ~decrement_indicator & c_same) begin
        keep_last = 1'b1;
      end
    end

    recovery_failed = ~(take_field | take_increment | take_decrement | keep_last);
  end

  always_ff @(posedge core_clk) begin
    cm_plus  <= cm_next + 14'd1;
    cm_minus <= cm_next - 14'd1;
  end

  // The value that cm_next takes at the end of this cycle, so that a frame
  // start in the decode cycle can take the Cm that is being decoded
  // (gmp_positions). It follows the register's assignments below.
  always_comb begin
    cm_next_d = cm_next;
    if (decode_strobe) begin
      if (take_field) begin
        cm_next_d = c_field;
      end else if (take_increment) begin
        cm_next_d = cm_plus;
      end else if (take_decrement) begin
        cm_next_d = cm_minus;
      end
    end
    if (core_reset) begin
      cm_next_d = 14'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cm_next       <= 14'd0;
      cm_known      <= 1'b0;
      sum_d         <= 10'd0;
      ev_crc8_error <= 1'b0;
      ev_crc5_error <= 1'b0;
      ev_cm_change  <= 1'b0;
      ev_cm_fail    <= 1'b0;
    end else begin
      ev_crc8_error <= decode_strobe & ~crc8_good;
      ev_crc5_error <= decode_strobe & ~crc5_good;
      ev_cm_change  <= decode_strobe & ((take_field & ~c_same) | take_increment | take_decrement);
      ev_cm_fail    <= decode_strobe & recovery_failed;

      if (decode_strobe) begin
        if (take_field) begin
          cm_next  <= c_field;
          cm_known <= 1'b1;
        end else if (take_increment) begin
          cm_next <= cm_plus;
        end else if (take_decrement) begin
          cm_next <= cm_minus;
        end
        if (crc5_good) begin
          sum_d <= {d_high, d_low};
        end
      end
    end
  end

endmodule
