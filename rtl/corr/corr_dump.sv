// ============================================================================
// corr_dump.sv
// Cycle-end dump, dropped-cycle headers and bank clearing
// ============================================================================

module corr_dump
  import tarpon_pkg::*;
  import corr_pkg::*;
#(
  parameter int GATES = 192,
  parameter int LAGS  = 16,
  parameter int RAMS  = 8
) (
  input  wire                             clk,
  input  wire                             rst,
  input  wire                             halt,          // acc_rst itself, stops the output at once

  input  wire                             work_valid,
  input  work_t                           work,
  output logic                            busy,
  input  wire                             drained,

  output logic [BANKS-1:0]                op_bank,
  output bank_op_t                        op,

  input  wire  [BANKS-1:0]                forward_valid,
  input  wire  [BANKS-1:0][BIN_WIDTH-1:0] forward_re,
  input  wire  [BANKS-1:0][BIN_WIDTH-1:0] forward_im,

  input  wire                             ready,
  output logic                            dump_valid,
  output logic [73:0]                     dump_data
);

  localparam int TOTAL_BINS  = BEAMS * GATES * LAGS;
  localparam int LAG_WIDTH   = $clog2(LAGS);
  localparam int GROUP_BITS  = BANK_WIDTH - 2 - LAG_WIDTH;
  localparam int CLEAR_LAST  = RAMS * RAM_WORDS - 1;
  localparam int WORK_DEPTH  = 4;
  localparam int OUT_DEPTH   = 32;
  localparam int OUT_WIDTH   = $clog2(OUT_DEPTH);
  localparam int SETTLE      = 12;

  // ---------------------------------------------------------------- work queue
  work_t                       work_queue [WORK_DEPTH];
  logic [$clog2(WORK_DEPTH):0] work_write;
  logic [$clog2(WORK_DEPTH):0] work_read;
  logic                        work_empty;
  logic                        work_full;
  logic                        take;
  work_t                       head;
  work_t                       item;

  assign work_empty = work_write == work_read;
  assign work_full  = work_write == {~work_read[$clog2(WORK_DEPTH)],
                                     work_read[$clog2(WORK_DEPTH)-1:0]};

  assign head = work_queue[work_read[$clog2(WORK_DEPTH)-1:0]];

  always_ff @(posedge clk)
    if (work_valid && !work_full) work_queue[work_write[$clog2(WORK_DEPTH)-1:0]] <= work;

  always_ff @(posedge clk)
    if (rst) begin
      work_write <= '0;
      work_read  <= '0;
    end else begin
      if (work_valid && !work_full) work_write <= work_write + 1'b1;
      if (take)                     work_read  <= work_read + 1'b1;
    end

  // ---------------------------------------------------------------- output queue
  logic [73:0]          out_queue [OUT_DEPTH];
  logic [OUT_WIDTH-1:0] out_write;
  logic [OUT_WIDTH-1:0] out_read;
  logic [OUT_WIDTH:0]   out_count;
  logic [OUT_WIDTH:0]   in_flight;
  logic                 push;
  logic [73:0]          push_word;
  logic                 queued;
  logic                 queued_bin;
  logic [73:0]          queued_word;
  logic                 send;
  logic                 credit;
  logic                 return_valid;
  logic [BIN_WIDTH-1:0] return_re;
  logic [BIN_WIDTH-1:0] return_im;
  logic [15:0]          returned;

  assign send = out_count != '0 && ready;

  always_ff @(posedge clk)
    if (queued) out_queue[out_write] <= queued_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued     <= 1'b0;
      queued_bin <= 1'b0;
      out_write  <= '0;
      out_read   <= '0;
      out_count  <= '0;
    end else begin
      queued     <= push;
      queued_bin <= push && return_valid;
      if (queued) out_write <= out_write + 1'b1;
      if (send)   out_read  <= out_read + 1'b1;
      out_count <= out_count + (OUT_WIDTH+1)'(queued) - (OUT_WIDTH+1)'(send);
    end
    queued_word <= push_word;
    if (rst || halt) dump_valid <= 1'b0;
    else             dump_valid <= send;
    dump_data <= out_queue[out_read];
  end

  // The credit is a cycle old and one more bin may be issued meanwhile, so it
  // keeps 6 places in hand.
  always_ff @(posedge clk)
    credit <= !rst && 32'(out_count) + 32'(in_flight) < OUT_DEPTH - 6;

  // ---------------------------------------------------------------- sequence
  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    DRAIN    = 3'd1,
    HEADER_A = 3'd2,
    HEADER_B = 3'd3,
    READ     = 3'd4,
    FLUSH    = 3'd5,
    CLEAR    = 3'd6,
    SETTLING = 3'd7
  } state_t;

  state_t                 state;
  logic [LAG_WIDTH-1:0]   lag;
  logic [7:0]             gate;
  logic [1:0]             gate_residue;
  logic [GROUP_BITS-1:0]  gate_group;
  logic [2:0]             beam;
  logic [BANK_WIDTH-1:0]  clear_address;
  logic [3:0]             settle_count;
  logic                   last_bin;
  logic                   issue;
  dump_header_a_t         header_a;
  dump_header_b_t         header_b;

  assign take     = state == IDLE && !work_empty;
  assign last_bin = beam == 3'd7 && gate == 8'(GATES - 1) && lag == LAG_WIDTH'(LAGS - 1);
  assign issue    = state == READ && credit;

  always_comb begin
    header_a             = '0;
    header_a.kind        = DUMP_HEADER_A;
    header_a.integration = item.integration;
    header_a.cycle       = item.cycle;
    header_a.causes      = item.causes;
    header_a.first_cycle = item.first_cycle;
    header_a.last_cycle  = item.last_cycle;
    header_a.dropped     = item.kind == WORK_DROP;
    header_a.bin_count   = item.kind == WORK_DROP ? 16'd0 : 16'(TOTAL_BINS);
    header_b               = '0;
    header_b.kind          = DUMP_HEADER_B;
    header_b.weight_buffer = item.weight_buffer;
    header_b.start_time    = item.start_time;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= CLEAR;
      clear_address <= '0;
    end else begin
      case (state)
        IDLE:
          if (take) begin
            item  <= head;
            state <= head.kind == WORK_DROP ? HEADER_A : DRAIN;
          end

        // Banks are touched only after the last product of the cycle is written.
        DRAIN:
          if (drained) begin
            clear_address <= '0;
            state         <= item.kind == WORK_CLEAR ? CLEAR : HEADER_A;
          end

        HEADER_A:
          if (credit) state <= HEADER_B;

        HEADER_B:
          if (credit) begin
            lag          <= '0;
            gate         <= '0;
            gate_residue <= '0;
            gate_group   <= '0;
            beam         <= '0;
            state        <= item.kind == WORK_DROP ? FLUSH : READ;
          end

        READ:
          if (credit) begin
            if (last_bin) state <= FLUSH;
            lag <= lag + 1'b1;
            if (lag == LAG_WIDTH'(LAGS - 1)) begin
              if (gate == 8'(GATES - 1)) begin
                gate         <= '0;
                gate_residue <= '0;
                gate_group   <= '0;
                beam         <= beam + 1'b1;
              end else begin
                gate <= gate + 1'b1;
                if (gate_residue == 2'd2) begin
                  gate_residue <= '0;
                  gate_group   <= gate_group + 1'b1;
                end else begin
                  gate_residue <= gate_residue + 1'b1;
                end
              end
            end
          end

        FLUSH:
          if (in_flight == '0 && out_count == '0 && !push && !queued) state <= IDLE;

        CLEAR: begin
          clear_address <= clear_address + 1'b1;
          if (clear_address == BANK_WIDTH'(CLEAR_LAST)) begin
            settle_count <= '0;
            state        <= SETTLING;
          end
        end

        SETTLING: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 4'(SETTLE)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE || !work_empty;

  // ---------------------------------------------------------------- bank operations
  always_ff @(posedge clk) begin
    if (rst) begin
      op_bank  <= '0;
      op.valid <= 1'b0;
    end else begin
      op_bank  <= '0;
      op.valid <= 1'b0;
      if (issue) begin
        op_bank[{gate_residue, beam[2]}] <= 1'b1;
        op.valid                         <= 1'b1;
      end else if (state == CLEAR) begin
        op_bank  <= '1;
        op.valid <= 1'b1;
      end
    end
    op.clear   <= 1'b1;
    op.forward <= state == READ;
    op.address <= state == READ ? {gate_group, beam[1:0], lag} : clear_address;
    op.re      <= '0;
    op.im      <= '0;
  end

  // ---------------------------------------------------------------- returned bins
  always_ff @(posedge clk) begin
    logic [BIN_WIDTH-1:0] merged_re;
    logic [BIN_WIDTH-1:0] merged_im;
    merged_re = '0;
    merged_im = '0;
    for (int i = 0; i < BANKS; i++) begin
      merged_re = merged_re | (forward_valid[i] ? forward_re[i] : '0);
      merged_im = merged_im | (forward_valid[i] ? forward_im[i] : '0);
    end
    return_re <= merged_re;
    return_im <= merged_im;
    if (rst) return_valid <= 1'b0;
    else     return_valid <= |forward_valid;
  end

  always_ff @(posedge clk)
    if (rst || state == HEADER_B) returned <= '0;
    else if (return_valid)        returned <= returned + 1'b1;

  always_ff @(posedge clk)
    if (rst) in_flight <= '0;
    else     in_flight <= in_flight + (OUT_WIDTH+1)'(issue) - (OUT_WIDTH+1)'(queued_bin);

  // Headers are pushed only while no bin is in flight, so the two never meet.
  always_comb begin
    push      = 1'b0;
    push_word = '0;
    if (return_valid) begin
      push      = 1'b1;
      push_word = {returned == 16'(TOTAL_BINS - 1) ? DUMP_LAST : DUMP_BIN, return_re, return_im};
    end else if (state == HEADER_A && credit) begin
      push      = 1'b1;
      push_word = header_a;
    end else if (state == HEADER_B && credit) begin
      push      = 1'b1;
      push_word = header_b;
    end
  end

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk)
    if (!rst) begin
      if (work_valid && work_full)
        $error("%m: dump work queue full, a cycle header is lost");
      if (return_valid && (state == HEADER_A || state == HEADER_B))
        $error("%m: header and bin pushed together");
      if (queued && out_count == (OUT_WIDTH+1)'(OUT_DEPTH))
        $error("%m: output queue overflow");
    end
`endif

endmodule
