// ============================================================================
// beam_health.sv
// Element power, saturation and missing-frame counters
// ============================================================================

module beam_health (
  input  wire                  clk,
  input  wire  [11:0]          rst,               // one copy per counter: beams, then links
  input  wire  [3:0]           bank_rst,

  input  wire  [3:0]           power_valid,       // per element buffer bank
  input  wire  [3:0][4:0]      power_position,
  input  wire  [3:0][31:0]     power_sample,
  input  wire                  power_restart,     // first sample of a code cycle
  input  wire                  power_clear,       // first sample after reset

  input  wire                  word_valid,
  input  wire  [2:0]           word_beam,
  input  wire                  word_saturated,
  input  wire                  read_done,
  input  wire  [3:0]           read_mismatch,

  output logic [7:0][31:0]     saturation,
  output logic [3:0][31:0]     link_missing,

  input  wire                  sys_clk,
  input  wire  [6:0]           power_addr,
  output logic [31:0]          power_data
);

  localparam int LINKS = tarpon_pkg::LINKS;

  // Two rows of the shift-and-add square of a magnitude up to 128.
  function automatic logic [14:0] rows(input logic [7:0] magnitude, input int first);
    logic [14:0] upper;
    logic [14:0] lower;
    lower = magnitude[first]     ? 15'(magnitude) << first       : '0;
    upper = magnitude[first + 1] ? 15'(magnitude) << (first + 1) : '0;
    return lower + upper;
  endfunction

  function automatic logic [7:0] magnitude(input logic [7:0] value);
    return value[7] ? 8'(-value) : value;
  endfunction

  // ---------------------------------------------------------------- counters
  // Each counter takes its own reset copy: the saturation counters sit by the
  // readout and the missing-frame counters by the frame store reads, on
  // opposite sides of the die.
  // The readout words come from the far side of the beamformer, so each
  // counter first registers its own event; the count follows a cycle later.
  logic [7:0] saturated_word;

  always_ff @(posedge clk)
    for (int beam = 0; beam < 8; beam++)
      saturated_word[beam] <= ~rst[beam] & word_valid & word_saturated & (word_beam == 3'(beam));

  always_ff @(posedge clk)
    for (int beam = 0; beam < 8; beam++)
      if (rst[beam])
        saturation[beam] <= '0;
      else if (saturated_word[beam])
        saturation[beam] <= saturation[beam] + 1'b1;

  always_ff @(posedge clk)
    for (int link = 0; link < LINKS; link++)
      if (rst[8 + link])
        link_missing[link] <= '0;
      else if (read_done && read_mismatch[link])
        link_missing[link] <= link_missing[link] + 1'b1;

  // ---------------------------------------------------------------- element power
  // Each byte of each bank's latched words is a RAM of its own with its own
  // copy of the read address, so that no address register drives more than a
  // byte's read (one register for all 32 bits of a bank spread its loads over
  // 60 columns), and the word is registered beside the RAMs; only the final
  // select crosses to the register file.
  logic [LINKS-1:0][31:0] published;
  logic [LINKS-1:0][31:0] bank_word;
  logic [1:0]             read_bank;
  logic [1:0]             word_bank;

  always_ff @(posedge sys_clk) begin
    read_bank <= power_addr[6:5];
    word_bank <= read_bank;
    bank_word <= published;
  end

  for (genvar link = 0; link < LINKS; link++) begin : banks
    (* ram_style = "distributed" *) logic [31:0] accumulator [32];

    logic [5:0]      valid;
    logic [5:0][4:0] position;
    logic [5:0]      restart;
    logic [4:0]      clear;
    logic [7:0]      magnitude_i, magnitude_q;
    logic [3:0][14:0] pairs_i, pairs_q;
    logic [14:0]     low_i, high_i, low_q, high_q;
    logic [14:0]     square_i, square_q;
    logic [15:0]     energy;
    logic [31:0]     previous;
    logic [31:0]     published_value;
    logic [32:0]     total;
    logic [31:0]     next_value;

    always_ff @(posedge clk) begin
      valid    <= {valid[4:0], power_valid[link]} & {6{~bank_rst[link]}};
      position <= {position[4:0], power_position[link]};
      restart  <= {restart[4:0], power_restart};
      clear    <= {clear[3:0], power_clear};
    end

    // (I >>> 8) and (Q >>> 8) are the upper bytes of each part.
    always_ff @(posedge clk) begin
      magnitude_i <= magnitude(power_sample[link][31:24]);
      magnitude_q <= magnitude(power_sample[link][15:8]);
      for (int pair = 0; pair < 4; pair++) begin
        pairs_i[pair] <= rows(magnitude_i, 2 * pair);
        pairs_q[pair] <= rows(magnitude_q, 2 * pair);
      end
      low_i       <= pairs_i[0] + pairs_i[1];
      high_i      <= pairs_i[2] + pairs_i[3];
      low_q       <= pairs_q[0] + pairs_q[1];
      high_q      <= pairs_q[2] + pairs_q[3];
      square_i    <= low_i + high_i;
      square_q    <= low_q + high_q;
      energy      <= 16'(square_i) + 16'(square_q);
      previous    <= accumulator[position[3]];
    end

    assign total = 33'(previous) + 33'(energy);

    always_ff @(posedge clk) begin
      published_value <= previous;
      if (restart[4] || clear[4]) next_value <= 32'(energy);
      else if (total[32])         next_value <= 32'hFFFF_FFFF;
      else                        next_value <= total[31:0];
    end

    // Writes to one address are a sample period apart, so the read two
    // stages ahead of the write never meets a write in flight.
    always_ff @(posedge clk)
      if (valid[5])
        accumulator[position[5]] <= next_value;

    // A sys read that meets the latch of the same word may see a mix of old
    // and new bits. The latch is one write per element per code cycle.
    for (genvar part = 0; part < 4; part++) begin : latch_bytes
      (* ram_style = "distributed" *) logic [7:0] latched [32];
      logic [4:0] read_address;

      (* keep *) always_ff @(posedge sys_clk)
        read_address <= power_addr[4:0];

      always_ff @(posedge clk)
        if (valid[5] && restart[5])
          latched[position[5]] <= published_value[8 * part +: 8];

      assign published[link][8 * part +: 8] = latched[read_address];
    end
  end

  assign power_data = bank_word[word_bank];

endmodule
