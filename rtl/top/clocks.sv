// ============================================================================
// clocks.sv
// PLL A (reference) and PLL B (oscillator)
// ============================================================================

module clocks (
  input  wire  ref_10mhz,
  input  wire  osc_25mhz,
  output wire  beam_clk,              // 120 MHz
  output wire  acc_clk,               // 90 MHz
  output wire  pll_a_locked,
  output wire  sys_clk,               // 125 MHz
  output wire  pll_b_locked,
  output wire  osc_clk                // 25 MHz, oscillator on its own global buffer
);

  // ---------------------------------------------------------------- oscillator
  // PLL B takes the pin directly and the fabric takes it through its own
  // buffer, so the global that serves osc_clk reaches clock inputs only and
  // can be one of the eight that the placer reserves for such nets
  // (specification, section 2.3).
  DCCA osc_buffer (.CLKI(osc_25mhz), .CE(1'b1), .CLKO(osc_clk));

  // ---------------------------------------------------------------- PLL A
  // VCO 720 MHz: 10 MHz x 12 feedback x 6 output divide.
  (* FREQUENCY_PIN_CLKI = "10", FREQUENCY_PIN_CLKOP = "120", FREQUENCY_PIN_CLKOS = "90",
     ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (12),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (8),
    .CLKOS_CPHASE     (7),
    .CLKOS_FPHASE     (0)
  ) pll_a (
    .CLKI         (ref_10mhz),
    .CLKFB        (beam_clk),
    .CLKOP        (beam_clk),
    .CLKOS        (acc_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_a_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // ---------------------------------------------------------------- PLL B
  // VCO 625 MHz: 25 MHz x 5 x 5. Only CLKOP is used: the forwarded SDRAM
  // clock is sys_clk inverted in its output register (lta_sdram_io).
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
     ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("DISABLED"),
    .CLKOS2_ENABLE    ("DISABLED")
  ) pll_b (
    .CLKI         (osc_25mhz),
    .CLKFB        (sys_clk),
    .CLKOP        (sys_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_b_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

endmodule
