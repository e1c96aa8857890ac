// ============================================================================
// tb_fourstate.sv
// Four-state run of the synthesized top level
// ============================================================================

`timescale 1ps/1ps

module tb_fourstate;

  // ---------------------------------------------------------------- board inputs
  reg        ref_10mhz    = 1'b0;
  reg        osc_25mhz    = 1'b0;
  reg        rgmii_rxc    = 1'b0;
  reg  [3:0] link_clk_p   = 4'h0;
  reg [19:0] link_data_p  = 20'h0;
  reg        pps_in       = 1'b0;
  reg        trigger_in   = 1'b0;
  reg        rgmii_rx_ctl = 1'b0;
  reg  [3:0] rgmii_rxd    = 4'h0;

  // The three clocks are unrelated, so their first edges are staggered.
  initial forever #50000 ref_10mhz = ~ref_10mhz;
  initial begin #3000; forever #20000 osc_25mhz = ~osc_25mhz; end
  initial begin #1100; forever #4000  rgmii_rxc = ~rgmii_rxc; end

  // ---------------------------------------------------------------- board outputs
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire  [3:0] rgmii_txd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire  [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire  [1:0] sdram_dqm;
  wire [15:0] sdram_dq;
  wire  [3:0] led;

  // MDIO takes the pin's own pull-up of the pin constraints, which the netlist
  // does not carry. No SDRAM is modelled, so weak pull-downs give DQ a level.
  pullup   mdio_pull (phy_mdio);
  pulldown dq_pull [15:0] (sdram_dq);

  tarpon_top dut (
    .link_clk_p   (link_clk_p),
    .link_data_p  (link_data_p),
    .ref_10mhz    (ref_10mhz),
    .osc_25mhz    (osc_25mhz),
    .pps_in       (pps_in),
    .trigger_in   (trigger_in),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .phy_mdc      (phy_mdc),
    .phy_mdio     (phy_mdio),
    .phy_reset_n  (phy_reset_n),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq),
    .led          (led)
  );

  // ---------------------------------------------------------------- domain resets
  // Synchronized resets of the domains whose clocks run here. The link domains
  // stay in reset while their clocks are idle.
  wire [4:0] domain_reset = {dut.\shell.osc_rst , dut.\shell.sys_rst_root , dut.\shell.beam_rst [0],
                             dut.\shell.acc_rst , dut.\shell.eth.receive_pins.rxc_rst };

  initial begin
    $display("RESETS osc sys beam acc rgmii_rx");
    $display("OUTPUTS rgmii_txc:1 rgmii_tx_ctl:1 rgmii_txd:4 phy_mdc:1 phy_mdio:1 phy_reset_n:1 ",
             "sdram_clk:1 sdram_cke:1 sdram_cs_n:1 sdram_ras_n:1 sdram_cas_n:1 sdram_we_n:1 ",
             "sdram_ba:2 sdram_a:13 sdram_dqm:2 led:4");
  end

  initial
    $strobe("R %0t %b", $time, domain_reset);

  always @(domain_reset)
    $strobe("R %0t %b", $time, domain_reset);

  initial
    $monitor("O %0t %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", $time,
             rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_mdio, phy_reset_n,
             sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
             sdram_ba, sdram_a, sdram_dqm, led);

  // ---------------------------------------------------------------- check of the scan
  // +inject_x makes sdram_cs_n unknown for 100 ns at 20 us, after the reset
  // point, so that a run can show the scan failing.
  initial
    if ($test$plusargs("inject_x")) begin
      #20_000_000;
      force sdram_cs_n = 1'bx;
      #100_000;
      release sdram_cs_n;
    end

  // ---------------------------------------------------------------- run length
  integer stop_us;

  initial begin
    if (!$value$plusargs("stop_us=%d", stop_us)) stop_us = 250;
    #(stop_us * 1_000_000);
    $display("END %0t", $time);
    $finish(0);
  end

endmodule
