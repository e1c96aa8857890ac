// ============================================================================
// tarpon_shell.sv
// Shell: links, beamformer, long-term sums, Ethernet
// ============================================================================

module tarpon_shell #(
  parameter int          SECOND_SAMPLES = 2_000_000
) (
  // pads
  input  wire  [3:0]   link_clk_p,
  input  wire  [19:0]  link_data_p,
  input  wire          ref_10mhz,
  input  wire          osc_25mhz,
  input  wire          pps_in,
  input  wire          trigger_in,
  output wire          rgmii_txc,
  output wire          rgmii_tx_ctl,
  output wire  [3:0]   rgmii_txd,
  input  wire          rgmii_rxc,
  input  wire          rgmii_rx_ctl,
  input  wire  [3:0]   rgmii_rxd,
  output wire          phy_mdc,
  inout  wire          phy_mdio,
  output wire          phy_reset_n,
  output wire          sdram_clk,
  output wire          sdram_cke,
  output wire          sdram_cs_n,
  output wire          sdram_ras_n,
  output wire          sdram_cas_n,
  output wire          sdram_we_n,
  output wire  [1:0]   sdram_ba,
  output wire  [12:0]  sdram_a,
  output wire  [1:0]   sdram_dqm,
  inout  wire  [15:0]  sdram_dq,
  output logic [3:0]   led,

  // correlator region, registered on both sides
  output wire          acc_clk,
  output wire          acc_rst,
  output logic         rec_valid,
  output logic [35:0]  rec_data,
  input  wire          dump_valid,
  input  wire  [73:0]  dump_data,
  output logic         dump_ready,
  output wire          sys_clk,
  output logic         code_we,
  output logic [5:0]   code_addr,
  output logic [31:0]  code_data,
  input  wire  [15:0]  cfg_gates,
  input  wire  [7:0]   cfg_lags,
  input  wire  [15:0]  cfg_bins,
  input  wire  [15:0]  cfg_datagrams,
  input  wire  [7:0]   cfg_variant,
  input  wire  [7:0]   cfg_gate_rev,
  input  wire  [31:0]  build_id
);

  import tarpon_pkg::*;

  // ---------------------------------------------------------------- clocks
  wire beam_clk;
  wire pll_a_locked;
  wire pll_b_locked;
  wire osc_clk;

  clocks clocks (
    .ref_10mhz         (ref_10mhz),
    .osc_25mhz         (osc_25mhz),
    .beam_clk          (beam_clk),
    .acc_clk           (acc_clk),
    .pll_a_locked      (pll_a_locked),
    .sys_clk           (sys_clk),
    .pll_b_locked      (pll_b_locked),
    .osc_clk           (osc_clk)
  );

  // ---------------------------------------------------------------- presence monitors
  logic       osc_rst;
  logic [3:0] link_sclk;
  logic [3:0] link_clock_present;
  logic       ref_present;

  for (genvar l = 0; l < LINKS; l++) begin : link_monitor
    clock_monitor monitor (
      .watched_clk (link_sclk[l]),
      .osc_clk     (osc_clk),
      .osc_rst     (osc_rst),
      .present     (link_clock_present[l])
    );
  end

  // The reference is sampled directly: at 25 MHz a 10 MHz level changes at
  // least once in every three samples, so sixteen quiet samples mean it stopped.
  logic       ref_sample;
  logic       ref_last;
  logic [4:0] ref_quiet;

  sync_bit ref_sync (.clk(osc_clk), .rst(osc_rst), .d(ref_10mhz), .q(ref_sample));

  always_ff @(posedge osc_clk or posedge osc_rst)
    if (osc_rst) begin
      ref_last    <= 1'b0;
      ref_quiet   <= '0;
      ref_present <= 1'b0;
    end else begin
      ref_last <= ref_sample;
      if (ref_sample != ref_last) begin
        ref_quiet   <= '0;
        ref_present <= 1'b1;
      end else if (ref_quiet == 5'd16) begin
        ref_present <= 1'b0;
      end else begin
        ref_quiet <= ref_quiet + 1'b1;
      end
    end

  // ---------------------------------------------------------------- resets
  logic       beam_rst_async;
  logic       acc_rst_async;
  logic       sys_rst_async;
  logic       rgmii_rst_async;
  logic [3:0] link_rst_async;
  logic       reference_lost;
  logic [7:0] command_sys;
  logic [7:0] command_osc;

  for (genvar i = 0; i < 8; i++) begin : command_crossing
    pulse_sync crossing (
      .src_clk   (sys_clk),
      .src_rst   (1'b0),
      .src_pulse (command_sys[i]),
      .dst_clk   (osc_clk),
      .dst_rst   (osc_rst),
      .dst_pulse (command_osc[i])
    );
  end

  reset_ctrl reset_ctrl (
    .osc_clk            (osc_clk),
    .pll_a_locked       (pll_a_locked),
    .pll_b_locked       (pll_b_locked),
    .ref_present        (ref_present),
    .link_clock_present (link_clock_present),
    .command            (command_osc),
    .osc_rst            (osc_rst),
    .beam_rst_async     (beam_rst_async),
    .acc_rst_async      (acc_rst_async),
    .sys_rst_async      (sys_rst_async),
    .rgmii_rst_async    (rgmii_rst_async),
    .link_rst_async     (link_rst_async),
    .reference_lost     (reference_lost),
    .phy_reset_n        (phy_reset_n)
  );

  logic [2:0] beam_rst;
  logic       sys_rst;
  logic       sys_rst_root;
  logic       sys_rst_side;
  logic       sys_rst_far;

  // The last synchronizer stage is built three times (shell, beam unit,
  // beamformer), so no single register reaches every chain head on the die.
  reset_sync #(.COPIES(3)) beam_reset (.clk(beam_clk), .rst_async(beam_rst_async), .rst(beam_rst));

  // beam_rst reaches the whole die, so its consumers outside the beam unit take
  // copies from reset_fanout, released in the same cycle as those inside it.
  logic [3:0] beam_rst_store;
  logic       beam_rst_cfg;
  logic       beam_rst_status;

  reset_fanout #(.COPIES(6)) beam_resets (
    .clk    (beam_clk),
    .rst    (beam_rst[0]),
    .copies ({beam_rst_store, beam_rst_cfg, beam_rst_status})
  );
  reset_sync acc_reset  (.clk(acc_clk),  .rst_async(acc_rst_async),  .rst(acc_rst));
  reset_sync #(.COPIES(3)) sys_reset (.clk(sys_clk), .rst_async(sys_rst_async),
                                      .rst({sys_rst_far, sys_rst_side, sys_rst_root}));

  // sys_clk logic spans the Ethernet side, the long-term accumulator side and
  // the middle of the die, so every group takes its own copy of the reset.
  logic [5:0] sys_rst_eth;
  logic [2:0] sys_rst_lta;
  logic       sys_rst_dump;
  logic       sys_rst_status;
  logic [5:0] sys_rst_cross;
  logic       sys_rst_sync;
  logic       sys_rst_result;
  logic       sys_rst_cause;
  logic       sys_rst_board;

  reset_fanout #(.COPIES(11)) sys_resets (
    .clk    (sys_clk),
    .rst    (sys_rst_root),
    .copies ({sys_rst_eth, sys_rst_status, sys_rst_sync, sys_rst_result, sys_rst_board, sys_rst})
  );

  reset_fanout #(.COPIES(5)) sys_side_resets (
    .clk    (sys_clk),
    .rst    (sys_rst_side),
    .copies ({sys_rst_lta, sys_rst_dump, sys_rst_cause})
  );

  // The crossings take one copy each: they sit by the links at both edges of
  // the die and by the beam unit.
  reset_fanout #(.COPIES(6)) sys_far_resets (
    .clk    (sys_clk),
    .rst    (sys_rst_far),
    .copies (sys_rst_cross)
  );

  // ---------------------------------------------------------------- configuration to beam_clk
  run_cfg_t cfg_sys;
  run_cfg_t cfg_beam;
  logic     cfg_beam_valid;

  cdc_snapshot #(.WIDTH($bits(run_cfg_t))) cfg_crossing (
    .src_clk    (sys_clk),
    .src_rst    (sys_rst_cross[4]),
    .src_data   (cfg_sys),
    .dst_clk    (beam_clk),
    .dst_rst    (beam_rst_cfg),
    .dst_data   (cfg_beam),
    .dst_valid  (cfg_beam_valid),
    .dst_update ()
  );

  // ---------------------------------------------------------------- links
  logic [3:0][3:0]        fs_rd_slot;
  logic [3:0][4:0]        fs_rd_element;
  logic [3:0][20:0]       fs_rd_want;
  logic [3:0][31:0]       fs_rd_sample;
  logic [3:0][31:0]       fs_rd_index;
  logic [3:0]             fs_locked;
  logic [3:0][10:0][31:0] link_status_link;
  logic [3:0][10:0][31:0] link_status_sys;
  logic [3:0]             link_status_update;
  logic [3:0]             link_up_link;

  for (genvar l = 0; l < LINKS; l++) begin : link
    link_rx receiver (
      .clk_pad     (link_clk_p[l]),
      .data_pad    (link_data_p[5*l +: 5]),
      .rst_async   (link_rst_async[l]),
      .sclk        (link_sclk[l]),
      .error_limit (cfg_sys.link_error_limit),
      .status      (link_status_link[l]),
      .beam_clk    (beam_clk),
      .beam_rst    (beam_rst_store[l]),
      .rd_slot     (fs_rd_slot[l]),
      .rd_element  (fs_rd_element[l]),
      .rd_want     (fs_rd_want[l]),
      .rd_sample   (fs_rd_sample[l]),
      .rd_index    (fs_rd_index[l]),
      .rd_locked   (fs_locked[l])
    );

    logic link_rst;
    logic up_level;

    reset_sync link_reset (.clk(link_sclk[l]), .rst_async(link_rst_async[l]), .rst(link_rst));

    always_ff @(posedge link_sclk[l] or posedge link_rst)
      if (link_rst) up_level <= 1'b0;
      else          up_level <= 1'b1;

    assign link_up_link[l] = up_level;

    cdc_snapshot #(.WIDTH(11 * 32)) status_crossing (
      .src_clk    (link_sclk[l]),
      .src_rst    (link_rst),
      .src_data   (link_status_link[l]),
      .dst_clk    (sys_clk),
      .dst_rst    (sys_rst_cross[l]),
      .dst_data   (link_status_sys[l]),
      .dst_valid  (),
      .dst_update (link_status_update[l])
    );
  end

  // ---------------------------------------------------------------- beam unit
  beam_status_t beam_status_beam;
  beam_status_t beam_status_sys;
  logic         beam_status_update;
  logic         weight_we;
  logic [10:0]  weight_addr;
  logic [31:0]  weight_data;
  logic [6:0]   power_addr;
  logic [31:0]  power_data;
  logic         rec_we;
  logic [35:0]  rec_wr_data;
  logic         rec_wr_ready;

  beam_unit #(.SECOND_SAMPLES(SECOND_SAMPLES)) beam (
    .beam_clk      (beam_clk),
    .beam_rst      (beam_rst[2:1]),
    .pps_in        (pps_in),
    .trigger_in    (trigger_in),
    .cfg           (cfg_beam),
    .cfg_valid     (cfg_beam_valid),
    .fs_rd_slot    (fs_rd_slot),
    .fs_rd_element (fs_rd_element),
    .fs_rd_want    (fs_rd_want),
    .fs_rd_sample  (fs_rd_sample),
    .fs_rd_index   (fs_rd_index),
    .fs_locked     (fs_locked),
    .link_clock_ok (link_clock_present),
    .sys_clk       (sys_clk),
    .weight_we     (weight_we),
    .weight_addr   (weight_addr),
    .weight_data   (weight_data),
    .power_addr    (power_addr),
    .power_data    (power_data),
    .rec_we        (rec_we),
    .rec_data      (rec_wr_data),
    .rec_ready     (rec_wr_ready),
    .status        (beam_status_beam)
  );

  cdc_snapshot #(.WIDTH($bits(beam_status_t))) beam_status_crossing (
    .src_clk    (beam_clk),
    .src_rst    (beam_rst_status),
    .src_data   (beam_status_beam),
    .dst_clk    (sys_clk),
    .dst_rst    (sys_rst_cross[5]),
    .dst_data   (beam_status_sys),
    .dst_valid  (),
    .dst_update (beam_status_update)
  );

  // ---------------------------------------------------------------- beam to acc records
  logic        rec_rd_valid;
  logic [35:0] rec_rd_data;
  logic        rec_rd_ready;

  async_fifo #(.WIDTH(36), .ADDR_WIDTH(5)) record_fifo (
    .wr_clk         (beam_clk),
    .wr_rst_async   (beam_rst_async),
    .wr_en          (rec_we),
    .wr_data        (rec_wr_data),
    .wr_full        (),
    .wr_almost_full (),
    .wr_ready       (rec_wr_ready),
    .rd_clk         (acc_clk),
    .rd_rst_async   (acc_rst_async),
    .rd_en          (1'b1),
    .rd_data        (rec_rd_data),
    .rd_valid       (rec_rd_valid),
    .rd_ready       (rec_rd_ready)
  );

  always_ff @(posedge acc_clk)
    if (acc_rst) begin
      rec_valid <= 1'b0;
      rec_data  <= '0;
    end else begin
      rec_valid <= rec_rd_valid;
      rec_data  <= rec_rd_data;
    end

  // ---------------------------------------------------------------- acc to sys dump
  logic        dump_valid_q;
  logic [73:0] dump_data_q;
  logic        dump_almost_full;
  logic        dump_fifo_ready;
  logic        dump_rd_valid;
  logic [73:0] dump_rd_data;
  logic        dump_read;

  always_ff @(posedge acc_clk)
    if (acc_rst) begin
      dump_valid_q <= 1'b0;
      dump_data_q  <= '0;
      dump_ready   <= 1'b0;
    end else begin
      dump_valid_q <= dump_valid;
      dump_data_q  <= dump_data;
      dump_ready   <= ~dump_almost_full;
    end

  async_fifo #(.WIDTH(74), .ADDR_WIDTH(5), .AFULL_GAP(8)) dump_fifo (
    .wr_clk         (acc_clk),
    .wr_rst_async   (acc_rst_async),
    .wr_en          (dump_valid_q),
    .wr_data        (dump_data_q),
    .wr_full        (),
    .wr_almost_full (dump_almost_full),
    .wr_ready       (dump_fifo_ready),
    .rd_clk         (sys_clk),
    .rd_rst_async   (sys_rst_async),
    .rd_en          (dump_read),
    .rd_data        (dump_rd_data),
    .rd_valid       (dump_rd_valid),
    .rd_ready       ()
  );

  // ---------------------------------------------------------------- domain state in sys_clk
  logic beam_up_sys, acc_up_sys, rgmii_up_sys;
  logic [3:0] link_up_sys;
  logic beam_clock_ok_sys;
  logic pll_a_locked_sys;
  logic ref_present_sys;
  logic [3:0] link_clock_ok_sys;
  logic acc_ready_sys;
  logic rgmii_ready_sys;

  // The up levels are formed in their own domains, so the synchronizers take
  // a register output and never a glitch of the gate. Their resets act at once,
  // because a lost reference stops beam_clk and acc_clk, and a lost link clock
  // its link_sclk, while they are in reset. The link levels are formed beside
  // the status crossings.
  logic beam_up_beam;
  logic acc_up_acc;

  always_ff @(posedge beam_clk or posedge beam_rst_status)
    if (beam_rst_status) beam_up_beam <= 1'b0;
    else                 beam_up_beam <= cfg_beam_valid & rec_wr_ready;

  always_ff @(posedge acc_clk or posedge acc_rst)
    if (acc_rst) acc_up_acc <= 1'b0;
    else         acc_up_acc <= rec_rd_ready & dump_fifo_ready;

  sync_bit #(.WIDTH(1)) beam_up_sync  (.clk(sys_clk), .rst(sys_rst_sync), .d(beam_up_beam), .q(beam_up_sys));
  sync_bit #(.WIDTH(1)) acc_up_sync   (.clk(sys_clk), .rst(sys_rst_sync), .d(acc_up_acc), .q(acc_ready_sys));
  sync_bit #(.WIDTH(1)) rgmii_up_sync (.clk(sys_clk), .rst(sys_rst_sync), .d(~rgmii_rst_async), .q(rgmii_ready_sys));
  sync_bit #(.WIDTH(4)) link_up_sync  (.clk(sys_clk), .rst(sys_rst_sync), .d(link_up_link), .q(link_up_sys));
  // Leaves reset reading good, so a sys_clk reset is not taken for a reference loss.
  sync_bit #(.WIDTH(1), .RESET_VALUE(1'b1)) ref_ok_sync (.clk(sys_clk), .rst(sys_rst_sync), .d(~reference_lost), .q(beam_clock_ok_sys));
  sync_bit #(.WIDTH(2)) ref_state_sync (.clk(sys_clk), .rst(sys_rst_sync), .d({pll_a_locked, ref_present}),
                                        .q({pll_a_locked_sys, ref_present_sys}));
  sync_bit #(.WIDTH(4)) link_ok_sync  (.clk(sys_clk), .rst(sys_rst_sync), .d(link_clock_present), .q(link_clock_ok_sys));

  assign acc_up_sys   = acc_ready_sys;
  assign rgmii_up_sys = rgmii_ready_sys;

  // ---------------------------------------------------------------- PPS in sys_clk
  logic pps_sync_sys;
  logic pps_last_sys;
  logic pps_sys;

  // Leaves reset as if PPS were high, as in the beam unit (design review R16).
  sync_bit #(.RESET_VALUE(1'b1)) pps_sync (.clk(sys_clk), .rst(sys_rst_sync), .d(pps_in), .q(pps_sync_sys));

  // The edge register leaves reset high, so a PPS that is still high when the
  // reset ends is not counted a second time.
  always_ff @(posedge sys_clk)
    if (sys_rst_cause) begin
      pps_last_sys <= 1'b1;
      pps_sys      <= 1'b0;
    end else begin
      pps_last_sys <= pps_sync_sys;
      pps_sys      <= pps_sync_sys & ~pps_last_sys;
    end

  // ---------------------------------------------------------------- causes from resets
  // A domain reset seen from sys_clk is charged to the integration in progress.
  logic [6:0] reset_level_sys;
  logic [6:0] reset_level_last;
  logic       reference_lost_sys;
  logic [15:0] cause_set;

  sync_bit #(.WIDTH(7)) reset_level_sync (
    .clk(sys_clk), .rst(sys_rst_sync),
    .d({rgmii_rst_async, acc_rst_async, beam_rst_async, link_rst_async}),
    .q(reset_level_sys));

  assign reference_lost_sys = ~beam_clock_ok_sys;

  // A sys_clk reset is charged once after it ends, to the next integration.
  logic sys_reset_seen;

  always_ff @(posedge sys_clk)
    if (sys_rst_cause) begin
      reset_level_last <= '0;
      cause_set        <= '0;
      sys_reset_seen   <= 1'b1;
    end else begin
      reset_level_last <= reset_level_sys;
      cause_set        <= '0;
      sys_reset_seen   <= 1'b0;
      if (sys_reset_seen)
        cause_set[CAUSE_RESET] <= 1'b1;
      if (|(reset_level_sys & ~reset_level_last))
        cause_set[CAUSE_RESET] <= 1'b1;
      if (reference_lost_sys)
        cause_set[CAUSE_REFERENCE] <= 1'b1;
    end

  // ---------------------------------------------------------------- variant constants
  // Registered again on the shell side, so the shell netlist sees plain inputs.
  logic [15:0] cfg_gates_sys, cfg_bins_sys, cfg_datagrams_sys;
  logic [7:0]  cfg_lags_sys, cfg_variant_sys, cfg_gate_rev_sys;

  always_ff @(posedge sys_clk) begin
    cfg_gates_sys     <= cfg_gates;
    cfg_lags_sys      <= cfg_lags;
    cfg_bins_sys      <= cfg_bins;
    cfg_datagrams_sys <= cfg_datagrams;
    cfg_variant_sys   <= cfg_variant;
    cfg_gate_rev_sys  <= cfg_gate_rev;
  end

  // ---------------------------------------------------------------- long-term accumulator
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic [15:0]  res_bin;
  logic         res_last;
  logic [15:0]  res_integration;
  logic [47:0]  res_start_time;
  logic [15:0]  res_cycles;
  logic [15:0]  res_causes;
  logic         res_weight_buffer;
  logic [15:0]  res_cycles_planned;
  logic [6:0]   res_code_length;
  logic [19:0]  res_gate_delay;

  // Results cross the die from the long-term accumulator to the framer on
  // credits, so that no decision at either end waits on a net from the other.
  localparam int RESULT_BITS = 128 + 16 + 1 + 16 + 48 + 16 + 16 + 1 + 16 + 7 + 20;

  logic         frame_valid;
  logic         frame_ready;
  logic [127:0] frame_data;
  logic [15:0]  frame_bin;
  logic         frame_last;
  logic [15:0]  frame_integration;
  logic [47:0]  frame_start_time;
  logic [15:0]  frame_cycles;
  logic [15:0]  frame_causes;
  logic         frame_weight_buffer;
  logic [15:0]  frame_cycles_planned;
  logic [6:0]   frame_code_length;
  logic [19:0]  frame_gate_delay;

  stream_credit #(.WIDTH(RESULT_BITS), .STAGES(2), .DEPTH(2)) result_path (
    .clk       (sys_clk),
    .rst       (sys_rst_result),
    .in_valid  (res_valid),
    .in_ready  (res_ready),
    .in_data   ({res_data, res_bin, res_last, res_integration, res_start_time, res_cycles, res_causes,
                 res_weight_buffer, res_cycles_planned, res_code_length, res_gate_delay}),
    .out_valid (frame_valid),
    .out_ready (frame_ready),
    .out_data  ({frame_data, frame_bin, frame_last, frame_integration, frame_start_time,
                 frame_cycles, frame_causes, frame_weight_buffer, frame_cycles_planned,
                 frame_code_length, frame_gate_delay})
  );
  logic [15:0]  integration;
  logic [15:0]  causes;
  logic [31:0]  cycles_dropped;
  logic [31:0]  results_sent;
  logic [15:0]  int_cycles_armed;
  logic [6:0]   code_length_armed;
  logic [19:0]  gate_delay_armed;

  long_term #(.RESETS(3)) long_term (
    .sys_clk           (sys_clk),
    .sys_rst           (sys_rst_lta),
    .sys_rst_dump      (sys_rst_dump),
    .dump_valid        (dump_rd_valid),
    .dump_data         (dump_rd_data),
    .dump_read         (dump_read),
    .cfg_bins          (cfg_bins_sys),
    .cfg_datagrams     (cfg_datagrams_sys),
    .int_cycles        (int_cycles_armed),
    .code_length       (code_length_armed),
    .gate_delay        (gate_delay_armed),
    .cause_set         (cause_set),
    .running           (cfg_sys.run),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .res_bin           (res_bin),
    .res_last          (res_last),
    .res_integration   (res_integration),
    .res_start_time    (res_start_time),
    .res_cycles        (res_cycles),
    .res_causes        (res_causes),
    .res_weight_buffer (res_weight_buffer),
    .res_cycles_planned (res_cycles_planned),
    .res_code_length   (res_code_length),
    .res_gate_delay    (res_gate_delay),
    .integration       (integration),
    .causes            (causes),
    .cycles_dropped    (cycles_dropped),
    .results_sent      (results_sent),
    .sdram_clk         (sdram_clk),
    .sdram_cke         (sdram_cke),
    .sdram_cs_n        (sdram_cs_n),
    .sdram_ras_n       (sdram_ras_n),
    .sdram_cas_n       (sdram_cas_n),
    .sdram_we_n        (sdram_we_n),
    .sdram_ba          (sdram_ba),
    .sdram_a           (sdram_a),
    .sdram_dqm         (sdram_dqm),
    .sdram_dq          (sdram_dq)
  );

  // ---------------------------------------------------------------- counter clear
  logic clear_counters;

  // Counters live in their own domains and are cleared there only by a reset,
  // so CONTROL bit 3 takes a base copy here and the host reads the difference.
  // A base is dropped when its domain is reset, because the counter restarts.
  beam_status_t           beam_status_difference;
  beam_status_t           beam_status_host;
  beam_status_t           beam_base;
  logic                   beam_base_clear;
  logic                   beam_status_host_valid;
  logic                   beam_block_up;
  logic [3:0][10:0][31:0] link_status_difference;
  logic [3:0][10:0][31:0] link_status_host;
  logic [3:0][3:0][31:0]  link_base;
  logic [3:0]             link_base_clear;
  logic [3:0]             link_missing_rebase;
  logic [3:0]             link_status_host_valid;
  logic [3:0]             link_block_up;

  // The clears are registered to keep the reset and up levels off the bases'
  // own reset. A domain reset holds its up level low for many cycles, so the
  // cycle that the register adds is harmless. The bases hold 1,024 flip-flops
  // across the middle of the die, so the beam base takes three copies of its
  // clear and of the command (trigger and PPS words; saturation of beams 0 to
  // 3; of beams 4 to 7) and each link base one of each, which also loads the
  // link's missing-frame word. Every copy sits in a block of its own so that
  // synthesis keeps it. The command copies add a cycle between the CONTROL
  // write and the base load; a host read of the difference comes many cycles
  // after the write's reply.
  logic [2:0] beam_base_clear_part;
  logic [2:0] beam_clear_part;
  logic [3:0] link_clear_part;

  for (genvar part = 0; part < 3; part++) begin : beam_clear_copy
    logic base_clear_q, clear_q;

    (* keep *) always_ff @(posedge sys_clk) begin
      base_clear_q <= sys_rst_status | ~beam_block_up;
      clear_q      <= clear_counters;
    end

    assign beam_base_clear_part[part] = base_clear_q;
    assign beam_clear_part[part]      = clear_q;
  end

  assign beam_base_clear = beam_base_clear_part[0];

  for (genvar l = 0; l < LINKS; l++) begin : link_clear_copy
    logic base_clear_q, clear_q, rebase_q;

    (* keep *) always_ff @(posedge sys_clk) begin
      base_clear_q <= sys_rst_status | ~link_block_up[l];
      clear_q      <= clear_counters;
      rebase_q     <= ~link_up_sys[l];
    end

    assign link_base_clear[l]     = base_clear_q;
    assign link_clear_part[l]     = clear_q;
    assign link_missing_rebase[l] = rebase_q;
  end

  always_ff @(posedge sys_clk)
    if (beam_base_clear_part[0]) begin
      beam_base.trig_count   <= '0;
      beam_base.trig_missing <= '0;
      beam_base.trig_extra   <= '0;
      beam_base.pps_missing  <= '0;
    end else if (beam_clear_part[0]) begin
      beam_base.trig_count   <= beam_status_sys.trig_count;
      beam_base.trig_missing <= beam_status_sys.trig_missing;
      beam_base.trig_extra   <= beam_status_sys.trig_extra;
      beam_base.pps_missing  <= beam_status_sys.pps_missing;
    end

  for (genvar half = 0; half < 2; half++) begin : saturation_base
    always_ff @(posedge sys_clk)
      if (beam_base_clear_part[1 + half])
        beam_base.saturation[4 * half +: 4] <= '0;
      else if (beam_clear_part[1 + half])
        beam_base.saturation[4 * half +: 4] <= beam_status_sys.saturation[4 * half +: 4];
  end

  always_comb begin
    beam_status_difference              = beam_status_sys;
    beam_status_difference.trig_count   = beam_status_sys.trig_count   - beam_base.trig_count;
    beam_status_difference.trig_missing = beam_status_sys.trig_missing - beam_base.trig_missing;
    beam_status_difference.trig_extra   = beam_status_sys.trig_extra   - beam_base.trig_extra;
    beam_status_difference.pps_missing  = beam_status_sys.pps_missing  - beam_base.pps_missing;
    for (int l = 0; l < LINKS; l++)
      beam_status_difference.link_missing[l] = beam_status_sys.link_missing[l] - beam_base.link_missing[l];
    for (int b = 0; b < BEAMS; b++)
      beam_status_difference.saturation[b] = beam_status_sys.saturation[b] - beam_base.saturation[b];
  end

  // LINK_MISSING is counted in beam_clk but cleared with its link block, so
  // its base follows the count while the link is down. After a sys_clk reset
  // the beam base stays clear for longer than the link reads down, so the
  // count is then shown whole, as are the link's own counters.
  for (genvar l = 0; l < LINKS; l++) begin : link_clear
    always_ff @(posedge sys_clk)
      if (link_base_clear[l])
        link_base[l] <= '0;
      else if (link_clear_part[l])
        link_base[l] <= link_status_sys[l][4:1];

    always_ff @(posedge sys_clk)
      if (beam_base_clear_part[0])
        beam_base.link_missing[l] <= '0;
      else if (link_missing_rebase[l] || link_clear_part[l])
        beam_base.link_missing[l] <= beam_status_sys.link_missing[l];

    always_comb begin
      link_status_difference[l] = link_status_sys[l];
      for (int w = 1; w <= 4; w++)
        link_status_difference[l][w] = link_status_sys[l][w] - link_base[l][w-1];
    end
  end

  // The subtracts end in registers ahead of the register read tree, so the
  // host views and their valid flags lag the crossings by one cycle.
  always_ff @(posedge sys_clk) begin
    beam_status_host <= beam_status_difference;
    link_status_host <= link_status_difference;
  end

  // A block counts as up once a status copy has arrived after its domain
  // came up. The copy held from before a domain reset is stale, and a read
  // in the first cycle after up must see the new one.
  always_ff @(posedge sys_clk)
    if (sys_rst_status) begin
      beam_status_host_valid <= 1'b0;
      link_status_host_valid <= '0;
    end else begin
      beam_status_host_valid <= beam_up_sys & (beam_status_host_valid | beam_status_update);
      link_status_host_valid <= link_up_sys & (link_status_host_valid | link_status_update);
    end

  assign beam_block_up = beam_up_sys & beam_status_host_valid;
  assign link_block_up = link_up_sys & link_status_host_valid;

  // ---------------------------------------------------------------- Ethernet and registers
  logic        code_we_sys;
  logic [5:0]  code_addr_sys;
  logic [31:0] code_data_sys;

  eth_unit #(.RESETS(6)) eth (
    .sys_clk          (sys_clk),
    .sys_rst          (sys_rst_eth),
    .rgmii_rst_async  (rgmii_rst_async),
    .rgmii_rxc        (rgmii_rxc),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .rgmii_rxd        (rgmii_rxd),
    .rgmii_txc        (rgmii_txc),
    .rgmii_tx_ctl     (rgmii_tx_ctl),
    .rgmii_txd        (rgmii_txd),
    .cfg_gates        (cfg_gates_sys),
    .cfg_bins         (cfg_bins_sys),
    .cfg_datagrams    (cfg_datagrams_sys),
    .cfg_lags         (cfg_lags_sys),
    .cfg_variant      (cfg_variant_sys),
    .cfg_gate_rev     (cfg_gate_rev_sys),
    .build_id         (build_id),
    .cfg              (cfg_sys),
    .pps_sys          (pps_sys),
    .beam_up          (beam_block_up),
    .acc_up           (acc_up_sys),
    .rgmii_up         (rgmii_up_sys),
    .link_up          (link_block_up),
    .beam_clock_ok    (beam_clock_ok_sys),
    .pll_a_locked     (pll_a_locked_sys),
    .reference_present (ref_present_sys),
    .link_clock_ok    (link_clock_ok_sys),
    .beam_status      (beam_status_host),
    .link_status      (link_status_host),
    .power_addr       (power_addr),
    .power_data       (power_data),
    .weight_we        (weight_we),
    .weight_addr      (weight_addr),
    .weight_data      (weight_data),
    .code_we          (code_we_sys),
    .code_addr        (code_addr_sys),
    .code_data        (code_data_sys),
    .domain_reset     (command_sys),
    .clear_counters   (clear_counters),
    .integration      (integration),
    .causes           (causes),
    .cycles_dropped   (cycles_dropped),
    .results_sent     (results_sent),
    .res_valid        (frame_valid),
    .res_ready        (frame_ready),
    .res_data         (frame_data),
    .res_bin          (frame_bin),
    .res_last         (frame_last),
    .res_integration  (frame_integration),
    .res_start_time   (frame_start_time),
    .res_cycles       (frame_cycles),
    .res_causes       (frame_causes),
    .res_weight_buffer (frame_weight_buffer),
    .res_cycles_planned (frame_cycles_planned),
    .res_code_length  (frame_code_length),
    .res_gate_delay   (frame_gate_delay),
    .int_cycles_armed (int_cycles_armed),
    .code_length_armed (code_length_armed),
    .gate_delay_armed (gate_delay_armed)
  );

  always_ff @(posedge sys_clk) begin
    code_we   <= code_we_sys & ~sys_rst;
    code_addr <= code_addr_sys;
    code_data <= code_data_sys;
  end

  // ---------------------------------------------------------------- board outputs
  // The count comes from the long-term accumulator at the far side of the
  // die, so it is registered before the compare.
  logic [23:0] sent_stretch;
  logic [31:0] results_now;
  logic [31:0] results_seen;
  logic        results_moved;

  always_ff @(posedge sys_clk)
    if (sys_rst_board) begin
      sent_stretch  <= '0;
      results_now   <= '0;
      results_seen  <= '0;
      results_moved <= 1'b0;
    end else begin
      results_now   <= results_sent;
      results_seen  <= results_now;
      results_moved <= results_now != results_seen;
      if (results_moved)             sent_stretch <= '1;
      else if (sent_stretch != '0)   sent_stretch <= sent_stretch - 1'b1;
    end

  always_ff @(posedge sys_clk)
    led <= {sent_stretch != '0, &link_up_sys, cfg_sys.run, beam_clock_ok_sys};

  // ---------------------------------------------------------------- PHY management
  // The PHY is strapped and no management frame is sent. MDIO goes through
  // its own bidirectional pad with the driver off, so the netlist keeps the
  // pad and its pull-up rather than a constant on the port.
  assign phy_mdc = 1'b0;

  BB mdio_pad (.I(1'b0), .T(1'b1), .O(), .B(phy_mdio));

endmodule
