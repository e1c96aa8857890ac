// ============================================================================
// link_core.sv
// Link receiver fabric from the gearing cells on
// ============================================================================

module link_core
  import link_pkg::*;
(
  input  wire               sclk,
  input  wire               rst_async,
  input  wire  [4:0][3:0]   captured,      // IDDRX2F words, bit 3 first
  output logic              delay_loadn,
  output logic [4:0]        delay_move,
  output logic              delay_direction,
  input  wire  [7:0]        error_limit,
  output logic [10:0][31:0] status,

  input  wire               beam_clk,
  input  wire               beam_rst,
  input  wire  [3:0]        rd_slot,
  input  wire  [4:0]        rd_element,
  input  wire  [20:0]       rd_want,
  output logic [31:0]       rd_sample,
  output logic [31:0]       rd_index,
  output logic              rd_locked
);

  logic       rst_sync;
  logic       rst;
  logic [4:0] rst_lane;
  logic       rst_control;
  logic       rst_store;

  reset_sync link_reset (.clk(sclk), .rst_async(rst_async), .rst(rst_sync));

  // The lanes, the control and the store of a link can spread over many
  // columns, so each takes its own copy of the reset.
  reset_fanout #(.COPIES(8)) resets (
    .clk    (sclk),
    .rst    (rst_sync),
    .copies ({rst_lane, rst_control, rst_store, rst})
  );

  logic [7:0] limit;

  sync_bit #(.WIDTH(8)) limit_sync (.clk(sclk), .rst(rst), .d(error_limit), .q(limit));

  // ---------------------------------------------------------------- lanes
  logic [4:0][3:0] nibble;

  always_ff @(posedge sclk)
    nibble <= captured;

  logic [4:0]       hunt;
  logic [4:0][3:0]  skew;
  logic             skew_load;
  logic [4:0]       aligned;
  logic [4:0][5:0]  position;
  logic [4:0]       word_valid;
  logic [4:0][15:0] words;
  logic [4:0]       sync_good;
  logic [4:0]       frame_end;
  logic [4:0]       crc_good;

  for (genvar lane = 0; lane < 5; lane++) begin : lane_align
    link_lane framer (
      .clk(sclk), .rst(rst_lane[lane]), .nibble(nibble[lane]), .hunt(hunt[lane]),
      .skew(skew[lane]), .skew_load(skew_load), .aligned(aligned[lane]),
      .position(position[lane]), .word_valid(word_valid[lane]), .word(words[lane]),
      .sync_good(sync_good[lane]), .frame_end(frame_end[lane]), .crc_good(crc_good[lane]));
  end

  // ---------------------------------------------------------------- training and lock
  logic [4:0][6:0] tap;
  logic            bit_aligned;
  logic            word_aligned;
  logic            deskewed;
  logic            locked;
  logic            frame_checked;
  logic            frame_good;
  logic [31:0]     crc_errors;
  logic [31:0]     sync_errors;
  logic [31:0]     retrains;

  link_align control (
    .clk(sclk), .rst(rst_control), .error_limit(limit),
    .aligned, .position, .lane_frame_end(frame_end), .lane_sync_good(sync_good),
    .lane_crc_good(crc_good), .hunt, .skew, .skew_load,
    .delay_loadn, .delay_move, .delay_direction, .tap,
    .bit_aligned, .word_aligned, .deskewed, .locked, .frame_checked, .frame_good,
    .crc_errors, .sync_errors, .retrains);

  // ---------------------------------------------------------------- frame store
  logic frame_stored;

  link_store store (
    .clk(sclk), .rst(rst_store), .locked, .word_valid(&word_valid && locked),
    .word_index(position[0][5:2]), .words, .sync_good, .frame_checked, .frame_good, .frame_stored,
    .beam_clk, .beam_rst, .rd_slot, .rd_element, .rd_want, .rd_sample, .rd_index);

  sync_bit lock_sync (.clk(beam_clk), .rst(beam_rst), .d(locked), .q(rd_locked));

  // ---------------------------------------------------------------- status words
  logic [31:0] frames;

  always_ff @(posedge sclk or posedge rst)
    if (rst)               frames <= '0;
    else if (frame_stored) frames <= frames + 32'd1;

  always_comb begin
    status[0] = {28'b0, locked, deskewed, word_aligned, bit_aligned};
    status[1] = crc_errors;
    status[2] = sync_errors;
    status[3] = retrains;
    status[4] = frames;
    status[5] = '0;
    for (int lane = 0; lane < 5; lane++) status[6 + lane] = {25'b0, tap[lane]};
  end

endmodule
