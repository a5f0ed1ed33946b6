// ============================================================================
// counter_history.sv    Circular log of counter snapshots
// ============================================================================

module counter_history (
  input  logic                                    core_clk,
  input  logic                                    core_reset,
  input  logic                                    scan_en,

  input  logic                                    frame_start,
  input  logic                                    snapshot_command,
  input  logic [15:0]                             period,
  input  logic [gmp_pkg::N_COUNTERS-1:0][47:0]    counter_value,

  output logic                                    history_busy,
  output logic [7:0]                              history_base,
  output logic [7:0]                              write_pointer,
  output logic [15:0]                             snapshots_taken,

  input  logic                                    axi_clk,
  input  logic                                    read_enable,
  input  logic [7:0]                              read_entry,
  output logic [63:0]                             read_data
);

  localparam int         COUNTERS   = gmp_pkg::N_COUNTERS;
  localparam int         INDEX_BITS = $clog2(COUNTERS);
  localparam logic [7:0] LAST_INDEX = 8'(COUNTERS - 1);

  // ---------------------------------------------------------------------------
  // Snapshot requests
  // ---------------------------------------------------------------------------

  // A request that comes while a snapshot runs waits for its end.
  logic        snapshot_pending;
  logic        snapshot_active;
  logic        snapshot_begin;
  logic [15:0] frames_counted;

  assign snapshot_begin = snapshot_pending && !snapshot_active && !history_busy;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frames_counted   <= '0;
      snapshot_pending <= 1'b0;
    end else begin
      if (frame_start && period != 16'd0 && frames_counted + 16'd1 >= period) begin
        frames_counted   <= '0;
        snapshot_pending <= 1'b1;
      end else begin
        if (frame_start && period != 16'd0)
          frames_counted <= frames_counted + 16'd1;
        if (snapshot_command)
          snapshot_pending <= 1'b1;
        else if (snapshot_begin)
          snapshot_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot sequence
  // ---------------------------------------------------------------------------

  // busy rises three cycles before the first write and falls two cycles
  // after the last, so the axi side can sample it against its own read edge.
  logic [7:0] snapshot_index;
  logic [7:0] snapshot_sequence;
  logic [2:0] busy_tail;
  logic       index_valid;
  logic [7:0] index_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      snapshot_active   <= 1'b0;
      snapshot_index    <= '0;
      history_busy      <= 1'b0;
      history_base      <= '0;
      snapshot_sequence <= '0;
      busy_tail         <= '0;
      write_pointer     <= '0;
      snapshots_taken   <= '0;
    end else begin
      if (snapshot_begin) begin
        snapshot_active   <= 1'b1;
        snapshot_index    <= '0;
        history_busy      <= 1'b1;
        history_base      <= write_pointer;
        snapshot_sequence <= snapshots_taken[7:0];
      end else if (snapshot_active) begin
        snapshot_index    <= snapshot_index + 8'd1;
        if (snapshot_index == LAST_INDEX) begin
          snapshot_active   <= 1'b0;
          write_pointer     <= write_pointer + 8'(COUNTERS);
          snapshots_taken   <= snapshots_taken + 16'd1;
          busy_tail         <= 3'd4;
        end
      end else if (busy_tail != 3'd0) begin
        busy_tail         <= busy_tail - 3'd1;
        if (busy_tail == 3'd1)
          history_busy      <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write pipeline
  // ---------------------------------------------------------------------------

  logic        write_enable_q;
  logic [7:0]  write_entry_q;
  logic [63:0] write_data_q;

  // Indexes past the last counter never occur; they read zero so that the
  // selection is defined for every index value.
  logic [47:0] selected_value;

  assign selected_value = (index_q < 8'(COUNTERS)) ? counter_value[index_q[INDEX_BITS-1:0]] : '0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      index_valid    <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      index_valid    <= snapshot_active;
      write_enable_q <= index_valid;
    end
  end

  // The staging is clocked only while a snapshot runs and one cycle after it.
  // Between snapshots it holds, which the macro ignores with its write
  // enable low.
  logic staging_load;
  logic staging_clock;

  assign staging_load = core_reset || snapshot_active || index_valid;

  clock_gate u_staging_gate (
    .clock       (core_clk),
    .enable      (staging_load),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (core_reset) begin
      index_q       <= '0;
      write_entry_q <= '0;
      write_data_q  <= '0;
    end else begin
      index_q       <= snapshot_index;
      write_entry_q <= history_base + index_q;
      write_data_q  <= {snapshot_sequence, index_q, selected_value};
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // Entries 0 to 127 in the lower macro, 128 to 255 in the upper
  logic [1:0][63:0] macro_read_data;
  logic             read_upper_q;

  // The write ports see an edge only at the end of a cycle in which a
  // counter is written (write_enable_q, the register that the macros' write
  // enables come from), and the read ports only at the end of a cycle with a
  // read enable, each the value that the macros sample at that edge.
  logic write_clock;
  logic read_clock;

  clock_gate u_write_gate (
    .clock       (core_clk),
    .enable      (write_enable_q),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  clock_gate u_read_gate (
    .clock       (axi_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  for (genvar m = 0; m < 2; m++) begin : g_macro
    regfile_128x64 u_regfile (
      .write_clock   (write_clock),
      .write_enable  (write_enable_q && write_entry_q[7] == 1'(m)),
      .write_address (write_entry_q[6:0]),
      .write_data    (write_data_q),
      .write_mask    ({64{1'b1}}),
      .read_clock    (read_clock),
      .read_enable   (read_enable && read_entry[7] == 1'(m)),
      .read_address  (read_entry[6:0]),
      .read_data     (macro_read_data[m])
    );
  end

  always_ff @(posedge axi_clk) begin
    if (read_enable)
      read_upper_q <= read_entry[7];
  end

  assign read_data = macro_read_data[read_upper_q];

endmodule
