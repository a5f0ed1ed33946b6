// ============================================================================
// whitney_gmp.sv    Through-mode GMP monitor and error injector
// ============================================================================

module whitney_gmp
  import gmp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_clk0,
  input  logic [63:0]  rx_data0,
  input  logic         rx_valid0,
  input  logic         rx_frame0,
  input  logic         rx_clk1,
  input  logic [63:0]  rx_data1,
  input  logic         rx_valid1,
  input  logic         rx_frame1,

  output logic         tx_clk0,
  output logic [63:0]  tx_data0,
  output logic         tx_valid0,
  output logic         tx_frame0,
  output logic         tx_clk1,
  output logic [63:0]  tx_data1,
  output logic         tx_valid1,
  output logic         tx_frame1,

  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         trig_in,
  output logic         trig_out,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset;
  logic axi_reset;

  reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .sync_reset    (core_reset)
  );

  reset_sync u_axi_reset_sync (
    .clk           (axi_clk),
    .async_reset_n (axi_rst_n),
    .sync_reset    (axi_reset)
  );

  // ---------------------------------------------------------------------------
  // Ingress lanes
  // ---------------------------------------------------------------------------

  logic [63:0] lane0_data;
  logic        lane0_valid;
  logic        lane0_frame;
  logic [63:0] lane1_data;
  logic        lane1_valid;
  logic        lane1_frame;

  rx_lane u_rx_lane0 (
    .rx_clk     (rx_clk0),
    .rx_data    (rx_data0),
    .rx_valid   (rx_valid0),
    .rx_frame   (rx_frame0),
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .lane_data  (lane0_data),
    .lane_valid (lane0_valid),
    .lane_frame (lane0_frame)
  );

  rx_lane u_rx_lane1 (
    .rx_clk     (rx_clk1),
    .rx_data    (rx_data1),
    .rx_valid   (rx_valid1),
    .rx_frame   (rx_frame1),
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .lane_data  (lane1_data),
    .lane_valid (lane1_valid),
    .lane_frame (lane1_frame)
  );

  // ---------------------------------------------------------------------------
  // Lane merge
  // ---------------------------------------------------------------------------

  logic [5:0]   cycle_count;
  logic [127:0] m_data;
  logic [1:0]   m_lane_valid;
  logic [1:0]   m_lane_frame;
  logic         m_valid;
  logic [5:0]   m_stamp;
  logic         m_sof;
  logic         m_frame_start;
  logic         m_in_frame;
  logic [1:0]   m_row;
  logic [7:0]   m_word;
  logic         m_frame_parity;
  logic         ev_marker_error;
  logic         ev_lane_mismatch;

  ingress u_ingress (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .lane0_data       (lane0_data),
    .lane0_valid      (lane0_valid),
    .lane0_frame      (lane0_frame),
    .lane1_data       (lane1_data),
    .lane1_valid      (lane1_valid),
    .lane1_frame      (lane1_frame),
    .cycle_count      (cycle_count),
    .m_data           (m_data),
    .m_lane_valid     (m_lane_valid),
    .m_lane_frame     (m_lane_frame),
    .m_valid          (m_valid),
    .m_stamp          (m_stamp),
    .m_sof            (m_sof),
    .m_frame_start    (m_frame_start),
    .m_in_frame       (m_in_frame),
    .m_row            (m_row),
    .m_word           (m_word),
    .m_frame_parity   (m_frame_parity),
    .ev_marker_error  (ev_marker_error),
    .ev_lane_mismatch (ev_lane_mismatch)
  );

  // ---------------------------------------------------------------------------
  // Delay line and egress
  // ---------------------------------------------------------------------------

  logic [127:0] d_data;
  logic [1:0]   d_lane_valid;
  logic [1:0]   d_lane_frame;
  logic [5:0]   d_stamp;
  logic [5:0]   next_stamp;
  logic         ev_delay_check_error;
  logic         flip_valid;
  logic [6:0]   flip_bit;

  delay_line u_delay_line (
    .clk                  (core_clk),
    .reset                (core_reset),
    .m_data               (m_data),
    .m_lane_valid         (m_lane_valid),
    .m_lane_frame         (m_lane_frame),
    .m_stamp              (m_stamp),
    .d_data               (d_data),
    .d_lane_valid         (d_lane_valid),
    .d_lane_frame         (d_lane_frame),
    .d_stamp              (d_stamp),
    .next_stamp           (next_stamp),
    .ev_delay_check_error (ev_delay_check_error)
  );

  egress u_egress (
    .clk          (core_clk),
    .reset        (core_reset),
    .d_data       (d_data),
    .d_lane_valid (d_lane_valid),
    .d_lane_frame (d_lane_frame),
    .flip_valid   (flip_valid),
    .flip_bit     (flip_bit),
    .tx_data0     (tx_data0),
    .tx_valid0    (tx_valid0),
    .tx_frame0    (tx_frame0),
    .tx_data1     (tx_data1),
    .tx_valid1    (tx_valid1),
    .tx_frame1    (tx_frame1)
  );

  tx_clock_forward u_tx_clock_forward0 (
    .core_clk (core_clk),
    .tx_clk   (tx_clk0)
  );

  tx_clock_forward u_tx_clock_forward1 (
    .core_clk (core_clk),
    .tx_clk   (tx_clk1)
  );

  // ---------------------------------------------------------------------------
  // GMP overhead and client positions
  // ---------------------------------------------------------------------------

  logic [13:0]     cm_next;
  logic [13:0]     cm_next_d;
  logic [13:0]     cm_current;
  logic [9:0]      sum_d;
  logic            jc_candidate;
  logic [5:0]      jc_stamp;
  logic            jc_frame_parity;
  logic            ev_crc8_error;
  logic            ev_crc5_error;
  logic            ev_cm_change;
  logic            ev_cm_fail;

  gmp_overhead u_gmp_overhead (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .m_valid         (m_valid),
    .m_in_frame      (m_in_frame),
    .m_row           (m_row),
    .m_word          (m_word),
    .m_jc_high       (m_data[12:8]),
    .m_jc_low        (m_data[7:0]),
    .m_stamp         (m_stamp),
    .m_frame_parity  (m_frame_parity),
    .cm_next         (cm_next),
    .cm_next_d       (cm_next_d),
    .sum_d           (sum_d),
    .jc_candidate    (jc_candidate),
    .jc_stamp        (jc_stamp),
    .jc_frame_parity (jc_frame_parity),
    .ev_crc8_error   (ev_crc8_error),
    .ev_crc5_error   (ev_crc5_error),
    .ev_cm_change    (ev_cm_change),
    .ev_cm_fail      (ev_cm_fail)
  );

  logic            p_valid;
  logic [127:0]    p_data;
  logic [1:0]      p_client;
  half_tag_t [1:0] p_tag;

  gmp_positions u_gmp_positions (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .m_data         (m_data),
    .m_valid        (m_valid),
    .m_in_frame     (m_in_frame),
    .m_row          (m_row),
    .m_word         (m_word),
    .m_stamp        (m_stamp),
    .m_frame_parity (m_frame_parity),
    .cm_next        (cm_next),
    .cm_next_d      (cm_next_d),
    .cm_current     (cm_current),
    .p_valid        (p_valid),
    .p_data         (p_data),
    .p_client       (p_client),
    .p_tag          (p_tag)
  );

  logic            c_valid;
  logic [127:0]    c_data;
  half_tag_t [1:0] c_tag;

  client_compactor u_client_compactor (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .cycle_count (cycle_count),
    .p_data      (p_data),
    .p_client    (p_client),
    .p_tag       (p_tag),
    .c_valid     (c_valid),
    .c_data      (c_data),
    .c_tag       (c_tag)
  );

  // ---------------------------------------------------------------------------
  // 64B/66B decode
  // ---------------------------------------------------------------------------

  logic [1:0]       b_valid;
  logic [1:0][65:0] b_block;
  half_tag_t [1:0]  b_start_tag;
  logic [1:0][5:0]  b_start_offset;
  half_tag_t [1:0]  b_next_tag;
  logic             block_lock;
  logic             ev_lock_gained;
  logic             ev_lock_lost;
  logic [1:0]       ev_sh_error;

  pcs_block_sync u_pcs_block_sync (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .cycle_count    (cycle_count),
    .c_valid        (c_valid),
    .c_data         (c_data),
    .c_tag          (c_tag),
    .b_valid        (b_valid),
    .b_block        (b_block),
    .b_start_tag    (b_start_tag),
    .b_start_offset (b_start_offset),
    .b_next_tag     (b_next_tag),
    .block_lock     (block_lock),
    .ev_lock_gained (ev_lock_gained),
    .ev_lock_lost   (ev_lock_lost),
    .ev_sh_error    (ev_sh_error)
  );

  logic [1:0]       s_valid;
  logic [1:0][65:0] s_block;
  logic [1:0]       s_am;
  half_tag_t [1:0]  s_start_tag;
  logic [1:0][5:0]  s_start_offset;
  half_tag_t [1:0]  s_next_tag;
  logic             s_lock;

  pcs_descrambler u_pcs_descrambler (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .b_valid        (b_valid),
    .b_block        (b_block),
    .b_start_tag    (b_start_tag),
    .b_start_offset (b_start_offset),
    .b_next_tag     (b_next_tag),
    .block_lock     (block_lock),
    .d_valid        (s_valid),
    .d_block        (s_block),
    .d_am           (s_am),
    .d_start_tag    (s_start_tag),
    .d_start_offset (s_start_offset),
    .d_next_tag     (s_next_tag),
    .d_lock         (s_lock)
  );

  logic [1:0]       f_start;
  logic [1:0]       f_end;
  logic [1:0][3:0]  f_bytes;
  logic [1:0][63:0] f_data;
  logic [1:0]       sh_candidate;
  half_tag_t [1:0]  sh_tag;
  logic [1:0][5:0]  sh_offset;
  logic             fcs_candidate;
  half_tag_t        fcs_tag;
  logic [5:0]       fcs_offset;
  logic [1:0]       ev_decode_error;
  logic [1:0]       ev_am;

  pcs_decoder u_pcs_decoder (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .cycle_count     (cycle_count),
    .d_valid         (s_valid),
    .d_block         (s_block),
    .d_am            (s_am),
    .d_start_tag     (s_start_tag),
    .d_start_offset  (s_start_offset),
    .d_next_tag      (s_next_tag),
    .d_lock          (s_lock),
    .f_start         (f_start),
    .f_end           (f_end),
    .f_bytes         (f_bytes),
    .f_data          (f_data),
    .sh_candidate    (sh_candidate),
    .sh_tag          (sh_tag),
    .sh_offset       (sh_offset),
    .fcs_candidate   (fcs_candidate),
    .fcs_tag         (fcs_tag),
    .fcs_offset      (fcs_offset),
    .ev_decode_error (ev_decode_error),
    .ev_am           (ev_am)
  );

  logic ev_frame_good;
  logic ev_fcs_error;

  eth_fcs_check u_eth_fcs_check (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .f_start       (f_start),
    .f_end         (f_end),
    .f_bytes       (f_bytes),
    .f_data        (f_data),
    .ev_frame_good (ev_frame_good),
    .ev_fcs_error  (ev_fcs_error)
  );

  // ---------------------------------------------------------------------------
  // Error injection
  // ---------------------------------------------------------------------------

  logic        inject_enable;
  logic        clear_counters;
  logic        schedule_request;
  logic        schedule_write;
  logic [1:0]  schedule_select;
  logic        schedule_end;
  logic [31:0] schedule_write_data;
  logic        schedule_done;
  logic [31:0] schedule_read_data;
  logic [1:0]  ev_inj_jc;
  logic [1:0]  ev_inj_sh;
  logic [1:0]  ev_inj_fcs;
  logic [1:0]  ev_inj_missed;

  error_injector u_error_injector (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .cycle_count     (cycle_count),
    .request_write   (schedule_request & schedule_write),
    .request_read    (schedule_request & ~schedule_write),
    .request_select  (schedule_select),
    .request_end     (schedule_end),
    .request_wdata   (schedule_write_data),
    .response_rdata  (schedule_read_data),
    .response_ready  (schedule_done),
    .inject_enable   (inject_enable),
    .m_sof           (m_frame_start),
    .m_frame_parity  (m_frame_parity),
    .jc_candidate    (jc_candidate),
    .jc_stamp        (jc_stamp),
    .jc_frame_parity (jc_frame_parity),
    .sh_candidate    (sh_candidate),
    .sh_tag          (sh_tag),
    .sh_offset       (sh_offset),
    .fcs_candidate   (fcs_candidate),
    .fcs_tag         (fcs_tag),
    .fcs_offset      (fcs_offset),
    .lookup_entry    (next_stamp[4:0]),
    .flip_valid      (flip_valid),
    .flip_bit        (flip_bit),
    .ev_inj_jc       (ev_inj_jc),
    .ev_inj_sh       (ev_inj_sh),
    .ev_inj_fcs      (ev_inj_fcs),
    .ev_inj_missed   (ev_inj_missed)
  );

  // ---------------------------------------------------------------------------
  // Event vector
  // ---------------------------------------------------------------------------

  logic [NUM_EVENTS-1:0][1:0] event_count;
  logic                       trig_in_event;

  always_comb begin
    event_count                       = '0;
    event_count[EV_VALID_WORD]        = {1'b0, m_valid};
    event_count[EV_FRAME_START]       = {1'b0, m_frame_start};
    event_count[EV_MARKER_ERROR]      = {1'b0, ev_marker_error};
    event_count[EV_LANE_MISMATCH]     = {1'b0, ev_lane_mismatch};
    event_count[EV_CRC8_ERROR]        = {1'b0, ev_crc8_error};
    event_count[EV_CRC5_ERROR]        = {1'b0, ev_crc5_error};
    event_count[EV_CM_CHANGE]         = {1'b0, ev_cm_change};
    event_count[EV_CM_FAIL]           = {1'b0, ev_cm_fail};
    event_count[EV_CLIENT_WORD]       = {1'b0, c_valid};
    event_count[EV_LOCK_GAINED]       = {1'b0, ev_lock_gained};
    event_count[EV_LOCK_LOST]         = {1'b0, ev_lock_lost};
    event_count[EV_SH_ERROR]          = ev_sh_error;
    event_count[EV_ALIGNMENT_MARKER]  = ev_am;
    event_count[EV_DECODE_ERROR]      = ev_decode_error;
    event_count[EV_FRAME_GOOD]        = {1'b0, ev_frame_good};
    event_count[EV_FCS_ERROR]         = {1'b0, ev_fcs_error};
    event_count[EV_INJECTED_JC]       = ev_inj_jc;
    event_count[EV_INJECTED_SH]       = ev_inj_sh;
    event_count[EV_INJECTED_FCS]      = ev_inj_fcs;
    event_count[EV_INJECTION_MISSED]  = ev_inj_missed;
    event_count[EV_TRIG_IN]           = {1'b0, trig_in_event};
    event_count[EV_DELAY_CHECK_ERROR] = {1'b0, ev_delay_check_error};
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [N_COUNTERS-1:0][5:0]  counter_select;
  logic [N_COUNTERS-1:0][47:0] counter_value;
  logic [5:0]                  trig_out_select;

  event_counters u_event_counters (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .event_count     (event_count),
    .counter_select  (counter_select),
    .clear           (clear_counters),
    .trig_out_select (trig_out_select),
    .counter_value   (counter_value),
    .trig_out        (trig_out)
  );

  // ---------------------------------------------------------------------------
  // Counter history
  // ---------------------------------------------------------------------------

  logic        snapshot_command;
  logic [15:0] history_period;
  logic        history_busy;
  logic [7:0]  history_base;
  logic [7:0]  history_write_pointer;
  logic [15:0] history_snapshots_taken;
  logic        history_read_enable;
  logic [7:0]  history_read_entry;
  logic [63:0] history_read_data;

  counter_history u_counter_history (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .frame_start      (m_frame_start),
    .snapshot_command (snapshot_command),
    .period           (history_period),
    .counter_value    (counter_value),
    .history_busy     (history_busy),
    .history_base     (history_base),
    .write_pointer    (history_write_pointer),
    .snapshots_taken  (history_snapshots_taken),
    .axi_clk          (axi_clk),
    .read_enable      (history_read_enable),
    .read_entry       (history_read_entry),
    .read_data        (history_read_data)
  );

  // ---------------------------------------------------------------------------
  // Frame capture
  // ---------------------------------------------------------------------------

  logic [5:0]  capture_event_select;
  logic        capture_source_event;
  logic        capture_arm;
  logic [9:0]  capture_post_count;
  logic        capture_armed;
  logic        capture_triggered;
  logic        capture_frozen;
  logic [9:0]  capture_trigger_entry;
  logic [9:0]  capture_trigger_position;
  logic        capture_read_request;
  logic [9:0]  capture_read_entry;
  logic [1:0]  capture_read_word;
  logic        capture_read_valid;
  logic [31:0] capture_read_data;

  frame_capture u_frame_capture (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .m_valid              (m_valid),
    .m_data               (m_data),
    .m_in_frame           (m_in_frame),
    .m_row                (m_row),
    .m_word               (m_word),
    .trig_in              (trig_in),
    .trig_in_event        (trig_in_event),
    .event_count          (event_count),
    .trigger_event_select (capture_event_select),
    .trigger_source_event (capture_source_event),
    .arm                  (capture_arm),
    .post_count           (capture_post_count),
    .armed                (capture_armed),
    .triggered            (capture_triggered),
    .frozen               (capture_frozen),
    .trigger_entry        (capture_trigger_entry),
    .trigger_position     (capture_trigger_position),
    .read_request         (capture_read_request),
    .read_entry           (capture_read_entry),
    .read_word            (capture_read_word),
    .read_valid           (capture_read_valid),
    .read_data            (capture_read_data)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite port and domain handshake
  // ---------------------------------------------------------------------------

  logic        axi_access_start;
  logic [15:2] axi_access_address;
  logic        axi_access_write;
  logic [31:0] axi_access_write_data;
  logic        axi_access_done;
  logic [31:0] axi_access_read_data;
  logic [1:0]  axi_access_response;

  axi_lite_slave u_axi_lite_slave (
    .axi_clk             (axi_clk),
    .axi_reset           (axi_reset),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .access_start        (axi_access_start),
    .access_address      (axi_access_address),
    .access_write        (axi_access_write),
    .access_write_data   (axi_access_write_data),
    .access_done         (axi_access_done),
    .access_read_data    (axi_access_read_data),
    .access_response     (axi_access_response),
    .history_read_enable (history_read_enable),
    .history_read_entry  (history_read_entry),
    .history_read_data   (history_read_data),
    .history_busy        (history_busy),
    .history_base        (history_base)
  );

  logic        core_reset_level;
  logic        axi_reset_level;
  logic        request;
  logic [15:2] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;

  domain_handshake_axi u_domain_handshake_axi (
    .axi_clk            (axi_clk),
    .axi_reset          (axi_reset),
    .core_reset_level   (core_reset_level),
    .axi_reset_level    (axi_reset_level),
    .access_start       (axi_access_start),
    .access_address     (axi_access_address),
    .access_write       (axi_access_write),
    .access_write_data  (axi_access_write_data),
    .access_done        (axi_access_done),
    .access_read_data   (axi_access_read_data),
    .access_response    (axi_access_response),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  logic        core_access_start;
  logic [15:2] core_access_address;
  logic        core_access_write;
  logic [31:0] core_access_write_data;
  logic        core_access_done;
  logic [31:0] core_access_read_data;
  logic        core_access_error;

  domain_handshake_core u_domain_handshake_core (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .axi_reset_level    (axi_reset_level),
    .core_reset_level   (core_reset_level),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .access_start       (core_access_start),
    .access_address     (core_access_address),
    .access_write       (core_access_write),
    .access_write_data  (core_access_write_data),
    .access_done        (core_access_done),
    .access_read_data   (core_access_read_data),
    .access_error       (core_access_error)
  );

  // ---------------------------------------------------------------------------
  // Core registers
  // ---------------------------------------------------------------------------

  core_registers u_core_registers (
    .core_clk                 (core_clk),
    .core_reset               (core_reset),
    .scan_en                  (scan_en),
    .access_start             (core_access_start),
    .access_address           (core_access_address),
    .access_write             (core_access_write),
    .access_write_data        (core_access_write_data),
    .access_done              (core_access_done),
    .access_read_data         (core_access_read_data),
    .access_error             (core_access_error),
    .inject_enable            (inject_enable),
    .clear_counters           (clear_counters),
    .snapshot_command         (snapshot_command),
    .frame_position_known     (m_in_frame),
    .block_lock               (block_lock),
    .cm_current               (cm_current),
    .sum_d                    (sum_d),
    .injected_jc              (ev_inj_jc),
    .injected_sh              (ev_inj_sh),
    .injected_fcs             (ev_inj_fcs),
    .schedule_request         (schedule_request),
    .schedule_write           (schedule_write),
    .schedule_select          (schedule_select),
    .schedule_end             (schedule_end),
    .schedule_write_data      (schedule_write_data),
    .schedule_done            (schedule_done),
    .schedule_read_data       (schedule_read_data),
    .trig_out_select          (trig_out_select),
    .capture_event_select     (capture_event_select),
    .capture_source_event     (capture_source_event),
    .capture_arm              (capture_arm),
    .capture_post_count       (capture_post_count),
    .capture_armed            (capture_armed),
    .capture_triggered        (capture_triggered),
    .capture_frozen           (capture_frozen),
    .capture_trigger_entry    (capture_trigger_entry),
    .capture_trigger_position (capture_trigger_position),
    .capture_read_request     (capture_read_request),
    .capture_read_entry       (capture_read_entry),
    .capture_read_word        (capture_read_word),
    .capture_read_valid       (capture_read_valid),
    .capture_read_data        (capture_read_data),
    .history_period           (history_period),
    .history_write_pointer    (history_write_pointer),
    .history_busy             (history_busy),
    .history_snapshots_taken  (history_snapshots_taken),
    .counter_select           (counter_select),
    .counter_value            (counter_value)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  // Tails are tied low here; the stitching step rewires each gate's tail
  // input to the last flop of its chain, so scan_out stays low in func.
  for (genvar chain = 0; chain < 16; chain++) begin : g_scan_out
    scan_out_gate u_scan_out_gate (
      .scan_mode (scan_mode),
      .tail      (1'b0),
      .scan_out  (scan_out[chain])
    );
  end

endmodule
