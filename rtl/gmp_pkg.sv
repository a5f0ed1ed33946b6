// ============================================================================
// gmp_pkg.sv    Shared sizes, tags and event codes
// ============================================================================

package gmp_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int N_COUNTERS     = 48;
  localparam int COUNTER_BITS   = 48;
  localparam int LATENCY        = 22;
  localparam int MASK_DEADLINE  = 16;

  localparam int ROWS           = 4;
  localparam int WORDS_PER_ROW  = 239;
  localparam int WORDS_PER_FRAME = 956;
  localparam int HALVES_PER_ROW = 475;
  localparam int GROUPS         = 190;
  localparam int HALVES_PER_GROUP = 10;

  // ---------------------------------------------------------------------------
  // Client half-word tag
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0] stamp;
    logic       lane;
    logic       frame_parity;
    logic       expired;
  } half_tag_t;

  // A held half expires once it is older than the mask deadline, and stays
  // expired; every register that can hold a tag calls this each cycle.
  function automatic half_tag_t age_tag(input half_tag_t tag, input logic [5:0] now);
    logic [5:0] age;
    age = now - tag.stamp;
    age_tag = tag;
    age_tag.expired = tag.expired | (age > 6'(MASK_DEADLINE));
  endfunction

  // ---------------------------------------------------------------------------
  // Event codes
  // ---------------------------------------------------------------------------

  localparam int EVENT_BITS = 6;
  localparam int NUM_EVENTS = 23;

  typedef enum logic [EVENT_BITS-1:0] {
    EV_NONE              = 6'd0,
    EV_VALID_WORD        = 6'd1,
    EV_FRAME_START       = 6'd2,
    EV_MARKER_ERROR      = 6'd3,
    EV_LANE_MISMATCH     = 6'd4,
    EV_CRC8_ERROR        = 6'd5,
    EV_CRC5_ERROR        = 6'd6,
    EV_CM_CHANGE         = 6'd7,
    EV_CM_FAIL           = 6'd8,
    EV_CLIENT_WORD       = 6'd9,
    EV_LOCK_GAINED       = 6'd10,
    EV_LOCK_LOST         = 6'd11,
    EV_SH_ERROR          = 6'd12,
    EV_ALIGNMENT_MARKER  = 6'd13,
    EV_DECODE_ERROR      = 6'd14,
    EV_FRAME_GOOD        = 6'd15,
    EV_FCS_ERROR         = 6'd16,
    EV_INJECTED_JC       = 6'd17,
    EV_INJECTED_SH       = 6'd18,
    EV_INJECTED_FCS      = 6'd19,
    EV_INJECTION_MISSED  = 6'd20,
    EV_TRIG_IN           = 6'd21,
    EV_DELAY_CHECK_ERROR = 6'd22,
    EV_ANY_INJECTION     = 6'd63
  } event_e;

  // Revision field of PARAM[19:16]: 3, the Cm after an early marker and the
  // two injector faults mended (specification, sections PARAM and Errata)
  localparam logic [3:0] REVISION = 4'd3;

  // Code 63 at a trigger select: any applied injection of events 17 to 19.
  // Every bit of each count is read, since event 18 can count two.
  function automatic logic any_injection(input logic [NUM_EVENTS-1:0][1:0] count);
    any_injection = |{count[EV_INJECTED_JC], count[EV_INJECTED_SH], count[EV_INJECTED_FCS]};
  endfunction

endpackage
