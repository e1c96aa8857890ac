// ============================================================================
// tb_link_rx.sv
// Bit-level link driver and frame store checks
// ============================================================================

`timescale 1ps/1ps

// Delays here are computed while running.
/* verilator lint_off ZERODLY */

module tb_link_rx;

  // ---------------------------------------------------------------- link timing
  // The forwarded clock runs 30 ppm fast. Its edges sit in the middle of the
  // bits, and every lane has its own skew and a random jitter on each edge.
  localparam real PPM        = 30.0;
  localparam real UNIT_PS    = 1953.125 / (1.0 + PPM * 1.0e-6);
  localparam real FRAME_PS   = 256.0 * UNIT_PS;
  localparam real LATENCY_PS = 1_500_000.0;
  localparam real JITTER_PS  = 250.0;
  localparam int  LIMIT      = 8;

  real skew_ps [5] = '{2150.0, -1480.0, 610.0, -2290.0, 35.0};

  // ---------------------------------------------------------------- device
  logic        clk_pad   = 1'b0;
  logic [4:0]  data_pad  = '0;
  logic        rst_async = 1'b1;
  logic        beam_clk  = 1'b0;
  logic        beam_rst  = 1'b1;
  logic [3:0]  rd_slot   = '0;
  logic [4:0]  rd_element = '0;
  logic [20:0] rd_want   = '0;
  wire         sclk;
  wire  [10:0][31:0] status;
  wire  [31:0] rd_sample;
  wire  [31:0] rd_index;
  wire         rd_locked;

  link_rx dut (
    .clk_pad, .data_pad, .rst_async, .sclk, .error_limit(8'(LIMIT)), .status,
    .beam_clk, .beam_rst, .rd_slot, .rd_element, .rd_want, .rd_sample, .rd_index, .rd_locked);

  // ---------------------------------------------------------------- frame contents
  bit corrupt   [longint];
  bit sync_lost [longint];

  function automatic logic [15:0] data_word(longint index, int d);
    logic [31:0] value;
    int          element;
    element = (d - 3) / 2;
    value   = 32'(index) * 32'd2654435761 + 32'(element) * 32'd40503 + 32'(d % 2) * 32'd977;
    if (d == 0) return 16'(index >> 16);
    if (d == 1) return 16'(index);
    if (d == 2) return 16'h5A00 ^ 16'(index);
    if (d > 66) return 16'h0000;
    return value[23:8];
  endfunction

  function automatic logic [31:0] expected_sample(longint index, int element);
    return {data_word(index, 3 + 2 * element), data_word(index, 4 + 2 * element)};
  endfunction

  function automatic logic [15:0] crc_bits(logic [15:0] crc, logic [15:0] word);
    for (int i = 15; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ word[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  // A corrupt frame carries the CRC of the clean one with one data bit flipped,
  // and a frame without sync has one bit of lane 2's sync word flipped.
  function automatic void lane_words(longint index, int lane, output logic [15:0] words [16]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int w = 0; w < 15; w++) begin
      words[w] = (w == 0) ? 16'hF628 : data_word(index, 5 * (w - 1) + lane);
      crc      = crc_bits(crc, words[w]);
    end
    words[15] = crc;
    if (corrupt.exists(index) && lane == 3)   words[5] = words[5] ^ 16'h0100;
    if (sync_lost.exists(index) && lane == 2) words[0] = words[0] ^ 16'h0010;
  endfunction

  // ---------------------------------------------------------------- transmitter
  // Bits from stop_bit up to resume_bit are not sent: clock and lanes hold.
  longint stop_bit   = 64'h7FFF_FFFF_FFFF_FFFF;
  longint resume_bit = 0;

  function automatic real bit_time(longint number);
    return LATENCY_PS + real'(number) * UNIT_PS;
  endfunction

  initial begin : forwarded_clock
    longint number;
    number = 0;
    forever begin
      if (number == stop_bit) number = resume_bit;
      #(bit_time(number) + UNIT_PS / 2.0 - $realtime);
      clk_pad = (number % 2) == 0;
      number++;
    end
  end

  for (genvar lane = 0; lane < 5; lane++) begin : transmitter
    initial begin : lane_driver
      longint      number;
      longint      index;
      logic [15:0] words [16];
      logic        value;
      real         edge_time;
      number = 0;
      index  = -1;
      forever begin
        if (number == stop_bit) number = resume_bit;
        if (number / 256 != index) begin
          index = number / 256;
          lane_words(index, lane, words);
        end
        value = words[4'((number % 256) / 16)][4'(15 - number % 16)];
        if (value != data_pad[lane]) begin
          edge_time = bit_time(number) + skew_ps[lane] +
                      (real'($urandom_range(0, 1000)) / 500.0 - 1.0) * JITTER_PS;
          #(edge_time - $realtime);
          data_pad[lane] = value;
        end
        number++;
      end
    end
  end

  // Frame whose first bit is sent after the given time.
  function automatic longint frame_after(real time_ps);
    return longint'((time_ps - LATENCY_PS) / FRAME_PS) + 1;
  endfunction

  // ---------------------------------------------------------------- beam side
  // Sample n is read in local period n + 8, elements 0 to 31 in its first cycles.
  localparam real BEAM_HALF_PS = 1.0e6 / 120.0 / 2.0;

  longint beam_cycle = 0;

  initial begin : beam_clock
    longint edges;
    edges = 0;
    forever begin
      edges++;
      #(real'(edges) * BEAM_HALF_PS - $realtime);
      beam_clk = ~beam_clk;
    end
  end

  // Windows of frames that must be in the store, from first up to last.
  longint present_first [$];
  longint present_last  [$];
  int     errors        = 0;
  int     samples_good  = 0;
  int     frames_good   = 0;
  bit     after_reset_test = 1'b0;
  longint index_before_lock = 0;

  function automatic bit must_be_present(longint index);
    for (int k = 0; k < present_first.size(); k++)
      if (index >= present_first[k] && index <= present_last[k]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic fail(string text);
    if (errors < 20) $display("FAIL at %0t ns: %s", $realtime / 1000.0, text);
    errors++;
  endtask

  // A read is checked five edges after it is presented: the store registers
  // its address, the table entries, the index test and the result at the four
  // edges after it, and the check reads the result at the fifth. The wanted
  // index is presented for the index test. A read that met beam_rst at any of
  // those edges is not checked.
  typedef struct {
    bit     valid;
    bit     probe;
    longint index;
    int     element;
  } read_t;

  read_t reads [5];
  logic  reset_seen = 1'b1;

  always @(posedge beam_clk) begin
    longint period;
    int     cycle;
    read_t  done;

    beam_cycle <= beam_cycle + 1;
    period = beam_cycle / 60;
    cycle  = int'(beam_cycle % 60);

    if (beam_rst) begin
      reads[0].valid = 1'b0;
      reads[1].valid = 1'b0;
      reads[2].valid = 1'b0;
      reads[3].valid = 1'b0;
    end else if (reset_seen) begin
      reads[0].probe = 1'b1;
    end
    reset_seen <= beam_rst;

    // beam_rst clears the outputs at once, so no read is checked while it is asserted.
    done = reads[4];
    if (done.valid && !beam_rst) check_read(done);

    // The rest of the period reads random elements of the seven samples
    // before, which are still in the store, so the slot changes every cycle.
    reads[4] = reads[3];
    reads[3] = reads[2];
    reads[2] = reads[1];
    reads[1] = reads[0];
    if (cycle < 32)
      reads[0] = '{valid: period >= 8, probe: 1'b0, index: period - 8, element: cycle};
    else
      reads[0] = '{valid: period >= 16, probe: 1'b0, index: period - 8 - longint'($urandom_range(1, 7)),
                   element: int'($urandom_range(0, 31))};
    rd_slot    <= 4'(reads[0].index);
    rd_element <= 5'(reads[0].element);
    rd_want    <= 21'(reads[2].index);
  end

  task automatic check_read(read_t done);
    if (rd_index == 32'(done.index)) begin
      if (rd_sample !== expected_sample(done.index, done.element))
        fail($sformatf("sample %0d element %0d is %h, expected %h", done.index, done.element,
             rd_sample, expected_sample(done.index, done.element)));
      else
        samples_good++;
      if (done.element == 31) frames_good++;
    end else if (corrupt.exists(done.index)) begin
      if (rd_index != 32'hFFFF_FFFF)
        fail($sformatf("read of bad frame %0d gives index %0d", done.index, rd_index));
    end else if (must_be_present(done.index) && !corrupt.exists(done.index)) begin
      fail($sformatf("frame %0d missing, slot holds index %0d", done.index, rd_index));
    end else if (done.index < index_before_lock && rd_index != 32'hFFFF_FFFF) begin
      fail($sformatf("slot read before the first lock holds %h", rd_index));
    end

    if (done.probe && after_reset_test) begin
      after_reset_test = 1'b0;
      if (rd_index != 32'(done.index) || !must_be_present(done.index))
        fail("read in the first cycle after beam_rst was not served");
      else
        $display("read in the first cycle after beam_rst served (sample %0d element %0d)",
                 done.index, done.element);
    end
  endtask

  // ---------------------------------------------------------------- link domain probes
  longint sclk_cycles = 0;

  always @(posedge sclk) sclk_cycles++;

  function automatic bit link_locked();
    return status[0][3];
  endfunction

  task automatic wait_for_lock(string what, real limit_ns, output longint cycles);
    longint start;
    real    begun;
    start = sclk_cycles;
    begun = $realtime;
    while (!link_locked()) begin
      #(100_000);
      if ($realtime - begun > limit_ns * 1000.0) begin
        fail($sformatf("%s: no lock within %0.0f us", what, limit_ns / 1000.0));
        cycles = -1;
        return;
      end
    end
    cycles = sclk_cycles - start;
    $display("%s: locked after %0d link_sclk cycles, taps %0d %0d %0d %0d %0d", what, cycles,
             status[6], status[7], status[8], status[9], status[10]);
  endtask

  // The best tap puts the lane's data edges on the clock edges plus half a bit.
  task automatic check_taps();
    for (int lane = 0; lane < 5; lane++) begin
      real offset;
      offset = skew_ps[lane] + real'(status[6 + lane]) * 25.0;
      while (offset < 0.0) offset += UNIT_PS;
      while (offset >= UNIT_PS) offset -= UNIT_PS;
      if (offset > UNIT_PS / 2.0) offset = UNIT_PS - offset;
      if (offset > 300.0)
        fail($sformatf("lane %0d tap %0d leaves the data edge %0.0f ps from the bit boundary",
             lane, status[6 + lane], offset));
    end
  endtask

  function automatic longint current_frame();
    return longint'(($realtime - LATENCY_PS) / FRAME_PS);
  endfunction

  // ---------------------------------------------------------------- scenario
  longint cycles;
  longint first;
  longint bad;

  initial begin
    for (int k = 0; k < 5; k++) reads[k] = '{valid: 1'b0, probe: 1'b0, index: 0, element: 0};

    #(3_000_000);
    rst_async = 1'b0;
    repeat (4) @(posedge beam_clk);
    #1 beam_rst = 1'b0;

    // ------------------------------------------------ first lock
    index_before_lock = current_frame();
    wait_for_lock("first lock", 3_000_000.0, cycles);
    if (cycles < 0) finish();
    index_before_lock = current_frame() - 2;
    check_taps();
    if (status[0][3:0] != 4'b1111) fail($sformatf("LINK_STATE %b when locked", status[0][3:0]));
    first = current_frame() + 4;
    present_first.push_back(first);
    present_last.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    if (!rd_locked) begin
      #(100_000);
      if (!rd_locked) fail("rd_locked low while the link is locked");
    end

    // ------------------------------------------------ one bad frame
    #(20_000_000);
    bad = current_frame() + 10;
    corrupt[bad] = 1'b1;
    #(20_000_000);
    if (!link_locked()) fail("one bad frame dropped the lock");
    if (status[1] != 1) fail($sformatf("LINK_CRC_ERR %0d after one bad frame", status[1]));

    // ------------------------------------------------ bursts at and past the limit
    // Each burst starts more than 256 frames after the frames counted before it.
    #(140_000_000);
    bad = current_frame() + 10;
    for (longint k = 0; k < longint'(LIMIT); k++) corrupt[bad + k] = 1'b1;
    #((10 + LIMIT + 3) * FRAME_PS);
    if (!link_locked()) fail("a burst at the limit dropped the lock");
    if (status[1] != 1 + LIMIT) fail($sformatf("LINK_CRC_ERR %0d after a burst at the limit", status[1]));

    #(140_000_000);
    bad = current_frame() + 10;
    present_last[$] = bad - 1;
    for (longint k = 0; k <= longint'(LIMIT); k++) corrupt[bad + k] = 1'b1;
    #((10 + LIMIT + 3) * FRAME_PS);
    if (link_locked()) fail("a burst past the limit did not drop the lock");
    if (status[3] != 1) fail($sformatf("LINK_RETRAINS %0d after the burst", status[3]));
    if (status[1] != 2 + 2 * LIMIT) fail($sformatf("LINK_CRC_ERR %0d after the burst", status[1]));
    if (status[2] != 0) fail($sformatf("LINK_SYNC_ERR %0d with no sync error sent", status[2]));
    wait_for_lock("relock after burst", 3_000_000.0, cycles);
    if (cycles < 0) finish();
    check_taps();
    present_first.push_back(current_frame() + 4);
    present_last.push_back(64'h7FFF_FFFF_FFFF_FFFF);

    // ------------------------------------------------ beam_clk reset in mid-traffic
    #(10_000_000);
    @(posedge beam_clk);
    while (beam_cycle % 60 != 55) @(posedge beam_clk);
    #1 beam_rst = 1'b1;
    repeat (10) @(posedge beam_clk);
    if (rd_index != 32'hFFFF_FFFF || rd_sample != 0 || rd_locked)
      fail("outputs not held while beam_rst is asserted");
    after_reset_test = 1'b1;
    #1 beam_rst = 1'b0;
    #(10_000_000);
    if (after_reset_test) fail("no read checked after beam_rst");

    // ------------------------------------------------ lost word alignment
    // Four frames in a row without a good sync word on one lane drop the lock,
    // although their count stays within the limit.
    bad = current_frame() + 10;
    present_last[$] = bad - 1;
    for (longint k = 0; k < 4; k++) sync_lost[bad + k] = 1'b1;
    #(16 * FRAME_PS);
    if (link_locked()) fail("four frames without sync did not drop the lock");
    if (status[2] != 4) fail($sformatf("LINK_SYNC_ERR %0d after four frames without sync", status[2]));
    if (status[3] != 2) fail($sformatf("LINK_RETRAINS %0d after lost word alignment", status[3]));
    wait_for_lock("relock after lost alignment", 3_000_000.0, cycles);
    if (cycles < 0) finish();
    present_first.push_back(current_frame() + 4);
    present_last.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    #(10_000_000);

    // ------------------------------------------------ stopped forwarded clock
    bad        = current_frame() + 6;
    present_last[$] = bad - 2;
    stop_bit   = bad * 256 + 100;
    resume_bit = (bad + 40) * 256;
    while (current_frame() < bad + 2) #(100_000);
    rst_async = 1'b1;
    while (current_frame() < bad + 41) #(100_000);
    #(1_000_000);
    rst_async = 1'b0;
    wait_for_lock("relock after clock stop", 3_000_000.0, cycles);
    if (cycles < 0) finish();
    check_taps();
    if (status[3] != 0) fail($sformatf("LINK_RETRAINS %0d after the link reset", status[3]));
    present_first.push_back(current_frame() + 4);
    present_last.push_back(64'h7FFF_FFFF_FFFF_FFFF);
    #(30_000_000);
    if (status[4] < 50) fail($sformatf("LINK_FRAMES %0d after relock", status[4]));

    finish();
  end

  task automatic finish();
    $display("%0d samples and %0d whole frames read back correctly", samples_good, frames_good);
    if (frames_good < 100) fail("too few frames read back");
    if (errors == 0) $display("PASS: tb_link_rx");
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $fatal(1, "tb_link_rx failed");
    $finish;
  endtask

endmodule
