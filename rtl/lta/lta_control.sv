// ============================================================================
// lta_control.sv
// Dump parsing, integration bookkeeping and row jobs
// ============================================================================

module lta_control
  import tarpon_pkg::*;
(
  input  wire         clk,
  input  wire         rst,
  input  wire         input_rst,      // copy of rst, released with it
  input  wire         running,
  input  wire  [15:0] cfg_bins,
  input  wire  [15:0] cfg_datagrams,
  input  wire  [15:0] cause_set,
  input  wire  [15:0] cycles_planned,
  input  wire  [6:0]  code_length,
  input  wire  [19:0] gate_delay,

  input  wire         dump_valid,
  input  wire  [73:0] dump_data,
  output logic        dump_read,

  output logic        bin_we,
  output logic [7:0]  bin_addr,
  output logic [35:0] bin_data,

  output logic        upd_valid,
  output logic        upd_add,
  output logic [1:0]  upd_bank,
  output logic [12:0] upd_row,
  output logic [7:0]  upd_tag,
  input  wire         upd_ack,
  input  wire         upd_done,

  output logic        close_valid,
  input  wire         close_ready,
  output logic        close_has_buffer,
  output logic        close_buffer,
  output logic [15:0] close_integration,
  output logic [47:0] close_start_time,
  output logic [15:0] close_cycles,
  output logic [15:0] close_causes,
  output logic        close_weight_buffer,
  output logic [15:0] close_cycles_planned,
  output logic [6:0]  close_code_length,
  output logic [19:0] close_gate_delay,
  input  wire         release_valid,
  input  wire         release_buffer,

  output logic [15:0] integration,
  output logic [15:0] causes,
  output logic [31:0] cycles_dropped
);

  // ---------------------------------------------------------------- input stage
  // Two held words let dump_read depend on registers alone. A pop moves only
  // the read pointer. The stage sits by the dump FIFO, so it takes its own
  // reset copy rather than the one that spans the accumulator. Each entry
  // keeps its kind in flags of its own, so a decision on the head word reads
  // one register of each entry.
  logic [73:0]      held [2];
  logic [1:0]       held_full;
  logic [1:0][1:0]  held_kind;
  logic [1:0]       held_header;
  logic [1:0]       held_bin;
  logic [1:0][15:0] held_integration;
  logic             write_index;
  logic             read_index;
  logic             consume;
  logic [73:0]      head;
  logic [1:0]       written;
  logic [1:0]       popped;
  /* verilator lint_off UNUSEDSIGNAL */
  dump_header_a_t   arriving;
  /* verilator lint_on UNUSEDSIGNAL */

  assign dump_read = dump_valid & ~(held_full[0] & held_full[1]) & ~input_rst;
  assign head      = held[read_index];
  assign arriving  = dump_header_a_t'(dump_data);
  assign written   = {2{dump_read}} & {write_index, ~write_index};
  assign popped    = {2{consume}} & {read_index, ~read_index};

  always_ff @(posedge clk) begin
    if (dump_read) begin
      held[write_index]             <= dump_data;
      held_kind[write_index]        <= arriving.kind;
      held_integration[write_index] <= arriving.integration;
      write_index                   <= ~write_index;
    end
    if (consume) read_index <= ~read_index;
    held_full   <= written | (held_full & ~popped);
    held_header <= (written & {2{dump_data[73]}}) | (held_header & ~popped);
    held_bin    <= (written & {2{~dump_data[73]}}) | (held_bin & ~popped);
    if (input_rst) begin
      held_full   <= '0;
      held_header <= '0;
      held_bin    <= '0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end
  end

  logic           head_valid;
  logic           head_header;
  logic           head_bin_ready;
  logic [1:0]     head_kind;

  // Three views of the same word, each read for its own fields
  /* verilator lint_off UNUSEDSIGNAL */
  dump_header_a_t head_a;
  dump_header_b_t head_b;
  dump_bin_t      head_bin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign head_valid     = held_full[read_index];
  assign head_header    = held_header[read_index];
  assign head_bin_ready = held_bin[read_index];
  assign head_kind      = held_kind[read_index];
  assign head_a      = dump_header_a_t'(head);
  assign head_b      = dump_header_b_t'(head);
  assign head_bin    = dump_bin_t'(head);

  // ---------------------------------------------------------------- buffers
  logic [1:0] buffer_fill;
  logic [1:0] buffer_held;
  logic [1:0] buffer_free;

  assign buffer_free = ~buffer_fill & ~buffer_held;

  // ---------------------------------------------------------------- row slots
  // Slot jobs run in the order they were filled.
  logic [1:0] slot_busy;
  logic [1:0] slot_started;
  logic [1:0] slot_add;
  logic [1:0] slot_buffer;
  logic [8:0] slot_row  [2];
  logic [6:0] slot_bins [2];
  logic       head_slot;
  logic       fill_slot;
  logic       slot_ready;

  // The request is registered. It is seen again only after a whole job, long
  // after the acknowledge has cleared it.
  always_ff @(posedge clk) begin
    upd_valid <= slot_busy[head_slot] & ~slot_started[head_slot] & ~upd_ack & ~upd_done & ~rst;
    upd_add   <= slot_add[head_slot];
    upd_bank  <= {1'b0, slot_buffer[head_slot]};
    upd_row   <= {4'd0, slot_row[head_slot]};
    upd_tag   <= {head_slot, slot_bins[head_slot]};
  end

  // ---------------------------------------------------------------- dump state
  // The state is one-hot by hand, so every state test is a single register
  // and synthesis does not recode it.
  typedef enum int unsigned {
    IDLE,
    HEADER_A,
    HEADER_B,
    START,
    BINS,
    BIN_IM,
    PAD,
    CLOSE
  } step_t;

  function automatic logic [7:0] step(step_t next);
    return 8'd1 << next;
  endfunction

  (* fsm_encoding = "none" *) logic [7:0] state;
  logic [15:0] header_integration;
  logic [15:0] header_causes;
  logic [15:0] header_cycle;
  logic        header_last;
  logic        header_dropped;
  logic [15:0] header_bins;
  logic [47:0] header_time;
  logic        header_weight_buffer;
  logic        seen_header;
  logic        open;
  logic [15:0] open_integration;
  logic [47:0] open_start_time;
  logic [15:0] open_cycles;
  logic [15:0] next_cycle;
  logic        cycle_gap;
  logic        open_weight_buffer;
  logic [15:0] open_cycles_planned;
  logic [6:0]  open_code_length;
  logic [19:0] open_gate_delay;
  logic        cycle_counted;
  logic        own_valid;
  logic        own_buffer;
  logic        skip_mode;
  logic        add_mode;
  logic [15:0] bins_left;
  logic [6:0]  slot_count;
  logic        cut_armed;
  logic        slot_kept;
  logic        bins_differ;
  logic [8:0]  row;
  logic [15:0] rows_left;
  logic [7:0]  im_address;
  logic        last_hold;
  logic        cut_hold;
  logic        push_after_im;

  // ---------------------------------------------------------------- events
  logic        stop;
  logic        newer;
  logic        last_bin;
  logic        bin_take;
  logic        rows_done;
  logic [15:0] charge;
  logic        push;
  logic        dump_end;
  logic        dump_cut;
  logic        close_now;
  logic [1:0]  close_hold;
  logic        open_load;

  assign stop      = ~running & ~state[CLOSE];

  // Each entry is compared with the open integration in a register of its
  // own. A header A is tested in HEADER_A, two cycles or more after it was
  // written and after START last loaded open_integration, so the comparison
  // is current.
  logic [1:0] held_differs;

  always_ff @(posedge clk)
    for (int i = 0; i < 2; i++) held_differs[i] <= (held_integration[i] != open_integration);

  assign newer = open & held_differs[read_index];

  assign bin_take  = running & state[BINS] & head_bin_ready & (skip_mode | slot_ready);

  // A close is decided a cycle ahead and carried out from registers alone.
  // It waits for the step of the cycle count that the dump end before it may
  // have left pending. Its terms can only turn true while the state stays
  // CLOSE, and running does not stop a close, so the decision still holds
  // when it is carried out.
  always_ff @(posedge clk) begin
    close_now  <= state[CLOSE] & (slot_busy == 2'b00) & close_ready & ~cycle_counted
                & ~close_now & ~rst;
    close_hold <= {own_valid & own_buffer, own_valid & ~own_buffer};
  end

  // The loads of the open integration are enabled by a register set on the
  // way into START.
  always_ff @(posedge clk)
    open_load <= state[HEADER_B] & head_valid & (head_kind == DUMP_HEADER_B) & ~open & ~stop & ~rst;

  // A row is closed after the im write of its last bin, when a dump is cut
  // with a part-filled slot, and for every zero row of the padding. The flag
  // push_after_im is raised only for the cycle in BIN_IM, and cut_armed only
  // while in BINS with bins in the slot, so that neither decodes the state.
  assign push = running & (push_after_im
                         | (cut_armed & head_header)
                         | (state[PAD] & ~rows_done & slot_ready));

  always_comb begin
    consume  = 1'b0;
    charge   = running ? cause_set : 16'd0;
    dump_end = 1'b0;
    dump_cut = 1'b0;

    // With running low only a close goes on, and it needs no case item, so
    // the items below test running instead of stop.
    if (!running) begin
      if (!state[CLOSE]) consume = head_valid;
    end else begin
      unique case (1'b1)
        state[IDLE]:
          if (head_valid && head_kind != DUMP_HEADER_A) begin
            consume = 1'b1;
            if (seen_header) charge[CAUSE_CUT_OFF] = 1'b1;
          end

        // A header of a newer integration forces the close of the open one.
        state[HEADER_A]: begin
          consume = ~newer;
          if (newer) charge[CAUSE_DROPPED] = 1'b1;
        end

        state[HEADER_B]:
          if (head_valid) begin
            if (head_kind == DUMP_HEADER_B) consume = 1'b1;
            else                            charge[CAUSE_CUT_OFF] = 1'b1;
          end

        // Cycles missing before this header were lost.
        state[START]: begin
          charge = charge | header_causes;
          if (cycle_gap) charge[CAUSE_DROPPED] = 1'b1;
          if (header_dropped) begin
            charge[CAUSE_DROPPED] = 1'b1;
          end else begin
            if (bins_differ) charge[CAUSE_CUT_OFF] = 1'b1;
            if (!own_valid && buffer_free == 2'b00) charge[CAUSE_DROPPED] = 1'b1;
          end
        end

        // A header that cuts the update of a last cycle can only be of a
        // newer integration, so it forces the close.
        state[BINS]:
          if (head_header) begin
            dump_end = 1'b1;
            dump_cut = 1'b1;
            if (header_last) charge[CAUSE_DROPPED] = 1'b1;
          end else if (head_bin_ready && skip_mode) begin
            consume = 1'b1;
            if (last_bin || head_kind == DUMP_LAST) begin
              dump_end = 1'b1;
              dump_cut = ~last_bin;
            end
          end

        // The word is popped once its im part has been written.
        state[BIN_IM]: begin
          consume = 1'b1;
          if (last_hold) begin
            dump_end = 1'b1;
            dump_cut = cut_hold;
          end
        end

        state[PAD]: dump_end = rows_done;

        default: ;
      endcase
    end

    if (dump_cut) charge[CAUSE_CUT_OFF] = 1'b1;
  end

  // cut_armed is set for BINS with bins in the slot. It is entered from
  // BIN_IM when the slot was not pushed (slot_kept, raised only for the cycle
  // in BIN_IM), and left by a header or the take of a bin, because such a dump
  // is never skipped.
  always_ff @(posedge clk)
    cut_armed <= running & ~rst & (slot_kept | (cut_armed & ~head_header & ~(head_bin_ready & slot_ready)));

  // header_bins is loaded in HEADER_A, a cycle or more before START, and
  // cfg_bins is a constant of the variant, so the compare is registered.
  always_ff @(posedge clk) bins_differ <= (header_bins != cfg_bins);

  // Cycle numbers run from 0 without a gap. header_cycle is loaded in
  // HEADER_A and open moves only in START or a close, so the compare is
  // registered too.
  always_ff @(posedge clk) cycle_gap <= (header_cycle != (open ? next_cycle : 16'd0));

  // ---------------------------------------------------------------- slot ready
  // Taken from the next values of the slot flags, so that a bin is written
  // only into a free slot without a decode of slot_busy in the pop path. Both
  // ready values are registered, and the registered push picks one, so the
  // push cone ends at a single register.
  logic ready_after_push;
  logic ready_without_push;
  logic pushed;

  always_ff @(posedge clk) begin
    ready_after_push   <= (~slot_busy[~fill_slot] | (upd_done & (head_slot != fill_slot))) & ~rst;
    ready_without_push <= (~slot_busy[fill_slot]  | (upd_done & (head_slot == fill_slot))) & ~rst;
    pushed             <= push;
  end

  assign slot_ready = pushed ? ready_after_push : ready_without_push;

  // ---------------------------------------------------------------- dump sequence
  always_ff @(posedge clk) begin
    bin_we        <= 1'b0;
    bin_data      <= state[BIN_IM] ? head_bin.im : head_bin.re;
    close_valid   <= 1'b0;
    cycle_counted <= 1'b0;
    push_after_im <= 1'b0;
    slot_kept     <= 1'b0;

    // The cycle count steps a cycle after the dump end that counts it, so
    // its increment stays out of the dump-end decision. START, which clears
    // it, comes at least three cycles after a dump end.
    if (cycle_counted) open_cycles <= open_cycles + 1'b1;

    // A load while running falls in START is harmless, because the fields are
    // read only while open is set. The arm settings are taken here and not at
    // the readout, because the host may arm again while this one is sent.
    if (open_load) begin
      open_integration    <= header_integration;
      open_start_time     <= header_time;
      open_cycles         <= '0;
      open_weight_buffer  <= header_weight_buffer;
      open_cycles_planned <= cycles_planned;
      open_code_length    <= code_length;
      open_gate_delay     <= gate_delay;
    end

    // A fall of running discards the open integration. Jobs already queued
    // for its buffer still run, ahead of any job of a later claim.
    if (!running) begin
      if (!state[CLOSE]) begin
        if (own_valid) buffer_fill[own_buffer] <= 1'b0;
        own_valid <= 1'b0;
        open      <= 1'b0;
        state     <= step(IDLE);
      end
    end else begin
      unique case (1'b1)
        state[IDLE]:
          if (head_valid && head_kind == DUMP_HEADER_A) state <= step(HEADER_A);

        state[HEADER_A]:
          if (newer) begin
            state <= step(CLOSE);
          end else begin
            header_integration <= head_a.integration;
            header_causes      <= head_a.causes;
            header_cycle       <= head_a.cycle;
            header_last        <= head_a.last_cycle;
            header_dropped     <= head_a.dropped;
            header_bins        <= head_a.bin_count;
            seen_header        <= 1'b1;
            state              <= step(HEADER_B);
          end

        state[HEADER_B]:
          if (head_valid) begin
            header_time          <= head_b.start_time;
            header_weight_buffer <= head_b.weight_buffer;
            state                <= step((head_kind == DUMP_HEADER_B) ? START : IDLE);
          end

        state[START]: begin
          integration <= header_integration;
          slot_count  <= '0;
          row         <= '0;
          rows_left   <= cfg_datagrams;
          rows_done   <= (cfg_datagrams == 16'd0);
          open        <= 1'b1;
          next_cycle  <= header_cycle + 1'b1;

          if (header_dropped) begin
            cycles_dropped <= cycles_dropped + 1'b1;
            state          <= step(header_last ? CLOSE : IDLE);
          end else begin
            skip_mode <= 1'b0;
            add_mode  <= own_valid;
            if (!own_valid) begin
              if (buffer_free != 2'b00) begin
                own_valid                    <= 1'b1;
                own_buffer                   <= ~buffer_free[0];
                buffer_fill[~buffer_free[0]] <= 1'b1;
              end else begin
                skip_mode      <= 1'b1;
                cycles_dropped <= cycles_dropped + 1'b1;
              end
            end
            state <= step(BINS);
          end
        end

        state[BINS]:
          if (bin_take && !skip_mode) begin
            bin_we        <= 1'b1;
            bin_addr      <= {fill_slot, slot_count[5:0], 1'b0};
            im_address    <= {fill_slot, slot_count[5:0], 1'b1};
            slot_count    <= slot_count + 1'b1;
            last_hold     <= last_bin || head_kind == DUMP_LAST;
            cut_hold      <= ~last_bin;
            push_after_im <= (slot_count == 7'd63) || last_bin || head_kind == DUMP_LAST;
            slot_kept     <= (slot_count != 7'd63) && !last_bin && head_kind != DUMP_LAST;
            state         <= step(BIN_IM);
          end

        state[BIN_IM]: begin
          bin_we   <= 1'b1;
          bin_addr <= im_address;
          state    <= step(BINS);
        end

        default: ;
      endcase

      // A cut-off first dump is padded with zero rows, so the buffer holds no
      // stale sums from an earlier integration.
      if (dump_end) begin
        if (dump_cut && !skip_mode && !add_mode) begin
          state <= step(PAD);
        end else begin
          cycle_counted <= !skip_mode;
          state <= step(header_last ? CLOSE : IDLE);
        end
      end
    end

    // close_now is set only in CLOSE, where stop is never raised, so the close
    // stands outside the state case.
    if (close_now) begin
      close_valid       <= 1'b1;
      close_has_buffer  <= own_valid;
      close_buffer      <= own_buffer;
      close_integration <= open_integration;
      close_start_time  <= open_start_time;
      close_cycles      <= open_cycles;
      close_causes      <= causes;
      buffer_fill       <= buffer_fill & ~close_hold;
      buffer_held       <= buffer_held | close_hold;
      own_valid         <= 1'b0;
      open              <= 1'b0;
      state             <= step(IDLE);
    end

    // header settings of the closed integration
    if (close_now) begin
      close_weight_buffer  <= open_weight_buffer;
      close_cycles_planned <= open_cycles_planned;
      close_code_length    <= open_code_length;
      close_gate_delay     <= open_gate_delay;
    end

    // The last-bin flag follows the count, so no wide compare sits in the
    // pop path.
    if (state[START]) begin
      bins_left <= cfg_bins;
      last_bin  <= (cfg_bins == 16'd1);
    end else if (bin_take) begin
      bins_left <= bins_left - 1'b1;
      last_bin  <= (bins_left == 16'd2);
    end

    // ---------------------------------------------------------------- jobs
    if (push) begin
      row                    <= row + 1'b1;
      rows_left              <= rows_left - 1'b1;
      rows_done              <= (rows_left == 16'd1);
      slot_count             <= '0;
      slot_busy[fill_slot]   <= 1'b1;
      fill_slot              <= ~fill_slot;
    end

    // The slot being filled is free until its push, so its fields follow the
    // row every cycle until then and the push only marks it busy.
    if (!slot_busy[fill_slot]) begin
      slot_add[fill_slot]    <= add_mode;
      slot_buffer[fill_slot] <= own_buffer;
      slot_row[fill_slot]    <= row;
      slot_bins[fill_slot]   <= slot_count;
    end

    if (upd_ack) slot_started[head_slot] <= 1'b1;
    if (upd_done) begin
      slot_busy[head_slot]    <= 1'b0;
      slot_started[head_slot] <= 1'b0;
      head_slot               <= ~head_slot;
    end

    if (release_valid) buffer_held[release_buffer] <= 1'b0;

    causes <= ((stop || close_now) ? 16'd0 : causes) | charge;

    if (rst) begin
      bin_we         <= 1'b0;
      close_valid    <= 1'b0;
      cycle_counted  <= 1'b0;
      push_after_im  <= 1'b0;
      buffer_fill    <= '0;
      buffer_held    <= '0;
      slot_busy      <= '0;
      slot_started   <= '0;
      head_slot      <= 1'b0;
      fill_slot      <= 1'b0;
      state          <= step(IDLE);
      skip_mode      <= 1'b1;
      add_mode       <= 1'b0;
      seen_header    <= 1'b0;
      open           <= 1'b0;
      own_valid      <= 1'b0;
      own_buffer     <= 1'b0;
      row            <= '0;
      rows_left      <= '0;
      rows_done      <= 1'b1;
      slot_count     <= '0;
      slot_kept      <= 1'b0;
      bins_left      <= '0;
      last_bin       <= 1'b0;
      integration    <= '0;
      causes         <= '0;
      cycles_dropped <= '0;
    end
  end

endmodule
