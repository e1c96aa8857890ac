// ============================================================================
// eth_unit.sv
// Ethernet MAC, register bridge and result framing
// ============================================================================

module eth_unit
  import tarpon_pkg::*;
#(
  parameter int RESETS = 1
) (
  input  wire               sys_clk,
  input  wire  [RESETS-1:0] sys_rst,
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
  output logic [6:0]   power_addr,
  input  wire  [31:0]  power_data,

  output logic         weight_we,
  output logic [10:0]  weight_addr,
  output logic [31:0]  weight_data,
  output logic         code_we,
  output logic [5:0]   code_addr,
  output logic [31:0]  code_data,

  output logic [7:0]   domain_reset,
  output logic         clear_counters,

  input  wire  [15:0]  integration,
  input  wire  [15:0]  causes,
  input  wire  [31:0]  cycles_dropped,
  input  wire  [31:0]  results_sent,
  input  wire          res_valid,
  output logic         res_ready,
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
  output logic [15:0]  int_cycles_armed,
  output logic [6:0]   code_length_armed,
  output logic [19:0]  gate_delay_armed
);

  // ---------------------------------------------------------------- receive
  logic        rx_valid;
  logic [7:0]  rx_data;
  logic        rx_end;
  logic        rx_error;
  logic        rx_take;
  logic        rx_ready;

  rgmii_receive receive_pins (
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rst_async (rgmii_rst_async),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .sys_clk         (sys_clk),
    .sys_rst         (sys_rst[0 % RESETS]),
    .rx_take         (rx_take),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_end          (rx_end),
    .rx_error        (rx_error),
    .rx_ready        (rx_ready)
  );

  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [15:0] dest_port;

  logic        ring_we;
  logic [9:0]  ring_waddr;
  logic [31:0] ring_wdata;
  logic [9:0]  ring_raddr;
  logic [31:0] ring_rdata;
  logic [10:0] ring_read_ptr;
  logic [10:0] ring_commit_ptr;

  frame_receive receiver (
    .clk             (sys_clk),
    .rst             (sys_rst[1 % RESETS]),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_end          (rx_end),
    .rx_error        (rx_error),
    .rx_ready        (rx_ready),
    .rx_take         (rx_take),
    .board_mac       (board_mac),
    .board_ip        (board_ip),
    .ring_we         (ring_we),
    .ring_waddr      (ring_waddr),
    .ring_wdata      (ring_wdata),
    .ring_read_ptr   (ring_read_ptr),
    .ring_commit_ptr (ring_commit_ptr)
  );

  eth_ram #(.ADDR_WIDTH(10)) request_ring (
    .clk          (sys_clk),
    .write_enable (ring_we),
    .write_addr   (ring_waddr),
    .write_data   (ring_wdata),
    .read_addr    (ring_raddr),
    .read_data    (ring_rdata)
  );

  // ---------------------------------------------------------------- requests
  eth_pkg::block_t request_block;
  logic        write_valid;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic        read_valid;
  logic [6:0]  read_address;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic        request_error;
  logic        swap_pending;

  logic        reply_we;
  logic [8:0]  reply_waddr;
  logic [31:0] reply_wdata;
  logic [8:0]  reply_raddr;
  logic [31:0] reply_rdata;
  logic        reply_pending;
  logic [10:0] reply_length;
  logic        reply_sent;

  register_bridge bridge (
    .clk             (sys_clk),
    .rst             (sys_rst[2 % RESETS]),
    .ring_commit_ptr (ring_commit_ptr),
    .ring_read_ptr   (ring_read_ptr),
    .ring_raddr      (ring_raddr),
    .ring_rdata      (ring_rdata),
    .beam_up         (beam_up),
    .beam_clock_ok   (beam_clock_ok),
    .link_up         (link_up),
    .link_clock_ok   (link_clock_ok),
    .run             (cfg.run),
    .swap_pending    (swap_pending),
    .board_mac       (board_mac),
    .board_ip        (board_ip),
    .request_block   (request_block),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .request_error   (request_error),
    .reply_we        (reply_we),
    .reply_waddr     (reply_waddr),
    .reply_wdata     (reply_wdata),
    .reply_pending   (reply_pending),
    .reply_length    (reply_length),
    .reply_sent      (reply_sent)
  );

  register_file registers (
    .clk                 (sys_clk),
    .rst                 (sys_rst[3 % RESETS]),
    .cfg_gates           (cfg_gates),
    .cfg_bins            (cfg_bins),
    .cfg_datagrams       (cfg_datagrams),
    .cfg_lags            (cfg_lags),
    .cfg_variant         (cfg_variant),
    .cfg_gate_rev        (cfg_gate_rev),
    .build_id            (build_id),
    .cfg                 (cfg),
    .pps_sys             (pps_sys),
    .beam_up             (beam_up),
    .acc_up              (acc_up),
    .rgmii_up            (rgmii_up & rx_ready),
    .link_up             (link_up),
    .pll_a_locked        (pll_a_locked),
    .reference_present   (reference_present),
    .link_clock_ok       (link_clock_ok),
    .beam_status         (beam_status),
    .link_status         (link_status),
    .power_addr          (power_addr),
    .power_data          (power_data),
    .weight_we           (weight_we),
    .weight_addr         (weight_addr),
    .weight_data         (weight_data),
    .code_we             (code_we),
    .code_addr           (code_addr),
    .code_data           (code_data),
    .domain_reset        (domain_reset),
    .clear_counters      (clear_counters),
    .integration         (integration),
    .causes              (causes),
    .cycles_dropped      (cycles_dropped),
    .results_sent        (results_sent),
    .board_mac           (board_mac),
    .board_ip            (board_ip),
    .dest_mac            (dest_mac),
    .dest_ip             (dest_ip),
    .dest_port           (dest_port),
    .int_cycles_armed    (int_cycles_armed),
    .code_length_armed   (code_length_armed),
    .gate_delay_armed    (gate_delay_armed),
    .swap_pending        (swap_pending),
    .request_block       (request_block),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .read_data_valid     (read_data_valid),
    .read_data           (read_data),
    .request_error       (request_error),
    .reply_sent          (reply_sent)
  );

  eth_ram #(.ADDR_WIDTH(9)) reply_buffer (
    .clk          (sys_clk),
    .write_enable (reply_we),
    .write_addr   (reply_waddr),
    .write_data   (reply_wdata),
    .read_addr    (reply_raddr),
    .read_data    (reply_rdata)
  );

  // ---------------------------------------------------------------- results
  logic        buffer_we;
  logic [9:0]  buffer_waddr;
  logic [31:0] buffer_wdata;
  logic [9:0]  datagram_raddr;
  logic [31:0] datagram_rdata;
  logic [1:0]  datagram_full;
  logic [10:0] datagram_length_0;
  logic [10:0] datagram_length_1;
  logic [1:0]  datagram_sent;

  result_framer framer (
    .clk                (sys_clk),
    .rst                (sys_rst[4 % RESETS]),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_bin            (res_bin),
    .res_last           (res_last),
    .res_integration    (res_integration),
    .res_start_time     (res_start_time),
    .res_cycles         (res_cycles),
    .res_causes         (res_causes),
    .res_weight_buffer  (res_weight_buffer),
    .res_cycles_planned (res_cycles_planned),
    .res_code_length    (res_code_length),
    .res_gate_delay     (res_gate_delay),
    .cfg_variant        (cfg_variant),
    .cfg_gates          (cfg_gates),
    .cfg_lags           (cfg_lags),
    .cfg_datagrams      (cfg_datagrams),
    .board_mac          (board_mac),
    .board_ip           (board_ip),
    .dest_mac           (dest_mac),
    .dest_ip            (dest_ip),
    .dest_port          (dest_port),
    .buffer_we          (buffer_we),
    .buffer_waddr       (buffer_waddr),
    .buffer_wdata       (buffer_wdata),
    .datagram_full      (datagram_full),
    .datagram_length_0  (datagram_length_0),
    .datagram_length_1  (datagram_length_1),
    .datagram_sent      (datagram_sent)
  );

  eth_ram #(.ADDR_WIDTH(10)) datagram_buffer (
    .clk          (sys_clk),
    .write_enable (buffer_we),
    .write_addr   (buffer_waddr),
    .write_data   (buffer_wdata),
    .read_addr    (datagram_raddr),
    .read_data    (datagram_rdata)
  );

  // ---------------------------------------------------------------- transmit
  logic       tx_en;
  logic [7:0] tx_data;

  frame_transmit transmitter (
    .clk               (sys_clk),
    .rst               (sys_rst[5 % RESETS]),
    .reply_pending     (reply_pending),
    .reply_length      (reply_length),
    .reply_sent        (reply_sent),
    .reply_raddr       (reply_raddr),
    .reply_rdata       (reply_rdata),
    .datagram_full     (datagram_full),
    .datagram_length_0 (datagram_length_0),
    .datagram_length_1 (datagram_length_1),
    .datagram_sent     (datagram_sent),
    .datagram_raddr    (datagram_raddr),
    .datagram_rdata    (datagram_rdata),
    .tx_en             (tx_en),
    .tx_data           (tx_data)
  );

  rgmii_transmit transmit_pins (
    .sys_clk      (sys_clk),
    .tx_en        (tx_en),
    .tx_data      (tx_data),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

endmodule
