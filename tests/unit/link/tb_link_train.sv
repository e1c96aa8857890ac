// ============================================================================
// tb_link_train.sv
// Link training, lock and loss at the nibble level
// ============================================================================

module tb_link_train;

  import tarpon_pkg::LINK_SYNC_WORD;

  // ---------------------------------------------------------------- settings
  localparam longint LIMIT       = 8;
  localparam longint FRAME       = 64;                 // link_sclk cycles per frame
  localparam longint TAP_CYCLES  = 1 + 8 + 5 * FRAME;  // MOVE, settling, 5 frames measured
  localparam longint LOCK_CYCLES = 48_000;
  localparam longint HOLD_FRAMES = 300;

  // Lane delays in bits. The lanes end their frames within 4 cycles, lane 4
  // last and lane 0 one cycle before it.
  longint delay_bits [5] = '{14, 9, 5, 2, 18};

  // Error-free windows of the lanes, the widest first. Taps 55 to 78 are
  // inside every lane's window, so those taps are measured short.
  int eye_low  [5][2] = '{'{30, 30}, '{55, 0}, '{48, 48}, '{24, 24}, '{40, 40}};
  int eye_high [5][2] = '{'{86, 86}, '{127, 9}, '{100, 100}, '{78, 78}, '{94, 94}};

  // ---------------------------------------------------------------- device
  logic              sclk      = 1'b0;
  logic              rst_async = 1'b1;
  logic [4:0][3:0]   captured  = '0;
  logic              delay_loadn;
  logic [4:0]        delay_move;
  logic              delay_direction;
  wire  [10:0][31:0] status;
  wire  [31:0]       rd_sample;
  wire  [31:0]       rd_index;
  wire               rd_locked;

  link_core dut (
    .sclk, .rst_async, .captured, .delay_loadn, .delay_move, .delay_direction,
    .error_limit(8'(LIMIT)), .status, .beam_clk(1'b0), .beam_rst(1'b1),
    .rd_slot(4'd0), .rd_element(5'd0), .rd_want(21'd0), .rd_sample, .rd_index, .rd_locked);

  always #4 sclk = ~sclk;

  // ---------------------------------------------------------------- results
  longint     cycle       = 0;
  int         tap [5]     = '{0, 0, 0, 0, 0};
  logic [4:0] move_before = '0;

  string check_names [] = '{"sweep_taps", "tap_dwell", "centre", "first_lock", "word_aligned",
                            "clean_hold", "error_loss", "sync_loss"};
  int    failures    [string];
  int    exercised   [string];

  task automatic fail(string check, string text);
    if (failures[check] < 5) $display("FAIL %s at cycle %0d: %s", check, cycle, text);
    failures[check]++;
  endtask

  // ---------------------------------------------------------------- error-free windows
  function automatic bit in_eye(int lane, int at);
    for (int k = 0; k < 2; k++)
      if (at >= eye_low[lane][k] && at <= eye_high[lane][k]) return 1'b1;
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------- lane streams
  // Frames carry the sync word, 14 data words and their CRC. A corrupt frame
  // has one data bit flipped after the CRC, a frame without sync has its sync
  // word changed before it. Outside its window a lane delivers random bits.
  bit crc_bad  [5][longint];
  bit sync_bad [5][longint];

  function automatic logic [15:0] crc_bits(logic [15:0] crc, logic [15:0] word);
    for (int i = 15; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ word[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  function automatic void lane_frame(int lane, longint index, output logic [15:0] words [16]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int w = 0; w < 15; w++) begin
      words[w] = (w == 0) ? LINK_SYNC_WORD : 16'(32'(index) * 32'd40503 + 32'(lane * 16 + w) * 32'd2654435761 >> 9);
      if (w == 0 && sync_bad[lane].exists(index)) words[w] = words[w] ^ 16'h0400;
      crc = crc_bits(crc, words[w]);
    end
    words[15] = crc;
    if (crc_bad[lane].exists(index)) words[7] = words[7] ^ 16'h0020;
  endfunction

  longint      frame_held [5] = '{-1, -1, -1, -1, -1};
  logic [15:0] frame_words [5][16];

  function automatic logic lane_bit(int lane, longint number);
    longint index;
    int     place;
    if (number < 0) return 1'b0;
    index = number / 256;
    place = int'(number % 256);
    if (index != frame_held[lane]) begin
      lane_frame(lane, index, frame_words[lane]);
      frame_held[lane] = index;
    end
    return frame_words[lane][place / 16][15 - place % 16];
  endfunction

  // Frame of a lane whose first bit is sent at or after the given cycle.
  function automatic longint frame_from(int lane, longint at);
    return (4 * at - delay_bits[lane] + 255) / 256;
  endfunction

  // ---------------------------------------------------------------- training checks
  // A LOADN high period whose first two MOVE pulses are more than 8 cycles
  // apart is a sweep. It must step every lane together through every tap, and
  // a tap at which any lane is outside its window is measured for exactly
  // TAP_CYCLES, counted from the MOVE or the LOADN release before it.
  longint marks   [$];
  bit     failing [$];
  logic   loadn_before = 1'b0;

  function automatic bit any_lane_out();
    for (int lane = 0; lane < 5; lane++) if (!in_eye(lane, tap[lane])) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit sweeping();
    return marks.size() >= 3 && marks[2] - marks[1] > 8;
  endfunction

  task automatic check_dwell(int index);
    longint dwell;
    if (!failing[index]) return;
    dwell = marks[index + 1] - marks[index];
    exercised["tap_dwell"]++;
    if (dwell != TAP_CYCLES)
      fail("tap_dwell", $sformatf("tap %0d held %0d cycles with a lane outside its window, expected %0d",
           index, dwell, TAP_CYCLES));
  endtask

  task automatic check_training();
    if (delay_loadn && !loadn_before) begin
      marks   = {cycle};
      failing = {any_lane_out()};
    end else if (delay_loadn && |(delay_move & ~move_before)) begin
      marks.push_back(cycle);
      failing.push_back(any_lane_out());
      if (marks.size() == 3 && sweeping()) check_dwell(0);
      if (sweeping()) begin
        check_dwell(marks.size() - 2);
        if (delay_move != '1 || delay_direction)
          fail("sweep_taps", $sformatf("sweep MOVE %b, DIRECTION %b", delay_move, delay_direction));
      end
    end else if (!delay_loadn && loadn_before && sweeping()) begin
      exercised["sweep_taps"]++;
      if (marks.size() != 128)
        fail("sweep_taps", $sformatf("sweep made %0d MOVE pulses, expected 127", marks.size() - 1));
    end
    loadn_before = delay_loadn;
  endtask

  // ---------------------------------------------------------------- each cycle
  // Random lane bits come from a fixed xorshift sequence.
  logic [31:0] noise = 32'h2545_F491;

  // LOADN low returns a lane's input delay to tap 0, and each rising edge of
  // MOVE steps it one tap, up with DIRECTION 0, within 0 to 127. The taps
  // step first, so the checks and the lanes see the new ones.
  always @(posedge sclk) begin
    cycle++;
    for (int lane = 0; lane < 5; lane++) begin
      if (!delay_loadn)
        tap[lane] = 0;
      else if (delay_move[lane] && !move_before[lane])
        tap[lane] = delay_direction ? (tap[lane] > 0 ? tap[lane] - 1 : 0)
                                    : (tap[lane] < 127 ? tap[lane] + 1 : 127);
    end
    check_training();
    move_before = delay_move;

    for (int lane = 0; lane < 5; lane++) begin
      logic [3:0] nibble;
      for (int i = 0; i < 4; i++) nibble[3 - i] = lane_bit(lane, 4 * cycle + longint'(i) - delay_bits[lane]);
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      if (!in_eye(lane, tap[lane])) nibble = nibble ^ noise[3:0];
      captured[lane] <= nibble;
    end
  end

  // Word alignment is declared only while every lane is aligned.
  logic word_before = 1'b0;

  always @(posedge sclk) begin
    if (status[0][1] && !word_before) begin
      exercised["word_aligned"]++;
      if (dut.aligned != '1)
        fail("word_aligned", $sformatf("LINK_STATE word-aligned with lanes aligned %b", dut.aligned));
    end
    word_before <= status[0][1];
  end

  // At lock every lane sits at the centre of its widest window, and LINK_TAP
  // shows the tap of its input delay.
  task automatic check_centre();
    exercised["centre"]++;
    for (int lane = 0; lane < 5; lane++) begin
      int twice_centre;
      twice_centre = eye_low[lane][0] + eye_high[lane][0];
      if (2 * tap[lane] < twice_centre - 1 || 2 * tap[lane] > twice_centre + 1)
        fail("centre", $sformatf("lane %0d at tap %0d, its window is %0d to %0d", lane, tap[lane],
             eye_low[lane][0], eye_high[lane][0]));
      if (status[6 + lane] != 32'(tap[lane]))
        fail("centre", $sformatf("LINK_TAP%0d shows %0d, lane at tap %0d", lane, status[6 + lane], tap[lane]));
    end
  endtask

  function automatic bit locked();
    return status[0][3];
  endfunction

  task automatic wait_for_lock(string what, longint start, int retrains);
    exercised["first_lock"]++;
    while (!locked() && cycle - start < LOCK_CYCLES) @(posedge sclk);
    if (!locked()) begin
      fail("first_lock", $sformatf("%s: no lock within %0d cycles, LINK_RETRAINS %0d",
           what, LOCK_CYCLES, status[3]));
      finish();
    end
    $display("%s: locked after %0d cycles, taps %0d %0d %0d %0d %0d", what, cycle - start,
             status[6], status[7], status[8], status[9], status[10]);
    if (status[3] != 32'(retrains))
      fail("first_lock", $sformatf("%s: LINK_RETRAINS %0d, expected %0d", what, status[3], retrains));
    if (status[0][3:0] != 4'b1111)
      fail("first_lock", $sformatf("%s: LINK_STATE %b", what, status[0][3:0]));
    check_centre();
  endtask

  // Clean frames never drop the lock, whatever the loss history held before it.
  task automatic hold_clean(string what);
    longint start;
    logic [31:0] crc_before;
    logic [31:0] sync_before;
    crc_before  = status[1];
    sync_before = status[2];
    start = cycle;
    exercised["clean_hold"]++;
    while (cycle - start < HOLD_FRAMES * FRAME) begin
      @(posedge sclk);
      if (!locked()) begin
        fail("clean_hold", $sformatf("%s: lock dropped %0d frames into clean frames", what,
             (cycle - start) / FRAME));
        return;
      end
    end
    if (status[1] != crc_before || status[2] != sync_before)
      fail("clean_hold", $sformatf("%s: error counts moved to %0d and %0d on clean frames", what,
           status[1], status[2]));
  endtask

  task automatic wait_cycles(longint count);
    for (longint k = 0; k < count; k++) @(posedge sclk);
  endtask

  // ---------------------------------------------------------------- scenario
  longint first;

  initial begin
    foreach (check_names[k]) begin
      failures[check_names[k]]  = 0;
      exercised[check_names[k]] = 0;
    end

    // The link domain can be reset with bad frames still in the loss window.
    for (int i = 0; i < 64; i++) dut.control.window[i] = 4'hF;

    wait_cycles(10);
    rst_async = 1'b0;

    // ------------------------------------------------ first training
    // While the lanes look for the sync word, lanes 1 to 4 lose their first
    // frame. Lane 0 passes on its first two, then loses its third, which ends
    // one cycle before the frame that passes lane 4, and the sync word of its
    // fourth, so it stays unaligned for a frame.
    while (!status[0][0]) @(posedge sclk);
    first = frame_from(4, cycle + 16);
    for (int lane = 1; lane < 5; lane++) crc_bad[lane][first] = 1'b1;
    crc_bad[0][first + 2]  = 1'b1;
    sync_bad[0][first + 3] = 1'b1;
    wait_for_lock("first lock", 0, 0);
    hold_clean("first lock");

    // ------------------------------------------------ errors at and past the limit
    // The second burst starts more than 256 frames after the first.
    exercised["error_loss"]++;
    first = frame_from(3, cycle + 4 * FRAME);
    for (longint k = 0; k < LIMIT; k++) crc_bad[3][first + k] = 1'b1;
    wait_cycles((LIMIT + 12) * FRAME);
    if (!locked()) fail("error_loss", $sformatf("%0d bad frames dropped the lock", LIMIT));
    if (status[1] != 32'(LIMIT)) fail("error_loss", $sformatf("LINK_CRC_ERR %0d", status[1]));

    first += 260;
    for (longint k = 0; k <= LIMIT; k++) crc_bad[3][first + k] = 1'b1;
    while (frame_from(3, cycle) < first + LIMIT + 8) @(posedge sclk);
    if (locked()) fail("error_loss", $sformatf("%0d bad frames did not drop the lock", LIMIT + 1));
    if (status[1] != 32'(2 * LIMIT + 1)) fail("error_loss", $sformatf("LINK_CRC_ERR %0d", status[1]));
    if (status[3] != 1) fail("error_loss", $sformatf("LINK_RETRAINS %0d after the loss", status[3]));
    wait_for_lock("relock after errors", cycle, 1);
    hold_clean("relock after errors");

    // ------------------------------------------------ lost sync
    exercised["sync_loss"]++;
    first = frame_from(2, cycle + 4 * FRAME);
    for (longint k = 0; k < 4; k++) sync_bad[2][first + k] = 1'b1;
    wait_cycles(12 * FRAME);
    if (locked()) fail("sync_loss", "four frames without sync did not drop the lock");
    if (status[2] != 4) fail("sync_loss", $sformatf("LINK_SYNC_ERR %0d", status[2]));
    if (status[3] != 2) fail("sync_loss", $sformatf("LINK_RETRAINS %0d after the loss", status[3]));
    wait_for_lock("relock after lost sync", cycle, 2);
    hold_clean("relock after lost sync");

    finish();
  end

  task automatic finish();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    foreach (check_names[k]) begin
      string name;
      name = check_names[k];
      if (exercised[name] == 0) $display("NOT RUN %s", name);
      if (failures[name] == 0 && exercised[name] > 0) passed++;
      else                                            failed++;
      $display("%-14s %0d times, %0d failures", name, exercised[name], failures[name]);
    end
    if (failed == 0) $display("PASS: tb_link_train");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_link_train failed");
    $finish;
  endtask

endmodule
