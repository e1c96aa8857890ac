// ============================================================================
// eth_unit_pads.sv
// eth_unit with RGMII pads for out-of-context timing
// ============================================================================

// nextpnr packs IDDRX1F and ODDRX1F only beside a pad, which eth_unit leaves
// to the shell. This wrapper adds the pads, so the RGMII I/O registers are
// placed at their pins as in the whole design. rgmii_rxc stays a bare port so
// that, like the other clocks of an out-of-context run, it is an ideal clock.
module eth_unit_pads
  import tarpon_pkg::*;
(
  input  wire          sys_clk,
  input  wire          sys_rst,
  input  wire          rgmii_rst_async,

  input  wire          rgmii_rxc,
  input  wire          rgmii_rx_ctl,
  input  wire  [3:0]   rgmii_rxd,
  output wire          rgmii_txc,
  output wire          rgmii_tx_ctl,
  output wire  [3:0]   rgmii_txd,

  input  wire  [15:0]  cfg_gates,
  input  wire  [15:0]  cfg_bins,
  input  wire  [15:0]  cfg_datagrams,
  input  wire  [7:0]   cfg_lags,
  input  wire  [7:0]   cfg_variant,
  input  wire  [7:0]   cfg_gate_rev,
  input  wire  [31:0]  build_id,

  output run_cfg_t     cfg,
  input  wire          pps_sys,

  input  wire          beam_up,
  input  wire          acc_up,
  input  wire          rgmii_up,
  input  wire  [3:0]   link_up,
  input  wire          beam_clock_ok,
  input  wire          pll_a_locked,
  input  wire          reference_present,
  input  wire  [3:0]   link_clock_ok,

  input  beam_status_t beam_status,
  input  wire  [3:0][10:0][31:0] link_status,
  output wire  [6:0]   power_addr,
  input  wire  [31:0]  power_data,

  output wire          weight_we,
  output wire  [10:0]  weight_addr,
  output wire  [31:0]  weight_data,
  output wire          code_we,
  output wire  [5:0]   code_addr,
  output wire  [31:0]  code_data,

  output wire  [7:0]   domain_reset,
  output wire          clear_counters,

  input  wire  [15:0]  integration,
  input  wire  [15:0]  causes,
  input  wire  [31:0]  cycles_dropped,
  input  wire  [31:0]  results_sent,
  input  wire          res_valid,
  output wire          res_ready,
  input  wire  [127:0] res_data,
  input  wire  [15:0]  res_bin,
  input  wire          res_last,
  input  wire  [15:0]  res_integration,
  input  wire  [47:0]  res_start_time,
  input  wire  [15:0]  res_cycles,
  input  wire  [15:0]  res_causes,
  input  wire          res_weight_buffer,
  input  wire  [15:0]  res_cycles_planned,
  input  wire  [6:0]   res_code_length,
  input  wire  [19:0]  res_gate_delay,
  output wire  [15:0]  int_cycles_armed,
  output wire  [6:0]   code_length_armed,
  output wire  [19:0]  gate_delay_armed
);

  // ---------------------------------------------------------------- pads
  wire       rx_ctl_pin;
  wire [3:0] rxd_pin;
  wire       txc_pin;
  wire       tx_ctl_pin;
  wire [3:0] txd_pin;

  IB rx_ctl_pad (.I(rgmii_rx_ctl), .O(rx_ctl_pin));
  OB txc_pad    (.I(txc_pin),      .O(rgmii_txc));
  OB tx_ctl_pad (.I(tx_ctl_pin),   .O(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : lane
    IB rxd_pad (.I(rgmii_rxd[i]), .O(rxd_pin[i]));
    OB txd_pad (.I(txd_pin[i]),   .O(rgmii_txd[i]));
  end

  // ---------------------------------------------------------------- unit
  eth_unit unit (
    .*,
    .rgmii_rx_ctl (rx_ctl_pin),
    .rgmii_rxd    (rxd_pin),
    .rgmii_txc    (txc_pin),
    .rgmii_tx_ctl (tx_ctl_pin),
    .rgmii_txd    (txd_pin)
  );

endmodule
