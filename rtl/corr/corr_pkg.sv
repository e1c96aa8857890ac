// ============================================================================
// corr_pkg.sv
// Correlator records, sizes and bank operations
// ============================================================================

package corr_pkg;

  // ---------------------------------------------------------------- widths
  localparam int BANKS          = 6;
  localparam int GROUP_WIDTH    = 7;       // gate div 3, up to 79
  localparam int SLOT_WIDTH     = 4;
  localparam int DELAY_WIDTH    = 10;      // delay line word address
  localparam int BANK_WIDTH     = 13;      // bank bin address
  localparam int PRODUCT_WIDTH  = 27;
  localparam int BIN_WIDTH      = 36;
  localparam int RAM_WORDS      = 512;

  // ---------------------------------------------------------------- derived sizes
  function automatic int delay_slots(int lags);
    return (lags + 2) / 3;
  endfunction

  function automatic int residue_gates(int gates, int residue);
    return (gates - residue + 2) / 3;
  endfunction

  function automatic int bank_bins(int gates, int lags);
    return residue_gates(gates, 0) * 4 * lags;
  endfunction

  function automatic int bank_rams(int gates, int lags);
    return (bank_bins(gates, lags) + RAM_WORDS - 1) / RAM_WORDS;
  endfunction

  // ---------------------------------------------------------------- lane job
  // Position of the newest sample m, in gate h of its window.
  typedef struct packed {
    logic [GROUP_WIDTH-1:0] gate_group;      // h div 3
    logic [1:0]             gate_residue;    // h mod 3
    logic [SLOT_WIDTH-1:0]  slot;            // delay slot of gate h
    logic [SLOT_WIDTH-1:0]  slot_prev;
    logic [DELAY_WIDTH-1:0] address;         // delay address of gate h at this position
    logic [DELAY_WIDTH-1:0] address_prev;    // same, one slot back
  } position_t;

  // One sample period of work for every lane.
  typedef struct packed {
    logic [7:0][31:0] sample;                // x(m) of beams 7..0, {I, Q}
    logic [31:0]      code;                  // code row of the window
    position_t        position;
  } job_t;

  // ---------------------------------------------------------------- dump work
  typedef enum logic [1:0] {
    WORK_DUMP  = 2'd0,
    WORK_DROP  = 2'd1,
    WORK_CLEAR = 2'd2
  } work_kind_t;

  typedef struct packed {
    work_kind_t  kind;
    logic [15:0] integration;
    logic [15:0] cycle;
    logic [15:0] causes;
    logic        first_cycle;
    logic        last_cycle;
    logic [47:0] start_time;
    logic        weight_buffer;
  } work_t;

  // ---------------------------------------------------------------- bank operation
  // clear writes zero, forward returns the old value to the dump engine.
  typedef struct packed {
    logic                          valid;
    logic                          clear;
    logic                          forward;
    logic [BANK_WIDTH-1:0]         address;
    logic signed [PRODUCT_WIDTH-1:0] re;
    logic signed [PRODUCT_WIDTH-1:0] im;
  } bank_op_t;

endpackage
