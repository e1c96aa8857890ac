# ============================================================================
# tarpon.lpf
# Pins, I/O standards and clocks, written by flow/pinplan.py
# ============================================================================

# ---------------------------------------------------------------- clocks
FREQUENCY PORT "ref_10mhz" 10.0 MHZ;
FREQUENCY PORT "osc_25mhz" 25.0 MHZ;
FREQUENCY PORT "rgmii_rxc" 125.0 MHZ;
FREQUENCY PORT "link_clk_p[0]" 256.0 MHZ;
FREQUENCY PORT "link_clk_p[1]" 256.0 MHZ;
FREQUENCY PORT "link_clk_p[2]" 256.0 MHZ;
FREQUENCY PORT "link_clk_p[3]" 256.0 MHZ;

# ---------------------------------------------------------------- pins
LOCATE COMP "link_clk_p[0]" SITE "H2";
IOBUF PORT "link_clk_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[0]" SITE "K3";
IOBUF PORT "link_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[1]" SITE "K1";
IOBUF PORT "link_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[2]" SITE "N3";
IOBUF PORT "link_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[3]" SITE "P6";
IOBUF PORT "link_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[4]" SITE "R6";
IOBUF PORT "link_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_clk_p[1]" SITE "H3";
IOBUF PORT "link_clk_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[5]" SITE "K2";
IOBUF PORT "link_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[6]" SITE "L2";
IOBUF PORT "link_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[7]" SITE "N1";
IOBUF PORT "link_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[8]" SITE "P4";
IOBUF PORT "link_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[9]" SITE "R4";
IOBUF PORT "link_data_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_clk_p[2]" SITE "H25";
IOBUF PORT "link_clk_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[10]" SITE "K24";
IOBUF PORT "link_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[11]" SITE "K26";
IOBUF PORT "link_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[12]" SITE "N24";
IOBUF PORT "link_data_p[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[13]" SITE "P21";
IOBUF PORT "link_data_p[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[14]" SITE "R21";
IOBUF PORT "link_data_p[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_clk_p[3]" SITE "H24";
IOBUF PORT "link_clk_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[15]" SITE "K25";
IOBUF PORT "link_data_p[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[16]" SITE "L25";
IOBUF PORT "link_data_p[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[17]" SITE "N26";
IOBUF PORT "link_data_p[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[18]" SITE "P23";
IOBUF PORT "link_data_p[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_data_p[19]" SITE "R23";
IOBUF PORT "link_data_p[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "ref_10mhz" SITE "A2";
IOBUF PORT "ref_10mhz" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxc" SITE "A12";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rx_ctl" SITE "A13";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "C10";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "B10";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "A10";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "A11";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txc" SITE "D9";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "C9";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "E10";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "D10";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "E8";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "D8";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "phy_mdc" SITE "B8";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "phy_mdio" SITE "C8";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "A8";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;
LOCATE COMP "pps_in" SITE "B4";
IOBUF PORT "pps_in" IO_TYPE=LVCMOS25;
LOCATE COMP "trigger_in" SITE "A4";
IOBUF PORT "trigger_in" IO_TYPE=LVCMOS25;
LOCATE COMP "osc_25mhz" SITE "A24";
IOBUF PORT "osc_25mhz" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "AA22";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "AA23";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "AB24";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "AA24";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_clk" SITE "E13";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "E14";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "D13";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "D14";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "C13";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "C14";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "B13";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "B14";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "A14";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "A15";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "D16";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "E16";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "B16";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "C16";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "A16";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "A17";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "B17";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "C17";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "D17";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "E17";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "C18";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "D18";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "E19";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[0]" SITE "D19";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "C19";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "B19";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "A18";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "A19";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "A21";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "A22";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "B21";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "C21";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "D21";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "E21";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "C22";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "D22";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "A23";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "B23";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "A25";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
