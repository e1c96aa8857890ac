// ============================================================================
// link_store.sv
// Frame assembly and dual-clock frame store
// ============================================================================

module link_store (
  input  wire              clk,
  input  wire              rst,
  input  wire              locked,
  input  wire              word_valid,
  input  wire  [3:0]       word_index,
  input  wire  [4:0][15:0] words,
  input  wire  [4:0]       sync_good,
  input  wire              frame_checked,
  input  wire              frame_good,
  output logic             frame_stored,

  input  wire              beam_clk,
  input  wire              beam_rst,
  input  wire  [3:0]       rd_slot,
  input  wire  [4:0]       rd_element,
  input  wire  [20:0]      rd_want,
  output logic [31:0]      rd_sample,
  output logic [31:0]      rd_index
);

  // ---------------------------------------------------------------- word staging
  // Lane l of word w carries data word 5 (w - 1) + l. Element e has its I part
  // in data word 3 + 2e and its Q part in 4 + 2e, so in the word time after w
  // the elements whose Q part came in w are written, one a cycle. The lanes
  // hold their words for that time.
  logic [15:0]      carried_i;
  logic [3:0]       staged_word;
  logic [6:0]       first_data_word;
  logic             writing;
  logic [1:0]       write_step;

  // ---------------------------------------------------------------- frame slot
  // A frame is written only into the slot expected after the last stored
  // frame, so a corrupt index can never overwrite a slot waiting to be read.
  // A good frame with another index is refused, and the expected slot
  // advances as for a missing frame. A good frame in the slot after the
  // refused one takes up the new sequence, as at the index restart of a PPS
  // edge. A failed frame moves that take-up slot on with the expected slot.
  logic [31:0] frame_index;
  logic [3:0]  slot;
  logic        frame_write;
  logic [3:0]  next_slot;
  logic        next_known;
  logic [3:0]  restart_slot;
  logic        restart_known;
  logic        restart_match;
  logic        opening;

  // Two ways a slot. A frame goes into the way that does not hold the slot's
  // last stored frame, which is kept until the new one has passed its CRCs.
  // The other way is written only once its frame is 9 frame periods old, so
  // no frame is written over an aligned one that is still to be read. A way
  // is usable for 16 frame periods after its store, as long as a store of
  // one way would have held it, so a frame that carries an index 16 or more
  // periods ahead is never read.
  localparam logic [4:0] SETTLED = 5'd9;
  localparam logic [4:0] EXPIRED = 5'd16;

  /* verilator lint_off PROCASSINIT */
  logic [15:0]           kept = '0;
  logic [1:0][15:0][4:0] age  = {32{EXPIRED}};
  /* verilator lint_on PROCASSINIT */
  logic [15:0]           other_settled;
  logic                  way;
  logic                  way_settled;

  // The staged words, the data word number and the frame's index take no
  // reset: each is loaded with the word that the writes below follow, and
  // the write flags, which are reset, keep them unread until then. This keeps
  // the store's reset to its control registers.
  always_ff @(posedge clk)
    if (word_valid) begin
      staged_word     <= word_index;
      first_data_word <= {1'b0, word_index, 2'b00} + {3'b000, word_index} - 7'd5;
      if (!word_index[0]) carried_i <= words[4];
      if (word_index == 4'd1) frame_index <= {words[0], words[1]};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      writing         <= 1'b0;
      write_step      <= '0;
      slot            <= '0;
      way             <= 1'b0;
      way_settled     <= 1'b0;
      frame_write     <= 1'b0;
      next_slot       <= '0;
      next_known      <= 1'b0;
      restart_slot    <= '0;
      restart_known   <= 1'b0;
      restart_match   <= 1'b0;
      opening         <= 1'b0;
      frame_stored    <= 1'b0;
    end else begin
      frame_stored <= 1'b0;
      opening      <= 1'b0;

      if (writing) begin
        write_step <= write_step + 2'd1;
        if (write_step == 2'd3) writing <= 1'b0;
      end

      if (word_valid) begin
        writing         <= 1'b1;
        write_step      <= '0;
        if (word_index == 4'd1) begin
          slot        <= words[1][3:0];
          way         <= ~kept[words[1][3:0]];
          way_settled <= other_settled[words[1][3:0]];
          frame_write <= locked && (&sync_good) && next_known && words[1][3:0] == next_slot &&
                         other_settled[words[1][3:0]];
          opening     <= locked && (&sync_good) && next_known && words[1][3:0] == next_slot &&
                         other_settled[words[1][3:0]];
        end
      end

      // The restart compare has a register of its own and opens the write a
      // cycle late. The lanes give the first element three cycles after the
      // index word, so none is lost.
      restart_match <= word_valid && word_index == 4'd1 && locked && (&sync_good) &&
                       restart_known && words[1][3:0] == restart_slot;
      if (restart_match && way_settled) begin
        frame_write <= 1'b1;
        opening     <= 1'b1;
      end

      if (frame_checked) begin
        if (frame_good) begin
          frame_stored <= frame_write;
          if (frame_write || !next_known) begin
            next_slot     <= slot + 4'd1;
            next_known    <= 1'b1;
            restart_known <= 1'b0;
          end else begin
            next_slot     <= next_slot + 4'd1;
            restart_slot  <= slot + 4'd1;
            restart_known <= 1'b1;
          end
        end else begin
          next_slot    <= next_slot + 4'd1;
          restart_slot <= restart_slot + 4'd1;
        end
      end

      if (!locked) begin
        next_known    <= 1'b0;
        restart_known <= 1'b0;
      end
    end

  // way ages, in frame ends, held at 16
  // The ages and the index tables follow a registered copy of the frame's
  // end, because the store sits by its block RAMs away from the link control.
  // The next index word comes 6 cycles after frame_checked, and kept and
  // other_settled are current 2 and 3 cycles after it.
  logic        ended;
  logic        ended_stored;
  logic        ended_way;
  logic [3:0]  ended_slot;
  logic [31:0] ended_index;
  logic [1:0][15:0] expiring;

  always_ff @(posedge clk) begin
    ended        <= frame_checked && !rst;
    ended_stored <= frame_checked && frame_good && frame_write && !rst;
    ended_way    <= way;
    ended_slot   <= slot;
    ended_index  <= frame_index;

    for (int slot_number = 0; slot_number < 16; slot_number++)
      other_settled[slot_number] <= age[~kept[slot_number]][slot_number] >= SETTLED;

    for (int way_number = 0; way_number < 2; way_number++)
      for (int slot_number = 0; slot_number < 16; slot_number++)
        expiring[way_number][slot_number] <= ended && age[way_number][slot_number] == EXPIRED - 5'd1;

    if (ended)
      for (int way_number = 0; way_number < 2; way_number++)
        for (int slot_number = 0; slot_number < 16; slot_number++)
          if (age[way_number][slot_number] != EXPIRED)
            age[way_number][slot_number] <= age[way_number][slot_number] + 5'd1;

    if (ended_stored) begin
      age[ended_way][ended_slot] <= '0;
      kept[ended_slot]           <= ended_way;
    end
  end

  // ---------------------------------------------------------------- element writes
  logic [2:0]  q_lane;
  logic        lane_valid;
  logic [15:0] i_part;
  logic [15:0] q_part;

  always_comb begin
    q_lane     = {2'b00, ~staged_word[0]} + {write_step, 1'b0};
    lane_valid = writing && frame_write && q_lane <= 3'd4 &&
                 staged_word >= 4'd1 && staged_word <= 4'd14;
    i_part     = (q_lane == 3'd0) ? carried_i : words[q_lane - 3'd1];
    q_part     = words[q_lane];
  end

  // The data word number is registered before its range is checked.
  logic        candidate;
  logic [6:0]  data_word;
  logic [31:0] candidate_data;
  logic        sample_write;
  logic [8:0]  sample_address;
  logic [31:0] sample_data;

  // Only the two write flags take the reset; the word number, address and
  // data are read only under them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      candidate    <= 1'b0;
      sample_write <= 1'b0;
    end else begin
      candidate    <= lane_valid;
      sample_write <= candidate && data_word >= 7'd4 && data_word <= 7'd66;
    end

  always_ff @(posedge clk) begin
    data_word      <= first_data_word + {4'b0000, q_lane};
    candidate_data <= {i_part, q_part};
    sample_address <= {slot, 5'((data_word - 7'd4) >> 1)};
    sample_data    <= candidate_data;
  end

  // ---------------------------------------------------------------- frame store
  logic [31:0]      samples_0 [512];
  logic [31:0]      samples_1 [512];
  logic [1:0][31:0] sample_read;

  always_ff @(posedge clk)
    if (sample_write && !way) samples_0[sample_address] <= sample_data;

  always_ff @(posedge clk)
    if (sample_write && way) samples_1[sample_address] <= sample_data;

  always_ff @(posedge beam_clk) begin
    sample_read[0] <= samples_0[{rd_slot, rd_element}];
    sample_read[1] <= samples_1[{rd_slot, rd_element}];
  end

  // ---------------------------------------------------------------- index table
  // Written in link_sclk, read without a clock in beam_clk. Each way has a
  // table of indices and one of usable flags. An index is written only while
  // its flag is clear, and each flag write changes that bit alone, so a read
  // sees either word. A way's entries change at least a sample period before
  // the slot is read, so the words taken here are settled.
  logic [31:0] indices_0 [16];
  logic [31:0] indices_1 [16];
  logic        usable_0 [16];
  logic        usable_1 [16];
  logic [3:0]  index_address;

  initial
    for (int i = 0; i < 16; i++) begin
      indices_0[i] = '1;
      indices_1[i] = '1;
      usable_0[i]  = 1'b0;
      usable_1[i]  = 1'b0;
    end

  // A stored frame also marks the other way unusable when it holds the same
  // index, so the reader never finds two. Copies of the indices in link_sclk
  // give that compare, registered in two stages and settled from the third
  // cycle after the index word to the frame's end.
  logic [31:0] local_0 [16];
  logic [31:0] local_1 [16];
  logic [31:0] other_index;
  logic        duplicate;

  initial
    for (int i = 0; i < 16; i++) begin
      local_0[i] = '1;
      local_1[i] = '1;
    end

  always_ff @(posedge clk) begin
    other_index <= way ? local_0[slot] : local_1[slot];
    duplicate   <= other_index == frame_index;
  end

  always_ff @(posedge clk)
    if (ended_stored && !ended_way) local_0[ended_slot] <= ended_index;

  always_ff @(posedge clk)
    if (ended_stored && ended_way) local_1[ended_slot] <= ended_index;

  // A stored index is written a cycle after the frame's end. The flags take
  // one write a cycle, each from registers: the duplicate's clear a cycle
  // after the end, the expiry's clear a cycle later, the stored way's mark
  // after both, and the clear of an opening write with the next frame. The
  // slot holds from its index word to the next index word, which comes after
  // the frame's end, so the slot addresses the opening and the end alike.
  logic        put_0, put_1;
  logic [3:0]  put_slot;
  logic [31:0] put_index;
  logic        marking;
  logic        flag_0, flag_1;
  logic [3:0]  flag_slot_0, flag_slot_1;
  logic        flag_value_0, flag_value_1;

  always_ff @(posedge clk) begin
    put_0     <= ended_stored && !ended_way;
    put_1     <= ended_stored && ended_way;
    put_slot  <= ended_slot;
    put_index <= ended_index;
    marking   <= put_0 || put_1;
  end

  always_ff @(posedge clk)
    if (put_0) indices_0[put_slot] <= put_index;

  always_ff @(posedge clk)
    if (put_1) indices_1[put_slot] <= put_index;

  function automatic logic [3:0] slot_of(input logic [15:0] one_hot);
    slot_of = '0;
    for (int slot_number = 0; slot_number < 16; slot_number++)
      if (one_hot[slot_number]) slot_of = slot_of | 4'(slot_number);
  endfunction

  always_ff @(posedge clk) begin
    flag_0       <= (ended_stored && ended_way && duplicate) || |expiring[0] ||
                    (marking && !ended_way) || (opening && !way);
    flag_slot_0  <= |expiring[0] ? slot_of(expiring[0]) : (opening ? slot : ended_slot);
    flag_value_0 <= marking;
    flag_1       <= (ended_stored && !ended_way && duplicate) || |expiring[1] ||
                    (marking && ended_way) || (opening && way);
    flag_slot_1  <= |expiring[1] ? slot_of(expiring[1]) : (opening ? slot : ended_slot);
    flag_value_1 <= marking;
  end

  always_ff @(posedge clk)
    if (flag_0) usable_0[flag_slot_0] <= flag_value_0;

  always_ff @(posedge clk)
    if (flag_1) usable_1[flag_slot_1] <= flag_value_1;

  always_ff @(posedge beam_clk)
    index_address <= rd_slot;

  // way select
  // The entries are registered with the samples. The next stage tests the
  // entries against the wanted index into registers, and the stage after it
  // takes the way found, so the compare and the way choice each have a cycle.
  // A found entry equals the wanted index, so the index given is the wanted
  // index held with the test, and all ones when neither way holds it.
  logic [1:0][31:0] sample_held;
  logic [32:0]      entry_0;
  logic [32:0]      entry_1;
  logic [1:0][31:0] sample_tested;
  logic [20:0]      want_tested;
  logic [1:0]       found;

  always_ff @(posedge beam_clk) begin
    sample_held   <= sample_read;
    entry_0       <= {usable_0[index_address], indices_0[index_address]};
    entry_1       <= {usable_1[index_address], indices_1[index_address]};
    sample_tested <= sample_held;
    want_tested   <= rd_want;
    found[0]      <= entry_0[32] && entry_0[31:0] == 32'(rd_want);
    found[1]      <= entry_1[32] && entry_1[31:0] == 32'(rd_want);
  end

  always_ff @(posedge beam_clk or posedge beam_rst)
    if (beam_rst) begin
      rd_sample <= '0;
      rd_index  <= '1;
    end else begin
      rd_sample <= found[0] ? sample_tested[0] : sample_tested[1];
      rd_index  <= |found ? 32'(want_tested) : '1;
    end

endmodule
