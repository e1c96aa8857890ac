// ============================================================================
// tb_top.sv
// Top-level self-checking testbench
// ============================================================================

`timescale 1ps/1ps

// Behavioural models update their state in order within an edge.
/* verilator lint_off BLKSEQ */

module tb_top #(
  parameter string VARIANT        = "S",
  parameter int    SECOND_SAMPLES = 24_000
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- board pins
  wire [3:0]  link_clk_p;
  wire [19:0] link_data_p;
  wire        ref_10mhz;
  wire        osc_25mhz;
  wire        pps_in;
  wire        trigger_in;
  wire        rgmii_txc;
  // The PHY model samples TX_CTL on clock edges and also watches it for setup and hold.
  /* verilator lint_off SYNCASYNCNET */
  wire        rgmii_tx_ctl;
  /* verilator lint_on SYNCASYNCNET */
  wire [3:0]  rgmii_txd;
  wire        rgmii_rxc;
  wire        rgmii_rx_ctl;
  wire [3:0]  rgmii_rxd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [1:0]  sdram_dqm;
  wire [15:0] sdram_dq;
  wire [3:0]  led;
  wire        host_done;

  pullup (phy_mdio);

  // ---------------------------------------------------------------- board
  tarpon_top #(
    .VARIANT        (VARIANT),
    .SECOND_SAMPLES (SECOND_SAMPLES)
  ) board (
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

  // ---------------------------------------------------------------- models
`ifdef LINK_WORDS
  // Full-length runs: the link model gives each lane's four-bit word, which replaces the
  // IDDRX2F outputs, and reads the DELAYF taps (see link_tx.sv).
  wire [3:0][4:0][6:0] link_taps;
  wire [3:0][4:0][3:0] link_words;

  for (genvar l = 0; l < 4; l++) begin : word_link
    for (genvar k = 0; k < 5; k++) begin : word_lane
      assign link_taps[l][k] = 7'(board.shell.link[l].receiver.lane_input[k].delay.tap);
    end
    initial force board.shell.link[l].receiver.captured = link_words[l];
  end

  link_tx links (
    .clk_p  (link_clk_p),
    .data_p (link_data_p),
    .taps   (link_taps),
    .words  (link_words)
  );
`else
  link_tx links (
    .clk_p  (link_clk_p),
    .data_p (link_data_p)
  );
`endif

  bit extra_trigger;

  timing_sources sources (
    .pps           (pps_in),
    .trigger       (trigger_in),
    .extra_trigger (extra_trigger),
    .ref_10mhz     (ref_10mhz),
    .osc_25mhz     (osc_25mhz)
  );

  rgmii_host host (
    .rxc         (rgmii_rxc),
    .rx_ctl      (rgmii_rx_ctl),
    .rxd         (rgmii_rxd),
    .txc         (rgmii_txc),
    .tx_ctl      (rgmii_tx_ctl),
    .txd         (rgmii_txd),
    .phy_reset_n (phy_reset_n),
    .done        (host_done)
  );

  // The SDRAM model reads the controller's DQ output enable where the design is
  // at hand, to check that DQ is driven a clock before each WRITE.
  wire sdram_drive;

`ifdef TB_STUB
  localparam bit SDRAM_DRIVE_WIRED = 1'b0;
  assign sdram_drive = 1'b0;
`elsif NETLIST_VARIANT
  localparam bit SDRAM_DRIVE_WIRED = 1'b0;
  assign sdram_drive = 1'b0;
