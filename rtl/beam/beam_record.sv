// ============================================================================
// beam_record.sv
// Pulse event queue and beam record packer
// ============================================================================

module beam_record (
  input  wire                   clk,
  input  wire                   rst,

  input  wire                   event_valid,
  input  beam_pkg::beam_event_t event_data,
  input  wire                   extra_trigger,
  input  wire                   pps_fault,
  input  wire                   weights_changed,
  input  wire                   weight_select,

  input  wire                   word_valid,      // beams 0 to 7 on consecutive cycles
  input  wire  [31:0]           word,
  input  wire                   word_saturated,
  input  wire                   word_last,
  input  wire  [47:0]           word_sample,     // with word_last
  input  wire  [3:0]            word_links,      // with word_last

  input  wire                   rec_ready,
  output logic                  rec_we,
  output logic [35:0]           rec_data
);

  import tarpon_pkg::*;

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------- event queue
  beam_pkg::beam_event_t queue [QUEUE_DEPTH];
  logic                  queue_buffer [QUEUE_DEPTH];
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            queue_count;
  beam_pkg::beam_event_t head;
  logic                  head_due;
  logic                  pop;

  assign head = queue[read_pointer];

  // Worked out two cycles ahead of its use. An event pushed in those cycles
  // cannot be due yet, because a window starts at least nine samples after
  // its trigger, and an immediate event then waits for the next record.
  logic        head_present;
  logic        head_immediate;
  logic [47:0] head_time;

  always_ff @(posedge clk) begin
    head_present   <= (queue_count != '0);
    head_immediate <= !head.window_start;
    head_time      <= head.window_time;
    head_due       <= head_present && (head_immediate || beam_pkg::not_before(word_sample, head_time));
  end

  // The select is taken in the cycle that the beamformer takes it at a
  // boundary, so a first pulse carries the buffer of its own cycle.
  always_ff @(posedge clk)
    if (event_valid && queue_count != 3'(QUEUE_DEPTH)) begin
      queue[write_pointer]        <= event_data;
      queue_buffer[write_pointer] <= weight_select;
    end

  // An event that finds the queue full is dropped. Four entries cover a gate
  // delay of up to three pulse periods.
  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (event_valid && queue_count != 3'(QUEUE_DEPTH))
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      queue_count <= queue_count + 3'(event_valid && queue_count != 3'(QUEUE_DEPTH)) - 3'(pop);
    end

  // ---------------------------------------------------------------- beam words
  logic [7:0][31:0] beam_words;
  logic             saturated;
  logic             record_due;
  logic [3:0]       links;

  // Four copies of the shift flag, each enabling two words, so no single
  // net reaches all 256 flip-flops.
  logic [3:0] shifting;

  logic [7:0][31:0] shifted;

  assign shifted = {word, beam_words[7:1]};

  for (genvar pair = 0; pair < 4; pair++) begin : word_pair
    always_ff @(posedge clk)
      if (word_valid || shifting[pair])
        beam_words[2*pair +: 2] <= shifted[2*pair +: 2];
  end

  always_ff @(posedge clk)
    if (rst) begin
      saturated  <= 1'b0;
      record_due <= 1'b0;
      links      <= '0;
    end else begin
      record_due <= word_valid & word_last;
      if (record_due)
        saturated <= 1'b0;
      else if (word_valid)
        saturated <= saturated | word_saturated;
      if (word_valid && word_last)
        links <= word_links;
    end

  // ---------------------------------------------------------------- causes between records
  logic extra_seen;
  logic pps_seen;
  logic weights_seen;

  always_ff @(posedge clk)
    if (rst) begin
      extra_seen   <= 1'b0;
      pps_seen     <= 1'b0;
      weights_seen <= 1'b0;
    end else begin
      extra_seen   <= extra_trigger   | (extra_seen   & ~record_due);
      pps_seen     <= pps_fault       | (pps_seen     & ~record_due);
      weights_seen <= weights_changed | (weights_seen & ~record_due);
    end

  // ---------------------------------------------------------------- packer
  rec_pulse_t            pulse_word;

  // The pulse record must fill exactly one record word.
  if ($bits(rec_pulse_t) != 36) begin : pulse_width_check
    $error("rec_pulse_t is %0d bits, not 36", $bits(rec_pulse_t));
  end
  rec_numbers_t          numbers_word;
  // The window time of the event taken is spent in the head test.
  /* verilator lint_off UNUSEDSIGNAL */
  beam_pkg::beam_event_t taken;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  taken_buffer;
  logic [15:0]           causes;
  logic [3:0][35:0]      header;
  logic [3:0]            word_index;
  logic                  writing;
  logic                  write_word;

  assign pop          = record_due & head_due;
  assign taken        = pop ? head : '0;
  assign taken_buffer = pop & head.first_pulse & queue_buffer[read_pointer];

  always_comb begin
    causes                   = '0;
    causes[CAUSE_LINK0 +: 4] = links;
    causes[CAUSE_TRIG_MISS]  = taken.missing;
    causes[CAUSE_TRIG_EXTRA] = extra_seen;
    causes[CAUSE_PPS]        = pps_seen;
    causes[CAUSE_SATURATED]  = saturated;
    causes[CAUSE_WEIGHTS]    = weights_seen;

    pulse_word               = '0;
    pulse_word.kind          = REC_PULSE;
    pulse_word.window_start  = taken.window_start;
    pulse_word.missing       = taken.missing;
    pulse_word.row           = taken.row;
    pulse_word.first_pulse   = taken.first_pulse;
    pulse_word.last_pulse    = taken.last_pulse;
    pulse_word.first_cycle   = taken.first_cycle;
    pulse_word.last_cycle    = taken.last_cycle;
    pulse_word.stop          = taken.stop;
    pulse_word.weight_buffer = taken_buffer;
    pulse_word.causes        = causes;

    numbers_word             = '0;
    numbers_word.kind        = REC_NUMBERS;
    numbers_word.integration = taken.integration;
    numbers_word.cycle       = taken.cycle;
  end

  // A record is written whole or not at all: it starts only with rec_ready
  // high, and a drop of rec_ready ends it, because the crossing is then
  // flushing and would keep only a tail.
  assign rec_we = write_word & rec_ready;

  // Set a cycle ahead of each beam word written, which is writing with
  // word_index 4 to 11 in the next cycle. One register for each pair of
  // beams, each in a block of its own so that synthesis keeps the copies.
  wire shift_next = ~rst & ~record_due & writing & rec_ready
                    & (word_index >= 4'd3) & (word_index <= 4'd10);

  for (genvar copy = 0; copy < 4; copy++) begin : shift_copy
    logic shift_q;

    (* keep *) always_ff @(posedge clk)
      shift_q <= shift_next;

    assign shifting[copy] = shift_q;
  end

  always_ff @(posedge clk)
    if (rst) begin
      writing    <= 1'b0;
      word_index <= '0;
      write_word <= 1'b0;
      rec_data   <= '0;
    end else begin
      write_word <= 1'b0;
      if (record_due) begin
        header[0]  <= pulse_word;
        header[1]  <= 36'(numbers_word);
        header[2]  <= {REC_TIME_HI, 16'h0, taken.trigger_time[47:32]};
        header[3]  <= {REC_TIME_LO, taken.trigger_time[31:0]};
        writing    <= rec_ready;
        word_index <= '0;
      end else if (writing) begin
        if (!rec_ready) begin
          writing <= 1'b0;
        end else begin
          write_word <= 1'b1;
          rec_data   <= (word_index < 4'd4) ? header[word_index[1:0]] :
                      {1'b0, 3'(word_index - 4'd4), beam_words[0]};
          word_index <= word_index + 1'b1;
          if (word_index == 4'd11)
            writing <= 1'b0;
        end
      end
    end

endmodule
