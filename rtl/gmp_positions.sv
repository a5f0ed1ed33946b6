// ============================================================================
// gmp_positions.sv    Sigma-delta data and stuff decision
// ============================================================================

module gmp_positions
  import gmp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,

  input  logic [127:0]         m_data,
  input  logic                 m_valid,
  input  logic                 m_in_frame,
  input  logic [1:0]           m_row,
  input  logic [7:0]           m_word,
  input  logic [5:0]           m_stamp,
  input  logic                 m_frame_parity,
  input  logic [13:0]          cm_next,
  input  logic [13:0]          cm_next_d,

  output logic [13:0]          cm_current,

  output logic                 p_valid,
  output logic [127:0]         p_data,
  output logic [1:0]           p_client,
  output half_tag_t [1:0]      p_tag
);

  localparam logic [7:0] LAST_WORD   = 8'(WORDS_PER_ROW - 1);
  localparam logic [8:0] GROUP_COUNT = 9'(GROUPS);

  // ---------------------------------------------------------------------------
  // Word class
  // ---------------------------------------------------------------------------

  logic overhead_word;
  logic payload_word;
  logic frame_start;
  logic row_end_word;

  assign overhead_word = m_valid & m_in_frame & (m_word == 8'd0);
  assign payload_word  = m_valid & m_in_frame & (m_word != 8'd0);
  assign frame_start   = overhead_word & (m_row == 2'd0);
  assign row_end_word  = (m_word == LAST_WORD);

  // ---------------------------------------------------------------------------
  // Group boundaries
  // ---------------------------------------------------------------------------

  // One-hot (word - 1) mod 5, restarted by every overhead word. Rows 1 and 3
  // start half-way into a group, so their boundaries fall on lane 1.
  logic [4:0] word_phase;
  logic       boundary;
  logic       boundary_at_lane0;

  assign boundary          = payload_word & (m_row[0] ? (word_phase[2] & ~row_end_word) : word_phase[0]);
  assign boundary_at_lane0 = boundary & ~m_row[0];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      word_phase <= 5'b00001;
    end else if (overhead_word) begin
      word_phase <= 5'b00001;
    end else if (payload_word) begin
      word_phase <= {word_phase[3:0], word_phase[4]};
    end
  end

  // ---------------------------------------------------------------------------
  // Cm of the frame
  // ---------------------------------------------------------------------------

  // A Cm above 190 is clamped to 190 (every group data). The clamp and the
  // offset are computed ahead of the frame start, off the accumulator path,
  // and reach the pending registers 2 and 3 cycles after cm_next. A frame
  // start takes the Cm that is being decoded in its own cycle (cm_next_d)
  // into cm_current. cm_frame and cm_offset are loaded from the pending
  // registers in every cycle of row 0, so that they hold the clamp and offset
  // of a Cm decoded up to 3 cycles before the marker by the frame's second
  // group boundary (word 6 of row 0); the first boundary takes its decision
  // from cm_current (below).
  logic [7:0] cm_pending;
  logic [8:0] cm_pending_offset;
  logic [7:0] cm_frame;
  logic [8:0] cm_offset;
  logic       row0_window;

  assign row0_window = m_in_frame & (m_row == 2'd0);

  always_ff @(posedge core_clk) begin
    cm_pending        <= (cm_next > 14'(GROUPS)) ? 8'(GROUPS) : cm_next[7:0];
    cm_pending_offset <= {1'b0, cm_pending} - GROUP_COUNT;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cm_current <= 14'd0;
    end else if (frame_start) begin
      cm_current <= cm_next_d;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cm_frame  <= 8'd0;
      cm_offset <= 9'd0 - GROUP_COUNT;
    end else if (row0_window) begin
      cm_frame  <= cm_pending;
      cm_offset <= cm_pending_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Sigma-delta accumulator
  // ---------------------------------------------------------------------------

  // acc holds (j * Cm) mod 190 of the current group j. Group j + 1 carries
  // data exactly when acc + Cm reaches 190.
  logic [7:0] acc;
  logic       group_data;
  logic [7:0] acc_sum;
  logic [8:0] acc_wrapped;
  logic       next_data;
  logic [7:0] acc_next;

  assign acc_sum     = acc + cm_frame;
  assign acc_wrapped = {1'b0, acc} + cm_offset;
  assign next_data   = ~acc_wrapped[8];
  assign acc_next    = next_data ? acc_wrapped[7:0] : acc_sum[7:0];

  // The first boundary of a frame is word 1 of row 0, where acc is 0: group
  // 1 carries data exactly when Cm reaches 190, and acc then holds 0 or Cm.
  // It reads cm_current, which holds the frame's Cm from the cycle after the
  // frame start on. Words 2 and 3 take the same values again, which acc and
  // group_data already hold there, so that the decode needs no word bit
  // below bit 2.
  logic       first_group;
  logic       first_data;
  logic [7:0] first_acc;

  assign first_group   = m_valid & m_in_frame & (m_row == 2'd0) & (m_word[7:2] == 6'd0) & ~frame_start;
  assign first_data    = (cm_current >= 14'(GROUPS));
  assign first_acc     = first_data ? 8'd0 : cm_current[7:0];

  always_ff @(posedge core_clk) begin
    if (core_reset | frame_start) begin
      acc        <= 8'd0;
      group_data <= 1'b0;
    end else if (first_group) begin
      acc        <= first_acc;
      group_data <= first_data;
    end else if (boundary) begin
      acc        <= acc_next;
      group_data <= next_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    p_data <= m_data;
    for (int h = 0; h < 2; h++) begin
      p_tag[h].stamp        <= m_stamp;
      p_tag[h].lane         <= 1'(h);
      p_tag[h].frame_parity <= m_frame_parity;
      p_tag[h].expired      <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      p_valid  <= 1'b0;
      p_client <= 2'b00;
    end else begin
      p_valid     <= m_valid;
      p_client[0] <= first_group ? first_data : payload_word & (boundary_at_lane0 ? next_data : group_data);
      p_client[1] <= first_group ? first_data : payload_word & ~row_end_word & (boundary ? next_data : group_data);
    end
  end

endmodule
