// ============================================================================
// link_rx.sv
// Sample link receiver with frame store
// ============================================================================

module link_rx (
  input  wire               clk_pad,
  input  wire  [4:0]        data_pad,
  input  wire               rst_async,
  output wire               sclk,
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

  // ---------------------------------------------------------------- clocks
  wire eclk;

  ECLKSYNCB edge_sync (.ECLKI(clk_pad), .STOP(1'b0), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

  // ---------------------------------------------------------------- lane inputs
  logic            delay_loadn;
  logic [4:0]      delay_move;
  logic            delay_direction;
  logic [4:0][3:0] captured;

  for (genvar lane = 0; lane < 5; lane++) begin : lane_input
    wire delayed;

    // CFLAG is left open because the tap count is kept in fabric.
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(data_pad[lane]), .LOADN(delay_loadn), .MOVE(delay_move[lane]),
      .DIRECTION(delay_direction), .Z(delayed), .CFLAG());
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F gearing (
      .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(captured[lane][3]), .Q1(captured[lane][2]), .Q2(captured[lane][1]), .Q3(captured[lane][0]));
  end

  // ---------------------------------------------------------------- fabric
  link_core core (
    .sclk, .rst_async, .captured, .delay_loadn, .delay_move, .delay_direction,
    .error_limit, .status, .beam_clk, .beam_rst, .rd_slot, .rd_element, .rd_want,
    .rd_sample, .rd_index, .rd_locked);

endmodule
