// ============================================================================
// tb_stream_credit.sv
// Credit stream against a scoreboard, four parameter sets
// ============================================================================

module stream_credit_bench #(
  parameter int          WIDTH  = 8,
  parameter int          STAGES = 2,
  parameter int          DEPTH  = 2,
  parameter int unsigned SEED   = 1
) (
  input  wire clk,
  output bit  done,
  output int  errors
);

  localparam int ROUND_TRIP = 2 * STAGES + 2;
  localparam int RATE_WORDS = DEPTH < ROUND_TRIP ? DEPTH : ROUND_TRIP;

  // A word should leave the sink buffer or arrive there well inside this.
  localparam int QUIET_LIMIT = 4 * ROUND_TRIP + 8;

  // ---------------------------------------------------------------- device
  logic             rst       = 1'b1;
  logic             in_valid  = 1'b0;
  logic [WIDTH-1:0] in_data   = '0;
  logic             out_ready = 1'b0;
  wire              in_ready;
  wire              out_valid;
  wire  [WIDTH-1:0] out_data;

  stream_credit #(.WIDTH(WIDTH), .STAGES(STAGES), .DEPTH(DEPTH)) dut (
    .clk, .rst, .in_valid, .in_ready, .in_data, .out_valid, .out_ready, .out_data);

  // ---------------------------------------------------------------- random numbers
  int unsigned state = SEED;

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int parts, int whole = 1000);
    return random_word() % whole < parts;
  endfunction

  // Consecutive words always differ, so a repeated or skipped word is seen
  // at once even at eight bits.
  logic [WIDTH-1:0] last_word = '0;

  function automatic logic [WIDTH-1:0] next_word();
    logic [WIDTH+31:0] bits;
    do begin
      bits = '0;
      for (int i = 0; i < WIDTH; i += 32) bits[i +: 32] = random_word();
    end while (bits[WIDTH-1:0] == last_word);
    last_word = bits[WIDTH-1:0];
    return last_word;
  endfunction

  // ---------------------------------------------------------------- traffic modes
  typedef enum {SOURCE_IDLE, SOURCE_FULL, SOURCE_RANDOM} source_mode_t;
  typedef enum {SINK_STOPPED, SINK_OPEN, SINK_RANDOM} sink_mode_t;

  source_mode_t source_mode   = SOURCE_IDLE;
  sink_mode_t   sink_mode     = SINK_STOPPED;
  int           valid_percent = 50;
  int           ready_percent = 50;
  int           reset_rate    = 0;
  int           reset_cycles  = 0;
  int           stall_left    = 0;

  // ---------------------------------------------------------------- scoreboard
`ifdef PLANT_FAULT
  // Every fifth accepted word is kept from the scoreboard, so the run must fail.
  localparam int DROP_EVERY = 5;
`else
  localparam int DROP_EVERY = 0;
