// ============================================================================
// tb_beam_unit.sv
// Self-checking testbench for beam_unit
// ============================================================================

`timescale 1ns / 1ps

module tb_beam_unit;

  import tarpon_pkg::*;

  // ---------------------------------------------------------------- test sizes
  localparam int     SS            = 2400;
  localparam int     SECOND        = 60 * SS;
  localparam longint FIRST_PPS     = 8000;
  localparam longint FIRST_SECOND  = 100;
  localparam longint BASE          = FIRST_SECOND * SS;
  localparam int     PPS_WIDTH     = 600;
  localparam int     TRIGGER_WIDTH = 120;
  localparam int     PERIOD        = 400;
  localparam int     CODE          = 4;
  localparam int     CYCLES        = 3;
  localparam int     TOLERANCE     = 4;
  localparam int     DELAY         = 20;
  localparam longint ARM_SAMPLE    = BASE + 2 * SS;

  // ---------------------------------------------------------------- clocks
  logic   beam_clk = 1'b0;
  logic   sys_clk  = 1'b0;
  longint cycle    = 0;

  always #4.1667 beam_clk = ~beam_clk;
  always #4.0    sys_clk  = ~sys_clk;

  always @(posedge beam_clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------- unit under test
  logic [1:0]         beam_rst = '1;
  logic               pps_in = 1'b0;
  logic               trigger_in = 1'b0;
  run_cfg_t           cfg;
  logic               cfg_valid = 1'b0;
  logic [3:0][3:0]    fs_rd_slot;
  logic [3:0][4:0]    fs_rd_element;
  logic [3:0][20:0]   fs_rd_want;
  logic [3:0][31:0]   fs_rd_sample;
  logic [3:0][31:0]   fs_rd_index;
  logic [3:0]         fs_locked = 4'hF;
  logic [3:0]         link_clock_ok = 4'hF;
  logic               weight_we = 1'b0;
  logic [10:0]        weight_addr = '0;
  logic [31:0]        weight_data = '0;
  logic [6:0]         power_addr = '0;
  logic [31:0]        power_data;
  logic               rec_we;
  logic [35:0]        rec_data;
  logic               rec_ready = 1'b0;
  beam_status_t       status;

  beam_unit #(.SECOND_SAMPLES(SS)) dut (.*);

  // ---------------------------------------------------------------- options and vectors
  string       case_name;
  string       plant;
  string       vectors;
  string       word_check = "";
  int          shift;
  logic [31:0] weights  [2048];
  logic [31:0] patterns [4096];
  logic [32:0] expected [8192];

  int checks = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // A named check reports its name first, so that a planted fault can be
  // traced to the check that caught it.
  function automatic void check_named(string name, bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("FAIL %s at cycle %0d: %s", name, cycle, message);
    end
  endfunction

  function automatic bit planted(string name);
    return plant == name;
  endfunction

  // ---------------------------------------------------------------- time helpers
  // A pin edge at pps + 60 k lands in the middle of sample k with the default
  // prescaler phase of 30.
  function automatic longint pin_of_sample(longint sample);
    return FIRST_PPS + (sample - BASE) * 60;
  endfunction

  // ================================================================ frame store
  logic [31:0]      store_sample [4][16][32];
  logic [31:0]      store_index  [4][16];
  logic [3:0][31:0] read_sample_stage;
  logic [3:0][31:0] read_index_stage;
  logic [3:0][31:0] held_sample;
  logic [3:0][31:0] held_index;
  logic [3:0][31:0] tested_sample;
  logic [3:0][31:0] tested_index;
  logic [3:0]       found;
  longint           frames_written = 0;
  bit [3:0]         bad_index [longint];

  initial
    for (int link = 0; link < 4; link++)
      for (int slot = 0; slot < 16; slot++) store_index[link][slot] = '1;

  always @(posedge beam_clk) begin
    for (int link = 0; link < 4; link++) begin
      read_sample_stage[link] <= store_sample[link][fs_rd_slot[link]][fs_rd_element[link]];
      read_index_stage[link]  <= store_index[link][fs_rd_slot[link]];
      found[link]             <= held_index[link] == 32'(fs_rd_want[link]);
      tested_index[link]      <= held_index[link];
      fs_rd_index[link]       <= found[link] ? tested_index[link] : '1;
    end
    held_sample   <= read_sample_stage;
    held_index    <= read_index_stage;
    tested_sample <= held_sample;
    fs_rd_sample  <= tested_sample;
  end

  // Frame k after the first PPS arrives three periods after its sample.
  always @(negedge beam_clk)
    if (cycle + 1 >= FIRST_PPS + 60 * frames_written + 180) begin
      automatic longint sample = BASE + frames_written;
      automatic int     slot   = int'(sample % 16);
      automatic int     base   = int'(sample % 32) * 128;
      for (int link = 0; link < 4; link++) begin
        for (int element = 0; element < 32; element++)
          store_sample[link][slot][element] = patterns[base + 32 * link + element];
        store_index[link][slot] = 32'(sample % SS);
        if (bad_index.exists(sample) && bad_index[sample][link])
          store_index[link][slot] ^= 32'h1;
      end
      if (planted("beam_data") && sample == BASE + 792)
        store_sample[1][slot][9] ^= 32'h4000_0000;
      if (planted("mismatch") && sample == BASE + 520)
        store_index[2][slot] ^= 32'h8000_0000;
      frames_written++;
    end

  // ================================================================ PPS and triggers
  longint pps_skip = -1;
  longint triggers [$];
  int     trigger_pointer = 0;

  always @(negedge beam_clk) begin
    automatic longint next   = cycle + 1;
    automatic longint offset = next - FIRST_PPS;
    automatic longint second = FIRST_SECOND + offset / SECOND;
    pps_in <= offset >= 0 && offset % SECOND < PPS_WIDTH && second != pps_skip;
    if (offset >= 0 && offset % SECOND == 0)
      cfg.second_count <= 32'(second);

    while (trigger_pointer < triggers.size() &&
           triggers[trigger_pointer] + TRIGGER_WIDTH <= next)
      trigger_pointer++;
    trigger_in <= trigger_pointer < triggers.size() && triggers[trigger_pointer] <= next;
  end

  function automatic void add_trigger(longint sample, int jitter = 0);
    triggers.push_back(pin_of_sample(sample) + jitter);
    triggers.sort();
  endfunction

  // ================================================================ expectations
  typedef struct {
    bit     missing;
    longint low;
    longint high;
    longint trigger_time;
    int     row;
    bit     first_pulse;
    bit     last_pulse;
    bit     first_cycle;
    bit     last_cycle;
    int     integration;
    int     cycle_number;
    bit     seen;
  } pulse_t;

  typedef struct {
    int     cause;
    longint low;
    longint high;
    int     hits;
  } cause_window_t;

  typedef struct {
    int     link;
    longint low;
    longint high;
  } exclusion_t;

  pulse_t        pulses [$];
  cause_window_t cause_windows [$];
  exclusion_t    exclusions [$];
  longint        buffer_change [$];
  int            buffer_value [$];
  int            first_buffer = 0;
  longint        stop_after = -1;
  bit            stop_seen = 0;
  longint        arm_time = 0;

  function automatic void expect_pulse(longint pulse, bit missing);
    pulse_t entry;
    longint code_cycle = pulse / CODE;
    entry.missing      = missing;
    entry.trigger_time = arm_time + pulse * PERIOD;
    entry.low          = missing ? entry.trigger_time + TOLERANCE - 9 : entry.trigger_time + DELAY;
    entry.high         = missing ? entry.trigger_time + TOLERANCE - 7 : entry.trigger_time + DELAY;
    entry.row          = int'(pulse % CODE);
    entry.first_pulse  = entry.row == 0;
    entry.last_pulse   = entry.row == CODE - 1;
    entry.cycle_number = int'(code_cycle % CYCLES);
    entry.first_cycle  = entry.cycle_number == 0;
    entry.last_cycle   = entry.cycle_number == CYCLES - 1;
    entry.integration  = int'(code_cycle / CYCLES);
    entry.seen         = 0;
    pulses.push_back(entry);
  endfunction

  function automatic void expect_cause(int cause, longint low, longint high);
    cause_window_t window;
    window.cause = cause;
    window.low   = low;
    window.high  = high;
    window.hits  = 0;
    cause_windows.push_back(window);
  endfunction

  function automatic void exclude(int link, longint low, longint high);
    exclusion_t entry;
    entry.link = link;
    entry.low  = low;
    entry.high = high;
    exclusions.push_back(entry);
  endfunction

  function automatic void change_buffer(longint sample, int buffer);
    buffer_change.push_back(sample);
    buffer_value.push_back(buffer);
  endfunction

  function automatic int buffer_of(longint sample);
    int buffer = first_buffer;
    foreach (buffer_change[i])
      if (sample >= buffer_change[i]) buffer = buffer_value[i];
    return buffer;
  endfunction

  function automatic logic [3:0] mask_of(longint sample);
    logic [3:0] mask = '0;
    if (bad_index.exists(sample)) mask = bad_index[sample];
    foreach (exclusions[i])
      if (sample >= exclusions[i].low && sample < exclusions[i].high)
        mask[exclusions[i].link] = 1'b1;
    return mask;
  endfunction

  // ================================================================ record checks
  logic [35:0] record_words [12];
  int          record_count = 0;
  longint      record_sample;
  longint      last_sample = -1;
  bit          gap_allowed = 1;
  int          records = 0;
  int          saturation_expected [8];
  logic [7:0][31:0] saturation_seen;
  int          mismatches_expected [4];

  function automatic void check_record(longint sample);
    logic [35:0] pulse_word   = record_words[0];
    logic [35:0] numbers_word = record_words[1];
    logic [47:0] time_field   = {record_words[2][15:0], record_words[3][31:0]};
    int          buffer       = buffer_of(sample);
    logic [3:0]  mask         = mask_of(sample);
    bit          any_saturated = 0;
    bit          window_start = pulse_word[31];
    bit          missing      = pulse_word[30];
    bit          stop         = pulse_word[19];
    int          matched      = -1;

    records++;

    // Order
    if (!gap_allowed)
      check(sample == last_sample + 1, $sformatf("record of sample %0d follows %0d", sample, last_sample));
    else
      check(sample > last_sample, $sformatf("record of sample %0d after %0d", sample, last_sample));
    gap_allowed = 0;
    last_sample = sample;

    // Word kinds
    check(pulse_word[35:32] == REC_PULSE && numbers_word[35:32] == REC_NUMBERS &&
          record_words[2][35:32] == REC_TIME_HI && record_words[3][35:32] == REC_TIME_LO &&
          record_words[2][31:16] == 16'h0 && pulse_word[17:16] == 2'b00,
          $sformatf("record %0d header kinds", sample));

    // Beams
    for (int beam = 0; beam < 8; beam++) begin
      int          position = ((buffer * 16 + int'(mask)) * 32 + int'(sample % 32)) * 8 + beam;
      logic [32:0] golden   = expected[position];
      check_named(word_check == "" ? "beam_word" : word_check,
                  record_words[4 + beam][35:32] == 4'(beam) &&
                  record_words[4 + beam][31:0] == golden[31:0],
                  $sformatf("sample %0d beam %0d: %h, expected %h (buffer %0d, mask %b, pattern %0d)",
                            sample, beam, record_words[4 + beam][31:0], golden[31:0], buffer, mask,
                            sample % 32));
      any_saturated |= golden[32];
      saturation_expected[beam] += int'(golden[32]);
    end

    // Causes
    check(pulse_word[3:0] == mask, $sformatf("sample %0d link causes %b, expected %b",
                                             sample, pulse_word[3:0], mask));
    check(pulse_word[CAUSE_SATURATED] == any_saturated,
          $sformatf("sample %0d saturation cause %b", sample, pulse_word[CAUSE_SATURATED]));
    check(pulse_word[CAUSE_TRIG_MISS] == missing, $sformatf("sample %0d missing cause", sample));
    check(pulse_word[CAUSE_REFERENCE] == 0 && pulse_word[11:8] == 0 && pulse_word[15:14] == 0,
          $sformatf("sample %0d unexpected cause bits %h", sample, pulse_word[15:0]));
    for (int cause = 6; cause <= 13; cause++) begin
      bit found = 0;
      if (!(cause == CAUSE_TRIG_EXTRA || cause == CAUSE_PPS || cause == CAUSE_WEIGHTS)) continue;
      if (!pulse_word[cause]) continue;
      foreach (cause_windows[i])
        if (cause_windows[i].cause == cause && sample >= cause_windows[i].low &&
            sample <= cause_windows[i].high) begin
          cause_windows[i].hits++;
          found = 1;
        end
      check(found, $sformatf("sample %0d cause %0d outside every expected window", sample, cause));
    end

    // Pulse fields
    if (window_start || missing) begin
      foreach (pulses[i])
        if (matched < 0 && !pulses[i].seen && pulses[i].missing == missing &&
            sample >= pulses[i].low && sample <= pulses[i].high)
          matched = i;
      check(matched >= 0 && !(window_start && missing),
            $sformatf("sample %0d unexpected %s", sample, missing ? "missing pulse" : "window start"));
      if (matched >= 0) begin
        pulse_t want = pulses[matched];
        pulses[matched].seen = 1;
        check(time_field == want.trigger_time[47:0] &&
              pulse_word[29:24] == 6'(want.row) &&
              pulse_word[23] == want.first_pulse && pulse_word[22] == want.last_pulse &&
              pulse_word[21] == want.first_cycle && pulse_word[20] == want.last_cycle &&
              numbers_word[31:16] == 16'(want.integration) &&
              numbers_word[15:0] == 16'(want.cycle_number) && !stop,
              $sformatf("sample %0d pulse fields: time %0d row %0d flags %b numbers %0d/%0d, expected time %0d row %0d flags %b%b%b%b numbers %0d/%0d",
                        sample, time_field, pulse_word[29:24], pulse_word[23:20],
                        numbers_word[31:16], numbers_word[15:0], want.trigger_time, want.row,
                        want.first_pulse, want.last_pulse, want.first_cycle, want.last_cycle,
                        want.integration, want.cycle_number));
      end
    end else begin
      check(pulse_word[29:18] == '0 && numbers_word[31:0] == '0 && time_field == '0 || stop,
            $sformatf("sample %0d pulse fields not zero", sample));
    end

    // The buffer taken at a boundary is carried by its first pulse alone.
    check(pulse_word[23] ? (!window_start || pulse_word[18] == 1'(buffer)) : !pulse_word[18],
          $sformatf("sample %0d weight buffer bit %b, buffer %0d", sample, pulse_word[18], buffer));

    if (stop) begin
      check(stop_after >= 0 && sample >= stop_after && !stop_seen && pulse_word[29:20] == '0 &&
            numbers_word[31:0] == '0 && time_field == '0,
            $sformatf("sample %0d unexpected stop record", sample));
      stop_seen = 1;
    end
  endfunction

  // Records are gathered as the crossing would take them. A drop of
  // rec_ready flushes the crossing, so a partial record is discarded.
  always @(posedge beam_clk) begin
    if (rec_we && !rec_ready) fail("rec_we while rec_ready is low");
    if (!rec_ready && !planted("record_cut")) begin
      if (record_count != 0) gap_allowed = 1;
      record_count = 0;
    end else if (rec_we) begin
      if (record_count == 0) record_sample = longint'(dut.former.word_sample);
      record_words[record_count] = rec_data;
      record_count++;
      if (record_count == 12) begin
        saturation_seen = status.saturation;
        check_record(record_sample);
        record_count = 0;
      end
    end
  end

  // ================================================================ time copies
  // The time base keeps the sample time in three counters, one each for the
  // trigger stamp, the pulse unit and the former, which must never differ.
  always @(posedge beam_clk)
    check_named("time_copies", dut.timebase.time_copy[0] == dut.timebase.time_copy[1] &&
                               dut.timebase.time_copy[0] == dut.timebase.time_copy[2],
                $sformatf("time copies %0d %0d %0d", dut.timebase.time_copy[0],
                          dut.timebase.time_copy[1], dut.timebase.time_copy[2]));

  // ================================================================ element power
  function automatic longint energy(logic [31:0] value);
    logic signed [7:0] upper_i = value[31:24];
    logic signed [7:0] upper_q = value[15:8];
    return longint'(upper_i) * longint'(upper_i) + longint'(upper_q) * longint'(upper_q);
  endfunction

  task automatic check_power(longint low, longint high);
    for (int element = 0; element < 128; element++) begin
      longint total = 0;
      logic [31:0] value;
      for (longint sample = low; sample < high; sample++)
        if (!mask_of(sample)[element / 32])
          total += energy(patterns[int'(sample % 32) * 128 + element]);
      if (total > 64'hFFFF_FFFF) total = 64'hFFFF_FFFF;
      @(negedge sys_clk);
      power_addr = 7'(element);
      @(negedge sys_clk);
      @(negedge sys_clk);
      value = power_data;
      check(value == 32'(total), $sformatf("element %0d power %0d, expected %0d", element, value, total));
    end
  endtask

  // ================================================================ stimulus helpers
  task automatic wait_cycle(longint target);
    while (cycle < target) @(posedge beam_clk);
  endtask

  task automatic wait_sample(longint sample, int offset = 0);
    wait_cycle(pin_of_sample(sample) + offset);
    @(negedge beam_clk);
  endtask

  task automatic write_weights(int buffer, bit corrupt);
    for (int beam = 0; beam < 8; beam++)
      for (int element = 0; element < 128; element++) begin
        @(negedge sys_clk);
        weight_we   = 1'b1;
        weight_addr = {1'(buffer), 3'(beam), 7'(element)};
        weight_data = weights[(buffer * 8 + beam) * 128 + element] ^ (corrupt ? 32'h0123_4567 : 32'h0);
      end
    @(negedge sys_clk);
    weight_we = 1'b0;
  endtask

  task automatic write_weight(int buffer, int beam, int element, logic [31:0] value);
    @(negedge sys_clk);
    weight_we   = 1'b1;
    weight_addr = {1'(buffer), 3'(beam), 7'(element)};
    weight_data = value;
    @(negedge sys_clk);
    weight_we = 1'b0;
  endtask

  task automatic arm(longint second, longint offset);
    arm_time       = second * SS + offset;
    cfg.arm_second = 32'(second);
    cfg.arm_offset = 21'(offset);
    cfg.arm_epoch  = cfg.arm_epoch + 1'b1;
    cfg.run        = 1'b1;
  endtask

  // Transmitter pulses every PERIOD from the given sample on.
  task automatic transmit(longint first, longint last, longint skip_a = -1, longint skip_b = -1);
    for (longint sample = first; sample <= last; sample += PERIOD)
      if (sample != skip_a && sample != skip_b) add_trigger(sample);
  endtask

  // Reset of the beam domain. The crossing goes unready and the configuration
  // copy invalid with it.
  task automatic beam_reset(int length);
    @(negedge beam_clk);
    beam_rst  = '1;
    cfg_valid = 1'b0;
    rec_ready = 1'b0;
    gap_allowed = 1;
    repeat (length) @(negedge beam_clk);
    beam_rst = '0;
    @(negedge beam_clk);
    rec_ready = 1'b1;
    repeat (20) @(negedge beam_clk);
    cfg_valid = 1'b1;
  endtask

  // ================================================================ scenarios
  task automatic run_arith();
    // Stored-index mismatches, and losses of lock and clock while stopped.
    bad_index[BASE + 500] = 4'b0100;
    bad_index[BASE + 501] = 4'b0001;
    bad_index[BASE + 540] = 4'b1010;
    mismatches_expected = '{1, 1, 1, 1};
    exclude(3, BASE + 700 - 7, BASE + 760 - 7);
    exclude(2, BASE + 900 - 7, BASE + 950 - 7);
    wait_sample(BASE + 700);
    fs_locked[3] = 1'b0;
    wait_sample(BASE + 760);
    fs_locked[3] = 1'b1;
    wait_sample(BASE + 900);
    link_clock_ok[2] = 1'b0;
    wait_sample(BASE + 950);
    link_clock_ok[2] = 1'b1;
    wait_sample(BASE + 2 * SS + 600);
  endtask

  task automatic run_pulses();
    // A late arm first, then pulse 0 on the PPS edge two seconds on.
    transmit(BASE + 400, ARM_SAMPLE + 29 * PERIOD + 2000,
             ARM_SAMPLE + 3 * PERIOD, ARM_SAMPLE + 5 * PERIOD);
    add_trigger(ARM_SAMPLE + 3 * PERIOD, 20);
    add_trigger(ARM_SAMPLE + 5 * PERIOD, -20);
    wait_sample(BASE + 1500);
    arm(planted("arm_late") ? FIRST_SECOND + 2 : FIRST_SECOND + 1, 0);
    wait_sample(BASE + 1600);
    check(status.arm_late == 1'b1 && status.running == 1'b0, "late arm not refused");
    wait_sample(BASE + 2600);
    arm(FIRST_SECOND + 2, 0);
    for (int pulse = 0; pulse < 30; pulse++) expect_pulse(pulse, 0);
    wait_sample(ARM_SAMPLE + 8 * PERIOD + 100);
    check_power(ARM_SAMPLE + 4 * PERIOD + (planted("power") ? 1 : 0), ARM_SAMPLE + 8 * PERIOD);
    wait_sample(ARM_SAMPLE + 29 * PERIOD + 200);
    cfg.run = 1'b0;
    stop_after = ARM_SAMPLE + 29 * PERIOD + DELAY;
    wait_sample(ARM_SAMPLE + 30 * PERIOD + 600);
    check(status.running == 1'b0 && status.arm_late == 1'b0 && status.arm_epoch == 4'd2 &&
          status.integration == 16'd2 && status.trig_missing == 0 && status.trig_extra == 0,
          "status after the run");
    check(stop_seen, "no stop record");
  endtask

  task automatic run_missing();
    longint start = ARM_SAMPLE + 1000;
    transmit(BASE + 400 + 1000, start + 24 * PERIOD,
             planted("missing") ? -1 : start, start + 6 * PERIOD);
    wait_sample(BASE + 2600);
    arm(FIRST_SECOND + 2, 1000);
    expect_pulse(0, 1);
    expect_pulse(6, 1);
    for (int pulse = 1; pulse <= 24; pulse++)
      if (pulse != 6) expect_pulse(pulse, 0);
    wait_sample(start + 25 * PERIOD);
    check(status.trig_missing == 2 && status.trig_extra == 0, "missing pulse count");
  endtask

  task automatic run_interference();
    longint start = ARM_SAMPLE + 200;
    transmit(BASE + 200, start + 20 * PERIOD);
    add_trigger(start + PERIOD * 4 / 10);
    add_trigger(planted("extra") ? start + PERIOD - 2 : start + PERIOD * 8 / 10);
    expect_cause(CAUSE_TRIG_EXTRA, start + PERIOD * 4 / 10 - 10, start + PERIOD * 4 / 10 - 8);
    expect_cause(CAUSE_TRIG_EXTRA, start + PERIOD * 8 / 10 - 10, start + PERIOD * 8 / 10 - 8);
    wait_sample(BASE + 2600);
    arm(FIRST_SECOND + 2, 200);
    for (int pulse = 0; pulse <= 20; pulse++) expect_pulse(pulse, 0);
    wait_sample(start + 21 * PERIOD);
    check(status.trig_extra == 2 && status.trig_missing == 0, "extra trigger count");
  endtask

  task automatic run_swap();
    longint swap_at = planted("swap") ? ARM_SAMPLE + 8 * PERIOD : ARM_SAMPLE + 4 * PERIOD;
    transmit(BASE + 400, ARM_SAMPLE + 14 * PERIOD);
    write_weights(1, 1);
    wait_sample(BASE + 2600);
    arm(FIRST_SECOND + 2, 0);
    for (int pulse = 0; pulse <= 14; pulse++) expect_pulse(pulse, 0);

    // Buffer 1 is written while buffer 0 is in use, then swapped in at the
    // next code cycle, which is not the first of its integration.
    wait_sample(ARM_SAMPLE + 100);
    write_weights(1, 0);
    wait_sample(ARM_SAMPLE + 900);
    cfg.weight_select = 1'b1;
    change_buffer(swap_at, 1);
    expect_cause(CAUSE_WEIGHTS, ARM_SAMPLE + 4 * PERIOD - 10, ARM_SAMPLE + 4 * PERIOD - 8);
    wait_sample(ARM_SAMPLE + 4 * PERIOD - 200);
    check(status.weight_in_use == 1'b0, "swap taken before the boundary");
    wait_sample(ARM_SAMPLE + 4 * PERIOD + 100);
    check(status.weight_in_use == 1'b1, "swap not taken at the boundary");

    // Back to buffer 0 at the first cycle of integration 1, with no cause 13.
    wait_sample(ARM_SAMPLE + 8 * PERIOD + 100);
    cfg.weight_select = 1'b0;
    change_buffer(ARM_SAMPLE + 12 * PERIOD, 0);
    wait_sample(ARM_SAMPLE + 14 * PERIOD + 200);
  endtask

  task automatic run_include();
    transmit(BASE + 400, ARM_SAMPLE + 14 * PERIOD);
    wait_sample(BASE + 2600);
    arm(FIRST_SECOND + 2, 0);
    for (int pulse = 0; pulse <= 14; pulse++) expect_pulse(pulse, 0);

    // Lost in cycle 0, relocked in cycle 0, back at the boundary of cycle 1.
    exclude(1, ARM_SAMPLE + 500 - 7, ARM_SAMPLE + 4 * PERIOD - 7);
    wait_sample(planted("include") ? ARM_SAMPLE + 520 : ARM_SAMPLE + 500);
    fs_locked[1] = 1'b0;
    wait_sample(ARM_SAMPLE + 900);
    fs_locked[1] = 1'b1;

    // Clock loss of link 2 through its synchronizer.
    exclude(2, ARM_SAMPLE + 2000 - 7, ARM_SAMPLE + 8 * PERIOD - 7);
    wait_sample(ARM_SAMPLE + 2000);
    link_clock_ok[2] = 1'b0;
    wait_sample(ARM_SAMPLE + 2100);
    link_clock_ok[2] = 1'b1;

    // Relocked ten cycles before the boundary's trigger joins at it.
    exclude(3, ARM_SAMPLE + 3500 - 7, ARM_SAMPLE + 12 * PERIOD - 7);
    wait_sample(ARM_SAMPLE + 3500);
    fs_locked[3] = 1'b0;
    wait_cycle(pin_of_sample(ARM_SAMPLE + 12 * PERIOD) - 11);
    @(negedge beam_clk);
    fs_locked[3] = 1'b1;
    wait_sample(ARM_SAMPLE + 14 * PERIOD + 200);
  endtask

  task automatic run_reset();
    longint restart_a = ARM_SAMPLE + 8 * PERIOD;
    longint restart_b = ARM_SAMPLE + 16 * PERIOD;
    transmit(BASE + 400, ARM_SAMPLE + 22 * PERIOD);
    first_buffer      = 1;
    cfg.weight_select = 1'b1;
    wait_sample(BASE + 2600);
    arm(FIRST_SECOND + 2, 0);
    expect_pulse(0, 0);
    expect_pulse(1, 0);

    // Buffer 1 live: reset, resume on buffer 1 after the next PPS, pulses
    // again from the next cycle boundary.
    wait_sample(ARM_SAMPLE + 700);
    if (planted("reset_select")) cfg.weight_select = 1'b0;
    beam_reset(50);
    for (longint pulse = (restart_a - ARM_SAMPLE) / PERIOD; pulse <= 9; pulse++)
      expect_pulse(pulse, 0);

    // Swap pending: reset, resume on buffer 0 as held by sys. A weight is
    // rewritten in the first sys_clk cycle after the reset ends.
    wait_sample(ARM_SAMPLE + 3500);
    cfg.weight_select = 1'b0;
    change_buffer(ARM_SAMPLE + 3700, 0);
    wait_sample(ARM_SAMPLE + 3700);
    beam_reset_with_write(50);
    for (longint pulse = (restart_b - ARM_SAMPLE) / PERIOD; pulse <= 22; pulse++)
      expect_pulse(pulse, 0);

    // Buffer 1, with the rewritten weight, comes back at a boundary.
    wait_sample(ARM_SAMPLE + 6500);
    cfg.weight_select = 1'b1;
    change_buffer(ARM_SAMPLE + 20 * PERIOD, 1);
    expect_cause(CAUSE_WEIGHTS, ARM_SAMPLE + 20 * PERIOD - 10, ARM_SAMPLE + 20 * PERIOD - 8);

    // A drop of rec_ready in the middle of a record: from cycle 22 of the
    // sample, the first cycle on which a record is under way.
    wait_sample(ARM_SAMPLE + 8500, 22);
    while (record_count < 2 || record_count > 9) @(negedge beam_clk);
    rec_ready = 1'b0;
    if (!planted("record_cut")) gap_allowed = 1;
    repeat (3) @(negedge beam_clk);
    rec_ready = 1'b1;
    wait_sample(ARM_SAMPLE + 22 * PERIOD + 200);
    stop_after = ARM_SAMPLE + 22 * PERIOD + DELAY;
    cfg.run = 1'b0;
    wait_sample(ARM_SAMPLE + 22 * PERIOD + 300);
    check(stop_seen, "no stop record");
  endtask

  task automatic beam_reset_with_write(int length);
    @(negedge beam_clk);
    beam_rst    = '1;
    cfg_valid   = 1'b0;
    rec_ready   = 1'b0;
    gap_allowed = 1;
    write_weight(1, 3, 77, weights[(8 + 3) * 128 + 77] ^ 32'h00FF_00FF);
    repeat (length) @(negedge beam_clk);
    beam_rst = '0;
    @(posedge sys_clk);
    if (!planted("first_write")) begin
      weight_we   = 1'b1;
      weight_addr = {1'b1, 3'd3, 7'd77};
      weight_data = weights[(8 + 3) * 128 + 77];
      @(posedge sys_clk);
      #1 weight_we = 1'b0;
    end
    @(negedge beam_clk);
    rec_ready = 1'b1;
    repeat (20) @(negedge beam_clk);
    cfg_valid = 1'b1;
  endtask

  task automatic run_reset_early();
    longint start = ARM_SAMPLE + 1000;
    transmit(BASE + 1400, start + 20 * PERIOD);
    wait_sample(BASE + 2600);
    arm(FIRST_SECOND + 2, 1000);
    wait_sample(BASE + 2700);
    check(status.running == 1'b1, "arm before the reset not taken");

    // Armed, not yet started: a reset before the PPS at ARM_SAMPLE. Time
    // returns 8 us after that PPS, 1000 samples before pulse 0, so the first
    // index is pulse 0, which is a boundary, and the restart is in time.
    // Being the run's first restart, it still has restart_low from the
    // initial zero floor in RESTART_FLOOR, after the arm time, so a restart
    // test read a cycle early would find the restart late.
    beam_reset(planted("restart_late") ? 60 * (ARM_SAMPLE + 100 - (BASE + 2700)) : 50);
    for (int pulse = 0; pulse <= 20; pulse++) expect_pulse(pulse, 0);
    wait_sample(ARM_SAMPLE - 100);
    check(status.running == 1'b0, "running before the time base is valid");
    wait_sample(ARM_SAMPLE + 200);
    check(status.running == 1'b1, "no restart before pulse 0");

    wait_sample(start + 21 * PERIOD);
    check(status.trig_missing == 0 && status.trig_extra == 0 && status.integration == 16'd1,
          "pulse counts after the restart");
  endtask

  task automatic run_pps();
    pps_skip = planted("pps") ? -1 : FIRST_SECOND + 2;
    expect_cause(CAUSE_PPS, (FIRST_SECOND + 2) * SS - 10, (FIRST_SECOND + 2) * SS - 8);
    wait_sample(BASE + 3 * SS + 600);
    check(status.pps_missing == 1, "missed PPS count");
    check(status.pps_period == 32'(SECOND), "PPS period");
  endtask

  // Beam words alone, with every element of the random patterns non-zero, so
  // that a beam sum that takes in one stream cycle too many or too few is
  // wrong.
  task automatic run_window();
    word_check = "accumulate_window";
    wait_sample(BASE + 1200);
  endtask

  // Beam words of the rounding vectors, whose sums lie on and beside the
  // ties of shift 24 and are odd and even within full scale for shift 0.
  task automatic run_rounding();
    word_check = "rounding";
    wait_sample(BASE + 1200);
  endtask

  // beam_clk resets asserted in the cycle that sets each strobe of the time
  // copies: a sample step, the PPS realign and the load of the second.
  task automatic run_time_reset();
    wait_sample(BASE + 600);
    do @(negedge beam_clk); while (dut.timebase.phase_count != 6'd58);
    beam_reset(50);

    wait_sample(BASE + SS - 50);
    do @(negedge beam_clk); while (!(dut.pps_sync && !dut.pps_last));
    beam_reset(50);

    wait_sample(BASE + 2 * SS - 50);
    do @(negedge beam_clk); while (!dut.timebase.load_done);
    beam_reset(50);

    wait_sample(BASE + 3 * SS + 1200);
    check_named("time_copies", dut.time_valid && records > 1000,
                $sformatf("time valid %b, %0d records after the resets", dut.time_valid, records));
  endtask

  // ================================================================ main
  initial begin
    if (!$value$plusargs("case=%s", case_name))   case_name = "arith";
    if (!$value$plusargs("plant=%s", plant))      plant = "";
    if (!$value$plusargs("vectors=%s", vectors))  vectors = "build/beam/vectors";
    if (!$value$plusargs("shift=%d", shift))      shift = 8;
    $readmemh({vectors, "/weights.hex"}, weights);
    $readmemh({vectors, "/patterns.hex"}, patterns);
    $readmemh({vectors, $sformatf("/expected_%0d.hex", shift)}, expected);
    if (planted("saturation")) saturation_expected[5] = 1;

    cfg                  = '0;
    cfg.code_length      = 7'(CODE);
    cfg.int_cycles       = 16'(CYCLES);
    cfg.pulse_period     = 20'(PERIOD);
    cfg.trig_tolerance   = 8'(TOLERANCE);
    cfg.gate_delay       = 20'(DELAY);
    cfg.prescaler_phase  = 6'd30;
    cfg.beam_shift       = 5'(shift);
    cfg.link_error_limit = 8'd8;
    cfg.second_count     = 32'(FIRST_SECOND - 1);

    write_weights(0, 0);
    write_weights(1, 0);
    @(negedge beam_clk);
    beam_rst = '0;
    @(negedge beam_clk);
    rec_ready = 1'b1;
    repeat (20) @(negedge beam_clk);
    cfg_valid = 1'b1;

    case (case_name)
      "arith":        run_arith();
      "pulses":       run_pulses();
      "missing":      run_missing();
      "interference": run_interference();
      "swap":         run_swap();
      "include":      run_include();
      "reset":        run_reset();
      "reset_early":  run_reset_early();
      "pps":          run_pps();
      "window":       run_window();
      "rounding":     run_rounding();
      "time_reset":   run_time_reset();
      default:        fail({"unknown case ", case_name});
    endcase

    // Closing checks
    foreach (pulses[i])
      check(pulses[i].seen || pulses[i].low > last_sample,
            $sformatf("%s of pulse at %0d not seen", pulses[i].missing ? "missing event" : "window start",
                      pulses[i].trigger_time));
    foreach (cause_windows[i])
      check(cause_windows[i].hits == 1,
            $sformatf("cause %0d seen %0d times in samples %0d to %0d", cause_windows[i].cause,
                      cause_windows[i].hits, cause_windows[i].low, cause_windows[i].high));
    if (case_name == "arith") begin
      for (int beam = 0; beam < 8; beam++)
        check(saturation_seen[beam] == 32'(saturation_expected[beam]),
              $sformatf("beam %0d saturation count %0d, expected %0d", beam,
                        saturation_seen[beam], saturation_expected[beam]));
      for (int link = 0; link < 4; link++)
        check(status.link_missing[link] == 32'(mismatches_expected[link]),
              $sformatf("link %0d missing count %0d", link, status.link_missing[link]));
      check(status.pps_period == 32'(SECOND) && status.pps_missing == 0, "PPS period");
    end
    check(records > 1000, $sformatf("only %0d records", records));

    $display("beam_unit %s shift %0d plant '%s': %0d records, %0d checks, %0d errors",
             case_name, shift, plant, records, checks, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
