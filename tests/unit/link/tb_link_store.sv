// ============================================================================
// tb_link_store.sv
// Frame store ways driven at the word interface
// ============================================================================

`timescale 1ns/1ps

module tb_link_store;

  // ---------------------------------------------------------------- clocks
  logic clk      = 1'b0;
  logic beam_clk = 1'b0;

  always #2.94 clk = ~clk;
  always #3.125 beam_clk = ~beam_clk;

  // ---------------------------------------------------------------- device
  logic             rst           = 1'b1;
  logic             locked        = 1'b0;
  logic             word_valid    = 1'b0;
  logic [3:0]       word_index    = '0;
  logic [4:0][15:0] words         = '0;
  logic [4:0]       sync_good     = '1;
  logic             frame_checked = 1'b0;
  logic             frame_good    = 1'b0;
  logic             frame_stored;
  logic             beam_rst      = 1'b1;
  logic [3:0]       rd_slot       = '0;
  logic [4:0]       rd_element    = '0;
  logic [20:0]      rd_want       = '0;
  logic [31:0]      rd_sample;
  logic [31:0]      rd_index;

  link_store dut (.*);

  // ---------------------------------------------------------------- frame contents
  // Frame p carries sample index BASE + p unless moved, so its slot is p mod 16.
  localparam int BASE = 4096;

  int moved [int];
  bit failing [int];
  bit refused [int];
  int errors = 0;
  int checks = 0;
  int shown [string];

  function automatic int carried(int frame);
    return BASE + frame + (moved.exists(frame) ? moved[frame] : 0);
  endfunction

  // The elements tell the frame that delivered them, not its index.
  function automatic logic [15:0] data_word(int frame, int d);
    logic [31:0] value;
    value = 32'(frame) * 32'd2654435761 + 32'(d) * 32'd40503;
    if (d == 0) return 16'(carried(frame) >> 16);
    if (d == 1) return 16'(carried(frame));
    if (d == 2) return 16'h0000;
    return value[23:8];
  endfunction

  function automatic logic [31:0] element(int frame, int e);
    return {data_word(frame, 3 + 2 * e), data_word(frame, 4 + 2 * e)};
  endfunction

  // A few failures of each check are shown, and the rest counted.
  task automatic fail(string name, string text);
    if (!shown.exists(name)) shown[name] = 0;
    if (shown[name] < 3) $display("FAIL %s: %s", name, text);
    shown[name]++;
    errors++;
  endtask

  // ---------------------------------------------------------------- frame driver
  // Inputs change on falling edges. A frame takes 64 cycles with a word every
  // 4th cycle. As from link_align, the check of a frame comes in the next
  // one, 6 cycles before its index word, and frame_stored follows it by a
  // cycle. No frame ends while the reads run, so after send_until(last) the
  // ends of frames 0 to last - 1 have passed, and a frame stored at its own
  // end has seen last - 1 - frame ends since.
  int frame_count   = 0;
  bit check_pending = 1'b0;
  bit pending_good  = 1'b0;
  bit stored [int];

  task automatic send_frame(bit good);
    int frame;
    frame = frame_count;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      if (cycle == 2 && check_pending) stored[frame - 1] = frame_stored;
      frame_checked = cycle == 1 && check_pending;
      frame_good    = cycle == 1 && check_pending && pending_good;
      word_valid    = cycle % 4 == 3;
      if (cycle % 4 == 3) begin
        word_index = 4'(cycle / 4);
        for (int lane = 0; lane < 5; lane++)
          words[lane] = (cycle / 4 >= 1 && cycle / 4 <= 14) ?
                        data_word(frame, 5 * (cycle / 4 - 1) + lane) : 16'h0000;
      end
    end
    check_pending = 1'b1;
    pending_good  = good;
    frame_count++;
  endtask

  task automatic send_until(int last);
    while (frame_count <= last) send_frame(!failing.exists(frame_count));
  endtask

  // Newest frame that carries index, passes and is taken, among those that
  // have seen fewer than 16 ends by the reads after send_until(last). This
  // holds only while no frame is written over a way younger than 16 ends.
  function automatic int holder(int index, int last);
    for (int frame = last - 1; frame >= 0 && frame >= last - 16; frame--)
      if (carried(frame) == index && !failing.exists(frame) && !refused.exists(frame)) return frame;
    return -1;
  endfunction

  // ---------------------------------------------------------------- reads
  task automatic read(int index, int e, output logic [31:0] sample, output logic [31:0] found);
    @(negedge beam_clk);
    rd_slot    = 4'(index);
    rd_element = 5'(e);
    rd_want    = 21'(index);
    repeat (5) @(negedge beam_clk);
    sample = rd_sample;
    found  = rd_index;
  endtask

  // The way holding index must give all 32 elements of frame, or none if
  // frame is negative.
  task automatic expect_frame(string name, int index, int frame, string when = "");
    logic [31:0] sample;
    logic [31:0] found;
    checks++;
    for (int e = 0; e < 32; e++) begin
      read(index, e, sample, found);
      if (frame < 0) begin
        if (found != '1) begin
          fail(name, $sformatf("index %0d found, none expected%s", index, when));
          return;
        end
      end else if (found != 32'(index)) begin
        fail(name, $sformatf("index %0d missing, frame %0d expected%s", index, frame, when));
        return;
      end else if (sample != element(frame, e)) begin
        fail(name, $sformatf("index %0d element %0d is %h, frame %0d gives %h%s", index, e,
                             sample, frame, element(frame, e), when));
        return;
      end
    end
  endtask

  task automatic expect_stored(string name, int frame, bit value);
    checks++;
    if (stored[frame] && !value) fail(name, $sformatf("frame %0d stored", frame));
    if (!stored[frame] && value) fail(name, $sformatf("frame %0d not stored", frame));
  endtask

  function automatic string ends(int frame, int last);
    return $sformatf(", %0d ends after frame %0d", last - 1 - frame, frame);
  endfunction

  // ---------------------------------------------------------------- second take-up
  // Frames m + 1 and m + 2 carry their index plus 14, so frame m + 2 takes up
  // index m + 16 into slot m, in the way that does not hold frame m. Frames
  // q - 1 and q carry index m + 15 and m + 16, so frame q is in the take-up
  // slot again and goes into the way of frame m, stored q - 1 - m frame ends
  // before. The first reads come before the own frame of m + 16 is stored.
  task automatic second_take_up(int m, int q);
    string name;
    name = $sformatf("take-up at %0d after %0d", q, m);
    moved[m + 1] = 14;
    moved[m + 2] = 14;
    moved[q - 1] = m + 16 - q;
    moved[q]     = m + 16 - q;
    send_until(q + 1);
    expect_stored(name, m + 2, 1'b1);
    if (q - 1 - m < 9) begin
      expect_stored(name, q, 1'b0);
      expect_frame(name, BASE + m, m);
      expect_frame(name, BASE + m + 16, m + 2);
    end else begin
      expect_stored(name, q, 1'b1);
      expect_frame(name, BASE + m, -1);
      expect_frame(name, BASE + m + 16, q);
    end

    // The own frame of m + 16 clears the other way's copy of its index.
    send_until(m + 17);
    expect_frame({name, ", own frame"}, BASE + m + 16, m + 16);
    send_until(q + 40);
    expect_frame({name, ", settled"}, BASE + q + 32, q + 32);
  endtask

  // ---------------------------------------------------------------- failed take-up
  // As in the second take-up, frame m + 2 takes up index m + 16 into slot m.
  // Frames m + 9 and m + 10 carry m + 15 and m + 16, so frame m + 10 is in
  // the take-up slot again. It fails, and its write clears the way of frame
  // m, 9 ends old. Frame m + 2, which is read only at m + 24, stays usable.
  task automatic failed_take_up(int m);
    string name;
    name = $sformatf("failed take-up after %0d", m);
    moved[m + 1]    = 14;
    moved[m + 2]    = 14;
    moved[m + 9]    = 6;
    moved[m + 10]   = 6;
    failing[m + 10] = 1'b1;
    send_until(m + 9);
    expect_stored(name, m + 2, 1'b1);
    expect_frame(name, BASE + m, m, ends(m, m + 9));

    send_until(m + 11);
    expect_stored(name, m + 9, 1'b0);
    expect_stored(name, m + 10, 1'b0);
    expect_frame(name, BASE + m + 16, m + 2, ends(m + 2, m + 11));
    expect_frame(name, BASE + m, -1, ends(m, m + 11));

    // own frame of m + 16 into the failed frame's way
    send_until(m + 17);
    expect_stored(name, m + 11, 1'b1);
    expect_frame(name, BASE + m + 16, m + 16, ends(m + 16, m + 17));
  endtask

  // ---------------------------------------------------------------- expiry
  // The 16th end after a frame's store leaves its way unusable, failed and
  // refused frames counted. In a clean run the way keeps its data until the
  // write of frame + 32.
  task automatic expiry(string name, int frame);
    send_until(frame + 16);
    expect_frame(name, BASE + frame, frame, ends(frame, frame + 16));
    send_until(frame + 17);
    expect_frame(name, BASE + frame, -1, ends(frame, frame + 17));
    send_until(frame + 31);
    expect_frame(name, BASE + frame, -1, ends(frame, frame + 31));
  endtask

  // ---------------------------------------------------------------- moved stretch
  // Frames first to first + length - 1 carry their index plus 16 + ahead. The
  // first of them is refused and the second takes up the moved sequence, and
  // the return to the own index costs its first frame in the same way. After
  // every frame the index of last - 8 is read, as by the beamformer, and so
  // is the index of every moved frame 16 to 40 ends after it. A moved frame
  // keeps its data until the second write into its slot after it, at most
  // 31 + ahead ends.
  task automatic moved_stretch(int first, int length, int ahead);
    string name;
    string late;
    name = $sformatf("index 16 + %0d ahead for %0d frames", ahead, length);
    late = {name, ", 16 to 40 ends"};
    for (int frame = first; frame < first + length; frame++) moved[frame] = 16 + ahead;
    refused[first]          = 1'b1;
    refused[first + length] = 1'b1;

    for (int last = first + 1; last <= first + length + 41; last++) begin
      send_until(last);
      expect_frame(name, BASE + last - 8, holder(BASE + last - 8, last), ", read at n + 8");
      for (int frame = first; frame < first + length; frame++)
        if (last - 1 - frame >= 16 && last - 1 - frame <= 40)
          expect_frame(late, carried(frame), holder(carried(frame), last), ends(frame, last));
    end

    for (int frame = first - 1; frame <= first + length + 40; frame++)
      expect_stored(name, frame, !refused.exists(frame));
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    repeat (10) @(negedge clk);
    rst      = 1'b0;
    beam_rst = 1'b0;
    locked   = 1'b1;

    // steady store
    send_until(40);
    for (int frame = 2; frame <= 39; frame++) expect_stored("clean frames", frame, 1'b1);
    expect_frame("clean frames", BASE + 39, 39);

    // way written 3 frame ends after its store
    second_take_up(60, 64);

    // 8 and 9 frame ends
    second_take_up(120, 129);
    second_take_up(180, 190);

    // The write of a failed frame leaves the last stored one.
    failed_take_up(240);

    // 16 frame ends
    expiry("expiry, clean", 280);

    // failed and refused frames among the 16 ends, the 16th a failed write
    // into the slot
    moved[325]   = 3;
    refused[325] = 1'b1;
    failing[329] = 1'b1;
    failing[336] = 1'b1;
    expiry("expiry, failed and refused ends", 320);
    expect_stored("expiry, failed and refused ends", 325, 1'b0);
    expect_stored("expiry, failed and refused ends", 329, 1'b0);
    expect_stored("expiry, failed and refused ends", 336, 1'b0);

    // index 17 to 23 ahead
    moved_stretch(400, 30, 1);
    moved_stretch(500, 44, 2);
    moved_stretch(620, 36, 3);
    moved_stretch(730, 60, 4);
    moved_stretch(860, 33, 5);
    moved_stretch(960, 40, 6);
    moved_stretch(1070, 50, 7);

    foreach (shown[name])
      if (shown[name] > 3) $display("FAIL %s: %0d failures", name, shown[name]);
    $display("%0d checks, %0d frames", checks, frame_count);
    if (errors == 0) $display("PASS: tb_link_store");
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) $fatal(1, "tb_link_store failed");
    $finish;
  end

endmodule