`endif

  typedef struct {
    logic [WIDTH-1:0] data;
    int               accepted;
  } entry_t;

  entry_t           expected [$];
  bit               head_shown;
  bit               held;
  logic [WIDTH-1:0] held_data;
  bit               in_reset;
  bit               reset_ended;
  bit               accepted_now;
  int               cycle;
  int               quiet;

  // Counts
  int     accepted_words;
  int     taken_words;
  int     resets;
  int     dropped_words;
  int     reset_cycle_count;
  int     ready_in_reset;
  bit     refill;
  int     minimum_latency = -1;

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("FAIL: stream_credit WIDTH=%0d STAGES=%0d DEPTH=%0d cycle %0d: %s",
               WIDTH, STAGES, DEPTH, cycle, text);
  endtask

  // Runs after the inputs settle, on the values that the next edge takes.
  task automatic observe();
    cycle++;
    accepted_now = 1'b0;

    if (rst) begin
      if (in_reset && out_valid) fail("out_valid high during reset");
      // The credit register takes the reset on the first edge, so only the
      // first cycle of a reset may show the old credit.
      if (in_ready) ready_in_reset++;
      if (in_reset && in_ready) fail("in_ready high during reset");
      if (!in_reset) resets++;
      reset_cycle_count++;
      dropped_words += expected.size();
      expected.delete();
      head_shown  = 1'b0;
      held        = 1'b0;
      quiet       = 0;
      in_reset    = 1'b1;
      reset_ended = 1'b1;
      return;
    end
    in_reset = 1'b0;

    if (reset_ended) begin
      if (out_valid) fail("out_valid high in the first cycle after reset");
      if (in_ready) fail("in_ready high in the first cycle after reset");
      reset_ended = 1'b0;
      refill      = 1'b1;
    end else if (refill) begin
      if (!in_ready) fail("in_ready low in the second cycle after reset");
      refill = 1'b0;
    end

    // Output held while stalled
    if (held && !out_valid)
      fail("word withdrawn while out_ready was low");
    else if (held && out_data != held_data)
      fail($sformatf("out_data changed from %h to %h while out_ready was low", held_data, out_data));

    // Output side
    if (out_valid) begin
      quiet = 0;
      if (expected.size() == 0) begin
        fail($sformatf("word %h presented with none outstanding", out_data));
      end else begin
        if (!head_shown) begin
          int latency = cycle - expected[0].accepted;
          if (minimum_latency < 0 || latency < minimum_latency) minimum_latency = latency;
          if (latency < STAGES)
            fail($sformatf("word %h presented %0d cycles after acceptance", out_data, latency));
          head_shown = 1'b1;
        end
        if (out_ready) begin
          if (out_data != expected[0].data)
            fail($sformatf("word %h taken, %h expected", out_data, expected[0].data));
          void'(expected.pop_front());
          head_shown = 1'b0;
          taken_words++;
        end
      end
    end else if (expected.size() != 0) begin
      quiet++;
      if (quiet == QUIET_LIMIT)
        fail($sformatf("no word presented for %0d cycles with %0d outstanding", quiet, expected.size()));
    end
    held      = out_valid && !out_ready;
    held_data = out_data;

    // Input side
    if (in_valid && in_ready) begin
      accepted_now = 1'b1;
      accepted_words++;
      if (DROP_EVERY == 0 || accepted_words % DROP_EVERY != 0)
        expected.push_back('{data: in_data, accepted: cycle});
      if (expected.size() > DEPTH)
        fail($sformatf("%0d words accepted and not taken, credit is %0d", expected.size(), DEPTH));
    end
  endtask

  // A word offered stays offered until it is taken, except that a reset of
  // the producer withdraws it.
  task automatic drive();
    bit offer;

    if (reset_cycles == 0 && chance(reset_rate, 10000))
      reset_cycles = random_range(1, 4);
    if (reset_cycles > 0) begin
      reset_cycles--;
      rst      = 1'b1;
      in_valid = 1'b0;
    end else begin
      rst = 1'b0;
      case (source_mode)
        SOURCE_IDLE: offer = 1'b0;
        SOURCE_FULL: offer = 1'b1;
        default:     offer = chance(10 * valid_percent);
      endcase
      if (in_valid && !accepted_now && !rst) begin
        in_valid = 1'b1;
      end else if (offer) begin
        in_valid = 1'b1;
        in_data  = next_word();
      end else begin
        in_valid = 1'b0;
      end
    end

    case (sink_mode)
      SINK_STOPPED: out_ready = 1'b0;
      SINK_OPEN:    out_ready = 1'b1;
      default: begin
        if (stall_left == 0 && chance(2)) stall_left = random_range(20, 300);
        if (stall_left > 0) begin
          stall_left--;
          out_ready = 1'b0;
        end else begin
          out_ready = chance(10 * ready_percent);
        end
      end
    endcase
  endtask

  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
      drive();
      #1;
      observe();
    end
  endtask

  // ---------------------------------------------------------------- phases
  task automatic reset_for(int count);
    reset_cycles = count;
    step(count);
  endtask

  // Source offers from the first cycle after reset into a sink that never takes.
  task automatic check_credit(string when);
    int accepted_at_start;
    source_mode = SOURCE_FULL;
    sink_mode   = SINK_STOPPED;
    accepted_at_start = accepted_words;
    step(20 * ROUND_TRIP + DEPTH);
    if (accepted_words - accepted_at_start != DEPTH)
      fail($sformatf("%s: %0d words accepted into a stopped sink, credit is %0d",
                     when, accepted_words - accepted_at_start, DEPTH));
    if (in_ready) fail($sformatf("%s: in_ready high with the credit spent", when));
  endtask

  task automatic drain(string when);
    int waited = 0;
    source_mode = SOURCE_IDLE;
    sink_mode   = SINK_OPEN;
    while ((expected.size() != 0 || in_valid) && waited < 10 * QUIET_LIMIT + DEPTH) begin
      step();
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("%s: %0d words never arrived", when, expected.size()));
    step(4 * ROUND_TRIP);
    if (expected.size() != 0) fail($sformatf("%s: words left after the drain", when));
  endtask

  task automatic check_rate();
    int accepted_at_start;
    int window = 300 * ROUND_TRIP;
    source_mode = SOURCE_FULL;
    sink_mode   = SINK_OPEN;
    step(4 * ROUND_TRIP + DEPTH);
    accepted_at_start = accepted_words;
    step(window);
    if ((accepted_words - accepted_at_start + DEPTH) * ROUND_TRIP < window * RATE_WORDS)
      fail($sformatf("%0d words accepted in %0d cycles, at least %0d per %0d cycles needed",
                     accepted_words - accepted_at_start, window, RATE_WORDS, ROUND_TRIP));
    $display("stream_credit WIDTH=%0d STAGES=%0d DEPTH=%0d: %0d words in %0d cycles at full rate",
             WIDTH, STAGES, DEPTH, accepted_words - accepted_at_start, window);
  endtask

  task automatic random_traffic(int segments);
    source_mode = SOURCE_RANDOM;
    sink_mode   = SINK_RANDOM;
    repeat (segments) begin
      valid_percent = random_range(1, 10) * 10;
      ready_percent = random_range(1, 10) * 10;
      step(500);
    end
  endtask

  initial begin
    reset_for(4);
    check_credit("after power-up reset");
    drain("after the credit check");

    // Single words
    for (int i = 0; i < 20; i++) begin
      source_mode = SOURCE_FULL;
      sink_mode   = (i % 2 == 0) ? SINK_OPEN : SINK_STOPPED;
      step();
      source_mode = SOURCE_IDLE;
      step(2 * ROUND_TRIP);
      drain("single words");
    end

    check_rate();
    drain("after the rate check");

    random_traffic(40);

    // Resets at random points of random traffic
    reset_rate = 3;
    random_traffic(40);
    reset_rate = 0;
    drain("after random traffic with resets");

    // Reset with the sink buffer full
    source_mode = SOURCE_FULL;
    sink_mode   = SINK_STOPPED;
    step(10 * ROUND_TRIP);
    reset_for(1);
    check_credit("after a reset with the buffer full");
    drain("after a reset with the buffer full");

    // Reset with words and credits in flight
    source_mode = SOURCE_FULL;
    sink_mode   = SINK_OPEN;
    step(5 * ROUND_TRIP + 1);
    reset_for(2);
    check_credit("after a reset at full rate");
    drain("after a reset at full rate");

    // Reset in the middle of long stalls
    source_mode = SOURCE_RANDOM;
    sink_mode   = SINK_RANDOM;
    valid_percent = 70;
    ready_percent = 30;
    step(1237);
    reset_for(1);
    check_credit("after a reset in random traffic");
    drain("after a reset in random traffic");

    random_traffic(20);
    drain("at the end");

    // Nothing may appear once the scoreboard is empty.
    step(100);

    if (minimum_latency < STAGES)
      fail($sformatf("minimum latency %0d, at least %0d needed", minimum_latency, STAGES));
    if (taken_words == 0) fail("no word taken");

    $display("stream_credit WIDTH=%0d STAGES=%0d DEPTH=%0d: %0d words accepted, %0d taken, %0d resets, %0d words dropped",
             WIDTH, STAGES, DEPTH, accepted_words, taken_words, resets, dropped_words);
    $display("stream_credit WIDTH=%0d STAGES=%0d DEPTH=%0d: minimum latency %0d cycles, in_ready high in %0d of %0d reset cycles",
             WIDTH, STAGES, DEPTH, minimum_latency, ready_in_reset, reset_cycle_count);
    done = 1'b1;
  end

endmodule

// ---------------------------------------------------------------- top
module tb_stream_credit;

  localparam int SETS = 4;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  bit done   [SETS];
  int errors [SETS];

  stream_credit_bench #(.WIDTH(16),  .STAGES(2), .DEPTH(2), .SEED(32'h1234_5671)) narrow  (.clk, .done(done[0]), .errors(errors[0]));
  stream_credit_bench #(.WIDTH(8),   .STAGES(1), .DEPTH(3), .SEED(32'h2468_ACE1)) near    (.clk, .done(done[1]), .errors(errors[1]));
  stream_credit_bench #(.WIDTH(8),   .STAGES(3), .DEPTH(8), .SEED(32'h0BAD_F00D)) deep    (.clk, .done(done[2]), .errors(errors[2]));
  stream_credit_bench #(.WIDTH(240), .STAGES(2), .DEPTH(2), .SEED(32'h5EED_0001)) wide    (.clk, .done(done[3]), .errors(errors[3]));

  initial begin
    int total;
    wait (done[0] && done[1] && done[2] && done[3]);
    total = errors.sum();
    if (total != 0) $fatal(1, "tb_stream_credit: %0d checks failed", total);
    $display("PASS: tb_stream_credit (%0d parameter sets)", SETS);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_stream_credit: time-out");
  end

endmodule
