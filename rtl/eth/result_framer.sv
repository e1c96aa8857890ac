// ============================================================================
// result_framer.sv
// Result datagrams from the long-term readout
// ============================================================================

module result_framer
  import eth_pkg::*;
(
  input  wire          clk,
  input  wire          rst,

  input  wire          res_valid,
  output logic         res_ready,
  input  wire  [127:0] res_data,
  input  wire  [15:0]  res_bin,
  input  wire          res_last,
  input  wire  [15:0]  res_integration,
  input  wire  [47:0]  res_start_time,
  input  wire  [15:0]  res_cycles,
  input  wire  [15:0]  res_causes,
  input  wire          res_weight_buffer,
  input  wire  [15:0]  res_cycles_planned,
  input  wire  [6:0]   res_code_length,
  input  wire  [19:0]  res_gate_delay,

  input  wire  [7:0]   cfg_variant,
  input  wire  [15:0]  cfg_gates,
  input  wire  [7:0]   cfg_lags,
  input  wire  [15:0]  cfg_datagrams,
  input  wire  [47:0]  board_mac,
  input  wire  [31:0]  board_ip,
  input  wire  [47:0]  dest_mac,
  input  wire  [31:0]  dest_ip,
  input  wire  [15:0]  dest_port,

  output logic         buffer_we,
  output logic [9:0]   buffer_waddr,
  output logic [31:0]  buffer_wdata,
  output logic [1:0]   datagram_full,
  output logic [10:0]  datagram_length_0,
  output logic [10:0]  datagram_length_1,
  input  wire  [1:0]   datagram_sent
);

  typedef enum logic [2:0] {
    IDLE,
    BINS,
    CHECKSUM,
    HEADER,
    DONE
  } state_t;

  state_t state;
  logic   fill_half;

  // ---------------------------------------------------------------- header fields
  // Taken with the first bin of each datagram and held until its header is written.
  logic [15:0] first_bin;
  logic [15:0] integration;
  logic [47:0] start_time;
  logic [15:0] cycles;
  logic [15:0] causes;
  logic [15:0] planned;
  logic [6:0]  code_cycle_length;
  logic [19:0] delay;
  logic        buffer;
  logic [47:0] to_mac;
  logic [31:0] to_ip;
  logic [15:0] to_port;
  logic [47:0] from_mac;
  logic [31:0] from_ip;

  logic [6:0]  bin_count;
  logic [1:0]  phase;
  logic [8:0]  bin_address;
  logic [4:0]  header_index;
  logic [2:0]  wait_count;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [15:0] checksum;

  ip_checksum result_checksum (
    .clk          (clk),
    .total_length (ip_total),
    .source_ip    (from_ip),
    .dest_ip      (to_ip),
    .checksum     (checksum)
  );

  function automatic logic [31:0] header_word_at(input logic [4:0] index);
    logic [31:0] header_word;
    case (index)
      5'd0:    header_word = {16'h0, to_mac[47:32]};
      5'd1:    header_word = to_mac[31:0];
      5'd2:    header_word = from_mac[47:16];
      5'd3:    header_word = {from_mac[15:0], ETHERTYPE_IPV4};
      5'd4:    header_word = {16'h4500, ip_total};
      5'd5:    header_word = 32'h0000_4000;
      5'd6:    header_word = {16'h4011, checksum};
      5'd7:    header_word = from_ip;
      5'd8:    header_word = to_ip;
      5'd9:    header_word = {RESULT_PORT, to_port};
      5'd10:   header_word = {udp_length, 16'h0};
      5'd11:   header_word = RESULT_MAGIC;
      5'd12:   header_word = {RESULT_VERSION, cfg_variant, cfg_gates};
      5'd13:   header_word = {8'h0, cfg_lags, 6'h0, first_bin[15:6]};
      5'd14:   header_word = {cfg_datagrams, 9'h0, bin_count};
      5'd15:   header_word = {16'h0, first_bin};
      5'd16:   header_word = {16'h0, integration};
      5'd17:   header_word = {16'h0, start_time[47:32]};
      5'd18:   header_word = start_time[31:0];
      5'd19:   header_word = {cycles, planned};
      5'd20:   header_word = {causes, 7'h0, buffer, 1'b0, code_cycle_length};
      5'd21:   header_word = {12'h0, delay};
      default: header_word = 32'h0;
    endcase
    return header_word;
  endfunction

  // Header words are chosen in two registered steps, the second under a
  // one-hot group select. The select is kept once for each byte lane, so no
  // one register drives a whole word.
  logic             header_valid_1;
  logic [4:0]       header_index_1;
  logic [5:0][31:0] header_group;
  logic [3:0][5:0]  group_select;
  logic [31:0]      header_word;
  logic [31:0]      bin_word;

  always_ff @(posedge clk) begin
    header_index_1 <= header_index;
    for (int g = 0; g < 6; g++)
      header_group[g] <= header_word_at({3'(g), header_index[1:0]});
  end

  for (genvar b = 0; b < 4; b++) begin : select_copy
    (* keep *) always_ff @(posedge clk)
      for (int g = 0; g < 6; g++)
        group_select[b][g] <= state == HEADER && header_index[4:2] == 3'(g);
  end

  for (genvar b = 0; b < 4; b++) begin : lane_merge
    assign header_word[8 * b +: 8] = (header_group[0][8 * b +: 8] & {8{group_select[b][0]}})
                                   | (header_group[1][8 * b +: 8] & {8{group_select[b][1]}})
                                   | (header_group[2][8 * b +: 8] & {8{group_select[b][2]}})
                                   | (header_group[3][8 * b +: 8] & {8{group_select[b][3]}})
                                   | (header_group[4][8 * b +: 8] & {8{group_select[b][4]}})
                                   | (header_group[5][8 * b +: 8] & {8{group_select[b][5]}});
  end

  assign bin_word = res_data[{~phase, 5'd0} +: 32];

  // ---------------------------------------------------------------- header fields
  // Taken on every idle cycle, so the last one is that of the first bin. The
  // fields then depend on the state alone and not on the start decision.
  always_ff @(posedge clk)
    if (state == IDLE) begin
      first_bin         <= res_bin;
      integration       <= res_integration;
      start_time        <= res_start_time;
      cycles            <= res_cycles;
      causes            <= res_causes;
      planned           <= res_cycles_planned;
      code_cycle_length <= res_code_length;
      delay             <= res_gate_delay;
      buffer            <= res_weight_buffer;
      to_mac            <= dest_mac;
      to_ip             <= dest_ip;
      to_port           <= dest_port;
      from_mac          <= board_mac;
      from_ip           <= board_ip;
    end

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk)
    if (rst) begin
      state          <= IDLE;
      fill_half      <= 1'b0;
      datagram_full  <= '0;
      res_ready      <= 1'b0;
      buffer_we      <= 1'b0;
      header_valid_1 <= 1'b0;
    end else begin
      res_ready <= 1'b0;
      buffer_we <= 1'b0;

      // Address and data matter only with buffer_we, so they are loaded on
      // every cycle and the state stays off their path.
      header_valid_1 <= state == HEADER;
      buffer_waddr   <= header_valid_1 ? {fill_half, 4'h0, header_index_1}
                                       : {fill_half, bin_address};
      buffer_wdata   <= header_word | (bin_word & {32{!header_valid_1}});
      if (header_valid_1) buffer_we <= 1'b1;

      for (int h = 0; h < 2; h++)
        if (datagram_sent[h]) datagram_full[h] <= 1'b0;

      case (state)
        IDLE: begin
          bin_count   <= '0;
          phase       <= '0;
          bin_address <= 9'(RESULT_BIN_WORD);
          wait_count  <= '0;
          if (res_valid && !datagram_full[fill_half])
            state <= BINS;
        end

        // Four words a bin, in-phase sum first. res_valid is held by the
        // readout until res_ready, which comes with the last word.
        BINS: begin
          if (phase != 2'd0 || res_valid) begin
            buffer_we    <= 1'b1;
            bin_address  <= bin_address + 1'b1;
            phase        <= phase + 1'b1;
            if (phase == 2'd2) res_ready <= 1'b1;
            if (phase == 2'd3) begin
              bin_count <= bin_count + 1'b1;
              if (bin_count == 7'(RESULT_BINS - 1) || res_last)
                state <= CHECKSUM;
            end
          end
        end

        CHECKSUM: begin
          ip_total     <= 16'd20 + 16'd8 + 16'(RESULT_HEADER) + {5'h0, bin_count, 4'h0};
          udp_length   <= ip_total - 16'd20;
          header_index <= '0;
          wait_count   <= wait_count + 1'b1;
          if (wait_count == 3'd5) state <= HEADER;
        end

        HEADER: begin
          header_index <= header_index + 1'b1;
          if (header_index == 5'(RESULT_BIN_WORD - 1)) state <= DONE;
        end

        DONE: begin
          datagram_full[fill_half] <= 1'b1;
          if (fill_half) datagram_length_1 <= 11'd14 + ip_total[10:0];
          else           datagram_length_0 <= 11'd14 + ip_total[10:0];
          fill_half <= ~fill_half;
          state     <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

endmodule
