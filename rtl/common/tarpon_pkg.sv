// ============================================================================
// tarpon_pkg.sv
// Shared constants and crossing records
// ============================================================================

package tarpon_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int ELEMENTS           = 128;
  localparam int BEAMS              = 8;
  localparam int LINKS              = 4;
  localparam int LANES              = 5;
  localparam int LINK_ELEMENTS      = 32;
  localparam int SAMPLES_PER_GATE   = 20;
  localparam int SAMPLES_PER_SECOND = 2_000_000;
  localparam int BEAM_CYCLES        = 60;      // beam_clk cycles per sample period
  localparam int ACC_CYCLES         = 45;      // acc_clk cycles per sample period
  localparam int MAX_CODE_LENGTH    = 64;
  localparam int MAX_LAGS           = 32;
  localparam int FRAME_SLOTS        = 16;
  localparam int FRAME_READ_DELAY   = 8;       // slot n is read at local time n + 8

  localparam logic [15:0] LINK_SYNC_WORD = 16'hF628;

  // ---------------------------------------------------------------- variants
  // Gates of variant S, revision 1 (208 gates)
  localparam int S_GATES    = 208;
  localparam int S_GATE_REV = 1;

  function automatic int variant_gates(string variant);
    return (variant == "L") ? 96 : S_GATES;
  endfunction

  function automatic int variant_lags(string variant);
    return (variant == "L") ? 32 : 16;
  endfunction

  function automatic int variant_lanes(string variant);
    return (variant == "L") ? 6 : 3;
  endfunction

  // ---------------------------------------------------------------- cause bits
  localparam int CAUSE_LINK0      = 0;         // bits 0 to 3, one per link
  localparam int CAUSE_REFERENCE  = 4;
  localparam int CAUSE_TRIG_MISS  = 5;
  localparam int CAUSE_TRIG_EXTRA = 6;
  localparam int CAUSE_PPS        = 7;
  localparam int CAUSE_DROPPED    = 8;
  localparam int CAUSE_RESET      = 9;
  localparam int CAUSE_CUT_OFF    = 10;
  localparam int CAUSE_SATURATED  = 12;
  localparam int CAUSE_WEIGHTS    = 13;
  localparam logic [15:0] CAUSE_BAD_MASK = 16'h07FF;

  // ---------------------------------------------------------------- beam record
  // Twelve 36-bit words per sample period, beam_clk to acc_clk.
  localparam logic [3:0] REC_PULSE   = 4'h8;
  localparam logic [3:0] REC_NUMBERS = 4'h9;
  localparam logic [3:0] REC_TIME_HI = 4'hA;
  localparam logic [3:0] REC_TIME_LO = 4'hB;
  localparam int         REC_WORDS   = 12;

  typedef struct packed {
    logic [3:0]  kind;            // REC_PULSE
    logic        window_start;    // this sample is gate 0, sample 0 of a pulse
    logic        missing;         // expected pulse without a trigger
    logic [5:0]  row;             // pulse index within the code cycle
    logic        first_pulse;     // of its code cycle
    logic        last_pulse;      // of its code cycle
    logic        first_cycle;     // of its integration
    logic        last_cycle;      // of its integration
    logic        stop;            // discard the cycle in progress
    logic        weight_buffer;   // taken at the boundary, with first_pulse
    logic [1:0]  reserved;
    logic [15:0] causes;          // seen during this sample period
  } rec_pulse_t;                  // 36 bits, one record word

  typedef struct packed {
    logic [3:0]  kind;            // REC_NUMBERS
    logic [15:0] integration;
    logic [15:0] cycle;           // within the integration
  } rec_numbers_t;

  // ---------------------------------------------------------------- dump stream
  // 74-bit words, acc_clk to sys_clk, canonical bin order.
  localparam logic [1:0] DUMP_BIN      = 2'b00;
  localparam logic [1:0] DUMP_LAST     = 2'b01;
  localparam logic [1:0] DUMP_HEADER_A = 2'b10;
  localparam logic [1:0] DUMP_HEADER_B = 2'b11;

  typedef struct packed {
    logic [1:0]  kind;            // DUMP_HEADER_A
    logic [15:0] integration;
    logic [15:0] cycle;
    logic [15:0] causes;
    logic        first_cycle;
    logic        last_cycle;
    logic        dropped;         // no bins follow
    logic [4:0]  reserved;
    logic [15:0] bin_count;       // bins that follow, 0 when dropped
  } dump_header_a_t;

  typedef struct packed {
    logic [1:0]  kind;            // DUMP_HEADER_B
    logic [22:0] reserved;
    logic        weight_buffer;   // taken at the cycle's boundary
    logic [47:0] start_time;      // trigger sample time of the cycle's first pulse
  } dump_header_b_t;

  typedef struct packed {
    logic [1:0]  kind;            // DUMP_BIN or DUMP_LAST
    logic [35:0] re;
    logic [35:0] im;
  } dump_bin_t;

  // ---------------------------------------------------------------- configuration
  // Held in sys_clk in registers cleared only by configuration, copied to each domain.
  typedef struct packed {
    logic [47:0] arm_epoch;       // advanced by each accepted arm
    logic        run;             // armed and not stopped
    logic [31:0] arm_second;
    logic [20:0] arm_offset;
    logic [6:0]  code_length;
    logic [15:0] int_cycles;
    logic [19:0] pulse_period;
    logic [7:0]  trig_tolerance;
    logic [19:0] gate_delay;
    logic [5:0]  prescaler_phase;
    logic [4:0]  beam_shift;
    logic [7:0]  link_error_limit;
    logic        weight_select;   // buffer the beamformer is to use
    logic [31:0] second_count;    // sys copy, advanced at each PPS
  } run_cfg_t;

  // ---------------------------------------------------------------- beam status
  // beam_clk values, copied to sys_clk for the timing, link and health blocks.
  typedef struct packed {
    logic [47:0]       sample_time;
    logic [47:0]       trig_time;
    logic [31:0]       trig_cycles;
    logic [7:0]        trig_phase;
    logic [31:0]       trig_count;
    logic [31:0]       trig_missing;
    logic [31:0]       trig_extra;
    logic [47:0]       pps_time;
    logic [31:0]       pps_period;
    logic [31:0]       pps_missing;
    logic [3:0][31:0]  link_missing;
    logic [7:0][31:0]  saturation;
    logic [3:0]        link_included;
    logic              running;
    logic              arm_late;
    logic              weight_in_use;
    logic [47:0]       arm_epoch;       // epoch of the arm last taken
    logic [15:0]       integration;     // in progress
  } beam_status_t;

endpackage
