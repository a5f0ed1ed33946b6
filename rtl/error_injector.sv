// ============================================================================
// error_injector.sv    Schedule, target selection and flip table
// ============================================================================

module error_injector
  import gmp_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [5:0]      cycle_count,

  input  logic            request_write,
  input  logic            request_read,
  input  logic [1:0]      request_select,
  input  logic            request_end,
  input  logic [31:0]     request_wdata,
  output logic [31:0]     response_rdata,
  output logic            response_ready,
  input  logic            inject_enable,

  input  logic            m_sof,
  input  logic            m_frame_parity,

  input  logic            jc_candidate,
  input  logic [5:0]      jc_stamp,
  input  logic            jc_frame_parity,
  input  logic [1:0]      sh_candidate,
  input  half_tag_t [1:0] sh_tag,
  input  logic [1:0][5:0] sh_offset,
  input  logic            fcs_candidate,
  input  half_tag_t       fcs_tag,
  input  logic [5:0]      fcs_offset,

  input  logic [4:0]      lookup_entry,
  output logic            flip_valid,
  output logic [6:0]      flip_bit,

  output logic [1:0]      ev_inj_jc,
  output logic [1:0]      ev_inj_sh,
  output logic [1:0]      ev_inj_fcs,
  output logic [1:0]      ev_inj_missed
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [1:0] SELECT_ADDR  = 2'd0;
  localparam logic [1:0] SELECT_LOW   = 2'd1;
  localparam logic [1:0] SELECT_HIGH  = 2'd2;
  localparam logic [1:0] SELECT_START = 2'd3;

  // Candidates of a frame are written at most 16 cycles after its last word,
  // which is older than the next frame start. Its slot is closed after that,
  // counted from the next frame's fetch read, 2 cycles after that start.
  localparam logic [4:0] CLOSE_DELAY = 5'd16;

  // A slot's start stamp is compared with candidate stamps until no word of
  // an earlier frame can still be eligible (age 16 or less).
  localparam logic [5:0] YOUNG_AGE = 6'd31;

  // Candidate order: justification, sync header 0 and 1, FCS
  localparam int CANDIDATES = 4;
  localparam int JC         = 0;
  localparam int SH0        = 1;
  localparam int SH1        = 2;
  localparam int FCS        = 3;

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  logic [7:0]  sched_addr;
  logic [7:0]  sched_start;
  logic [8:0]  sched_end;
  logic [31:0] staged_low;
  logic [31:0] staged_high;
  logic        op_pending;
  logic        op_write;
  logic        op_high;
  logic        op_issued;
  logic        op_issued_write;
  logic        op_issued_high;
  logic        port_op;
  logic [31:0] memory_low;
  logic [31:0] memory_high;

  always_ff @(posedge clk) begin
    if (port_op) begin
      op_issued_write <= op_write;
      op_issued_high  <= op_high;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_pending     <= 1'b0;
      op_write       <= 1'b0;
      op_high        <= 1'b0;
      op_issued      <= 1'b0;
      response_ready <= 1'b0;
    end else begin
      response_ready <= 1'b0;
      op_issued      <= port_op;

      if (port_op) begin
        op_pending <= 1'b0;
      end

      if (op_issued) begin
        response_ready <= 1'b1;
      end

      if (request_write) begin
        case (request_select)
          SELECT_ADDR, SELECT_START, SELECT_LOW: begin
            response_ready <= 1'b1;
          end
          default: begin
            op_pending <= 1'b1;
            op_write   <= 1'b1;
            op_high    <= 1'b1;
          end
        endcase
      end else if (request_read) begin
        case (request_select)
          SELECT_ADDR, SELECT_START: begin
            response_ready <= 1'b1;
          end
          default: begin
            op_pending <= 1'b1;
            op_write   <= 1'b0;
            op_high    <= (request_select == SELECT_HIGH);
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule staging
  // ---------------------------------------------------------------------------

  logic low_load;
  logic low_clock;
  logic high_load;
  logic high_clock;
  logic addr_load;
  logic addr_clock;
  logic start_load;
  logic start_clock;
  logic end_load;
  logic end_clock;
  logic response_load;
  logic response_clock;
  logic register_read;

  assign register_read = request_read && (request_select == SELECT_ADDR || request_select == SELECT_START);
  assign low_load      = request_write && request_select == SELECT_LOW;
  assign high_load     = request_write && request_select == SELECT_HIGH;
  assign addr_load     = reset || (request_write && request_select == SELECT_ADDR);
  assign start_load    = reset || (request_write && request_select == SELECT_START && !request_end);
  assign end_load      = reset || (request_write && request_select == SELECT_START && request_end);
  assign response_load = reset || op_issued || request_write || request_read;

  clock_gate u_low_gate (
    .clock       (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clock (low_clock)
  );

  clock_gate u_high_gate (
    .clock       (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clock (high_clock)
  );

  clock_gate u_addr_gate (
    .clock       (clk),
    .enable      (addr_load),
    .test_enable (scan_en),
    .gated_clock (addr_clock)
  );

  clock_gate u_start_gate (
    .clock       (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clock (start_clock)
  );

  clock_gate u_end_gate (
    .clock       (clk),
    .enable      (end_load),
    .test_enable (scan_en),
    .gated_clock (end_clock)
  );

  clock_gate u_response_gate (
    .clock       (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge low_clock) begin
    staged_low <= request_wdata;
  end

  always_ff @(posedge high_clock) begin
    staged_high <= request_wdata;
  end

  always_ff @(posedge addr_clock) begin
    if (reset)
      sched_addr <= '0;
    else
      sched_addr <= request_wdata[7:0];
  end

  always_ff @(posedge start_clock) begin
    if (reset)
      sched_start <= '0;
    else
      sched_start <= request_wdata[7:0];
  end

  // SCHED_END shares SCHED_START's select and is told from it by request_end.
  always_ff @(posedge end_clock) begin
    if (reset)
      sched_end <= '0;
    else
      sched_end <= request_wdata[8:0];
  end

  // The answer is read only with response_ready. The gate opens on every
  // request, which keeps its enable one gate deep, and a LOW or HIGH read
  // loads zero until its memory answer arrives with op_issued.
  always_ff @(posedge response_clock) begin
    if (reset)
      response_rdata <= '0;
    else if (request_write)
      response_rdata <= '0;
    else if (register_read && request_select == SELECT_ADDR)
      response_rdata <= {24'd0, sched_addr};
    else if (register_read && request_end)
      response_rdata <= {23'd0, sched_end};
    else if (register_read)
      response_rdata <= {24'd0, sched_start};
    else if (!op_issued)
      response_rdata <= '0;
    else if (op_issued_write)
      response_rdata <= '0;
    else if (op_issued_high)
      response_rdata <= memory_high;
    else
      response_rdata <= memory_low;
  end

  // ---------------------------------------------------------------------------
  // Schedule fetch
  // ---------------------------------------------------------------------------

  logic       fetch_now;
  logic [7:0] frame_index;
  logic       fetch_request;
  logic [7:0] fetch_addr;
  logic       fetch_parity;
  logic       fetch_read;
  logic       fetch_read_parity;

  assign fetch_now = m_sof && inject_enable;

  // The loop in force: copies of SCHED_START and SCHED_END that load only
  // while injection is off, so that writes during injection take effect the
  // next time inject_enable rises.
  logic       active_load;
  logic       active_clock;
  logic [7:0] active_start;
  logic [8:0] active_end;
  logic       loop_turn;

  assign active_load = reset || !inject_enable;
  assign loop_turn   = active_end[8] && (frame_index == active_end[7:0]);

  clock_gate u_active_gate (
    .clock       (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock) begin
    if (reset) begin
      active_start <= '0;
      active_end   <= '0;
    end else begin
      active_start <= sched_start;
      active_end   <= sched_end;
    end
  end

  // frame_index follows SCHED_START while injection is off, so the first frame
  // start after inject_enable rises fetches that entry. The fetch after the
  // loop's end entry fetches the loop's start entry.
  always_ff @(posedge clk) begin
    if (fetch_now && loop_turn) begin
      frame_index <= active_start;
    end else if (fetch_now) begin
      frame_index <= frame_index + 8'd1;
    end else if (!inject_enable) begin
      frame_index <= sched_start;
    end
    if (fetch_now) begin
      fetch_addr   <= frame_index;
      fetch_parity <= m_frame_parity;
    end
    fetch_read_parity <= fetch_parity;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_request <= 1'b0;
      fetch_read    <= 1'b0;
    end else begin
      fetch_request <= fetch_now;
      fetch_read    <= fetch_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule memory
  // ---------------------------------------------------------------------------

  // A fetch takes the port first. A commit or read waiting in the same cycle
  // goes in the next one, so a fetch never sees a half-written entry.
  logic       port_enable;
  logic       port_write;
  logic [7:0] port_addr;

  assign port_op     = op_pending && !fetch_request;
  assign port_enable = fetch_request || op_pending;
  assign port_write  = port_op && op_write;
  assign port_addr   = fetch_request ? fetch_addr : sched_addr;

  // Both macros see an edge only at the end of a cycle in which the port is
  // enabled: a fetch (fetch_request) or a waiting commit or read
  // (op_pending). Both terms are registers, so the gate's enable is the
  // macros' own enable as they sample it at that edge.
  logic sched_clock;

  clock_gate u_sched_gate (
    .clock       (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clock (sched_clock)
  );

  sram_256x32 sched_low (
    .clk          (sched_clock),
    .enable       (port_enable),
    .write_enable (port_write),
    .addr         (port_addr),
    .write_data   (staged_low),
    .read_data    (memory_low)
  );

  sram_256x32 sched_high (
    .clk          (sched_clock),
    .enable       (port_enable),
    .write_enable (port_write),
    .addr         (port_addr),
    .write_data   (staged_high),
    .read_data    (memory_high)
  );

  // ---------------------------------------------------------------------------
  // Frame slots
  // ---------------------------------------------------------------------------

  logic [1:0]       slot_open;
  logic [1:0]       slot_live;
  logic [1:0][5:0]  slot_stamp;
  logic [1:0][5:0]  slot_stamp_next;
  logic [1:0]       slot_young;
  logic [1:0]       slot_young_next;
  logic [1:0]       jc_enable;
  logic [1:0][2:0]  jc_k;
  logic [1:0]       jc_done;
  logic [1:0]       sh_enable;
  logic [1:0][9:0]  sh_remaining;
  logic [1:0]       sh_done;
  logic [1:0]       fcs_enable;
  logic [1:0][9:0]  fcs_remaining;
  logic [1:0]       fcs_done;

  function automatic logic stamp_before(input logic [5:0] stamp, input logic [5:0] start);
    logic [5:0] offset;
    offset = stamp - start;
    stamp_before = offset[5];
  endfunction

  // ---------------------------------------------------------------------------
  // Candidate stage
  // ---------------------------------------------------------------------------

  logic [CANDIDATES-1:0]       in_valid;
  logic [CANDIDATES-1:0]       in_parity;
  logic [CANDIDATES-1:0]       in_expired;
  logic [CANDIDATES-1:0][5:0]  in_stamp;
  logic [CANDIDATES-1:0][6:0]  in_bit;

  always_comb begin
    in_valid[JC]   = jc_candidate;
    in_parity[JC]  = jc_frame_parity;
    in_expired[JC] = 1'b0;
    in_stamp[JC]   = jc_stamp;
    in_bit[JC]     = '0;

    in_valid[SH0]   = sh_candidate[0];
    in_parity[SH0]  = sh_tag[0].frame_parity;
    in_expired[SH0] = sh_tag[0].expired;
    in_stamp[SH0]   = sh_tag[0].stamp;
    in_bit[SH0]     = {sh_tag[0].lane, sh_offset[0]};

    in_valid[SH1]   = sh_candidate[1];
    in_parity[SH1]  = sh_tag[1].frame_parity;
    in_expired[SH1] = sh_tag[1].expired;
    in_stamp[SH1]   = sh_tag[1].stamp;
    in_bit[SH1]     = {sh_tag[1].lane, sh_offset[1]};

    in_valid[FCS]   = fcs_candidate;
    in_parity[FCS]  = fcs_tag.frame_parity;
    in_expired[FCS] = fcs_tag.expired;
    in_stamp[FCS]   = fcs_tag.stamp;
    in_bit[FCS]     = {fcs_tag.lane, fcs_offset};
  end

  // The age is taken for the next cycle, in which the flip table is written.
  logic [CANDIDATES-1:0][5:0]  write_age;

  always_comb begin
    for (int w = 0; w < CANDIDATES; w++) begin
      write_age[w] = cycle_count + 6'd1 - in_stamp[w];
    end
  end

  logic [CANDIDATES-1:0]       cand_valid;
  logic [CANDIDATES-1:0]       cand_parity;
  logic [CANDIDATES-1:0]       cand_timely;
  logic [CANDIDATES-1:0][5:0]  cand_stamp;
  logic [CANDIDATES-1:0][6:0]  cand_bit;
  logic [CANDIDATES-1:0][31:0] cand_select;
  logic [CANDIDATES-1:0]       cand_occupied;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] cand_follows;
  logic [CANDIDATES-1:0][1:0]  cand_older;
  logic [31:0]                 flip_table_valid;
  logic [CANDIDATES-1:0]       apply;
  logic [CANDIDATES-1:0]       apply_last;

  always_ff @(posedge clk) begin
    for (int w = 0; w < CANDIDATES; w++) begin
      cand_parity[w] <= in_parity[w];
      cand_timely[w] <= !in_expired[w] && (write_age[w] <= 6'(MASK_DEADLINE));
      cand_stamp[w]  <= in_stamp[w];
      cand_bit[w]    <= in_bit[w];
      cand_select[w] <= 32'd1 << in_stamp[w][4:0];
    end
  end

  // The table is read one cycle ahead. A write decided in that same cycle is
  // caught by comparing entries with the candidates then being decided.
  always_ff @(posedge clk) begin
    for (int w = 0; w < CANDIDATES; w++) begin
      cand_occupied[w] <= flip_table_valid[in_stamp[w][4:0]];
      for (int v = 0; v < CANDIDATES; v++) begin
        cand_follows[w][v] <= (in_stamp[w][4:0] == cand_stamp[v][4:0]);
      end
    end
  end

  // A slot is reloaded for the frame after next, possibly while targets of
  // its old frame are still on their way. While the slot is young, a
  // candidate whose word is older than the slot's frame start is not its.
  // The comparison is taken a cycle ahead against the slot's next state.
  always_ff @(posedge clk) begin
    for (int w = 0; w < CANDIDATES; w++) begin
      for (int p = 0; p < 2; p++) begin
        cand_older[w][p] <= slot_young_next[p] && stamp_before(in_stamp[w], slot_stamp_next[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_valid <= '0;
      apply_last <= '0;
    end else begin
      cand_valid <= in_valid;
      apply_last <= apply;
    end
  end

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------

  logic [31:0][6:0]            flip_table_bit;
  logic [CANDIDATES-1:0]       eligible;
  logic [CANDIDATES-1:0][1:0]  own_frame;
  logic [1:0]                  jc_hit;
  logic [1:0]                  sh0_hit;
  logic [1:0]                  sh1_hit;
  logic [1:0]                  fcs_hit;
  logic [1:0]                  sh_apply0;
  logic [1:0]                  sh_apply1;
  logic [1:0]                  jc_apply;
  logic [1:0]                  fcs_apply;
  logic [CANDIDATES-1:0][6:0]  apply_bit;

  always_comb begin
    for (int w = 0; w < CANDIDATES; w++) begin
      eligible[w] = cand_valid[w] && cand_timely[w] && !cand_occupied[w]
                    && !(|(cand_follows[w] & apply_last));
      for (int p = 0; p < 2; p++) begin
        own_frame[w][p] = (cand_parity[w] == p[0]) && !cand_older[w][p];
      end
    end

    // The apply terms see inject_enable itself, so that no flip is written
    // in the cycle in which it falls, before slot_open is cleared.
    for (int p = 0; p < 2; p++) begin
      slot_live[p] = slot_open[p] && inject_enable;

      jc_hit[p]  = eligible[JC]  && own_frame[JC][p];
      sh0_hit[p] = eligible[SH0] && own_frame[SH0][p];
      sh1_hit[p] = eligible[SH1] && own_frame[SH1][p];
      fcs_hit[p] = eligible[FCS] && own_frame[FCS][p];

      jc_apply[p]  = jc_hit[p] && slot_live[p] && jc_enable[p] && !jc_done[p];
      sh_apply0[p] = sh0_hit[p] && slot_live[p] && sh_enable[p] && !sh_done[p]
                     && (sh_remaining[p] == 10'd0);
      sh_apply1[p] = sh1_hit[p] && slot_live[p] && sh_enable[p] && !sh_done[p]
                     && (sh0_hit[p] ? (sh_remaining[p] == 10'd1) : (sh_remaining[p] == 10'd0));
      fcs_apply[p] = fcs_hit[p] && slot_live[p] && fcs_enable[p] && !fcs_done[p]
                     && (fcs_remaining[p] == 10'd0);
    end

    apply[JC]  = |jc_apply;
    apply[SH0] = |sh_apply0;
    apply[SH1] = |sh_apply1;
    apply[FCS] = |fcs_apply;

    // Bit k of JC3 is word bit k, which is transmit position 127 - k.
    apply_bit[JC]  = {4'b1111, ~jc_k[cand_parity[JC]]};
    apply_bit[SH0] = cand_bit[SH0];
    apply_bit[SH1] = cand_bit[SH1];
    apply_bit[FCS] = cand_bit[FCS];
  end

  // ---------------------------------------------------------------------------
  // Slot update
  // ---------------------------------------------------------------------------

  // A slot closes 18 cycles after the next frame start, or when the fetch of
  // the frame after next reloads it, whichever comes first. Closes come in
  // frame order, one at most per cycle, so one counter serves both slots.
  logic [4:0] close_count;
  logic       close_parity;
  logic       close_now;
  logic [1:0] slot_close;
  logic [1:0] slot_missed;
  logic       close_missed;

  assign close_now = (close_count == 5'd1);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      slot_close[p]  = slot_open[p] && ((close_now && close_parity == p[0])
                                        || (fetch_read && fetch_read_parity == p[0]));
      slot_missed[p] = (jc_enable[p]  && !jc_done[p]  && !jc_apply[p])
                    || (sh_enable[p]  && !sh_done[p]  && !sh_apply0[p] && !sh_apply1[p])
                    || (fcs_enable[p] && !fcs_done[p] && !fcs_apply[p]);
    end
    close_missed = |(slot_close & slot_missed);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_count <= '0;
    end else if (fetch_read) begin
      close_count <= CLOSE_DELAY;
    end else if (close_count != 5'd0) begin
      close_count <= close_count - 5'd1;
    end
    if (fetch_read) begin
      close_parity <= !fetch_read_parity;
    end
  end

  // The fetch read is 2 cycles after the frame start, whose word carries the
  // stamp that the slot compares.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (fetch_read && fetch_read_parity == p[0]) begin
        slot_stamp_next[p] = cycle_count - 6'd2;
        slot_young_next[p] = 1'b1;
      end else begin
        slot_stamp_next[p] = slot_stamp[p];
        slot_young_next[p] = slot_young[p] && (6'(cycle_count - slot_stamp[p]) != YOUNG_AGE);
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_stamp <= slot_stamp_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_young <= '0;
    end else begin
      slot_young <= slot_young_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (sh0_hit[p] && sh1_hit[p]) begin
        sh_remaining[p] <= sh_remaining[p] - 10'd2;
      end else if (sh0_hit[p] || sh1_hit[p]) begin
        sh_remaining[p] <= sh_remaining[p] - 10'd1;
      end
      if (fcs_hit[p]) begin
        fcs_remaining[p] <= fcs_remaining[p] - 10'd1;
      end
      if (jc_apply[p]) begin
        jc_done[p] <= 1'b1;
      end
      if (sh_apply0[p] || sh_apply1[p]) begin
        sh_done[p] <= 1'b1;
      end
      if (fcs_apply[p]) begin
        fcs_done[p] <= 1'b1;
      end

      if (fetch_read && fetch_read_parity == p[0]) begin
        jc_enable[p]     <= memory_low[15];
        jc_k[p]          <= memory_low[2:0];
        jc_done[p]       <= 1'b0;
        sh_enable[p]     <= memory_low[31];
        sh_remaining[p]  <= memory_low[25:16];
        sh_done[p]       <= 1'b0;
        fcs_enable[p]    <= memory_high[15];
        fcs_remaining[p] <= memory_high[9:0];
        fcs_done[p]      <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_open <= '0;
    end else if (!inject_enable) begin
      slot_open <= '0;
    end else begin
      if (close_now) begin
        slot_open[close_parity] <= 1'b0;
      end
      if (fetch_read) begin
        slot_open[fetch_read_parity] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flip table
  // ---------------------------------------------------------------------------

  // An entry is cleared when its next word enters the delay line, in the same
  // cycle that cycle_count names it. A write wins over the clear. Candidates
  // of one cycle never share a word, so their bits are simply ORed.
  logic [31:0]      table_write;
  logic [31:0][6:0] table_write_bit;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      table_write[e]     = 1'b0;
      table_write_bit[e] = '0;
      for (int w = 0; w < CANDIDATES; w++) begin
        table_write[e]     = table_write[e] | (apply[w] & cand_select[w][e]);
        table_write_bit[e] = table_write_bit[e] | ({7{apply[w] & cand_select[w][e]}} & apply_bit[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (table_write[e]) begin
        flip_table_bit[e] <= table_write_bit[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flip_table_valid <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (table_write[e]) begin
          flip_table_valid[e] <= 1'b1;
        end else if (cycle_count[4:0] == 5'(e)) begin
          flip_table_valid[e] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress lookup
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    flip_bit <= flip_table_bit[lookup_entry];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flip_valid <= 1'b0;
    end else begin
      flip_valid <= flip_table_valid[lookup_entry];
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_inj_jc     <= '0;
      ev_inj_sh     <= '0;
      ev_inj_fcs    <= '0;
      ev_inj_missed <= '0;
    end else begin
      ev_inj_jc     <= {1'b0, apply[JC]};
      ev_inj_sh     <= {1'b0, apply[SH0]} + {1'b0, apply[SH1]};
      ev_inj_fcs    <= {1'b0, apply[FCS]};
      ev_inj_missed <= {1'b0, inject_enable && close_missed};
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  for (genvar w = 0; w < CANDIDATES; w++) begin : g_deadline
    deadline_met: assert property (@(posedge clk) disable iff (reset)
      apply[w] |-> (6'(cycle_count - cand_stamp[w]) <= 6'(MASK_DEADLINE)));
  end

  one_close: assert property (@(posedge clk) disable iff (reset)
    $onehot0(slot_close));

  for (genvar e = 0; e < 32; e++) begin : g_one_writer
    one_writer: assert property (@(posedge clk) disable iff (reset)
      $onehot0({apply[JC] && cand_select[JC][e], apply[SH0] && cand_select[SH0][e],
                apply[SH1] && cand_select[SH1][e], apply[FCS] && cand_select[FCS][e]}));
  end

endmodule