`else
  localparam bit SDRAM_DRIVE_WIRED = 1'b1;
  assign sdram_drive = board.shell.long_term.pins.drive_q;
`endif

  sdram_model #(
    .HOST_DRIVE_WIRED (SDRAM_DRIVE_WIRED)
  ) sdram (
    .clk         (sdram_clk),
    .cke         (sdram_cke),
    .cs_n        (sdram_cs_n),
    .ras_n       (sdram_ras_n),
    .cas_n       (sdram_cas_n),
    .we_n        (sdram_we_n),
    .ba          (sdram_ba),
    .addr        (sdram_a),
    .dqm         (sdram_dqm),
    .dq          (sdram_dq),
    .host_drives (sdram_drive)
  );

  // ---------------------------------------------------------------- domain reset probes
  // Hierarchical references time the first-cycle accesses, check where they
  // land and check the guards that make the beam_clk and acc_clk accesses
  // harmless. Each domain's reset is taken where its port logic sees it.
  wire [DOMAINS-1:0] domain_clk;
  wire [DOMAINS-1:0] domain_rst;
  wire               sys_root_rst;
  wire               record_start;
  wire               trigger_edge;

  // The stub and the synthesized netlist have no shell hierarchy to probe.
`ifdef TB_STUB
  `define TB_NO_PROBES
`endif
`ifdef NETLIST_VARIANT
  `define TB_NO_PROBES
`endif

`ifndef TB_NO_PROBES
  assign domain_clk = {board.shell.link_sclk, rgmii_rxc, board.sys_clk, board.acc_clk,
                       board.shell.beam_clk};
  assign domain_rst = {board.shell.link[3].receiver.core.rst, board.shell.link[2].receiver.core.rst,
                       board.shell.link[1].receiver.core.rst, board.shell.link[0].receiver.core.rst,
                       board.shell.eth.receive_pins.rxc_rst, board.shell.sys_rst_eth[0], board.acc_rst,
                       board.shell.beam.rst_front};
  assign sys_root_rst = board.shell.sys_rst_root;
  assign record_start = board.shell.beam.record.record_due;
  assign trigger_edge = board.shell.beam.trigger_edge;
`else
  assign domain_clk   = '0;
  assign domain_rst   = '0;
  assign sys_root_rst = 1'b0;
  assign record_start = 1'b0;
  assign trigger_edge = 1'b0;
