// ============================================================================
// beam_unit.sv
// Time base, beamformer and beam records on beam_clk
// ============================================================================

module beam_unit #(
  parameter int SECOND_SAMPLES = 2_000_000
) (
  input  wire                      beam_clk,
  // Released synchronously. The pad synchronizers take it as asynchronous,
  // every other register here samples it.
  /* verilator lint_off SYNCASYNCNET */
  input  wire [1:0]                beam_rst,     // synchronizer copies: unit, former
  /* verilator lint_on SYNCASYNCNET */
  input  wire                      pps_in,
  input  wire                      trigger_in,
  input  tarpon_pkg::run_cfg_t     cfg,
  input  wire                      cfg_valid,
  output logic [3:0][3:0]          fs_rd_slot,
  output logic [3:0][4:0]          fs_rd_element,
  output logic [3:0][20:0]         fs_rd_want,
  input  wire  [3:0][31:0]         fs_rd_sample,
  input  wire  [3:0][31:0]         fs_rd_index,
  input  wire  [3:0]               fs_locked,
  input  wire  [3:0]               link_clock_ok,
  input  wire                      sys_clk,
  input  wire                      weight_we,
  input  wire  [10:0]              weight_addr,
  input  wire  [31:0]              weight_data,
  input  wire  [6:0]               power_addr,
  output logic [31:0]              power_data,
  output logic                     rec_we,
  output logic [35:0]              rec_data,
  input  wire                      rec_ready,
  output tarpon_pkg::beam_status_t status
);

  // ---------------------------------------------------------------- reset copies
  // rst_front clears the pad synchronizers asynchronously and the edge
  // registers synchronously; both are released on the same clock edge.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_front;
  /* verilator lint_on SYNCASYNCNET */
  logic rst_timebase, rst_pulse, rst_record;
  logic [11:0] rst_health;
  logic [3:0] rst_health_bank;
  logic [2:0] rst_time_copy;

  // The health banks sit beside their element buffers and the time copies
  // beside their users, which span the die, so each takes a copy of its own.
  reset_fanout #(.COPIES(23)) resets (
    .clk    (beam_clk),
    .rst    (beam_rst[0]),
    .copies ({rst_front, rst_timebase, rst_pulse, rst_health, rst_record, rst_health_bank,
              rst_time_copy})
  );

  // ---------------------------------------------------------------- pad synchronizers
  logic       pps_sync, pps_last, pps_edge;
  logic       trigger_sync, trigger_last, trigger_edge;
  logic [3:0] clock_ok;

  // The edge detectors leave reset as if both inputs were high, so a reset
  // that ends while PPS or the trigger is high does not make an edge of the
  // level; the next rising edge is the first one seen (design review R16).
  sync_bit #(.RESET_VALUE(1'b1)) pps_synchronizer (
    .clk(beam_clk), .rst(rst_front), .d(pps_in), .q(pps_sync));
  sync_bit #(.RESET_VALUE(1'b1)) trigger_synchronizer (
    .clk(beam_clk), .rst(rst_front), .d(trigger_in), .q(trigger_sync));
  sync_bit #(.WIDTH(4)) clock_ok_synchronizer (
    .clk(beam_clk), .rst(rst_front), .d(link_clock_ok), .q(clock_ok));

  always_ff @(posedge beam_clk)
    if (rst_front) begin
      pps_last     <= 1'b1;
      trigger_last <= 1'b1;
      pps_edge     <= 1'b0;
      trigger_edge <= 1'b0;
    end else begin
      pps_last     <= pps_sync;
      trigger_last <= trigger_sync;
      pps_edge     <= pps_sync & ~pps_last;
      trigger_edge <= trigger_sync & ~trigger_last;
    end

  // ---------------------------------------------------------------- time base
  logic [47:0] now;
  logic [47:0] now_former;
  logic [20:0] index;
  logic        sample_start;
  logic        time_valid;
  logic        pps_fault;
  logic        trigger_valid;
  logic [47:0] trigger_time;
  logic [31:0] trigger_cycles;
  logic [5:0]  trigger_phase;
  logic [31:0] trigger_count;
  logic [47:0] pps_time;
  logic [31:0] pps_period;
  logic [31:0] pps_missing;

  beam_timebase #(.SECOND_SAMPLES(SECOND_SAMPLES)) timebase (
    .clk            (beam_clk),
    .rst            (rst_timebase),
    .copy_rst       (rst_time_copy),
    .pps_edge       (pps_edge),
    .trigger_edge   (trigger_edge),
    .prescaler_phase(cfg.prescaler_phase),
    .second_count   (cfg.second_count),
    .cfg_valid      (cfg_valid),
    .now            (now),
    .now_former     (now_former),
    .index          (index),
    .sample_start   (sample_start),
    .time_valid     (time_valid),
    .pps_fault      (pps_fault),
    .trigger_valid  (trigger_valid),
    .trigger_time   (trigger_time),
    .trigger_cycles (trigger_cycles),
    .trigger_phase  (trigger_phase),
    .trigger_count  (trigger_count),
    .pps_time       (pps_time),
    .pps_period     (pps_period),
    .pps_missing    (pps_missing)
  );

  // ---------------------------------------------------------------- pulses
  logic                  event_valid;
  beam_pkg::beam_event_t event_data;
  logic                  boundary;
  logic [47:0]           boundary_time;
  logic                  boundary_first_cycle;
  logic                  extra_trigger;
  logic                  active;
  logic                  running;
  logic                  arm_late;
  logic [47:0]           arm_epoch;
  logic [15:0]           integration;
  logic [31:0]           missing_count;
  logic [31:0]           extra_count;

  beam_pulse #(.SECOND_SAMPLES(SECOND_SAMPLES)) pulse (
    .clk                 (beam_clk),
    .rst                 (rst_pulse),
    .cfg                 (cfg),
    .cfg_valid           (cfg_valid),
    .now                 (now),
    .sample_start        (sample_start),
    .time_valid          (time_valid),
    .trigger_valid       (trigger_valid),
    .trigger_time        (trigger_time),
    .event_valid         (event_valid),
    .event_data          (event_data),
    .boundary            (boundary),
    .boundary_time       (boundary_time),
    .boundary_first_cycle(boundary_first_cycle),
    .extra_trigger       (extra_trigger),
    .active              (active),
    .running             (running),
    .arm_late            (arm_late),
    .arm_epoch           (arm_epoch),
    .integration         (integration),
    .missing_count       (missing_count),
    .extra_count         (extra_count)
  );

  // ---------------------------------------------------------------- link inclusion
  // Links join only at a cycle boundary once cycles are running, and leave at
  // once on loss of lock or clock.
  logic [3:0] included;
  logic [3:0] link_up;

  assign link_up = fs_locked & clock_ok;

  always_ff @(posedge beam_clk)
    if (rst_front)              included <= '0;
    else if (!active || boundary) included <= link_up;
    else                        included <= included & link_up;

  // ---------------------------------------------------------------- beamformer
  logic [6:0]                             weight_address;
  logic [beam_pkg::LANES-1:0][31:0]       weight;
  logic [3:0]                             power_valid;
  logic [3:0][4:0]                        power_position;
  logic [3:0][31:0]                       power_sample;
  logic                                   power_restart;
  logic                                   power_clear;
  logic                                   read_done;
  logic [3:0]                             read_mismatch;
  logic                                   word_valid;
  logic [31:0]                            word;
  logic [2:0]                             word_beam;
  logic                                   word_saturated;
  logic                                   word_last;
  logic [47:0]                            word_sample;
  logic [3:0]                             word_links;
  logic                                   weights_changed;
  logic                                   weight_in_use;

  // The former makes its own reset copies, released with these.
  beam_former #(.SECOND_SAMPLES(SECOND_SAMPLES)) former (
    .clk                 (beam_clk),
    .rst                 (beam_rst[1]),
    .sample_start        (sample_start),
    .time_valid          (time_valid),
    .now                 (now_former),
    .index               (index),
    .included            (included),
    .cfg_valid           (cfg_valid),
    .weight_select       (cfg.weight_select),
    .beam_shift          (cfg.beam_shift),
    .boundary            (boundary),
    .boundary_time       (boundary_time),
    .boundary_first_cycle(boundary_first_cycle),
    .fs_rd_slot          (fs_rd_slot),
    .fs_rd_element       (fs_rd_element),
    .fs_rd_want          (fs_rd_want),
    .fs_rd_sample        (fs_rd_sample),
    .fs_rd_index         (fs_rd_index),
    .weight_address      (weight_address),
    .weight              (weight),
    .power_valid         (power_valid),
    .power_position      (power_position),
    .power_sample        (power_sample),
    .power_restart       (power_restart),
    .power_clear         (power_clear),
    .read_done           (read_done),
    .read_mismatch       (read_mismatch),
    .word_valid          (word_valid),
    .word                (word),
    .word_beam           (word_beam),
    .word_saturated      (word_saturated),
    .word_last           (word_last),
    .word_sample         (word_sample),
    .word_links          (word_links),
    .weights_changed     (weights_changed),
    .weight_in_use       (weight_in_use)
  );

  beam_weights weights (
    .sys_clk     (sys_clk),
    .weight_we   (weight_we),
    .weight_addr (weight_addr),
    .weight_data (weight_data),
    .clk         (beam_clk),
    .read_address(weight_address),
    .weight      (weight)
  );

  // ---------------------------------------------------------------- health
  logic [7:0][31:0] saturation;
  logic [3:0][31:0] link_missing;

  beam_health health (
    .clk           (beam_clk),
    .rst           (rst_health),
    .bank_rst      (rst_health_bank),
    .power_valid   (power_valid),
    .power_position(power_position),
    .power_sample  (power_sample),
    .power_restart (power_restart),
    .power_clear   (power_clear),
    .word_valid    (word_valid),
    .word_beam     (word_beam),
    .word_saturated(word_saturated),
    .read_done     (read_done),
    .read_mismatch (read_mismatch),
    .saturation    (saturation),
    .link_missing  (link_missing),
    .sys_clk       (sys_clk),
    .power_addr    (power_addr),
    .power_data    (power_data)
  );

  // ---------------------------------------------------------------- records
  beam_record record (
    .clk            (beam_clk),
    .rst            (rst_record),
    .event_valid    (event_valid),
    .event_data     (event_data),
    .extra_trigger  (extra_trigger),
    .pps_fault      (pps_fault),
    .weights_changed(weights_changed),
    .weight_select  (cfg.weight_select),
    .word_valid     (word_valid),
    .word           (word),
    .word_saturated (word_saturated),
    .word_last      (word_last),
    .word_sample    (word_sample),
    .word_links     (word_links),
    .rec_ready      (rec_ready),
    .rec_we         (rec_we),
    .rec_data       (rec_data)
  );

  // ---------------------------------------------------------------- status
  always_ff @(posedge beam_clk) begin
    status.sample_time   <= now;
    status.trig_time     <= trigger_time;
    status.trig_cycles   <= trigger_cycles;
    status.trig_phase    <= 8'(trigger_phase);
    status.trig_count    <= trigger_count;
    status.trig_missing  <= missing_count;
    status.trig_extra    <= extra_count;
    status.pps_time      <= pps_time;
    status.pps_period    <= pps_period;
    status.pps_missing   <= pps_missing;
    status.link_missing  <= link_missing;
    status.saturation    <= saturation;
    status.link_included <= included;
    status.running       <= running;
    status.arm_late      <= arm_late;
    status.weight_in_use <= weight_in_use;
    status.arm_epoch     <= arm_epoch;
    status.integration   <= integration;
  end

endmodule
