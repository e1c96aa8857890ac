.. Written by flow/pinplan.py from the Trellis I/O database.

=======================  ======  =========  ====  =====  ========  =================
Port                     Pin     Pair pin   Bank  VCCIO  Standard  Attributes
=======================  ======  =========  ====  =====  ========  =================
link_clk_p[0]            H2      H1         6     2.5    LVDS      DIFFRESISTOR=100
link_data_p[0]           K3      L3         6     2.5    LVDS      DIFFRESISTOR=100
link_data_p[1]           K1      L1         6     2.5    LVDS      DIFFRESISTOR=100
link_data_p[2]           N3      M3         6     2.5    LVDS      DIFFRESISTOR=100
link_data_p[3]           P6      N4         6     2.5    LVDS      DIFFRESISTOR=100
link_data_p[4]           R6      T4         6     2.5    LVDS      DIFFRESISTOR=100
link_clk_p[1]            H3      J3         6     2.5    LVDS      DIFFRESISTOR=100
link_data_p[5]           K2      J1         6     2.5    LVDS      DIFFRESISTOR=100
link_data_p[6]           L2      M1         6     2.5    LVDS      DIFFRESISTOR=100
link_data_p[7]           N1      N2         6     2.5    LVDS      DIFFRESISTOR=100
link_data_p[8]           P4      P5         6     2.5    LVDS      DIFFRESISTOR=100
link_data_p[9]           R4      T5         6     2.5    LVDS      DIFFRESISTOR=100
link_clk_p[2]            H25     H26        3     2.5    LVDS      DIFFRESISTOR=100
link_data_p[10]          K24     L24        3     2.5    LVDS      DIFFRESISTOR=100
link_data_p[11]          K26     L26        3     2.5    LVDS      DIFFRESISTOR=100
link_data_p[12]          N24     M24        3     2.5    LVDS      DIFFRESISTOR=100
link_data_p[13]          P21     N23        3     2.5    LVDS      DIFFRESISTOR=100
link_data_p[14]          R21     T23        3     2.5    LVDS      DIFFRESISTOR=100
link_clk_p[3]            H24     J24        3     2.5    LVDS      DIFFRESISTOR=100
link_data_p[15]          K25     J26        3     2.5    LVDS      DIFFRESISTOR=100
link_data_p[16]          L25     M26        3     2.5    LVDS      DIFFRESISTOR=100
link_data_p[17]          N26     N25        3     2.5    LVDS      DIFFRESISTOR=100
link_data_p[18]          P23     P22        3     2.5    LVDS      DIFFRESISTOR=100
link_data_p[19]          R23     T22        3     2.5    LVDS      DIFFRESISTOR=100
ref_10mhz                A2      -          0     2.5    LVCMOS25  -
rgmii_rxc                A12     -          0     2.5    LVCMOS25  -
rgmii_rx_ctl             A13     -          0     2.5    LVCMOS25  -
rgmii_rxd[0]             C10     -          0     2.5    LVCMOS25  -
rgmii_rxd[1]             B10     -          0     2.5    LVCMOS25  -
rgmii_rxd[2]             A10     -          0     2.5    LVCMOS25  -
rgmii_rxd[3]             A11     -          0     2.5    LVCMOS25  -
rgmii_txc                D9      -          0     2.5    LVCMOS25  SLEWRATE=FAST
rgmii_tx_ctl             C9      -          0     2.5    LVCMOS25  SLEWRATE=FAST
rgmii_txd[0]             E10     -          0     2.5    LVCMOS25  SLEWRATE=FAST
rgmii_txd[1]             D10     -          0     2.5    LVCMOS25  SLEWRATE=FAST
rgmii_txd[2]             E8      -          0     2.5    LVCMOS25  SLEWRATE=FAST
rgmii_txd[3]             D8      -          0     2.5    LVCMOS25  SLEWRATE=FAST
phy_mdc                  B8      -          0     2.5    LVCMOS25  -
phy_mdio                 C8      -          0     2.5    LVCMOS25  PULLMODE=UP
phy_reset_n              A8      -          0     2.5    LVCMOS25  -
pps_in                   B4      -          0     2.5    LVCMOS25  -
trigger_in               A4      -          0     2.5    LVCMOS25  -
osc_25mhz                A24     -          1     3.3    LVCMOS33  -
led[0]                   AA22    -          4     3.3    LVCMOS33  -
led[1]                   AA23    -          4     3.3    LVCMOS33  -
led[2]                   AB24    -          4     3.3    LVCMOS33  -
led[3]                   AA24    -          4     3.3    LVCMOS33  -
sdram_clk                E13     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_cke                E14     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_cs_n               D13     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_ras_n              D14     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_cas_n              C13     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_we_n               C14     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_ba[0]              B13     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_ba[1]              B14     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[0]               A14     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[1]               A15     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[2]               D16     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[3]               E16     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[4]               B16     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[5]               C16     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[6]               A16     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[7]               A17     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[8]               B17     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[9]               C17     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[10]              D17     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[11]              E17     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_a[12]              C18     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dqm[0]             D18     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dqm[1]             E19     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[0]              D19     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[1]              C19     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[2]              B19     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[3]              A18     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[4]              A19     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[5]              A21     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[6]              A22     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[7]              B21     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[8]              C21     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[9]              D21     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[10]             E21     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[11]             C22     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[12]             D22     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[13]             A23     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[14]             B23     -          1     3.3    LVCMOS33  SLEWRATE=FAST
sdram_dq[15]             A25     -          1     3.3    LVCMOS33  SLEWRATE=FAST
=======================  ======  =========  ====  =====  ========  =================