`endif

  longint record_start_ps;
  longint link_clock_ps [4];
  longint sys_edge_ps;

  always @(posedge record_start) record_start_ps = now();
  always @(posedge domain_clk[DOMAIN_SYS]) begin
    if (sys_edge_ps != 0) sys_period_ps = now() - sys_edge_ps;
    sys_edge_ps = now();
  end
  always @(negedge sys_root_rst) sys_root_fall_ps = now();
  for (genvar l = 0; l < 4; l++) begin : link_activity
    always @(posedge link_clk_p[l]) link_clock_ps[l] = now();
  end

  // The access of a link is its frame data, which never stops, so it lands when
  // the forwarded clock is running at the first edge: it rose within two of its
  // periods, as an edge on the link grid can be a grid step late. The access of
  // acc_clk is a beam record, which lands when its start and 12 words span that
  // edge.
  localparam longint LINK_QUIET_PS = 8_000;

  function automatic void first_edge(int domain);
    first_edge_ps[domain] = now();
    releases[domain]++;
    case (domain)
      DOMAIN_BEAM:
        access_landed[domain] = in_first_cycle(domain, trigger_rise_ps);
      DOMAIN_ACC: begin
        record_phase_ps = reset_fall_ps[domain] - record_start_ps;
        access_landed[domain] = record_start_ps < now()
                                && record_start_ps + RECORD_BUSY_PS > reset_fall_ps[domain];
      end
      DOMAIN_LINK0, DOMAIN_LINK1, DOMAIN_LINK2, DOMAIN_LINK3:
        access_landed[domain] = now() - link_clock_ps[domain - DOMAIN_LINK0] < LINK_QUIET_PS;
      default: ;
    endcase
  endfunction

  longint trigger_rise_ps;

  for (genvar d = 0; d < DOMAINS; d++) begin : probe
    bit waiting;
    always @(posedge domain_rst[d]) reset_level[d] = 1;
    always @(negedge domain_rst[d]) begin
      reset_level[d] = 0;
      reset_fall_ps[d] = now();
      waiting = 1;
    end
    always @(posedge domain_clk[d])
      if (waiting && now() > reset_fall_ps[d]) begin
        waiting = 0;
        first_edge(d);
      end
  end

  // A trigger pulse on top of the case's own, raised 1 ns after beam_clk leaves reset.
  bit trigger_watch;

  always @(negedge domain_rst[DOMAIN_BEAM])
    if (trigger_armed) begin
      trigger_armed = 0;
      #1000;
      extra_trigger = 1;
      trigger_rise_ps = now();
      trigger_watch = 1;
      #1_000_000;
      extra_trigger = 0;
      #50_000;
      trigger_watch = 0;
    end

  // ---------------------------------------------------------------- first-cycle guards
  // Each guard is checked where it acts, because either one alone keeps the
  // access out of the results. The checks sample on falling edges, where the
  // registered signals they read have settled.

  // beam: the synchronizer and edge register leave reset as if the trigger were high
  always @(negedge domain_clk[DOMAIN_BEAM])
    if (trigger_watch && trigger_edge) begin
      fail("beam: trigger raised in the first beam_clk cycle after the release taken as an edge");
      trigger_watch = 0;
    end

  // The record checks read the record format from the RTL's package, which
  // the stub and the netlist do not have, so they go without them.
`ifndef TB_NO_PROBES
  wire       record_write     = board.shell.beam.record.rec_we;
  wire       record_ready     = board.shell.beam.record.rec_ready;
  wire [3:0] record_kind      = board.shell.beam.record.rec_data[35:32];
  wire       sequencer_rst    = board.correlator.sequencer.rst;
  wire       sequencer_valid  = board.correlator.sequencer.rec_valid;
  wire [3:0] sequencer_kind   = board.correlator.sequencer.rec_data[35:32];
  wire       sequencer_synced = board.correlator.sequencer.synced;

  // acc: every record enters the beam record crossing whole, from its pulse word
  int record_words;
  bit record_cut;

  always @(negedge domain_clk[DOMAIN_BEAM])
    if (!record_ready) begin
      record_words = 0;
      record_cut = 0;
    end else if (record_write) begin
      if (record_kind == tarpon_pkg::REC_PULSE) begin
        if (record_words != 0)
          fail($sformatf("acc: beam record cut after %0d words with the crossing ready",
                         record_words));
        record_words = 1;
        record_cut = 0;
      end else if (record_words != 0) begin
        record_words = (record_words + 1) % tarpon_pkg::REC_WORDS;
      end else if (!record_cut) begin
        fail($sformatf("acc: word of kind %h enters the beam record crossing ahead of a pulse word",
                       record_kind));
        record_cut = 1;
      end
    end

  // acc: the sequencer takes no word before the first pulse word after its reset
  bit pulse_seen;

  always @(negedge domain_clk[DOMAIN_ACC])
    if (sequencer_rst) begin
      pulse_seen = 0;
    end else begin
      if (sequencer_synced && !pulse_seen) begin
        fail("acc: correlator sequencer synchronized before a pulse word after its reset");
        pulse_seen = 1;
      end
      if (sequencer_valid && sequencer_kind == tarpon_pkg::REC_PULSE) pulse_seen = 1;
    end
`endif

  // link block reads: the bridge takes link_up in its CLASSIFY state (4)
  wire [3:0]  bridge_link_up;
  wire        bridge_classify;
  wire [1:0]  bridge_link;
  logic [3:0] bridge_link_up_before;

`ifndef TB_NO_PROBES
  assign bridge_link_up  = board.shell.eth.bridge.link_up;
  assign bridge_classify = board.shell.eth.bridge.state == 4'd4 && board.shell.eth.bridge.link_block;
  assign bridge_link     = board.shell.eth.bridge.link_index;
