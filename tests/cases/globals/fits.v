// ============================================================================
// fits.v
// The shell's arrangement: eight clocks that drive block RAM, and an
// oscillator that feeds a PLL from its pin and the fabric through its own
// DCCA, so that its global serves flip-flop clocks only. flow/check_globals.py
// must pass.
// ============================================================================

module globals_fits (
  input  wire [7:0] clk,
  input  wire       osc,
  input  wire       d,
  input  wire [8:0] a,
  output wire [7:0] q,
  output wire       q_osc,
  output wire       pll_clk
);

  for (genvar i = 0; i < 8; i++) begin : domain
    reg [7:0]  shift;
    reg [17:0] mem [0:511];
    reg [17:0] word;
    always @(posedge clk[i]) begin
      shift <= {shift[6:0], d};
      if (d) mem[a] <= {18{shift[7]}};
      word <= mem[a];
    end
    assign q[i] = ^word;
  end

  wire osc_clk;
  DCCA osc_buffer (.CLKI(osc), .CE(1'b1), .CLKO(osc_clk));

  reg [7:0] osc_shift;
  always @(posedge osc_clk) osc_shift <= {osc_shift[6:0], d};
  assign q_osc = osc_shift[7];

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOP_ENABLE("ENABLED"),
            .FEEDBK_PATH("CLKOP")) pll (
    .CLKI(osc), .CLKFB(pll_clk), .CLKOP(pll_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0));

endmodule
