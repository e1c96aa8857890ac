// ============================================================================
// corr_sequencer.sv
// Record parser, window and cycle tracking, lane jobs
// ============================================================================

module corr_sequencer
  import tarpon_pkg::*;
  import corr_pkg::*;
#(
  parameter int GATES = 192,
  parameter int LAGS  = 16
) (
  input  wire                     clk,
  input  wire                     rst,

  input  wire                     rec_valid,
  input  wire  [35:0]             rec_data,

  output logic [5:0]              code_address,
  input  wire  [31:0]             code_row,

  output logic [BANKS-1:0]        delay_write,
  output logic [DELAY_WIDTH-1:0]  delay_address,
  output logic [31:0]             delay_data,

  output logic                    job_start,
  output job_t                    job,
  output logic                    jobs_idle,

  output logic                    work_valid,
  output work_t                   work,
  input  wire                     banks_busy,
  output logic                    cycle_dropped
);

  localparam int SLOTS      = delay_slots(LAGS);
  localparam int LAST_GATE  = GATES + LAGS - 1;
  localparam int LAST_POS   = SAMPLES_PER_GATE - 1;
  localparam int SLOT_STEP  = SAMPLES_PER_GATE * 4;
  localparam int JOB_CYCLES = 44;
  localparam int JOB_DEPTH  = 4;

  // ---------------------------------------------------------------- word stage
  // The record word is registered once more with its kind decoded, so the
  // window and cycle decisions start from flip-flops beside them and not from
  // the region boundary. The whole sequencer runs a cycle behind the record.
  logic [35:0]  word;
  rec_pulse_t   word_pulse;
  /* verilator lint_off UNUSEDSIGNAL */
  // The kind field is decoded from the incoming word.
  rec_numbers_t word_numbers;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         is_pulse;
  logic         is_numbers;
  logic         is_time_hi;
  logic         is_time_lo;
  logic         is_beam;
  logic         is_last_beam;
  logic         pulse_stop;
  logic         pulse_open;
  logic         pulse_step;
  logic [2:0]   beam;
  /* verilator lint_off UNUSEDSIGNAL */
  rec_pulse_t   incoming;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         incoming_pulse;

  assign incoming       = rec_pulse_t'(rec_data);
  assign incoming_pulse = rec_valid && incoming.kind == REC_PULSE;

  always_ff @(posedge clk) begin
    word         <= rec_data;
    is_pulse     <= incoming_pulse;
    is_numbers   <= rec_valid && rec_data[35:32] == REC_NUMBERS;
    is_time_hi   <= rec_valid && rec_data[35:32] == REC_TIME_HI;
    is_time_lo   <= rec_valid && rec_data[35:32] == REC_TIME_LO;
    is_beam      <= rec_valid && !rec_data[35];
    is_last_beam <= rec_valid && !rec_data[35] && rec_data[34:32] == 3'd7;
    pulse_stop   <= incoming_pulse && incoming.stop;
    pulse_open   <= incoming_pulse && !incoming.stop && incoming.window_start;
    pulse_step   <= incoming_pulse && !incoming.stop && !incoming.window_start;
  end

  assign word_pulse   = rec_pulse_t'(word);
  assign word_numbers = rec_numbers_t'(word);
  assign beam         = word[34:32];

  // ---------------------------------------------------------------- record fields
  logic             synced;
  /* verilator lint_off UNUSEDSIGNAL */
  // Kind and row are taken from the live word, reserved is ignored.
  rec_pulse_t       pulse;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]      integration;
  logic [15:0]      cycle_number;
  logic [47:0]      trigger_time;
  logic [6:0][31:0] samples;
  logic             record_done;

  always_ff @(posedge clk) begin
    if (is_pulse)   pulse <= word_pulse;
    if (is_numbers) begin
      integration  <= word_numbers.integration;
      cycle_number <= word_numbers.cycle;
    end
    if (is_time_hi) trigger_time[47:32] <= word[15:0];
    if (is_time_lo) trigger_time[31:0]  <= word[31:0];
    if (is_beam && beam != 3'd7) samples[beam] <= word[31:0];
  end

  // Words before the first pulse word after reset belong to a cut record.
  always_ff @(posedge clk)
    if (rst)           synced <= 1'b0;
    else if (is_pulse) synced <= 1'b1;

  assign record_done = is_last_beam && synced;

  // ---------------------------------------------------------------- window position
  logic                   window_active;
  logic                   window_last;
  logic [7:0]             gate;
  logic [4:0]             position;
  logic [GROUP_WIDTH-1:0] gate_group;
  logic [1:0]             gate_residue;
  logic [SLOT_WIDTH-1:0]  slot;
  logic [SLOT_WIDTH-1:0]  slot_prev;
  logic [DELAY_WIDTH-1:0] base;
  logic [DELAY_WIDTH-1:0] base_prev;
  logic [DELAY_WIDTH-1:0] sample_address;
  logic [DELAY_WIDTH-1:0] sample_address_prev;
  logic                   gate_last;
  logic                   position_last;
  logic                   last_sample;
  logic                   advancing;

  // Gate and position change only at a pulse word, and the next pulse word or
  // beam 7 word of a record comes at least 8 cycles later, so their compares
  // are registered to take the long sequencer nets off the window path.
  // The window flag changes only at a pulse word too, so whether the window
  // ends at its current sample, or moves on from it, is registered from the
  // flag and the compares as well, settled from the third cycle after a pulse
  // word. The flag's nets, which reach the delay lines and the job queue, are
  // then off the counters' enables.
  always_ff @(posedge clk) begin
    gate_last     <= gate == 8'(LAST_GATE);
    position_last <= position == 5'(LAST_POS);
    last_sample   <= window_active && gate_last && position_last;
    advancing     <= window_active && !(gate_last && position_last);
  end

  // Only the window flag takes the reset. The counters and bases are loaded
  // at every window's open before they are read, so the reset stays off their
  // enables.
  always_ff @(posedge clk)
    if (rst)
      window_active <= 1'b0;
    else if (pulse_stop)
      window_active <= 1'b0;
    else if (pulse_open)
      window_active <= 1'b1;
    else if (pulse_step && last_sample)
      window_active <= 1'b0;

  always_ff @(posedge clk) begin
    if (pulse_open && !pulse_stop) begin
      window_last   <= word_pulse.last_pulse;
      gate          <= '0;
      position      <= '0;
      gate_group    <= '0;
      gate_residue  <= '0;
      slot          <= '0;
      slot_prev     <= SLOT_WIDTH'(SLOTS - 1);
      base          <= '0;
      base_prev     <= DELAY_WIDTH'((SLOTS - 1) * SLOT_STEP);
    end else if (pulse_step && !pulse_stop) begin
      if (advancing) begin
        if (position_last) begin
          position <= '0;
          gate     <= gate + 1'b1;
          if (gate_residue == 2'd2) begin
            gate_residue <= '0;
            gate_group   <= gate_group + 1'b1;
            slot_prev    <= slot;
            base_prev    <= base;
            if (slot == SLOT_WIDTH'(SLOTS - 1)) begin
              slot <= '0;
              base <= '0;
            end else begin
              slot <= slot + 1'b1;
              base <= base + DELAY_WIDTH'(SLOT_STEP);
            end
          end else begin
            gate_residue <= gate_residue + 1'b1;
          end
        end else begin
          position <= position + 1'b1;
        end
      end
    end
  end

  // The pulse word comes four words ahead of beam 0, so one cycle for the add is free.
  always_ff @(posedge clk) begin
    sample_address      <= base + DELAY_WIDTH'({position, 2'b00});
    sample_address_prev <= base_prev + DELAY_WIDTH'({position, 2'b00});
  end

  // ---------------------------------------------------------------- delay line write
  always_ff @(posedge clk) begin
    if (rst) delay_write <= '0;
    else begin
      delay_write <= '0;
      if (is_beam && synced && window_active)
        delay_write[{gate_residue, beam[2]}] <= 1'b1;
    end
    delay_address <= {sample_address[DELAY_WIDTH-1:2], beam[1:0]};
    delay_data    <= word[31:0];
  end

  // ---------------------------------------------------------------- code row
  logic [31:0] window_code;
  logic [31:0] row_code;
  logic [31:0] record_code;

  always_ff @(posedge clk)
    if (is_pulse && word_pulse.window_start) code_address <= word_pulse.row;

  // The table RAM sits in the correlator row, away from the sequencer, so its
  // row is registered here. It is used at the beam 7 word, 11 words on.
  always_ff @(posedge clk) row_code <= code_row;

  assign record_code = pulse.window_start ? row_code : window_code;

  always_ff @(posedge clk)
    if (record_done) window_code <= record_code;

  // ---------------------------------------------------------------- cycle state
  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    ACTIVE   = 2'd1,
    DROPPING = 2'd2
  } cycle_state_t;

  cycle_state_t state;
  cycle_state_t state_next;
  cycle_state_t closing;
  logic [15:0]  causes;
  logic [15:0]  causes_next;
  logic [15:0]  charged;
  logic         window_owned;
  logic         owned_next;
  logic         pulse_event;
  logic         start_cycle;
  logic         drop_cycle;
  logic         close_cycle;
  logic         clear_banks;
  logic         push_job;

  logic [15:0]  cycle_integration;
  logic [15:0]  cycle_count;
  logic         cycle_first;
  logic         cycle_last;
  logic [47:0]  cycle_start;
  logic         cycle_buffer;

  assign pulse_event = pulse.window_start || pulse.missing;

  // The dump's busy flag is registered because the dump sits away from the
  // sequencer. work_valid covers the cycles before the flag is seen, and a
  // settled record is at least 12 cycles after the one that closed a cycle.
  logic dump_busy;

  always_ff @(posedge clk) dump_busy <= banks_busy;

  // Every record is settled when its beam 7 word arrives.
  always_comb begin
    state_next  = state;
    closing     = state;
    causes_next = causes;
    owned_next  = window_owned;
    charged     = pulse.causes & ~(16'hF << CAUSE_LINK0);
    start_cycle = 1'b0;
    drop_cycle  = 1'b0;
    close_cycle = 1'b0;
    clear_banks = 1'b0;
    push_job    = 1'b0;

    if (record_done) begin
      if (pulse.stop) begin
        clear_banks = state == ACTIVE;
        state_next  = IDLE;
        causes_next = '0;
        owned_next  = 1'b0;
      end else begin
        // A first pulse inside an open cycle closes that cycle and is skipped.
        if (pulse_event && pulse.first_pulse) begin
          if (state != IDLE) begin
            close_cycle = 1'b1;
            state_next  = IDLE;
          end else begin
            start_cycle = 1'b1;
            drop_cycle  = dump_busy || work_valid;
            state_next  = drop_cycle ? DROPPING : ACTIVE;
          end
        end

        if (pulse.window_start) owned_next = state_next != IDLE;
        push_job = window_active && owned_next && state_next == ACTIVE;

        // A link counts against the cycle only in a sample of its own windows.
        if (window_active && owned_next)
          charged = pulse.causes;
        causes_next = causes | charged;

        if (!close_cycle && state_next != IDLE &&
            ((pulse_event && pulse.missing && pulse.last_pulse) ||
             (last_sample && window_last && owned_next))) begin
          close_cycle = 1'b1;
          closing     = state_next;
          state_next  = IDLE;
        end

        if (close_cycle) begin
          causes_next = '0;
          owned_next  = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      causes        <= '0;
      window_owned  <= 1'b0;
      work_valid    <= 1'b0;
      cycle_dropped <= 1'b0;
    end else begin
      state         <= state_next;
      causes        <= causes_next;
      window_owned  <= owned_next;
      work_valid    <= close_cycle || clear_banks;
      cycle_dropped <= drop_cycle;
    end

    if (start_cycle) begin
      cycle_integration <= integration;
      cycle_count       <= cycle_number;
      cycle_first       <= pulse.first_cycle;
      cycle_last        <= pulse.last_cycle;
      cycle_start       <= trigger_time;
      cycle_buffer      <= pulse.weight_buffer;
    end

    work.kind          <= clear_banks ? WORK_CLEAR : (closing == DROPPING ? WORK_DROP : WORK_DUMP);
    work.integration   <= start_cycle ? integration         : cycle_integration;
    work.cycle         <= start_cycle ? cycle_number        : cycle_count;
    work.first_cycle   <= start_cycle ? pulse.first_cycle   : cycle_first;
    work.last_cycle    <= start_cycle ? pulse.last_cycle    : cycle_last;
    work.start_time    <= start_cycle ? trigger_time        : cycle_start;
    work.weight_buffer <= start_cycle ? pulse.weight_buffer : cycle_buffer;
    work.causes        <= (causes | charged) |
                          (closing == DROPPING ? 16'(1) << CAUSE_DROPPED : 16'h0);
  end

  // ---------------------------------------------------------------- job queue
  job_t                       queue [JOB_DEPTH];
  logic [$clog2(JOB_DEPTH):0] write_pointer;
  logic [$clog2(JOB_DEPTH):0] read_pointer;
  logic                       queue_empty;
  logic                       queue_full;
  logic                       pop;
  logic                       serving;
  logic [5:0]                 service_count;
  job_t                       new_job;
  job_t                       push_data;
  logic                       push;
  logic                       pop_taken;
  logic [$clog2(JOB_DEPTH)-1:0] pop_slot;

  assign queue_empty = write_pointer == read_pointer;
  assign queue_full  = write_pointer == {~read_pointer[$clog2(JOB_DEPTH)],
                                         read_pointer[$clog2(JOB_DEPTH)-1:0]};

  always_comb begin
    new_job.sample = {word[31:0], samples};
    new_job.code   = record_code;
    new_job.position.gate_group   = gate_group;
    new_job.position.gate_residue = gate_residue;
    new_job.position.slot         = slot;
    new_job.position.slot_prev    = slot_prev;
    new_job.position.address      = sample_address;
    new_job.position.address_prev = sample_address_prev;
  end

  // The push is registered with its job, and the pop is taken from the queue a
  // cycle after the decision. Both keep the wide enables on a flip-flop: the
  // queue's RAM and the job register span the lanes.
  always_ff @(posedge clk) begin
    push      <= push_job & ~rst;
    push_data <= new_job;
  end

  // The queue never fills (see the check below), so the write takes the push
  // register alone as its enable.
  always_ff @(posedge clk)
    if (push) queue[write_pointer[$clog2(JOB_DEPTH)-1:0]] <= push_data;

  // A job takes 44 cycles against a record every 45 on average, so the queue
  // only absorbs arrival jitter.
  assign pop = !queue_empty && (!serving || service_count == 6'(JOB_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      serving       <= 1'b0;
      service_count <= '0;
      pop_taken     <= 1'b0;
      job_start     <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      pop_taken <= pop;
      job_start <= pop_taken;
      if (pop) begin
        serving       <= 1'b1;
        service_count <= '0;
      end else if (serving) begin
        if (service_count == 6'(JOB_CYCLES - 1)) serving <= 1'b0;
        else                                     service_count <= service_count + 1'b1;
      end
    end
    pop_slot <= read_pointer[$clog2(JOB_DEPTH)-1:0];
    if (pop_taken) job <= queue[pop_slot];
  end

  // Registered for the drain check, and cleared by a job being pushed as well.
  always_ff @(posedge clk)
    jobs_idle <= queue_empty && !serving && !job_start && !push && !pop_taken &&
                 !(push_job && !rst);

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk)
    if (!rst && push && queue_full)
      $error("%m: job queue full, the products of a sample period are lost");

  // ---------------------------------------------------------------- compare lag check
  // The registered compares must agree with gate and position wherever they
  // are used.
  always_ff @(posedge clk)
    if (!rst && window_active && (is_pulse || record_done) &&
        (gate_last != (gate == 8'(LAST_GATE)) || position_last != (position == 5'(LAST_POS))))
      $error("%m: window compare used one cycle after gate %0d position %0d changed", gate, position);

  // The registered window end and advance must agree with the flag and the
  // compares wherever they are used.
  always_ff @(posedge clk)
    if (!rst && (is_pulse || record_done) &&
        (last_sample != (window_active && gate_last && position_last) ||
         advancing != (window_active && !(gate_last && position_last))))
      $error("%m: window end used within two cycles of a change of the window flag or its compares");
`endif

endmodule