`else
  assign bridge_link_up  = '0;
  assign bridge_classify = 1'b0;
  assign bridge_link     = '0;
`endif

  always @(negedge domain_clk[DOMAIN_SYS]) begin
    for (int l = 0; l < 4; l++)
      if (bridge_link_up[l] && !bridge_link_up_before[l]) begin
        link_up_rise_ps[l] = now();
        link_up_rises[l]++;
      end
    if (bridge_classify) begin
      link_classify_ps[bridge_link] = now();
      link_classifies[bridge_link]++;
    end
    bridge_link_up_before = bridge_link_up;
  end

  // ---------------------------------------------------------------- link training record
  // links.txt gives each lock and loss of each link with its time, and the taps and
  // counters at the end, so that two runs of a case with the serial and word-level link
  // models can be compared beyond their replies (tests/top/same_replies.sh).
  string link_record [4][$];

`ifndef TB_NO_PROBES
  wire [3:0][10:0][31:0] link_status;

  for (genvar l = 0; l < 4; l++) begin : link_training
    wire locked = board.shell.link[l].receiver.core.locked;

    assign link_status[l] = board.shell.link[l].receiver.core.status;

    always @(locked)
      link_record[l].push_back($sformatf("%0d %s", now(), locked ? "locked" : "lost"));
  end

  function automatic void write_links();
    int    fd;
    string words;
    fd = open_run_file("links.txt");
    if (fd == 0) return;
    for (int l = 0; l < 4; l++) begin
      foreach (link_record[l][i]) $fdisplay(fd, "link %0d %s", l, link_record[l][i]);
      words = "";
      for (int w = 0; w < 11; w++) words = {words, $sformatf(" %08x", link_status[l][w])};
      $fdisplay(fd, "link %0d status%s", l, words);
    end
    $fclose(fd);
  endfunction
`else
  function automatic void write_links();
  endfunction
`endif

  // ---------------------------------------------------------------- PHY management pins
  localparam longint PHY_RESET_PS = 64'd10_000_000_000;

  longint phy_release_ps;
  bit     phy_released;
  bit     mdc_toggled;
  bit     mdio_driven;

  always @(posedge phy_reset_n)
    if (!phy_released) begin
      phy_released = 1;
      phy_release_ps = now();
    end
  always @(posedge phy_mdc) mdc_toggled = 1;
  always @(negedge phy_mdio) mdio_driven = 1;
  always @(led) begin
    board_led = led;
    note($sformatf("led %04b", led));
  end

  // ---------------------------------------------------------------- run
  initial begin
    longint end_ps;

    start();
    check(param_text("variant") == VARIANT,
          {"case is for variant ", param_text("variant"), ", testbench built for ", VARIANT});
    check(param("second_samples") == longint'(SECOND_SAMPLES),
          $sformatf("case has %0d samples a second, testbench built for %0d",
                    param("second_samples"), SECOND_SAMPLES));
    if (pps_edges.size() > 0)
      check(pps_edges[0] == param("t_first_pps_ps"),
            $sformatf("pps.txt starts at %0d ps, t_first_pps_ps is %0d", pps_edges[0],
                      param("t_first_pps_ps")));
    end_ps = param("sim_end_ps");

    fork
      wait (host_done);
      wait_until(end_ps);
    join_any
    if (!host_done) fail($sformatf("host script still running at sim_end_ps %0d", end_ps));

    if (phy_released)
      check(phy_release_ps >= PHY_RESET_PS,
            $sformatf("phy_reset_n released at %0d ps", phy_release_ps));
    else if (now() > PHY_RESET_PS + 1_000_000_000)
      fail("phy_reset_n never released");
    check(!mdc_toggled, "phy_mdc toggled, it must be held low");
    check(!mdio_driven, "phy_mdio driven low, it must be released");
    write_links();
    ending = 1;
    #1;
    finish();
  end

endmodule
