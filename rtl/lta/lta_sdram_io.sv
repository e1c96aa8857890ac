// ============================================================================
// lta_sdram_io.sv
// SDRAM pin registers and forwarded clock
// ============================================================================

// Every output leaves through an ODDRX1F with both halves equal, and every DQ
// input is taken by an IDDRX1F, so all pin timing is set in the I/O cells.
module lta_sdram_io #(
  // Read words are taken by the rising edge four cycles after the READ leaves
  // its output register. The falling-edge sample half a cycle earlier holds
  // only for a read loop under 1.4 ns, and the board's is 3.9 to 4.7 ns.
  parameter bit CAPTURE_FALL = 1'b0,
  // The forwarded clock rises at the falling edge of sys_clk (180 degrees):
  // its output register sends 0 in the high half of sys_clk and 1 in the low
  // half. Clear, it rises with sys_clk (a planted fault in the unit test).
  parameter bit CLOCK_FALL   = 1'b1
) (
  input  wire         sys_clk,

  input  wire         cke,
  input  wire         cs_n,
  input  wire         ras_n,
  input  wire         cas_n,
  input  wire         we_n,
  input  wire  [1:0]  ba,
  input  wire  [12:0] a,
  input  wire  [1:0]  dqm,
  input  wire  [15:0] dq_out,
  input  wire         drive,
  input  wire         clock_enable,
  output logic [15:0] dq_in,

  output wire         sdram_clk,
  output wire         sdram_cke,
  output wire         sdram_cs_n,
  output wire         sdram_ras_n,
  output wire         sdram_cas_n,
  output wire         sdram_we_n,
  output wire  [1:0]  sdram_ba,
  output wire  [12:0] sdram_a,
  output wire  [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // ---------------------------------------------------------------- forwarded clock
  // clock_enable is a sys_clk level; one register keeps the enable off the
  // fabric path into the output register.
  logic clock_run;
  wire  clock_q;

  always_ff @(posedge sys_clk) clock_run <= clock_enable;

  ODDRX1F clock_ddr (.SCLK(sys_clk), .RST(1'b0),
                     .D0(CLOCK_FALL ? 1'b0 : clock_run), .D1(CLOCK_FALL ? clock_run : 1'b0),
                     .Q(clock_q));
  OB      clock_pad (.I(clock_q), .O(sdram_clk));

  // ---------------------------------------------------------------- command, address, mask
  localparam int CONTROLS = 22;

  wire [CONTROLS-1:0] control;
  wire [CONTROLS-1:0] control_q;
  wire [CONTROLS-1:0] control_pad;

  assign control = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
          sdram_ba, sdram_a, sdram_dqm} = control_pad;

  for (genvar i = 0; i < CONTROLS; i++) begin : control_pins
    ODDRX1F out_ddr (.SCLK(sys_clk), .RST(1'b0), .D0(control[i]), .D1(control[i]), .Q(control_q[i]));
    OB      out_pad (.I(control_q[i]), .O(control_pad[i]));
  end

  // ---------------------------------------------------------------- data
  // The enable is registered once more in fabric so that it turns with the
  // ODDRX1F outputs, a cycle ahead of the first write beat. It has no reset,
  // so a write burst cut by sys_rst stops being driven in the same cycle as
  // DQM rises and its beats stay masked.
  logic        drive_q;
  wire  [15:0] data_q;
  wire  [15:0] data_pad;
  wire  [15:0] rise;
  wire  [15:0] fall;

  always_ff @(posedge sys_clk) drive_q <= drive;

  for (genvar i = 0; i < 16; i++) begin : data_pins
    ODDRX1F out_ddr (.SCLK(sys_clk), .RST(1'b0), .D0(dq_out[i]), .D1(dq_out[i]), .Q(data_q[i]));
    BB      pad     (.I(data_q[i]), .T(~drive_q), .O(data_pad[i]), .B(sdram_dq[i]));
    IDDRX1F in_ddr  (.D(data_pad[i]), .SCLK(sys_clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  always_ff @(posedge sys_clk) dq_in <= CAPTURE_FALL ? fall : rise;

endmodule
