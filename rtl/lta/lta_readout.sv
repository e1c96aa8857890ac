// ============================================================================
// lta_readout.sv
// Closed integration queue and result stream
// ============================================================================

module lta_readout (
  input  wire          clk,
  input  wire          rst,
  input  wire  [15:0]  cfg_bins,
  input  wire  [15:0]  cfg_datagrams,

  input  wire          close_valid,
  output logic         close_ready,
  input  wire          close_has_buffer,
  input  wire          close_buffer,
  input  wire  [15:0]  close_integration,
  input  wire  [47:0]  close_start_time,
  input  wire  [15:0]  close_cycles,
  input  wire  [15:0]  close_causes,
  input  wire          close_weight_buffer,
  input  wire  [15:0]  close_cycles_planned,
  input  wire  [6:0]   close_code_length,
  input  wire  [19:0]  close_gate_delay,
  output logic         release_valid,
  output logic         release_buffer,

  output logic         ro_valid,
  output logic [1:0]   ro_bank,
  output logic [12:0]  ro_row,
  output logic         ro_tag,
  input  wire          ro_ack,

  input  wire          rd_valid,
  input  wire          rd_readout,
  input  wire          rd_tag,
  input  wire  [8:0]   rd_word,
  input  wire  [15:0]  rd_data,

  output logic         res_valid,
  input  wire          res_ready,
  output logic [127:0] res_data,
  output logic [15:0]  res_bin,
  output logic         res_last,
  output logic [15:0]  res_integration,
  output logic [47:0]  res_start_time,
  output logic [15:0]  res_cycles,
  output logic [15:0]  res_causes,
  output logic         res_weight_buffer,
  output logic [15:0]  res_cycles_planned,
  output logic [6:0]   res_code_length,
  output logic [19:0]  res_gate_delay,
  output logic [31:0]  results_sent
);

  // ---------------------------------------------------------------- queue
  // Two closed integrations can wait behind the one being sent.
  typedef struct packed {
    logic        has_buffer;
    logic        buffer;
    logic [15:0] integration;
    logic [47:0] start_time;
    logic [15:0] cycles;
    logic [15:0] causes;
    logic        weight_buffer;
    logic [15:0] cycles_planned;
    logic [6:0]  code_length;
    logic [19:0] gate_delay;
  } closed_t;

  closed_t    queue [2];
  logic [1:0] queue_count;
  logic       queue_pop;
  logic       write_slot;
  logic       read_slot;
  closed_t    arriving;

  assign close_ready = (queue_count != 2'd2);
  assign arriving    = '{close_has_buffer, close_buffer, close_integration,
                         close_start_time, close_cycles, close_causes,
                         close_weight_buffer, close_cycles_planned,
                         close_code_length, close_gate_delay};

  // Two slots in turn, so an entry is written once and never shifted, and the
  // pop decision stays off the entries' enables.
  always_ff @(posedge clk) begin
    if (close_valid) begin
      queue[write_slot] <= arriving;
      write_slot        <= ~write_slot;
    end
    if (queue_pop) read_slot <= ~read_slot;
    case ({close_valid, queue_pop})
      2'b10:   queue_count <= queue_count + 1'b1;
      2'b01:   queue_count <= queue_count - 1'b1;
      default: ;
    endcase
    if (rst) begin
      queue_count <= '0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- active integration
  logic        active;
  logic        has_buffer;
  logic        buffer;
  logic        finish;

  assign finish = res_valid & res_ready & res_last;

  // The pop is a register, because it resets the whole readout. It comes a
  // cycle after the queue is seen waiting, and never twice running, so a new
  // job starts two cycles after the last one finished.
  always_ff @(posedge clk)
    queue_pop <= ~rst & ~active & ~queue_pop & (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    release_valid <= 1'b0;
    if (queue_pop) begin
      active          <= 1'b1;
      has_buffer      <= queue[read_slot].has_buffer;
      buffer          <= queue[read_slot].buffer;
      res_integration <= queue[read_slot].integration;
      res_start_time  <= queue[read_slot].start_time;
      res_cycles      <= queue[read_slot].cycles;
      res_causes      <= queue[read_slot].causes;
    end
    if (finish) begin
      active         <= 1'b0;
      release_valid  <= has_buffer;
      release_buffer <= buffer;
      results_sent   <= results_sent + 1'b1;
    end
    if (rst) begin
      active          <= 1'b0;
      has_buffer      <= 1'b0;
      buffer          <= 1'b0;
      release_valid   <= 1'b0;
      release_buffer  <= 1'b0;
      results_sent    <= '0;
      res_integration <= '0;
      res_start_time  <= '0;
      res_cycles      <= '0;
      res_causes      <= '0;
    end
  end

  // header settings of the integration sent
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      res_weight_buffer  <= queue[read_slot].weight_buffer;
      res_cycles_planned <= queue[read_slot].cycles_planned;
      res_code_length    <= queue[read_slot].code_length;
      res_gate_delay     <= queue[read_slot].gate_delay;
    end
    if (rst) begin
      res_weight_buffer  <= 1'b0;
      res_cycles_planned <= '0;
      res_code_length    <= '0;
      res_gate_delay     <= '0;
    end
  end

  // ---------------------------------------------------------------- row requests
  // Each half of the readout buffer holds one SDRAM row of 64 bins. A half is
  // empty, filling (busy) or full (busy and full).
  logic [1:0]  half_busy;
  logic [1:0]  half_full;
  logic [1:0]  half_landed;
  logic [1:0]  half_streamed;
  logic        fill_half;
  logic        stream_half;
  logic [8:0]  rows_requested;
  logic [15:0] rows_to_request;
  logic        rows_pending;
  logic        row_ending;
  logic        restart;

  assign ro_bank = {1'b0, buffer};
  assign ro_row  = {4'd0, rows_requested};
  assign ro_tag  = fill_half;

  // The halves take a reset copy of their own, merged with the pop, because
  // rst comes from across the die. The copy releases them a cycle after the
  // rest of the readout, when no job can have started yet.
  (* keep *) always_ff @(posedge clk)
    restart <= rst | (~active & ~queue_pop & (queue_count != 2'd0));

  // The request is registered. It is seen again only after a whole job, long
  // after the acknowledge has cleared it.
  always_ff @(posedge clk)
    ro_valid <= active & has_buffer & ~queue_pop & ~ro_ack & rows_pending & ~half_busy[fill_half] & ~rst;

  // The landing of the last word of a row and the end of its streaming are
  // registered, so a half turns full a cycle after its last write and empty
  // with the read of its last word.
  always_ff @(posedge clk) begin
    half_landed   <= '0;
    half_streamed <= '0;
    if (rd_valid && rd_readout && rd_word == 9'd511) half_landed[rd_tag] <= 1'b1;
    if (row_ending) half_streamed[stream_half] <= 1'b1;
    if (restart) half_streamed <= '0;
  end

  always_ff @(posedge clk) begin
    if (ro_ack) begin
      rows_requested       <= rows_requested + 1'b1;
      rows_to_request      <= rows_to_request - 1'b1;
      rows_pending         <= (rows_to_request != 16'd1);
      fill_half            <= ~fill_half;
    end
    half_full <= (half_full | half_landed) & ~half_streamed;
    half_busy <= (half_busy | ({2{ro_ack}} & {fill_half, ~fill_half})) & ~half_streamed;
    if (restart) begin
      half_busy       <= '0;
      half_full       <= '0;
      fill_half       <= 1'b0;
      rows_requested  <= '0;
      rows_to_request <= cfg_datagrams;
      rows_pending    <= (cfg_datagrams != 16'd0);
    end
  end

  // ---------------------------------------------------------------- readout buffer
  logic [15:0] words [1024];
  logic [9:0]  read_address;
  logic [15:0] read_data;

  always_ff @(posedge clk) begin
    if (rd_valid && rd_readout) words[{rd_tag, rd_word}] <= rd_data;
    read_data <= words[read_address];
  end

  // ---------------------------------------------------------------- bin assembly
  // The eight words of a bin are read back to back and shifted in, so the
  // assembled register holds {im, re} with the first word lowest.
  logic         fetching;
  logic [2:0]   fetch_word;
  logic [5:0]   stream_bin;
  logic         fetch_last;
  logic         bin_last;
  logic [15:0]  bins_to_fetch;
  logic         more_bins;
  logic         landing;
  logic         landing_last;
  logic         assembled_full;
  logic [127:0] assembled;
  logic         source_ready;
  logic         fetch_start;
  logic         load;

  assign source_ready    = has_buffer ? half_full[stream_half] : 1'b1;
  assign fetch_start     = active & ~queue_pop & ~fetching & ~landing & ~assembled_full
                         & more_bins & source_ready;
  assign read_address    = {stream_half, stream_bin, fetch_word};
  assign row_ending      = fetching & (fetch_word == 3'd6) & bin_last;
  assign load            = assembled_full & (~res_valid | res_ready);

  // A fetch never starts in two cycles running, so the count test can lag by
  // one cycle.
  always_ff @(posedge clk) more_bins <= (bins_to_fetch != 16'd0);

  always_ff @(posedge clk) begin
    landing      <= fetching;
    landing_last <= fetching & fetch_last;
    fetch_last   <= fetching & (fetch_word == 3'd6);

    if (fetch_start) begin
      bins_to_fetch <= bins_to_fetch - 1'b1;
      if (has_buffer) begin
        fetching   <= 1'b1;
        fetch_word <= '0;
      end else begin
        assembled_full <= 1'b1;
      end
    end

    if (fetching) begin
      fetch_word <= fetch_word + 1'b1;
      if (fetch_last) begin
        fetching   <= 1'b0;
        stream_bin <= stream_bin + 1'b1;
        bin_last   <= (stream_bin == 6'd62);
        if (bin_last) stream_half <= ~stream_half;
      end
    end

    if (landing_last) assembled_full <= 1'b1;

    if (load) assembled_full <= 1'b0;

    if (rst || queue_pop) begin
      fetching       <= 1'b0;
      fetch_word     <= '0;
      stream_bin     <= '0;
      bin_last       <= 1'b0;
      fetch_last     <= 1'b0;
      stream_half    <= 1'b0;
      bins_to_fetch  <= rst ? 16'd0 : cfg_bins;
      landing        <= 1'b0;
      landing_last   <= 1'b0;
      assembled_full <= 1'b0;
    end
  end

  // The shift register is loaded only by landing words, so its enable stays
  // off the fetch decision. It is cleared once, in the cycle after the pop of
  // an integration without a buffer, whose bins are then all zero because no
  // word lands until the next pop. Each 32 bits take their own copies of
  // landing and of the clear (the register spreads over some 60 columns),
  // each in a block of its own so that synthesis keeps it.
  wire [127:0] shifted = {read_data, assembled[127:16]};

  for (genvar part = 0; part < 4; part++) begin : assembly_part
    logic landing_copy;
    logic clear_copy;

    (* keep *) always_ff @(posedge clk)
      landing_copy <= fetching & ~(rst | queue_pop);

    (* keep *) always_ff @(posedge clk)
      clear_copy <= queue_pop & ~queue[read_slot].has_buffer;

    always_ff @(posedge clk)
      if (landing_copy)    assembled[32 * part +: 32] <= shifted[32 * part +: 32];
      else if (clear_copy) assembled[32 * part +: 32] <= '0;
  end

  // ---------------------------------------------------------------- result stream
  logic [15:0] bins_to_load;

  always_ff @(posedge clk) begin
    if (load) begin
      res_valid    <= 1'b1;
      res_data     <= {assembled[63:0], assembled[127:64]};
      res_last     <= (bins_to_load == 16'd1);
      bins_to_load <= bins_to_load - 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end

    if (res_valid && res_ready) res_bin <= res_bin + 1'b1;

    if (rst || queue_pop) begin
      res_valid    <= 1'b0;
      res_bin      <= '0;
      res_last     <= 1'b0;
      bins_to_load <= rst ? 16'd0 : cfg_bins;
    end
  end

endmodule
