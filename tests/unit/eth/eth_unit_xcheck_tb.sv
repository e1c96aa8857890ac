// ============================================================================
// eth_unit_xcheck_tb.sv
// Four-state check of eth_unit control outputs after reset
// ============================================================================

`timescale 1ps / 1ps

module eth_unit_xcheck_tb;
  import tarpon_pkg::*;

  logic sys_clk = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic sys_rst = 1'b1;
  logic rgmii_rst_async = 1'b1;

  always #4000 sys_clk = ~sys_clk;
  always #3999 rgmii_rxc = ~rgmii_rxc;

  wire          rgmii_txc;
  wire          rgmii_tx_ctl;
  wire  [3:0]   rgmii_txd;
  run_cfg_t     cfg;
  logic [6:0]   power_addr;
  logic         weight_we;
  logic [10:0]  weight_addr;
  logic [31:0]  weight_data;
  logic         code_we;
  logic [5:0]   code_addr;
  logic [31:0]  code_data;
  logic [7:0]   domain_reset;
  logic         clear_counters;
  logic         res_ready;
  logic [15:0]  int_cycles_armed;
  logic [6:0]   code_length_armed;
  logic [19:0]  gate_delay_armed;

  // Every input is driven to a known value, as the shell will do.
  eth_unit dut (
    .sys_clk, .sys_rst, .rgmii_rst_async,
    .rgmii_rxc, .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .cfg_gates(16'd208), .cfg_bins(16'd26624), .cfg_datagrams(16'd416),
    .cfg_lags(8'd16), .cfg_variant(8'h53), .cfg_gate_rev(8'h01), .build_id(32'h0),
    .cfg, .pps_sys(1'b0),
    .beam_up(1'b0), .acc_up(1'b0), .rgmii_up(1'b0), .link_up(4'h0),
    .beam_clock_ok(1'b0), .pll_a_locked(1'b0), .reference_present(1'b0),
    .link_clock_ok(4'h0),
    .beam_status('0), .link_status('0), .power_addr, .power_data(32'h0),
    .weight_we, .weight_addr, .weight_data, .code_we, .code_addr, .code_data,
    .domain_reset, .clear_counters,
    .integration(16'h0), .causes(16'h0), .cycles_dropped(32'h0), .results_sent(32'h0),
    .res_valid(1'b0), .res_ready, .res_data(128'h0), .res_bin(16'h0), .res_last(1'b0),
    .res_integration(16'h0), .res_start_time(48'h0), .res_cycles(16'h0),
    .res_causes(16'h0), .res_weight_buffer(1'b0), .res_cycles_planned(16'h0),
    .res_code_length(7'h0), .res_gate_delay(20'h0),
    .int_cycles_armed, .code_length_armed, .gate_delay_armed
  );

  initial begin
    repeat (20) @(negedge sys_clk);
    sys_rst = 1'b0;
    rgmii_rst_async = 1'b0;
    repeat (200) @(negedge sys_clk);

    // +plant adds weight_addr, which stays unknown until the first weight write.
    if ($isunknown({rgmii_txc, rgmii_tx_ctl, rgmii_txd, cfg, weight_we, code_we,
                    domain_reset, clear_counters, res_ready, int_cycles_armed,
                    code_length_armed, gate_delay_armed})
        || ($test$plusargs("plant") && $isunknown(weight_addr))) begin
      $display("FAIL eth_unit_xcheck_tb: unknown control output %b %b %h %h %b %b %h %b %b %h %h %h",
               rgmii_txc, rgmii_tx_ctl, rgmii_txd, cfg, weight_we, code_we,
               domain_reset, clear_counters, res_ready, int_cycles_armed,
               code_length_armed, gate_delay_armed);
      $fatal(1);
    end
    $display("PASS eth_unit_xcheck_tb");
    $finish;
  end

endmodule
