// ============================================================================
// beam_pulse.sv
// Arming, pulse index from time, cycle numbering
// ============================================================================

module beam_pulse #(
  parameter int SECOND_SAMPLES = 2_000_000
) (
  input  wire                   clk,
  input  wire                   rst,
  // Phase, shift, select and second count are used elsewhere.
  /* verilator lint_off UNUSEDSIGNAL */
  input  tarpon_pkg::run_cfg_t  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                   cfg_valid,
  input  wire  [47:0]           now,
  input  wire                   sample_start,
  input  wire                   time_valid,
  input  wire                   trigger_valid,
  input  wire  [47:0]           trigger_time,

  output logic                  event_valid,
  output beam_pkg::beam_event_t event_data,
  output logic                  boundary,
  output logic [47:0]           boundary_time,
  output logic                  boundary_first_cycle,
  output logic                  extra_trigger,
  output logic                  active,
  output logic                  running,
  output logic                  arm_late,
  output logic [47:0]           arm_epoch,
  output logic [15:0]           integration,
  output logic [31:0]           missing_count,
  output logic [31:0]           extra_count
);

  localparam logic [47:0] ARM_LEAD       = 48'd2000;   // 1 ms
  localparam logic [47:0] RESTART_MARGIN = 48'd8;

  typedef enum logic [4:0] {
    IDLE,
    ARM_SCALE,
    ARM_COMPARE,
    ARM_HOLD,
    ARM_CHECK,
    RESTART_SCALE,
    RESTART_FLOOR,
    RESTART_COMPARE,
    RESTART_HOLD,
    RESTART_SETUP,
    RESTART_PERIOD,
    RESTART_ROUND,
    RESTART_CODE,
    RESTART_CYCLES,
    SETTLE,
    WATCH,
    TRIGGER_WAIT,
    TRIGGER_TEST,
    TRIGGER_ACT,
    LATE_TEST,
    LATE_ACT
  } state_t;

  state_t state;

  // ---------------------------------------------------------------- run parameters
  logic [6:0]  code_length;
  logic [15:0] int_cycles;
  logic [5:0]  final_row;
  logic [15:0] final_cycle;
  logic [19:0] period;
  logic [7:0]  tolerance;
  logic [19:0] gate_delay;
  logic [47:0] arm_time;
  logic [11:0] arm_lead;
  logic [47:0] arm_limit;
  logic [47:0] restart_floor;
  logic [47:0] restart_low;
  logic [47:0] restart_excess;
  logic [47:0] restart_pulse;
  logic        restart_partial;

  // ---------------------------------------------------------------- pulse position
  logic [47:0] expected;
  logic [47:0] expected_step;
  logic [5:0]  row_step;
  logic [15:0] cycle_step;
  logic [15:0] integ_step;
  logic [5:0]  row_next;
  logic [15:0] cycle_next;
  logic [15:0] integ_next;
  logic        report_pulse;
  logic [47:0] restart_base;
  logic [47:0] now_late;
  logic [47:0] window_low;
  logic [47:0] window_high;
  logic [5:0]  row;
  logic [15:0] cycle;
  logic [15:0] integ;
  logic        started;
  logic        epoch_known;
  logic [47:0] held_window;
  logic [47:0] expected_window;

  // Epoch of the arm last accepted, kept through a reset. A restart after a
  // reset takes up only that arm, because a run flag still set may belong to
  // an arm whose drop sys_clk has not seen, or to one not yet tested.
  /* verilator lint_off PROCASSINIT */
  logic        arm_accepted   = 1'b0;
  logic [47:0] accepted_epoch = 48'd0;
  /* verilator lint_on PROCASSINIT */

  // The 48-bit epoch compares are registered, a cycle behind cfg.
  logic        epoch_moved;
  logic        epoch_accepted;
  logic        cfg_steady;
  logic        idle_ready;

  // One flag for each act state, set as it is entered, so a taken pulse's
  // wide loads see no state decode. The window test is registered in
  // TRIGGER_TEST as well, so the take reads two registers.
  logic        act_trigger;
  logic        act_late;
  logic        trigger_hit;

  logic        trigger_pending;
  logic [47:0] trigger_held;
  logic        check_due;
  logic        window_above;
  logic        window_below;
  logic        late;
  logic        arm_in_time;
  logic        restart_in_time;

  // ---------------------------------------------------------------- sequential arithmetic
  logic        scale_start;
  logic        scale_done;
  logic [47:0] scale_product;
  logic        divide_start;
  logic        divide_done;
  logic [47:0] divide_dividend;
  logic [19:0] divide_divisor;
  logic [47:0] quotient;
  logic [19:0] remainder;

  beam_multiply #(.FACTOR(SECOND_SAMPLES)) arm_scale (
    .clk         (clk),
    .rst         (rst),
    .start       (scale_start),
    .multiplicand(cfg.arm_second),
    .done        (scale_done),
    .product     (scale_product)
  );

  beam_divide #(.WIDTH(48), .DIVISOR_WIDTH(20)) restart_divide (
    .clk      (clk),
    .rst      (rst),
    .start    (divide_start),
    .dividend (divide_dividend),
    .divisor  (divide_divisor),
    .done     (divide_done),
    .quotient (quotient),
    .remainder(remainder)
  );

  // ---------------------------------------------------------------- pulse step
  logic        watching;
  logic        stop_request;
  logic        last_row;
  logic        last_cycle;
  logic        first_row;
  logic        first_cycle;

  assign watching     = (state == SETTLE) || (state == WATCH) || (state == TRIGGER_WAIT) ||
                        (state == TRIGGER_TEST) || (state == TRIGGER_ACT) || (state == LATE_TEST) ||
                        (state == LATE_ACT);
  assign active       = running & started;

  // The event word of a taken pulse is put together a cycle ahead, in the
  // test state before its act state, from values that have held since SETTLE
  // (row, cycle, integration and the flags) or since the trigger's arrival
  // (the held trigger and its window time), so the take loads it whole. The
  // check at the end of this unit compares the word with the live values
  // whenever a pulse is taken.
  beam_pkg::beam_event_t act_word;
  logic                  test_trigger;

  always_ff @(posedge clk) begin
    act_word              <= '0;
    act_word.window_start <= test_trigger;
    act_word.missing      <= !test_trigger;
    act_word.row          <= row;
    act_word.first_pulse  <= first_row;
    act_word.last_pulse   <= last_row;
    act_word.first_cycle  <= first_cycle;
    act_word.last_cycle   <= last_cycle;
    act_word.integration  <= integ;
    act_word.cycle        <= cycle;
    act_word.trigger_time <= test_trigger ? trigger_held : expected;
    act_word.window_time  <= test_trigger ? held_window : expected_window;
  end

  // Accepted or missing pulse p_next: report it once the cycles have started,
  // then move on to the next expected time.
  task automatic take_pulse(input logic accepted);
    if (report_pulse) begin
      event_valid <= 1'b1;
      event_data  <= act_word;
      integration <= act_word.integration;
      if (!accepted) missing_count <= missing_count + 1'b1;
    end

    if (first_row) begin
      boundary             <= 1'b1;
      boundary_time        <= act_word.trigger_time;
      boundary_first_cycle <= act_word.first_cycle;
      started              <= 1'b1;
    end

    row      <= row_next;
    cycle    <= cycle_next;
    integ    <= integ_next;
    expected <= expected_step;
  endtask

  // ---------------------------------------------------------------- pulse steps
  // The next row, cycle, integration and expected time are worked out every
  // cycle; a pulse is taken at least two cycles after any of them changes.
  // The values that a taken pulse loads follow a cycle later, from the flags
  // that SETTLE sets: a pulse is taken at least three cycles after SETTLE
  // (SETTLE, WATCH, a test state, then its act state), so they are current
  // when it is taken, and the act states' enables leave the flags out.
  always_ff @(posedge clk) begin
    row_step      <= row + 1'b1;
    cycle_step    <= cycle + 1'b1;
    integ_step    <= integ + 1'b1;
    expected_step <= expected + 48'(period);
    row_next      <= last_row ? '0 : row_step;
    cycle_next    <= !last_row ? cycle : (last_cycle ? '0 : cycle_step);
    integ_next    <= (last_row && last_cycle) ? integ_step : integ;
    report_pulse  <= started || first_row;
  end

  // The restart's first expected time, restart_low less the remainder of the
  // restart division, is taken a cycle after the division ends, when the
  // remainder has held for a cycle.
  always_ff @(posedge clk)
    restart_base <= restart_low - 48'(remainder);

  // The late test compares with a copy of the sample time registered here,
  // because the time base sits away from this unit. The test runs at least
  // two cycles after the sample start at which the time steps, so the copy
  // has taken the new time by then; a time base load between samples reaches
  // the test one cycle later than the time itself.
  always_ff @(posedge clk)
    now_late <= now;

  // ---------------------------------------------------------------- restart floor
  always_ff @(posedge clk)
    restart_low <= restart_floor - 48'(tolerance);

  // ---------------------------------------------------------------- window times
  // Worked out every cycle. Both times hold still for at least two cycles
  // before a pulse is taken: the held trigger from its arrival, and the
  // expected time from the SETTLE state that follows every change.
  always_ff @(posedge clk) begin
    held_window     <= trigger_held + 48'(gate_delay);
    expected_window <= expected + 48'(gate_delay);
  end

  // ---------------------------------------------------------------- arm time copy
  // The compares and the restart difference take their own copy of the arm
  // time, loaded with it, so the one register does not also drive the
  // expected-time load.
  logic [47:0] arm_time_compare;

  (* keep *) always_ff @(posedge clk)
    if (!rst && scale_done && (state == ARM_SCALE || state == RESTART_SCALE))
      arm_time_compare <= scale_product + 48'(cfg.arm_offset);

  // ---------------------------------------------------------------- time order tests
  // Two-stage compares (beam_compare) that run every cycle. Each result is
  // read in a state that its operands have held still for two cycles before:
  //   window: the held trigger holds from its arrival and the window times
  //           from SETTLE, and TRIGGER_TEST follows at least two cycles later
  //           (WATCH, TRIGGER_WAIT) after either;
  //   arm:    the arm time copy and limit hold from the end of ARM_SCALE, and
  //           ARM_CHECK follows ARM_COMPARE and ARM_HOLD;
  //   restart: restart_low holds from RESTART_COMPARE on, and RESTART_SETUP
  //           follows RESTART_COMPARE and RESTART_HOLD.
  // The checks at the end of this unit compare each result read with the
  // one-stage test on the operands of that cycle.
  beam_compare window_low_test (
    .clk       (clk),
    .a         (trigger_held),
    .b         (window_low),
    .not_before(window_above)
  );

  beam_compare window_high_test (
    .clk       (clk),
    .a         (window_high),
    .b         (trigger_held),
    .not_before(window_below)
  );

  beam_compare arm_test (
    .clk       (clk),
    .a         (arm_time_compare),
    .b         (arm_limit),
    .not_before(arm_in_time)
  );

  beam_compare restart_test (
    .clk       (clk),
    .a         (arm_time_compare),
    .b         (restart_low),
    .not_before(restart_in_time)
  );

  // ---------------------------------------------------------------- control
  // The reset comes last and reaches only the registers that it clears, so
  // the run parameters, times and counts that every path reloads before use
  // keep it out of their enables.
  always_ff @(posedge clk) begin
    event_valid   <= 1'b0;
    boundary      <= 1'b0;
    extra_trigger <= 1'b0;
    scale_start   <= 1'b0;
    divide_start  <= 1'b0;

    // Two cycles late, which is harmless: arming and restarting take many
    // cycles before pulses are watched.
    epoch_moved    <= cfg.arm_epoch != arm_epoch;
    epoch_accepted <= cfg.arm_epoch == accepted_epoch;
    cfg_steady     <= cfg_valid;
    stop_request   <= !cfg.run || epoch_moved;

    // IDLE reads its valid flags a cycle late as well, because the time base
    // sits away from this unit; the flags fall only with a reset or a loss of
    // time, which the unit sees a cycle later in the same way.
    idle_ready     <= cfg_valid && cfg_steady && time_valid;
    act_trigger    <= 1'b0;
    act_late       <= 1'b0;
    test_trigger   <= 1'b0;

    case (state)
      IDLE: begin
        running <= 1'b0;
        started <= 1'b0;
        if (idle_ready) begin
          if (!epoch_known) begin
            epoch_known <= 1'b1;
            arm_epoch   <= cfg.arm_epoch;
            if (cfg.run && arm_accepted && epoch_accepted) begin
              scale_start <= 1'b1;
              state       <= RESTART_SCALE;
            end else if (cfg.run) begin
              arm_accepted <= 1'b0;
              scale_start  <= 1'b1;
              state        <= ARM_SCALE;
            end
          end else if (cfg.run && epoch_moved) begin
            arm_epoch    <= cfg.arm_epoch;
            arm_late     <= 1'b0;
            arm_accepted <= 1'b0;
            scale_start  <= 1'b1;
            state        <= ARM_SCALE;
          end
        end
        code_length <= cfg.code_length;
        int_cycles  <= cfg.int_cycles;
        period      <= cfg.pulse_period;
        tolerance   <= cfg.trig_tolerance;
        gate_delay  <= cfg.gate_delay;
        arm_lead    <= 12'(ARM_LEAD) + 12'(cfg.trig_tolerance);
        final_row   <= 6'(cfg.code_length - 7'd1);
        final_cycle <= cfg.int_cycles - 16'd1;
      end

      ARM_SCALE: begin
        arm_limit <= now + 48'(arm_lead);
        if (scale_done) begin
          arm_time <= scale_product + 48'(cfg.arm_offset);
          state    <= ARM_COMPARE;
        end
      end

      ARM_COMPARE:
        state <= ARM_HOLD;

      ARM_HOLD:
        state <= ARM_CHECK;

      ARM_CHECK:
        if (arm_in_time) begin
          arm_late       <= 1'b0;
          arm_accepted   <= 1'b1;
          accepted_epoch <= arm_epoch;
          running        <= 1'b1;
          expected       <= arm_time;
          row            <= '0;
          cycle          <= '0;
          integ          <= '0;
          state          <= SETTLE;
        end else begin
          arm_late <= 1'b1;
          state    <= IDLE;
        end

      // First p with E(p) + tol >= n + margin, from one division by P, then
      // the row, cycle and integration of p from two more. Each step keeps
      // to one wide add.
      RESTART_SCALE:
        if (scale_done) begin
          arm_time      <= scale_product + 48'(cfg.arm_offset);
          restart_floor <= now + RESTART_MARGIN;
          state         <= RESTART_FLOOR;
        end

      // restart_low follows restart_floor a cycle later.
      RESTART_FLOOR:
        state <= RESTART_COMPARE;

      RESTART_COMPARE: begin
        restart_excess <= restart_low - arm_time_compare;
        state          <= RESTART_HOLD;
      end

      RESTART_HOLD:
        state <= RESTART_SETUP;

      RESTART_SETUP:
        if (restart_in_time) begin
          expected <= arm_time;
          row      <= '0;
          cycle    <= '0;
          integ    <= '0;
          running  <= 1'b1;
          state    <= SETTLE;
        end else begin
          divide_dividend <= restart_excess;
          divide_divisor  <= period;
          divide_start    <= 1'b1;
          state           <= RESTART_PERIOD;
        end

      RESTART_PERIOD:
        if (divide_done) begin
          restart_pulse   <= quotient;
          restart_partial <= (remainder != '0);
          state           <= RESTART_ROUND;
        end

      // A partial period adds one period to the expected time when the next
      // division ends, by when expected_step has followed restart_base.
      RESTART_ROUND: begin
        expected        <= restart_base;
        divide_dividend <= restart_pulse + 48'(restart_partial);
        divide_divisor  <= 20'(code_length);
        divide_start    <= 1'b1;
        state           <= RESTART_CODE;
      end

      RESTART_CODE:
        if (divide_done) begin
          if (restart_partial) expected <= expected_step;
          row             <= remainder[5:0];
          divide_dividend <= quotient;
          divide_divisor  <= 20'(int_cycles);
          divide_start    <= 1'b1;
          state           <= RESTART_CYCLES;
        end

      RESTART_CYCLES:
        if (divide_done) begin
          cycle   <= remainder[15:0];
          integ   <= quotient[15:0];
          running <= 1'b1;
          state   <= SETTLE;
        end

      SETTLE: begin
        window_low  <= expected - 48'(tolerance);
        window_high <= expected + 48'(tolerance);
        first_row   <= (row == '0);
        last_row    <= (row == final_row);
        first_cycle <= (cycle == '0);
        last_cycle  <= (cycle == final_cycle);
        state       <= WATCH;
      end

      WATCH:
        if (stop_request) begin
          event_valid       <= 1'b1;
          event_data        <= '0;
          event_data.stop  <= 1'b1;
          state             <= IDLE;
        end else if (trigger_pending) begin
          state <= TRIGGER_WAIT;
        end else if (check_due) begin
          state <= LATE_TEST;
        end

      TRIGGER_WAIT: begin
        state        <= TRIGGER_TEST;
        test_trigger <= 1'b1;
      end

      TRIGGER_TEST: begin
        state       <= TRIGGER_ACT;
        act_trigger <= 1'b1;
        trigger_hit <= window_above && window_below;
      end

      TRIGGER_ACT:
        if (trigger_hit) begin
          state <= SETTLE;
        end else begin
          if (started) begin
            extra_trigger <= 1'b1;
            extra_count   <= extra_count + 1'b1;
          end
          state <= WATCH;
        end

      LATE_TEST: begin
        late     <= !beam_pkg::not_before(window_high, now_late);
        state    <= LATE_ACT;
        act_late <= 1'b1;
      end

      LATE_ACT:
        state <= late ? SETTLE : WATCH;

      default: state <= IDLE;
    endcase

    // pulses taken
    if (act_trigger && trigger_hit)
      take_pulse(1'b1);
    if (act_late && late)
      take_pulse(1'b0);

    // Triggers are held only while pulses are being followed.
    if (state == TRIGGER_ACT)
      trigger_pending <= 1'b0;
    if (trigger_valid && watching && (!trigger_pending || state == TRIGGER_ACT))
      trigger_pending <= 1'b1;
    if (!watching)
      trigger_pending <= 1'b0;

    if (sample_start && watching)
      check_due <= 1'b1;
    else if (state == LATE_ACT || !watching)
      check_due <= 1'b0;

    if (rst) begin
      state                <= IDLE;
      epoch_known          <= 1'b0;
      cfg_steady           <= 1'b0;
      idle_ready           <= 1'b0;
      act_trigger          <= 1'b0;
      act_late             <= 1'b0;
      test_trigger         <= 1'b0;
      arm_epoch            <= '0;
      arm_late             <= 1'b0;
      running              <= 1'b0;
      started              <= 1'b0;
      trigger_pending      <= 1'b0;
      check_due            <= 1'b0;
      stop_request         <= 1'b0;
      event_valid          <= 1'b0;
      boundary             <= 1'b0;
      extra_trigger        <= 1'b0;
      scale_start          <= 1'b0;
      divide_start         <= 1'b0;
      integration          <= '0;
      missing_count        <= '0;
      extra_count          <= '0;
    end
  end

  // The held time follows the stamp whenever no trigger waits, so its enable
  // leaves out the trigger strobe and the watch states. The stamp changes
  // with the strobe, and the value is read only while a trigger waits.
  always_ff @(posedge clk)
    if (!trigger_pending || state == TRIGGER_ACT)
      trigger_held <= trigger_time;

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  // Each two-stage test agrees, where it is read, with the one-stage test on
  // the operands of that cycle.
  always_ff @(posedge clk)
    if (!rst) begin
      if (state == TRIGGER_TEST &&
          (window_above && window_below) !=
          (beam_pkg::not_before(trigger_held, window_low) && beam_pkg::not_before(window_high, trigger_held)))
        $error("%m: window test read before its operands held for two cycles");
      if (state == TRIGGER_ACT &&
          trigger_hit !=
          (beam_pkg::not_before(trigger_held, window_low) && beam_pkg::not_before(window_high, trigger_held)))
        $error("%m: registered window test differs from the test on the operands held");
      if (state == ARM_CHECK && arm_in_time != beam_pkg::not_before(arm_time_compare, arm_limit))
        $error("%m: arm test read before its operands held for two cycles");
      if (state == RESTART_SETUP && restart_in_time != beam_pkg::not_before(arm_time_compare, restart_low))
        $error("%m: restart test read before its operands held for two cycles");
      if (act_trigger != (state == TRIGGER_ACT) || act_late != (state == LATE_ACT) ||
          test_trigger != (state == TRIGGER_TEST))
        $error("%m: act flags disagree with the state");
      if ((act_trigger || act_late) &&
          (act_word.window_start != act_trigger || act_word.missing != act_late ||
           act_word.stop || act_word.row != row || act_word.first_pulse != first_row ||
           act_word.last_pulse != last_row || act_word.first_cycle != first_cycle ||
           act_word.last_cycle != last_cycle || act_word.integration != integ ||
           act_word.cycle != cycle ||
           act_word.trigger_time != (act_trigger ? trigger_held : expected) ||
           act_word.window_time != (act_trigger ? held_window : expected_window)))
        $error("%m: event word put together a cycle ahead differs from the live values");
    end
`endif

endmodule
