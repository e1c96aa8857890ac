// ============================================================================
// tb_long_term.sv
// Self-checking testbench of the long-term accumulator
// ============================================================================

module tb_long_term
  import tarpon_pkg::*;
#(
  // Controller figures, changed only to show that the model catches them
  parameter int     RTL_T_RCD_PS       = 15_000,
  parameter int     RTL_T_RP_PS        = 15_000,
  parameter int     RTL_T_WR_PS        = 14_000,
  parameter int     RTL_T_RFC_PS       = 66_000,
  parameter int     RTL_T_MRD_CYCLES   = 2,
  parameter int     RTL_CAS_LATENCY    = 3,
  parameter int     RTL_POWER_UP_PS    = 200_000_000,
  parameter int     RTL_REFRESH_PS     = 7_500_000,
  parameter bit     RTL_CAPTURE_FALL   = 1'b0,
  parameter longint MODEL_T_RAS        = 37_000,
  parameter longint MODEL_T_RC         = 60_000,
  parameter longint MODEL_T_RAS_MAX    = 120_000_000,
  // Board delays, moved to the ends of the read loop's range by the test
  parameter longint MODEL_DELAY_OUT    = 3_047,
  parameter longint MODEL_DELAY_IN     = 1_246,
  // The shell forwards the SDRAM clock at 180 degrees.
  parameter bit     RTL_CLOCK_FALL     = 1'b1
);

  localparam int     CLOCK_PS      = 8_000;
  localparam longint PULSE_PS      = 64'd10_000_000_000;
  localparam longint GATE_PS       = 64'd10_000_000;

  // ---------------------------------------------------------------- clocks
  logic sys_clk = 1'b0;

  always #(CLOCK_PS / 2) sys_clk = ~sys_clk;

  // ---------------------------------------------------------------- unit
  logic          sys_rst = 1'b1;
  logic          dump_valid = 1'b0;
  logic [73:0]   dump_data = '0;
  wire           dump_read;
  logic [15:0]   cfg_bins = 16'd640;
  logic [15:0]   cfg_datagrams = 16'd10;
  logic [15:0]   cause_set = '0;
  logic          running = 1'b1;
  logic          res_ready = 1'b0;
  wire           res_valid;
  wire  [127:0]  res_data;
  wire  [15:0]   res_bin;
  wire           res_last;
  wire  [15:0]   res_integration;
  wire  [47:0]   res_start_time;
  wire  [15:0]   res_cycles;
  wire  [15:0]   res_causes;
  wire           res_weight_buffer;
  wire  [15:0]   res_cycles_planned;
  wire  [6:0]    res_code_length;
  wire  [19:0]   res_gate_delay;
  wire  [15:0]   integration;
  wire  [15:0]   causes;
  wire  [31:0]   cycles_dropped;
  wire  [31:0]   results_sent;

  wire           sdram_clk;
  wire           sdram_cke;
  wire           sdram_cs_n;
  wire           sdram_ras_n;
  wire           sdram_cas_n;
  wire           sdram_we_n;
  wire  [1:0]    sdram_ba;
  wire  [12:0]   sdram_a;
  wire  [1:0]    sdram_dqm;
  wire  [15:0]   sdram_dq;

  long_term #(
    .T_RCD_PS     (RTL_T_RCD_PS),
    .T_RP_PS      (RTL_T_RP_PS),
    .T_WR_PS      (RTL_T_WR_PS),
    .T_RFC_PS     (RTL_T_RFC_PS),
    .T_MRD_CYCLES (RTL_T_MRD_CYCLES),
    .CAS_LATENCY  (RTL_CAS_LATENCY),
    .POWER_UP_PS  (RTL_POWER_UP_PS),
    .REFRESH_PS   (RTL_REFRESH_PS),
    .CAPTURE_FALL (RTL_CAPTURE_FALL),
    .CLOCK_FALL   (RTL_CLOCK_FALL)
  ) dut (
    .sys_clk            (sys_clk),
    .sys_rst            (sys_rst),
    .sys_rst_dump       (sys_rst),
    .dump_valid         (dump_valid),
    .dump_data          (dump_data),
    .dump_read          (dump_read),
    .cfg_bins           (cfg_bins),
    .cfg_datagrams      (cfg_datagrams),
    .int_cycles         (16'd3),
    .code_length        (7'd16),
    .gate_delay         (20'd40),
    .cause_set          (cause_set),
    .running            (running),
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
    .integration        (integration),
    .causes             (causes),
    .cycles_dropped     (cycles_dropped),
    .results_sent       (results_sent),
    .sdram_clk          (sdram_clk),
    .sdram_cke          (sdram_cke),
    .sdram_cs_n         (sdram_cs_n),
    .sdram_ras_n        (sdram_ras_n),
    .sdram_cas_n        (sdram_cas_n),
    .sdram_we_n         (sdram_we_n),
    .sdram_ba           (sdram_ba),
    .sdram_a            (sdram_a),
    .sdram_dqm          (sdram_dqm),
    .sdram_dq           (sdram_dq)
  );

  // ---------------------------------------------------------------- SDRAM
  logic extra_drive = 1'b0;

  sdram_model #(
    .CAS_LATENCY      (3),
    .T_RAS_MIN        (MODEL_T_RAS),
    .T_RC             (MODEL_T_RC),
    .T_RAS_MAX        (MODEL_T_RAS_MAX),
    .HOST_DRIVE_WIRED (1'b1),
    .WHOLE_BURSTS     (1'b1),
    .DELAY_OUT        (MODEL_DELAY_OUT),
    .DELAY_IN         (MODEL_DELAY_IN)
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
    .host_drives (dut.pins.drive_q | extra_drive)
  );

  // ---------------------------------------------------------------- checks
  int    errors;
  string scenario;
  string plant;

  // Every message names its check, so that a planted fault can be traced to
  // the check that caught it.
  task automatic fail(input string message, input string check = "result");
    errors++;
    if (errors <= 20) $display("%0t ps tb: ERROR %s: %s", $time, check, message);
    if ($test$plusargs("first_error")) $fatal(1, "FAIL %s", scenario);
  endtask

  function automatic bit planted(input string name);
    return plant == name;
  endfunction

  // ---------------------------------------------------------------- dump values
  // Every fourth part is a full-scale or small value, to exercise the carry
  // and sign of each 16-bit word of the sum.
  function automatic longint part_value(input int seed, input int bin, input int part);
    logic [63:0] hash;
    hash = 64'(seed) * 64'h9E3779B97F4A7C15 ^ 64'(bin) * 64'hC2B2AE3D27D4EB4F
         ^ 64'(part + 1) * 64'h165667B19E3779F9;
    hash = hash ^ (hash >> 29);
    hash = hash * 64'hBF58476D1CE4E5B9;
    hash = hash ^ (hash >> 32);
    case (hash[2:0])
      3'd0:    return  longint'(64'h0000_0007_FFFF_FFFF);
      3'd1:    return -longint'(64'h0000_0008_0000_0000);
      3'd2:    return  longint'(signed'(hash[15:8])) ;
      default: return  longint'(signed'(hash[63:28]));
    endcase
  endfunction

  // ---------------------------------------------------------------- expected results
  class Expected;
    int          number;
    longint      start_time;
    int          cycles;
    logic [15:0] cause_bits;
    longint      re [];
    longint      im [];

    function new(input int number_in, input longint start_in, input int bin_count);
      number     = number_in;
      start_time = start_in;
      cycles     = 0;
      cause_bits = '0;
      re         = new[bin_count];
      im         = new[bin_count];
      foreach (re[i]) begin
        re[i] = 0;
        im[i] = 0;
      end
    endfunction

    function void add(input int seed, input int bin_count);
      for (int i = 0; i < bin_count; i++) begin
        re[i] += part_value(seed, i, 0);
        im[i] += part_value(seed, i, 1);
      end
      cycles++;
    endfunction
  endclass

  Expected expected [$];

  // ---------------------------------------------------------------- dump driver
  logic [73:0] dump_queue [$];
  bit          dump_gaps = 1'b1;
  bit          was_reset = 1'b1;
  longint      header_pop_time;
  int          header_pops;

  // Words are offered from the first cycle after a reset, and must be taken
  // in that cycle.
  always @(posedge sys_clk) begin
    if (was_reset && !sys_rst && dump_valid && (dump_read == planted("first")))
      fail("dump word refused in the first cycle after reset", "first_take");
    was_reset <= sys_rst;

    if (dump_valid && dump_read) begin
      if (dump_queue[0][73:72] == DUMP_HEADER_A) begin
        header_pop_time = $time;
        header_pops++;
      end
      void'(dump_queue.pop_front());
    end
    if (dump_queue.size() != 0 && !(dump_gaps && !sys_rst && $urandom_range(7) == 0)) begin
      dump_valid <= 1'b1;
      dump_data  <= dump_queue[0];
    end else begin
      dump_valid <= 1'b0;
    end
  end

  task automatic push_dump(input int number, input int cycle, input bit first, input bit last,
                           input logic [15:0] header_causes, input longint start_time,
                           input bit dropped, input int seed, input int bins_sent,
                           input bit early_last = 1'b0);
    dump_header_a_t a;
    dump_header_b_t b;
    dump_bin_t      word;
    a             = '0;
    a.kind        = DUMP_HEADER_A;
    a.integration = 16'(number);
    a.cycle       = 16'(cycle);
    a.causes      = header_causes;
    a.first_cycle = first;
    a.last_cycle  = last;
    a.dropped     = dropped;
    a.bin_count   = dropped ? 16'd0 : cfg_bins;
    b             = '0;
    b.kind        = DUMP_HEADER_B;
    b.start_time  = 48'(start_time);
    dump_queue.push_back(a);
    dump_queue.push_back(b);
    if (!dropped)
      for (int i = 0; i < bins_sent; i++) begin
        word.kind = (i == int'(cfg_bins) - 1 || (early_last && i == bins_sent - 1)) ? DUMP_LAST : DUMP_BIN;
        word.re   = 36'(part_value(seed, i, 0));
        word.im   = 36'(part_value(seed, i, 1));
        dump_queue.push_back(word);
      end
  endtask

  task automatic wait_drained();
    wait (dump_queue.size() == 0);
    repeat (4) @(posedge sys_clk);
  endtask

  // ---------------------------------------------------------------- result monitor
  bit          hold_ready = 1'b0;
  bit          steady_ready = 1'b0;
  int          result_bin;
  int          results_received;
  Expected     current;
  logic [15:0] first_integration;
  logic [47:0] first_start;
  logic [15:0] first_cycles;
  logic [15:0] first_causes;

  always @(posedge sys_clk) begin
    res_ready <= !hold_ready && (steady_ready || $urandom_range(3) != 0);

    if (res_valid && res_ready) begin
      if (result_bin == 0) begin
        if (expected.size() == 0) begin
          fail($sformatf("result of integration %0d not expected", res_integration));
          current = null;
        end else begin
          current = expected.pop_front();
          if (res_integration != 16'(current.number))
            fail($sformatf("integration %0d, expected %0d", res_integration, current.number), "header");
          if (planted("start")) current.start_time++;
          if (res_start_time != 48'(current.start_time))
            fail($sformatf("integration %0d start time %0h, expected %0h", current.number, res_start_time, current.start_time), "header");
          if (res_cycles != 16'(current.cycles))
            fail($sformatf("integration %0d cycles %0d, expected %0d", current.number, res_cycles, current.cycles), "header");
          if (res_causes != current.cause_bits)
            fail($sformatf("integration %0d causes %04h, expected %04h", current.number, res_causes, current.cause_bits), "header");
        end
        first_integration = res_integration ^ 16'(planted("stable") && results_received == 1);
        first_start       = res_start_time;
        first_cycles      = res_cycles;
        first_causes      = res_causes;
      end

      if ({res_integration, res_start_time, res_cycles, res_causes} !=
          {first_integration, first_start, first_cycles, first_causes})
        fail("header fields changed within an integration", "header");
      if ({res_weight_buffer, res_cycles_planned, res_code_length, res_gate_delay} !=
          {1'b0, 16'd3, 7'd16, 20'd40})
        fail($sformatf("integration %0d settings %0d %0d %0d %0d, expected 0 3 16 40", res_integration,
                       res_weight_buffer, res_cycles_planned, res_code_length, res_gate_delay), "header");
      if (res_bin != 16'(result_bin + int'(planted("bin"))))
        fail($sformatf("bin number %0d, expected %0d", res_bin, result_bin + int'(planted("bin"))), "bin");
      if (res_last != (result_bin == int'(cfg_bins) - 1 - int'(planted("last"))))
        fail($sformatf("res_last %0d at bin %0d", res_last, result_bin), "last");
      if (current != null && result_bin < int'(cfg_bins))
        if (res_data != {64'(current.re[result_bin]), 64'(current.im[result_bin])})
          fail($sformatf("integration %0d bin %0d: %032h, expected %016h%016h", current.number,
                         result_bin, res_data, current.re[result_bin], current.im[result_bin]),
               current.cycles == 0 ? "zero_bins" : "sums");

      result_bin++;
      if (res_last) begin
        result_bin = 0;
        results_received++;
      end
    end
  end

  // ---------------------------------------------------------------- priority
  // A readout row may start only when no update row is waiting.
  bit update_waiting;

  always @(posedge sys_clk) begin
    if (dut.readout.ro_ack && (update_waiting != planted("priority")))
      fail("readout row started while an update row was waiting", "priority");
    update_waiting <= dut.control.slot_busy[dut.control.head_slot]
                    && !dut.control.slot_started[dut.control.head_slot];
  end

  // ---------------------------------------------------------------- closes
  // Scenarios that plan their closes list the integrations before their
  // dumps, and every close is then compared with the next one planned.
  Expected planned [$];
  bit      closes_planned = 1'b0;
  int      closes_seen;
  bit      readout_lost = 1'b0;

  always @(posedge sys_clk) begin
    if (!sys_rst && dut.control.close_valid) begin
      closes_seen++;
      if (dut.control.slot_busy != 2'b00)
        fail($sformatf("integration %0d closed with row jobs %b still queued", dut.control.close_integration,
                       dut.control.slot_busy), "close_after_update");
      if (dut.control.integration != dut.control.close_integration)
        fail($sformatf("integration %0d closed after header of integration %0d was taken",
                       dut.control.close_integration, dut.control.integration), "close_order");
      if (dut.readout.queue_count == 2'd2)
        fail($sformatf("integration %0d closed into a full readout queue", dut.control.close_integration),
             "close_wait");
      if (closes_planned) begin
        if (planned.size() == 0) begin
          fail($sformatf("close of integration %0d not planned", dut.control.close_integration), "close_fields");
        end else begin
          Expected next;
          next = planned.pop_front();
          if ({dut.control.close_integration, dut.control.close_cycles, dut.control.close_causes,
               dut.control.close_has_buffer} != {16'(next.number), 16'(next.cycles), next.cause_bits, next.cycles != 0})
            fail($sformatf("close of integration %0d, cycles %0d, causes %04h, buffer %0d; expected %0d, %0d, %04h, %0d",
                           dut.control.close_integration, dut.control.close_cycles, dut.control.close_causes,
                           dut.control.close_has_buffer, next.number, next.cycles, next.cause_bits,
                           next.cycles != 0), "close_fields");
        end
      end
    end
  end

  function automatic void plan(input Expected integration_planned);
    closes_planned = 1'b1;
    planned.push_back(integration_planned);
    expected.push_back(integration_planned);
  endfunction

  // The update jobs of a dump take its rows in order from row 0, with none
  // left out.
  int update_row = -1;

  always @(posedge sys_clk) begin
    if (sys_rst) begin
      update_row = -1;
    end else if (dut.control.upd_ack) begin
      if (dut.control.upd_row != 13'd0 && int'(dut.control.upd_row) != update_row + 1)
        fail($sformatf("update job for row %0d after row %0d", dut.control.upd_row, update_row), "row_order");
      update_row = int'(dut.control.upd_row);
    end
  end

  // ---------------------------------------------------------------- control state
  always @(posedge sys_clk)
    if (!sys_rst && !$onehot(dut.control.state))
      fail($sformatf("dump state %b is not one-hot", dut.control.state), "state_onehot");

  // A slot's bins stay as written from the start of its row job to its end.
  always @(posedge sys_clk)
    if (!sys_rst && dut.control.bin_we && dut.control.slot_started[dut.control.bin_addr[7]])
      fail($sformatf("bin written into slot %0d during its row job", dut.control.bin_addr[7]), "slot_free");

  // ---------------------------------------------------------------- readout progress
  // With no update row queued and the framer taking every word offered, a
  // readout row job and the streaming of its 64 bins take about 1100 cycles.
  int readout_idle;

  always @(posedge sys_clk) begin
    if (sys_rst || !dut.readout.active || dut.control.slot_busy != 2'b00 || res_valid) begin
      readout_idle <= 0;
    end else begin
      readout_idle <= readout_idle + 1;
      if (readout_idle == 3000)
        fail($sformatf("readout of integration %0d stalled at bin %0d", res_integration, result_bin),
             "readout_stall");
    end
  end

  // A readout stopped by a sys_clk reset sends nothing more.
  always @(posedge sys_clk) begin
    if (readout_lost && res_valid)
      fail($sformatf("bin %0d of integration %0d sent after the reset", res_bin, res_integration),
           "reset_readout");
    if (dut.control.close_valid) readout_lost <= 1'b0;
  end

  task automatic wait_results(input int count);
    wait (results_received >= count);
    repeat (4) @(posedge sys_clk);
  endtask

  // ---------------------------------------------------------------- helpers
  // Inputs change on the falling edge, clear of the sampling edge.
  task automatic release_reset();
    @(negedge sys_clk);
    sys_rst = 1'b0;
  endtask

  // The dump FIFO is reset with sys_clk and loses what it held.
  task automatic assert_reset();
    @(negedge sys_clk);
    sys_rst = 1'b1;
    for (int i = 0; i < 16 && dump_queue.size() != 0; i++) void'(dump_queue.pop_front());
  endtask

  task automatic deassert_reset(input int cycles_held);
    repeat (cycles_held) @(negedge sys_clk);
    sys_rst = 1'b0;
  endtask

  task automatic pulse_cause(input int bit_number);
    @(negedge sys_clk);
    cause_set = 16'(1) << bit_number;
    @(negedge sys_clk);
    cause_set = '0;
  endtask

  task automatic check_value(input string name, input longint actual, input longint wanted,
                             input string check = "status");
    if (actual != wanted) fail($sformatf("%s %0d, expected %0d", name, actual, wanted), check);
  endtask

  function automatic Expected make(input int number, input longint start_time);
    Expected result;
    result = new(number, start_time, int'(cfg_bins));
    return result;
  endfunction

  // ---------------------------------------------------------------- scenarios
  task automatic run_basic();
    Expected first;
    Expected second;

    first  = make(0, 64'h0001_0000_0000);
    second = make(1, 64'h0001_0000_9C40);

    // The first dump is waiting when reset ends.
    push_dump(0, 0, 1, 0, 16'h0000, first.start_time, 0, 11, 640);
    release_reset();
    push_dump(0, 1, 0, 0, 16'h0001, first.start_time, 0, 12, 640);
    wait_drained();
    pulse_cause(CAUSE_REFERENCE);
    push_dump(0, 2, 0, 1, 16'h0000, first.start_time, 0, 13, 640);
    first.add(11, 640);
    first.add(12, 640);
    first.add(13, 640);
    first.cause_bits = 16'h0011;
    if (planted("data")) first.re[5]++;
    expected.push_back(first);

    // The next integration begins while the first is read out.
    wait (res_valid);
    pulse_cause(CAUSE_SATURATED);
    if (planted("unwritten")) sdram.memory.delete();
    push_dump(1, 0, 1, 0, 16'h2000, second.start_time, 0, 21, 640);
    wait_drained();
    if (results_received != 0) fail("first update of integration 1 did not overlap the readout");
    check_value("integration", integration, 1);
    check_value("causes", causes, 16'h3000);
    push_dump(1, 1, 0, 0, 16'h0000, second.start_time, 0, 22, 640);
    push_dump(1, 2, 0, 1, 16'h0000, second.start_time, 0, 23, 640);
    second.add(21, 640);
    second.add(22, 640);
    second.add(23, 640);
    second.cause_bits = 16'h3000;
    if (planted("header")) second.cycles++;
    expected.push_back(second);

    if (planted("contention")) begin
      wait (sdram.dq_enable != 2'b00);
      extra_drive = 1'b1;
      repeat (4) @(posedge sys_clk);
      extra_drive = 1'b0;
    end

    wait_results(2);
    check_value("cycles dropped", cycles_dropped, 0);
    check_value("results sent", results_sent, 2);
  endtask

  task automatic run_cutoff();
    Expected first;
    Expected second;

    first  = make(0, 64'h0002_0000_0000);
    second = make(1, 64'h0002_0000_4E20);
    release_reset();

    // First dump cut at 200 bins by the next header, second complete, third
    // ended early by its own last-bin mark.
    push_dump(0, 0, 1, 0, 16'h0000, first.start_time, 0, 31, 200);
    push_dump(0, 1, 0, 0, 16'h0000, first.start_time, 0, 32, 640);
    push_dump(0, 2, 0, 1, 16'h0000, first.start_time, 0, 33, 333, 1'b1);
    push_dump(1, 0, 1, 1, 16'h0000, second.start_time, 0, 34, 640);
    first.add(31, 200);
    first.add(32, 640);
    first.add(33, 333);
    first.cause_bits = planted("causes") ? 16'h0000 : 16'h0400;
    second.add(34, 640);
    expected.push_back(first);
    expected.push_back(second);

    wait_results(2);
    check_value("cycles dropped", cycles_dropped, 0);
    check_value("results sent", results_sent, 2);
  endtask

  task automatic run_dropped();
    Expected first;
    Expected second;

    first  = make(0, 64'h0003_0000_0000);
    second = make(1, 64'h0003_0000_1000);
    release_reset();

    push_dump(0, 0, 1, 0, 16'h0000, first.start_time, 0, 41, 640);
    push_dump(0, 1, 0, 0, 16'h0000, first.start_time, 1, 0, 0);
    push_dump(0, 2, 0, 1, 16'h0000, first.start_time, 0, 43, 640);
    push_dump(1, 0, 1, 0, 16'h0000, second.start_time, 1, 0, 0);
    push_dump(1, 1, 0, 1, 16'h0000, second.start_time, 1, 0, 0);
    first.add(41, 640);
    first.add(43, 640);
    first.cause_bits  = 16'h0100;
    second.cause_bits = 16'h0100;
    expected.push_back(first);
    if (!planted("extra")) expected.push_back(second);

    wait_results(planted("extra") ? 1 : 2);
    repeat (2000) @(posedge sys_clk);
    check_value("cycles dropped", cycles_dropped, planted("dropped") ? 2 : 3);
    check_value("results sent", results_sent, 2);
  endtask

  task automatic run_newer();
    Expected first;
    Expected second;

    first  = make(0, 64'h0004_0000_0000);
    second = make(1, 64'h0004_0000_2000);
    release_reset();

    // The last cycle of integration 0 never arrives.
    push_dump(0, 0, 1, 0, 16'h0000, first.start_time, 0, 51, 640);
    push_dump(0, 1, 0, 0, 16'h0000, first.start_time, 0, 52, 640);
    push_dump(1, 0, 1, 0, 16'h0000, second.start_time, 0, 53, 640);
    push_dump(1, 1, 0, 0, 16'h0000, second.start_time, 0, 54, 640);
    push_dump(1, 2, 0, 1, 16'h0000, second.start_time, 0, 55, 640);
    first.add(51, 640);
    first.add(52, 640);
    first.cause_bits = 16'h0100;
    if (planted("newer")) first.cycles++;
    second.add(53, 640);
    second.add(54, 640);
    second.add(55, 640);
    expected.push_back(first);
    expected.push_back(second);

    wait_results(2);
    check_value("cycles dropped", cycles_dropped, 0);
    check_value("results sent", results_sent, 2);
  endtask

  task automatic run_skip();
    Expected first;
    Expected second;
    Expected third;

    first  = make(0, 64'h0005_0000_0000);
    second = make(1, 64'h0005_0000_1000);
    third  = make(2, 64'h0005_0000_2000);
    release_reset();

    // The framer stalls, so both buffers are taken when integration 2 begins.
    hold_ready = 1'b1;
    push_dump(0, 0, 1, 1, 16'h0000, first.start_time, 0, 61, 640);
    push_dump(1, 0, 1, 1, 16'h0000, second.start_time, 0, 62, 640);
    push_dump(2, 0, 1, 0, 16'h0000, third.start_time, 0, 63, 640);
    wait_drained();
    check_value("cycles dropped", cycles_dropped, planted("skip") ? 0 : 1);
    check_value("integration", integration, 2);
    check_value("causes", causes, planted("status") ? 16'h0000 : 16'h0100);

    hold_ready = 1'b0;
    first.add(61, 640);
    second.add(62, 640);
    expected.push_back(first);
    expected.push_back(second);
    wait_results(2);

    push_dump(2, 1, 0, 0, 16'h0000, third.start_time, 0, 64, 640);
    push_dump(2, 2, 0, 1, 16'h0000, third.start_time, 0, 65, 640);
    third.add(64, 640);
    third.add(65, 640);
    third.cause_bits = 16'h0100;
    expected.push_back(third);

    wait_results(3);
    check_value("results sent", results_sent, 3);
  endtask

  task automatic run_reset();
    Expected first;
    Expected second;

    first  = make(0, 64'h0006_0000_0000);
    second = make(1, 64'h0006_0000_3000);
    release_reset();

    // Reset in the middle of the second cycle's read-add-write
    push_dump(0, 0, 1, 0, 16'h0000, first.start_time, 0, 71, 640);
    push_dump(0, 1, 0, 0, 16'h0000, first.start_time, 0, 72, 640);
    wait (dump_queue.size() < 330);
    assert_reset();
    deassert_reset(5);
    check_value("cycles dropped", cycles_dropped, 0);

    // The rest of that dump is discarded, and the integration resumes from
    // its last cycle as a first write. Cycle 2 opening it is a gap.
    push_dump(0, 2, 0, 1, 16'h0000, first.start_time, 0, 73, 640);
    first.add(73, 640);
    if (planted("reset")) first.add(72, 640);
    first.cause_bits = 16'h0100;
    expected.push_back(first);
    wait_results(1);

    // Idle reset with the next dump waiting in the first cycle after it
    assert_reset();
    push_dump(1, 0, 1, 0, 16'h0000, second.start_time, 0, 74, 640);
    deassert_reset(5);
    push_dump(1, 1, 0, 0, 16'h0000, second.start_time, 0, 75, 640);
    push_dump(1, 2, 0, 1, 16'h0000, second.start_time, 0, 76, 640);
    second.add(74, 640);
    second.add(75, 640);
    second.add(76, 640);
    expected.push_back(second);
    wait_results(2);
    check_value("results sent", results_sent, 1);
  endtask

  task automatic run_stop();
    Expected first;
    Expected again;

    first = make(0, 64'h0007_0000_0000);
    again = make(0, 64'h0007_0010_0000);
    release_reset();

    hold_ready = 1'b1;
    push_dump(0, 0, 1, 1, 16'h0000, first.start_time, 0, 81, 640);
    push_dump(1, 0, 1, 0, 16'h0000, first.start_time, 0, 82, 640);
    push_dump(1, 1, 0, 0, 16'h0000, first.start_time, 0, 83, 640);
    wait (dump_queue.size() < 330);
    @(negedge sys_clk);
    running = 1'b0;
    pulse_cause(CAUSE_RESET);
    wait_drained();
    check_value("causes", causes, 0);

    // The readout that had started completes.
    first.add(81, 640);
    expected.push_back(first);
    if (planted("stop")) expected.push_back(make(1, first.start_time));
    hold_ready = 1'b0;
    wait_results(1);

    @(negedge sys_clk);
    running = 1'b1;
    push_dump(0, 0, 1, 0, 16'h0000, again.start_time, 0, 84, 640);
    push_dump(0, 1, 0, 1, 16'h0000, again.start_time, 0, 85, 640);
    again.add(84, 640);
    again.add(85, 640);
    expected.push_back(again);
    wait_results(2);
    check_value("results sent", results_sent, 2);
  endtask

  // The last cycle of integration 0 is cut at a row boundary by a header that
  // comes after its rows are written, so its close meets no queued row job.
  task automatic run_closes();
    Expected first;
    Expected second;
    Expected third;

    first  = make(0, 64'h0009_0000_0000);
    second = make(1, 64'h0009_0000_1000);
    third  = make(2, 64'h0009_0000_2000);
    first.add(101, 640);
    first.add(102, 128);
    first.cause_bits  = 16'h0500;
    second.add(104, 640);
    second.cause_bits = 16'h0100;
    third.add(105, 640);
    third.add(106, 640);
    plan(first);
    plan(second);
    plan(third);
    release_reset();

    push_dump(0, 0, 1, 0, 16'h0000, first.start_time, 0, 101, 640);
    push_dump(0, 1, 0, 1, 16'h0000, first.start_time, 0, 102, 128);
    wait_drained();
    repeat (4000) @(posedge sys_clk);
    check_value("closes", closes_seen, 0, "close_after_update");

    // A dropped first cycle leaves the first update taken to write.
    push_dump(1, 0, 1, 0, 16'h0000, second.start_time, 1, 0, 0);
    push_dump(1, 1, 0, 1, 16'h0000, second.start_time, 0, 104, 640);

    // Both buffers are taken until the first readout ends.
    wait_results(1);
    push_dump(2, 0, 1, 0, 16'h0000, third.start_time, 0, 105, 640);
    push_dump(2, 1, 0, 1, 16'h0000, third.start_time, 0, 106, 640);
    wait_results(3);
    check_value("closes", closes_seen, 3, "close_fields");
    check_value("cycles dropped", cycles_dropped, 1);
    check_value("results sent", results_sent, 3);
  endtask

  // Dumps of odd length put later headers in the other entry of the input
  // stage, so each entry's compare with the open integration is used. The
  // second cycle of integration 1 is cut by a header inside its last row.
  task automatic run_held();
    Expected first;
    Expected second;

    first  = make(0, 64'h000A_0000_0000);
    second = make(1, 64'h000A_0000_1000);
    first.add(111, 640);
    first.add(112, 333);
    first.add(113, 640);
    first.cause_bits  = 16'h0400;
    second.add(114, 101);
    second.add(116, 600);
    second.add(115, 640);
    second.cause_bits = 16'h0400;
    plan(first);
    plan(second);
    release_reset();

    push_dump(0, 0, 1, 0, 16'h0000, first.start_time, 0, 111, 640);
    push_dump(0, 1, 0, 0, 16'h0000, first.start_time, 0, 112, 333, 1'b1);
    push_dump(0, 2, 0, 1, 16'h0000, first.start_time, 0, 113, 640);
    push_dump(1, 0, 1, 0, 16'h0000, second.start_time, 0, 114, 101, 1'b1);
    push_dump(1, 1, 0, 0, 16'h0000, second.start_time, 0, 116, 600);
    push_dump(1, 2, 0, 1, 16'h0000, second.start_time, 0, 115, 640);
    wait_results(2);
    check_value("closes", closes_seen, 2, "close_fields");
    check_value("results sent", results_sent, 2);
  endtask

  // With the framer stalled, one integration is read out and two closed ones
  // wait behind it, so the close of a fourth waits for room in the queue.
  task automatic run_queue();
    Expected sums [5];

    foreach (sums[i]) sums[i] = make(i, 64'h000B_0000_0000 + 64'(i) * 64'h1000);
    sums[0].add(121, 640);
    sums[1].add(122, 640);
    sums[2].cause_bits = 16'h0100;
    sums[3].cause_bits = 16'h0100;
    sums[4].add(125, 640);
    foreach (sums[i]) plan(sums[i]);
    release_reset();

    hold_ready = 1'b1;
    push_dump(0, 0, 1, 1, 16'h0000, sums[0].start_time, 0, 121, 640);
    push_dump(1, 0, 1, 1, 16'h0000, sums[1].start_time, 0, 122, 640);
    push_dump(2, 0, 1, 1, 16'h0000, sums[2].start_time, 1, 0, 0);
    push_dump(3, 0, 1, 1, 16'h0000, sums[3].start_time, 1, 0, 0);
    push_dump(4, 0, 1, 1, 16'h0000, sums[4].start_time, 0, 125, 640);
    wait (closes_seen == 3);
    repeat (3000) @(posedge sys_clk);
    check_value("closes with the queue full", closes_seen, 3, "close_wait");
    check_value("integration", integration, 3);

    hold_ready = 1'b0;
    wait_results(5);
    check_value("cycles dropped", cycles_dropped, 2);
    check_value("results sent", results_sent, 5);
  endtask

  // A sys_clk reset while one integration is read out and another waits. The
  // reset falls while a bin waits for the framer and an odd number of readout
  // rows has been requested.
  task automatic run_readout_reset();
    Expected lost [2];
    Expected after [2];

    foreach (lost[i]) lost[i] = make(i, 64'h000C_0000_0000 + 64'(i) * 64'h1000);
    foreach (after[i]) after[i] = make(i + 2, 64'h000C_0001_0000 + 64'(i) * 64'h1000);
    lost[0].add(131, 640);
    lost[1].add(132, 640);
    expected.push_back(lost[0]);
    expected.push_back(lost[1]);
    release_reset();

    hold_ready = 1'b1;
    push_dump(0, 0, 1, 1, 16'h0000, lost[0].start_time, 0, 131, 640);
    push_dump(1, 0, 1, 1, 16'h0000, lost[1].start_time, 0, 132, 640);
    wait_drained();
    wait (closes_seen == 2);
    steady_ready = 1'b1;
    hold_ready   = 1'b0;
    wait (result_bin > 100);
    hold_ready = 1'b1;
    wait (res_valid && !res_ready && dut.readout.fill_half);
    assert_reset();
    expected.delete();
    current    = null;
    result_bin = 0;
    deassert_reset(5);
    readout_lost = 1'b1;

    // Both buffers are free again, so neither integration after the reset
    // loses a cycle while the framer is stalled.
    hold_ready   = 1'b1;
    steady_ready = 1'b0;
    after[0].add(133, 640);
    after[1].add(134, 640);
    push_dump(2, 0, 1, 1, 16'h0000, after[0].start_time, 0, 133, 640);
    push_dump(3, 0, 1, 1, 16'h0000, after[1].start_time, 0, 134, 640);
    wait_drained();
    wait (closes_seen == 4);
    check_value("cycles dropped after the reset", cycles_dropped, 0, "reset_readout");
    expected.push_back(after[0]);
    expected.push_back(after[1]);
    hold_ready = 1'b0;
    wait_results(2);
    check_value("results sent", results_sent, 2, "reset_readout");
  endtask

  // Rule 12 of section 5.6 marks an integration closed by a newer header with
  // cause 8.
  task automatic run_newer_cause();
    Expected first;
    Expected second;

    first  = make(0, 64'h000D_0000_0000);
    second = make(1, 64'h000D_0000_1000);
    first.add(141, 640);
    first.add(142, 640);
    first.cause_bits = 16'h0100;
    second.add(143, 640);
    plan(first);
    plan(second);
    release_reset();

    push_dump(0, 0, 1, 0, 16'h0000, first.start_time, 0, 141, 640);
    push_dump(0, 1, 0, 0, 16'h0000, first.start_time, 0, 142, 640);
    push_dump(1, 0, 1, 1, 16'h0000, second.start_time, 0, 143, 640);
    wait_results(2);
  endtask

  // One integration fills rows 0 to rows - 1 of one SDRAM bank, 64 bins a row
  // and 8 words a bin, the in-phase part first and the low word first.
  task automatic check_buffer(input Expected sums, input int rows);
    int          bank;
    int          banks_used;
    int          missing;
    int          last_bin;
    logic [63:0] part;

    bank       = 0;
    banks_used = 0;
    for (int b = 0; b < 4; b++)
      if (sdram.memory.exists((32'(b) << 22) | 32'd0)) begin
        bank = b;
        banks_used++;
      end
    check_value("banks holding a buffer", banks_used, 1);
    check_value("words written", sdram.memory.num(), (rows + int'(planted("rows"))) * 512);

    missing = 0;
    for (int r = 0; r < rows; r++)
      if (!sdram.memory.exists((32'(bank) << 22) | (32'(r) << 9))
          || !sdram.memory.exists((32'(bank) << 22) | (32'(r) << 9) | 32'd511))
        missing++;
    check_value("buffer rows not written", missing, 0);
    if (sdram.memory.exists((32'(bank) << 22) | (32'(rows) << 9)))
      fail($sformatf("row %0d of bank %0d written beyond the buffer", rows, bank));

    last_bin = rows * 64 - 1;
    for (int word = 0; word < 8; word++) begin
      part = 64'(word < 4 ? sums.re[last_bin] : sums.im[last_bin]);
      check_value($sformatf("bin %0d word %0d in row %0d", last_bin, word, rows - 1),
                  longint'(sdram.memory[(32'(bank) << 22) | (32'(rows - 1) << 9) |
                                        32'(504 + word)]),
                  longint'(part[16 * (word % 4) +: 16]));
    end
  endtask

  // Both variants at full size. The read-add-write update must end within the
  // dead time of its variant, a pulse period less the G + K gates of a window.
  task automatic run_full(input int gates, input int lags);
    Expected only;
    int      bin_total;
    int      rows;
    longint  start;
    longint  writes;
    longint  first_time;
    longint  add_time;
    longint  budget;

    bin_total     = 8 * gates * lags;
    rows          = bin_total / 64;
    cfg_bins      = 16'(bin_total);
    cfg_datagrams = 16'(rows);
    steady_ready  = 1'b1;
    dump_gaps     = 1'b0;
    only = make(0, 64'h0008_0000_0000);
    budget = planted("budget") ? 64'd1_000_000_000 : PULSE_PS - longint'(gates + lags) * GATE_PS;
    release_reset();
    wait (sdram.initialized);

    // First cycle: write only
    writes = sdram.write_commands;
    push_dump(0, 0, 1, 0, 16'h0000, only.start_time, 0, 91, bin_total);
    wait (header_pops == 1);
    start = header_pop_time;
    wait (sdram.write_commands == writes + bin_total);
    first_time = sdram.last_write_ps + 7 * CLOCK_PS - start;

    // Second cycle: read, add and write
    writes = sdram.write_commands;
    push_dump(0, 1, 0, 1, 16'h0000, only.start_time, 0, 92, bin_total);
    wait (header_pops == 2);
    start = header_pop_time;
    wait (sdram.write_commands == writes + bin_total);
    add_time = sdram.last_write_ps + 7 * CLOCK_PS - start;

    $display("update of %0d bins in %0d rows: write %0d.%03d ms, read-add-write %0d.%03d ms, limit %0d.%03d ms",
             bin_total, rows, first_time / 1_000_000_000, (first_time / 1_000_000) % 1000,
             add_time / 1_000_000_000, (add_time / 1_000_000) % 1000,
             budget / 1_000_000_000, (budget / 1_000_000) % 1000);
    if (add_time >= budget) fail("read-add-write update exceeds the dead time", "budget");

    only.add(91, bin_total);
    only.add(92, bin_total);
    expected.push_back(only);
    wait_results(1);
    check_value("results sent", results_sent, 1);

    // The update reads every row once and the readout once more, one burst a bin.
    check_value("read bursts", sdram.read_commands, 2 * bin_total);
    check_buffer(only, rows);
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    longint limit;

    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    if (!$value$plusargs("plant=%s", plant)) plant = "none";
    limit = (scenario inside {"full_s", "full_l"}) ? 64'd14_000_000_000 : 64'd4_000_000_000;

    repeat (10) @(posedge sys_clk);
    fork
      begin
        case (scenario)
          "basic":   run_basic();
          "cutoff":  run_cutoff();
          "dropped": run_dropped();
          "newer":   run_newer();
          "skip":    run_skip();
          "reset":   run_reset();
          "stop":    run_stop();
          "full_s":  run_full(208, 16);
          "full_l":  run_full(96, 32);
          "closes":  run_closes();
          "held":    run_held();
          "queue":   run_queue();
          "readout_reset": run_readout_reset();
          "newer_cause":   run_newer_cause();
          default:   fail($sformatf("unknown scenario %s", scenario));
        endcase
      end
      begin
        #(limit);
        fail($sformatf("time-out, %0d results received, %0d still expected", results_received, expected.size()), "timeout");
      end
    join_any
    disable fork;

    repeat (100) @(posedge sys_clk);
    if (expected.size() != 0) fail($sformatf("%0d results never arrived", expected.size()));

    // The model's end-of-run checks
    tb_pkg::ending = 1'b1;
    #1;

    $display("scenario %s, plant %s: %0d results, refresh debt at most %0d, %0d testbench and %0d SDRAM errors",
             scenario, plant, results_received, sdram.worst_refresh_debt, errors, sdram.violations);
    if (errors != 0 || sdram.violations != 0) $fatal(1, "FAIL %s", scenario);
    $display("PASS %s", scenario);
    $finish;
  end

endmodule
