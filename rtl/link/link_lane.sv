// ============================================================================
// link_lane.sv
// Lane deskew delay, word alignment and CRC check
// ============================================================================

module link_lane
  import tarpon_pkg::*;
  import link_pkg::*;
(
  input  wire         clk,
  input  wire         rst,
  input  wire  [3:0]  nibble,        // bit 3 arrived first
  input  wire         hunt,          // drop the alignment and search again
  input  wire  [3:0]  skew,          // extra delay in link_sclk cycles
  input  wire         skew_load,
  output logic        aligned,
  output logic [5:0]  position,      // of the word stage below, in nibbles
  output logic        word_valid,
  output logic [15:0] word,          // held until the next word
  output logic        sync_good,     // word 0 of the current frame was the sync word
  output logic        frame_end,
  output logic        crc_good       // with frame_end
);

  // ---------------------------------------------------------------- deskew delay
  logic [3:0] delay_line [16];
  logic [3:0] write_pointer;
  logic [3:0] skew_held;
  logic [3:0] delayed;

  always_ff @(posedge clk) begin
    delay_line[write_pointer] <= nibble;
    delayed                   <= delay_line[write_pointer - 4'd1 - skew_held];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      skew_held     <= '0;
    end else begin
      write_pointer <= write_pointer + 4'd1;
      if (skew_load) skew_held <= skew;
    end

  // ---------------------------------------------------------------- bit slip
  logic [18:0] history;
  logic [1:0]  slip;
  logic [3:0]  sync_found;
  logic [3:0]  aligned_nibble;

  // The sync search compares the incoming history, so its result is
  // registered alongside the history it describes.
  logic [18:0] history_next;

  assign history_next = {history[14:0], delayed};

  always_ff @(posedge clk)
    history <= history_next;

  for (genvar s = 0; s < 4; s++) begin : sync_search
    always_ff @(posedge clk)
      sync_found[s] <= history_next[s +: 16] == LINK_SYNC_WORD;
  end

  assign aligned_nibble = history[{3'b000, slip} +: 4];

  // ---------------------------------------------------------------- framing
  // The stream jumps back when the skew is loaded. The jump reaches the
  // aligned nibble two cycles after the load, and the position steps back then.
  logic [5:0]  nibble_position;
  logic        load_stage_1;
  logic        load_stage_2;
  logic [11:0] word_head;
  logic [15:0] crc;
  logic [15:0] completed_word;
  logic        head_is_crc;
  logic        head_is_sync;

  assign completed_word = {word_head, aligned_nibble};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      aligned         <= 1'b0;
      slip            <= '0;
      nibble_position <= '0;
      load_stage_1    <= 1'b0;
      load_stage_2    <= 1'b0;
      word_head       <= '0;
      crc             <= CRC_PRESET;
      sync_good       <= 1'b0;
      head_is_crc     <= 1'b0;
      head_is_sync    <= 1'b0;
    end else begin
      load_stage_1 <= skew_load;
      load_stage_2 <= load_stage_1;
      word_head    <= completed_word[11:0];

      if (load_stage_2) nibble_position <= nibble_position + 6'd1 - {2'b00, skew_held};
      else              nibble_position <= nibble_position + 6'd1;

      if (nibble_position < 6'(CRC_NIBBLES))
        crc <= crc_nibble((nibble_position == 0) ? CRC_PRESET : crc, aligned_nibble);

      // The word compares are split: the first three nibbles are compared a
      // cycle early, as they enter word_head, and the last one with its
      // arrival. The CRC no longer changes after nibble 59.
      head_is_crc  <= completed_word[11:0] == crc[15:4];
      head_is_sync <= completed_word[11:0] == LINK_SYNC_WORD[15:4];

      if (nibble_position == 6'd3)
        sync_good <= head_is_sync && aligned_nibble == LINK_SYNC_WORD[3:0];

      if (hunt) begin
        aligned <= 1'b0;
      end else if (!aligned) begin
        for (int s = 3; s >= 0; s--)
          if (sync_found[s]) begin
            aligned         <= 1'b1;
            slip            <= 2'(s);
            nibble_position <= 6'd4;
            crc             <= crc_after_sync(LINK_SYNC_WORD);
            sync_good       <= 1'b1;
          end
      end
    end

  // ---------------------------------------------------------------- word stage
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      position   <= '0;
      word_valid <= 1'b0;
      word       <= '0;
      frame_end  <= 1'b0;
      crc_good   <= 1'b0;
    end else begin
      position   <= nibble_position;
      word_valid <= aligned && nibble_position[1:0] == 2'd3;
      if (nibble_position[1:0] == 2'd3) word <= completed_word;
      frame_end  <= aligned && nibble_position == 6'(FRAME_NIBBLES - 1);
      crc_good   <= head_is_crc && aligned_nibble == crc[3:0];
    end

endmodule
