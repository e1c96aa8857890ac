// ============================================================================
// long_term.sv
// Long-term accumulator with SDRAM and result readout
// ============================================================================

module long_term #(
  // Figures of a -7 class 256 Mbit x16 part, assumed until the part is chosen
  parameter int T_RCD_PS      = 15_000,
  parameter int T_RP_PS       = 15_000,
  parameter int T_RAS_PS      = 37_000,
  parameter int T_RC_PS       = 60_000,
  parameter int T_WR_PS       = 14_000,
  parameter int T_RFC_PS      = 66_000,
  parameter int T_MRD_CYCLES  = 2,
  parameter int CAS_LATENCY   = 3,
  parameter int POWER_UP_PS   = 200_000_000,
  parameter int REFRESH_PS    = 7_500_000,
  // Read capture, set by the board timing budget
  parameter bit CAPTURE_FALL  = 1'b0,
  parameter int CAPTURE_DELAY = CAPTURE_FALL ? 3 : 4,
  // Forwarded clock rising at the falling edge of sys_clk (180 degrees)
  parameter bit CLOCK_FALL    = 1'b1,
  // Reset copies: control, SDRAM sequencer, readout
  parameter int RESETS        = 1
) (
  input  wire               sys_clk,
  input  wire  [RESETS-1:0] sys_rst,
  input  wire          sys_rst_dump,

  input  wire          dump_valid,
  input  wire  [73:0]  dump_data,
  output logic         dump_read,

  input  wire  [15:0]  cfg_bins,
  input  wire  [15:0]  cfg_datagrams,
  input  wire  [15:0]  int_cycles,
  input  wire  [6:0]   code_length,
  input  wire  [19:0]  gate_delay,
  input  wire  [15:0]  cause_set,
  input  wire          running,

  output logic         res_valid,
  input  wire          res_ready,
  output logic [127:0] res_data,
  output logic [15:0]  res_bin,
  output logic         res_last,
  output logic [15:0]  res_integration,
  output logic [47:0]  res_start_time,
  output logic [15:0]  res_cycles,
  output logic [15:0]  res_causes,
  output logic         res_weight_buffer,
  output logic [15:0]  res_cycles_planned,
  output logic [6:0]   res_code_length,
  output logic [19:0]  res_gate_delay,

  output logic [15:0]  integration,
  output logic [15:0]  causes,
  output logic [31:0]  cycles_dropped,
  output logic [31:0]  results_sent,

  output wire          sdram_clk,
  output wire          sdram_cke,
  output wire          sdram_cs_n,
  output wire          sdram_ras_n,
  output wire          sdram_cas_n,
  output wire          sdram_we_n,
  output wire  [1:0]   sdram_ba,
  output wire  [12:0]  sdram_a,
  output wire  [1:0]   sdram_dqm,
  inout  wire  [15:0]  sdram_dq
);

  // ---------------------------------------------------------------- settings
  // The settings and causes come from the register file at the far side of
  // the die, so they are registered here first.
  logic [15:0] bin_count;
  logic [15:0] datagram_count;
  logic [15:0] causes_in;
  logic        run;
  logic [15:0] armed_cycles;
  logic [6:0]  armed_length;
  logic [19:0] armed_delay;

  always_ff @(posedge sys_clk) begin
    bin_count      <= cfg_bins;
    datagram_count <= cfg_datagrams;
    causes_in      <= sys_rst[0] ? 16'h0 : cause_set;
    run            <= running & ~sys_rst[0];
    armed_cycles   <= int_cycles;
    armed_length   <= code_length;
    armed_delay    <= gate_delay;
  end

  // ---------------------------------------------------------------- dump side
  logic        bin_we;
  logic [7:0]  bin_addr;
  logic [35:0] bin_data;

  logic        upd_valid;
  logic        upd_add;
  logic [1:0]  upd_bank;
  logic [12:0] upd_row;
  logic [7:0]  upd_tag;
  logic        upd_ack;
  logic        upd_done;

  logic        close_valid;
  logic        close_ready;
  logic        close_has_buffer;
  logic        close_buffer;
  logic [15:0] close_integration;
  logic [47:0] close_start_time;
  logic [15:0] close_cycles;
  logic [15:0] close_causes;
  logic        close_weight_buffer;
  logic [15:0] close_cycles_planned;
  logic [6:0]  close_code_length;
  logic [19:0] close_gate_delay;
  logic        release_valid;
  logic        release_buffer;

  lta_control control (
    .clk                  (sys_clk),
    .rst                  (sys_rst[0]),
    .input_rst            (sys_rst_dump),
    .running              (run),
    .cfg_bins             (bin_count),
    .cfg_datagrams        (datagram_count),
    .cause_set            (causes_in),
    .cycles_planned       (armed_cycles),
    .code_length          (armed_length),
    .gate_delay           (armed_delay),
    .dump_valid           (dump_valid),
    .dump_data            (dump_data),
    .dump_read            (dump_read),
    .bin_we               (bin_we),
    .bin_addr             (bin_addr),
    .bin_data             (bin_data),
    .upd_valid            (upd_valid),
    .upd_add              (upd_add),
    .upd_bank             (upd_bank),
    .upd_row              (upd_row),
    .upd_tag              (upd_tag),
    .upd_ack              (upd_ack),
    .upd_done             (upd_done),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close_has_buffer     (close_has_buffer),
    .close_buffer         (close_buffer),
    .close_integration    (close_integration),
    .close_start_time     (close_start_time),
    .close_cycles         (close_cycles),
    .close_causes         (close_causes),
    .close_weight_buffer  (close_weight_buffer),
    .close_cycles_planned (close_cycles_planned),
    .close_code_length    (close_code_length),
    .close_gate_delay     (close_gate_delay),
    .release_valid        (release_valid),
    .release_buffer       (release_buffer),
    .integration          (integration),
    .causes               (causes),
    .cycles_dropped       (cycles_dropped)
  );

  // ---------------------------------------------------------------- SDRAM sequencer
  logic        ro_valid;
  logic [1:0]  ro_bank;
  logic [12:0] ro_row;
  logic        ro_tag;
  logic        ro_ack;

  logic [8:0]  fetch_word;
  logic        job_add;
  logic [7:0]  job_tag;

  logic        rd_valid;
  logic        rd_readout;
  logic        rd_tag;
  logic [8:0]  rd_word;
  logic [15:0] rd_data;

  logic        sd_cke;
  logic        sd_cs_n;
  logic        sd_ras_n;
  logic        sd_cas_n;
  logic        sd_we_n;
  logic [1:0]  sd_ba;
  logic [12:0] sd_a;
  logic [1:0]  sd_dqm;
  logic        sd_drive;
  logic        clock_enable;
  logic [15:0] dq_out;

  lta_sdram_ctrl #(
    .T_RCD_PS      (T_RCD_PS),
    .T_RP_PS       (T_RP_PS),
    .T_RAS_PS      (T_RAS_PS),
    .T_RC_PS       (T_RC_PS),
    .T_WR_PS       (T_WR_PS),
    .T_RFC_PS      (T_RFC_PS),
    .T_MRD_CYCLES  (T_MRD_CYCLES),
    .CAS_LATENCY   (CAS_LATENCY),
    .POWER_UP_PS   (POWER_UP_PS),
    .REFRESH_PS    (REFRESH_PS),
    .CAPTURE_DELAY (CAPTURE_DELAY)
  ) sequencer (
    .clk         (sys_clk),
    .rst         (sys_rst[1 % RESETS]),
    .upd_valid   (upd_valid),
    .upd_add     (upd_add),
    .upd_bank    (upd_bank),
    .upd_row     (upd_row),
    .upd_tag     (upd_tag),
    .upd_ack     (upd_ack),
    .upd_done    (upd_done),
    .ro_valid    (ro_valid),
    .ro_bank     (ro_bank),
    .ro_row      (ro_row),
    .ro_tag      (ro_tag),
    .ro_ack      (ro_ack),
    .fetch_word  (fetch_word),
    .job_add     (job_add),
    .job_tag     (job_tag),
    .rd_valid    (rd_valid),
    .rd_readout  (rd_readout),
    .rd_tag      (rd_tag),
    .rd_word     (rd_word),
    .sd_cke      (sd_cke),
    .sd_cs_n     (sd_cs_n),
    .sd_ras_n    (sd_ras_n),
    .sd_cas_n    (sd_cas_n),
    .sd_we_n     (sd_we_n),
    .sd_ba       (sd_ba),
    .sd_a        (sd_a),
    .sd_dqm      (sd_dqm),
    .sd_drive    (sd_drive),
    .clock_enable (clock_enable)
  );

  // ---------------------------------------------------------------- row path
  lta_rowpath rowpath (
    .clk        (sys_clk),
    .bin_we     (bin_we),
    .bin_addr   (bin_addr),
    .bin_data   (bin_data),
    .rd_valid   (rd_valid),
    .rd_readout (rd_readout),
    .rd_word    (rd_word),
    .rd_data    (rd_data),
    .fetch_word (fetch_word),
    .job_add    (job_add),
    .job_tag    (job_tag),
    .dq_out     (dq_out)
  );

  // ---------------------------------------------------------------- readout
  lta_readout readout (
    .clk                  (sys_clk),
    .rst                  (sys_rst[2 % RESETS]),
    .cfg_bins             (bin_count),
    .cfg_datagrams        (datagram_count),
    .close_valid          (close_valid),
    .close_ready          (close_ready),
    .close_has_buffer     (close_has_buffer),
    .close_buffer         (close_buffer),
    .close_integration    (close_integration),
    .close_start_time     (close_start_time),
    .close_cycles         (close_cycles),
    .close_causes         (close_causes),
    .close_weight_buffer  (close_weight_buffer),
    .close_cycles_planned (close_cycles_planned),
    .close_code_length    (close_code_length),
    .close_gate_delay     (close_gate_delay),
    .release_valid        (release_valid),
    .release_buffer       (release_buffer),
    .ro_valid             (ro_valid),
    .ro_bank              (ro_bank),
    .ro_row               (ro_row),
    .ro_tag               (ro_tag),
    .ro_ack               (ro_ack),
    .rd_valid             (rd_valid),
    .rd_readout           (rd_readout),
    .rd_tag               (rd_tag),
    .rd_word              (rd_word),
    .rd_data              (rd_data),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_data             (res_data),
    .res_bin              (res_bin),
    .res_last             (res_last),
    .res_integration      (res_integration),
    .res_start_time       (res_start_time),
    .res_cycles           (res_cycles),
    .res_causes           (res_causes),
    .res_weight_buffer    (res_weight_buffer),
    .res_cycles_planned   (res_cycles_planned),
    .res_code_length      (res_code_length),
    .res_gate_delay       (res_gate_delay),
    .results_sent         (results_sent)
  );

  // ---------------------------------------------------------------- pins
  lta_sdram_io #(
    .CAPTURE_FALL (CAPTURE_FALL),
    .CLOCK_FALL   (CLOCK_FALL)
  ) pins (
    .sys_clk     (sys_clk),
    .cke         (sd_cke),
    .cs_n        (sd_cs_n),
    .ras_n       (sd_ras_n),
    .cas_n       (sd_cas_n),
    .we_n        (sd_we_n),
    .ba          (sd_ba),
    .a           (sd_a),
    .dqm         (sd_dqm),
    .dq_out      (dq_out),
    .drive       (sd_drive),
    .clock_enable (clock_enable),
    .dq_in       (rd_data),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

endmodule
