// ============================================================================
// register_file.sv
// Register map, configuration and commands
// ============================================================================

module register_file
  import tarpon_pkg::*;
  import eth_pkg::*;
(
  input  wire          clk,
  input  wire          rst,

  input  wire  [15:0]  cfg_gates,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bins over all eight beams; only the count per beam is reported.
  input  wire  [15:0]  cfg_bins,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire  [15:0]  cfg_datagrams,
  input  wire  [7:0]   cfg_lags,
  input  wire  [7:0]   cfg_variant,
  input  wire  [7:0]   cfg_gate_rev,
  input  wire  [31:0]  build_id,

  output run_cfg_t     cfg,
  input  wire          pps_sys,

  input  wire          beam_up,
  input  wire          acc_up,
  input  wire          rgmii_up,
  input  wire  [3:0]   link_up,
  input  wire          pll_a_locked,
  input  wire          reference_present,
  input  wire  [3:0]   link_clock_ok,

  /* verilator lint_off UNUSEDSIGNAL */  // sample time and running are not mapped
  input  beam_status_t beam_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire  [3:0][10:0][31:0] link_status,
  output logic [6:0]   power_addr,
  input  wire  [31:0]  power_data,

  output logic         weight_we,
  output logic [10:0]  weight_addr,
  output logic [31:0]  weight_data,
  output logic         code_we,
  output logic [5:0]   code_addr,
  output logic [31:0]  code_data,

  output logic [7:0]   domain_reset,
  output logic         clear_counters,

  input  wire  [15:0]  integration,
  input  wire  [15:0]  causes,
  input  wire  [31:0]  cycles_dropped,
  input  wire  [31:0]  results_sent,

  output logic [47:0]  board_mac,
  output logic [31:0]  board_ip,
  output logic [47:0]  dest_mac,
  output logic [31:0]  dest_ip,
  output logic [15:0]  dest_port,

  output logic [15:0]  int_cycles_armed,
  output logic [6:0]   code_length_armed,
  output logic [19:0]  gate_delay_armed,

  output logic         swap_pending,
  input  block_t       request_block,         // block of every word of the request
  input  wire          write_valid,
  input  wire  [9:0]   write_address,
  input  wire  [31:0]  write_data,
  input  wire          read_valid,
  input  wire  [6:0]   read_address,
  output logic         read_data_valid,
  output logic [31:0]  read_data,
  input  wire          request_error,
  input  wire          reply_sent
);

  // ---------------------------------------------------------------- configuration
  // Cleared only by device configuration, so every value here survives a sys_clk reset.
  /* verilator lint_off PROCASSINIT */
  logic [47:0] arm_epoch        = 48'd0;
  logic        run              = 1'b0;
  logic [31:0] arm_second       = 32'd0;
  logic [20:0] arm_offset       = 21'd0;
  logic [6:0]  code_length      = 7'd16;
  logic [15:0] int_cycles       = 16'd1;
  logic [19:0] pulse_period     = 20'd20_000;
  logic [7:0]  trig_tolerance   = 8'd4;
  logic [19:0] gate_delay       = 20'd0;
  logic [5:0]  prescaler_phase  = 6'd30;
  logic [4:0]  beam_shift       = 5'd8;
  logic [7:0]  link_error_limit = 8'd8;
  logic        weight_select    = 1'b0;
  logic        pending          = 1'b0;
  logic [31:0] second_count     = 32'd0;
  logic [31:0] second_next      = 32'd1;
  logic        second_last      = 1'b0;

  logic [47:0] board_mac_value  = 48'h0200_5449_5352;
  logic [31:0] board_ip_value   = 32'hC0A8_0132;
  logic [47:0] dest_mac_value   = 48'hFFFF_FFFF_FFFF;
  logic [31:0] dest_ip_value    = 32'hFFFF_FFFF;
  logic [15:0] dest_port_value  = 16'd50002;

  logic [15:0] armed_cycles     = 16'd1;
  logic [6:0]  armed_length     = 7'd16;
  logic [19:0] armed_delay      = 20'd0;
  /* verilator lint_on PROCASSINIT */

  localparam logic [31:0] SECOND_LIMIT = 32'((64'd1 << 48) / SAMPLES_PER_SECOND);

  // Registered again on the way out, so the copies that the placer puts by the
  // far units never load the write decode.
  always_ff @(posedge clk) begin
    cfg.arm_epoch        <= arm_epoch;
    cfg.run              <= run;
    cfg.arm_second       <= arm_second;
    cfg.arm_offset       <= arm_offset;
    cfg.code_length      <= code_length;
    cfg.int_cycles       <= int_cycles;
    cfg.pulse_period     <= pulse_period;
    cfg.trig_tolerance   <= trig_tolerance;
    cfg.gate_delay       <= gate_delay;
    cfg.prescaler_phase  <= prescaler_phase;
    cfg.beam_shift       <= beam_shift;
    cfg.link_error_limit <= link_error_limit;
    cfg.weight_select    <= weight_select;
    cfg.second_count     <= second_count;
  end

  assign board_mac           = board_mac_value;
  assign board_ip            = board_ip_value;
  assign dest_mac            = dest_mac_value;
  assign dest_ip             = dest_ip_value;
  assign dest_port           = dest_port_value;
  assign int_cycles_armed    = armed_cycles;
  assign code_length_armed   = armed_length;
  assign gate_delay_armed    = armed_delay;
  assign swap_pending        = pending;

  // ---------------------------------------------------------------- writes
  // A write takes effect two cycles after the bridge presents it: the first
  // registers the decode and the range tests, the second the range limits.
  logic [9:0]  address_0;
  logic [31:0] data_0;
  logic        control_0;
  logic        command_0;
  logic        weight_0;
  logic        code_0;
  logic        above_5;
  logic        above_6;
  logic        above_7;
  logic        above_8;
  logic        above_16;
  logic        above_20;
  logic        above_21;
  logic        offset_over;
  logic        length_over;
  logic        length_zero;
  logic        cycles_zero;
  logic        period_zero;
  logic        phase_over;
  logic        shift_over;

  always_ff @(posedge clk) begin
    address_0   <= write_address;
    data_0      <= write_data;
    above_5     <= |write_data[31:5];
    above_6     <= |write_data[31:6];
    above_7     <= |write_data[31:7];
    above_8     <= |write_data[31:8];
    above_16    <= |write_data[31:16];
    above_20    <= |write_data[31:20];
    above_21    <= |write_data[31:21];
    offset_over <= write_data[20:0] >= 21'(SAMPLES_PER_SECOND);
    length_over <= write_data[6:0] > 7'(MAX_CODE_LENGTH);
    length_zero <= write_data[6:0] == '0;
    cycles_zero <= write_data[15:0] == '0;
    period_zero <= write_data[19:0] == '0;
    phase_over  <= write_data[5:0] >= 6'(BEAM_CYCLES);
    shift_over  <= write_data[4:0] > 5'd24;
  end

  logic [9:0]  address;
  logic [31:0] data;
  logic [63:0] written;
  logic        command;
  logic        weight_write;
  logic        code_write;

  always_ff @(posedge clk)
    if (rst) begin
      control_0     <= 1'b0;
      command_0     <= 1'b0;
      weight_0      <= 1'b0;
      code_0        <= 1'b0;
      written       <= '0;
      command       <= 1'b0;
      weight_write  <= 1'b0;
      code_write    <= 1'b0;
    end else begin
      control_0     <= write_valid && request_block == BLOCK_CONTROL;
      command_0     <= write_valid && request_block == BLOCK_CONTROL
                       && write_address[5:0] == REG_CONTROL;
      weight_0      <= write_valid && request_block == BLOCK_WEIGHTS;
      code_0        <= write_valid && request_block == BLOCK_CODE;
      command       <= command_0;
      for (int a = 0; a < 64; a++)
        written[a] <= control_0 && address_0[5:0] == 6'(a);
      weight_write  <= weight_0;
      code_write    <= code_0;
    end

  // Out-of-range values are clamped to the nearest limit of the register.
  logic [20:0] offset_limited;
  logic [6:0]  length_limited;
  logic [15:0] cycles_limited;
  logic [19:0] period_limited;
  logic [7:0]  byte_limited;
  logic [19:0] delay_limited;
  logic [5:0]  phase_limited;
  logic [4:0]  shift_limited;

  logic [31:0] data_next;
  logic        data_last;

  always_ff @(posedge clk) begin
    address   <= address_0;
    data      <= data_0;
    data_next <= data_0 + 1'b1;
    data_last <= data_0 == SECOND_LIMIT - 1;

    offset_limited    <= (above_21 || offset_over) ? 21'(SAMPLES_PER_SECOND - 1) : data_0[20:0];
    length_limited    <= (above_7 || length_over) ? 7'(MAX_CODE_LENGTH)
                         : length_zero ? 7'd1 : data_0[6:0];
    cycles_limited    <= above_16 ? 16'hFFFF : cycles_zero ? 16'd1 : data_0[15:0];
    period_limited    <= above_20 ? 20'hFFFFF : period_zero ? 20'd1 : data_0[19:0];
    byte_limited      <= above_8 ? 8'hFF : data_0[7:0];
    delay_limited     <= above_20 ? 20'hFFFFF : data_0[19:0];
    phase_limited     <= (above_6 || phase_over) ? 6'(BEAM_CYCLES - 1) : data_0[5:0];
    shift_limited     <= (above_5 || shift_over) ? 5'd24 : data_0[4:0];
  end

  logic        arm;
  logic        stop;
  logic        late_copy;
  logic [47:0] late_epoch;
  logic        late_match;
  logic        arm_taken;
  logic        dropped;

  assign stop = command && data[1];
  assign arm  = command && data[0] && !data[1] && !run;

  // late arm
  // Only a drop of the arm last given counts. The epoch is wide enough never
  // to return, so a stale status copy, held while the beam domain is in
  // reset, cannot name a newer arm. The compare is registered, so it is
  // masked in the cycle after an arm, when it still holds the old epoch.
  always_ff @(posedge clk) begin
    late_copy  <= beam_status.arm_late;
    late_epoch <= beam_status.arm_epoch;
    late_match <= late_copy && late_epoch == arm_epoch;
    arm_taken  <= arm;
  end

  assign dropped = late_match && !arm_taken;

  always_ff @(posedge clk) begin
    // An arm in the same cycle overrides this, below.
    if (dropped)
      run <= 1'b0;

    if (stop)
      run <= 1'b0;
    else if (arm) begin
      run          <= 1'b1;
      arm_epoch    <= arm_epoch + 1'b1;
      armed_cycles <= int_cycles;
      armed_length <= code_length;
      armed_delay  <= gate_delay;
    end

    if (command && data[2] && !pending) begin
      weight_select <= ~weight_select;
      pending       <= 1'b1;
    end else if (pending && beam_up && beam_status.weight_in_use == weight_select)
      // beam_up also waits for a fresh status copy, because the copy reads
      // zero after a sys_clk reset and would end the swap on buffer 0.
      pending <= 1'b0;

    // The bridge refuses seconds from SECOND_LIMIT up. A count that reaches it
    // at a PPS restarts at 0 and stops the correlator, because sample time
    // would fall back below every expected pulse. The next count and the
    // limit test are kept a step ahead, so a PPS only selects between them.
    if (written[REG_SECOND_COUNT]) begin
      second_count <= data;
      second_next  <= data_next;
      second_last  <= data_last;
    end else if (pps_sys && second_last) begin
      second_count <= '0;
      second_next  <= 32'd1;
      second_last  <= 1'b0;
      run          <= 1'b0;
    end else if (pps_sys) begin
      second_count <= second_next;
      second_next  <= second_next + 1'b1;
      second_last  <= second_next == SECOND_LIMIT - 1;
    end

    // Each register takes its write from a strobe decoded a stage ahead, so
    // the address decode stays off the enables of registers across the die.
    if (written[REG_ARM_SECOND])       arm_second       <= data;
    if (written[REG_ARM_OFFSET])       arm_offset       <= offset_limited;
    if (written[REG_CODE_LENGTH])      code_length      <= length_limited;
    if (written[REG_INT_CYCLES])       int_cycles       <= cycles_limited;
    if (written[REG_PULSE_PERIOD])     pulse_period     <= period_limited;
    if (written[REG_TRIG_TOLERANCE])   trig_tolerance   <= byte_limited;
    if (written[REG_GATE_DELAY])       gate_delay       <= delay_limited;
    if (written[REG_PRESCALER_PHASE])  prescaler_phase  <= phase_limited;
    if (written[REG_BEAM_SHIFT])       beam_shift       <= shift_limited;
    if (written[REG_LINK_ERROR_LIMIT]) link_error_limit <= byte_limited;
    if (written[REG_BOARD_MAC_HI])     board_mac_value[47:32] <= data[15:0];
    if (written[REG_BOARD_MAC_LO])     board_mac_value[31:0]  <= data;
    if (written[REG_BOARD_IP])         board_ip_value   <= data;
    if (written[REG_DEST_MAC_HI])      dest_mac_value[47:32]  <= data[15:0];
    if (written[REG_DEST_MAC_LO])      dest_mac_value[31:0]   <= data;
    if (written[REG_DEST_IP])          dest_ip_value    <= data;
    if (written[REG_DEST_PORT])        dest_port_value  <= data[15:0];
  end

  // ---------------------------------------------------------------- commands
  logic        sys_reset_waiting;
  logic [31:0] request_errors;

  always_ff @(posedge clk)
    if (rst) begin
      domain_reset      <= '0;
      clear_counters    <= 1'b0;
      sys_reset_waiting <= 1'b0;
      request_errors    <= '0;
    end else begin
      domain_reset   <= '0;
      clear_counters <= 1'b0;

      if (command) begin
        domain_reset   <= {data[15:11], 1'b0, data[9:8]};
        clear_counters <= data[3];
        if (data[10]) sys_reset_waiting <= 1'b1;
      end

      // The sys_clk reset is sent once its reply has left, or the reply is lost.
      if (reply_sent && sys_reset_waiting) begin
        domain_reset[2]   <= 1'b1;
        sys_reset_waiting <= 1'b0;
      end

      if (command && data[3])
        request_errors <= '0;
      else if (request_error)
        request_errors <= request_errors + 1'b1;
    end

  // ---------------------------------------------------------------- table ports
  always_ff @(posedge clk) begin
    weight_we   <= weight_write;
    weight_addr <= {~weight_select, address[9:0]};
    weight_data <= data;
    code_we     <= code_write;
    code_addr   <= address[5:0];
    code_data   <= data;
  end

  // ---------------------------------------------------------------- reads
  // Seven stages: source block, three copies of it for each leaf, word
  // selects, selected words, then the merge with the element power RAM, whose
  // data comes two cycles after power_addr. The leaves sit by their status
  // words across the die, up to some hundred tiles from the source block, so
  // each takes the source and index in three hops of its own.
  assign power_addr = read_address;

  logic [31:0] status_word;

  assign status_word = {8'h0, link_up, 1'b0, rgmii_up, acc_up, beam_up,
                        link_clock_ok, beam_status.link_included,
                        2'b0, dropped, reference_present, pll_a_locked,
                        beam_status.weight_in_use, pending, run};

  // Each 16-word block is read as two 8-word halves, every word under its own
  // one-hot select, to keep each stage within three LUTs.
  function automatic logic [31:0] identifier_at(input logic [3:0] index);
    case (index)
      4'h0:    return 32'h54495352;
      4'h1:    return {16'h0, cfg_gate_rev, cfg_variant};
      4'h2:    return {16'h0, cfg_gates};
      4'h3:    return {24'h0, cfg_lags};
      4'h4:    return {19'h0, cfg_bins[15:3]};    // bins per beam: the total over 8 beams
      4'h5:    return {16'h0, cfg_datagrams};
      4'h6:    return build_id;
      4'h7:    return 32'd1;
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] control_low_at(input logic [3:0] index);
    case (index)
      REG_STATUS[3:0]:           return status_word;
      REG_ARM_SECOND[3:0]:       return arm_second;
      REG_ARM_OFFSET[3:0]:       return {11'h0, arm_offset};
      REG_CODE_LENGTH[3:0]:      return {25'h0, code_length};
      REG_INT_CYCLES[3:0]:       return {16'h0, int_cycles};
      REG_PULSE_PERIOD[3:0]:     return {12'h0, pulse_period};
      REG_TRIG_TOLERANCE[3:0]:   return {24'h0, trig_tolerance};
      REG_GATE_DELAY[3:0]:       return {12'h0, gate_delay};
      REG_PRESCALER_PHASE[3:0]:  return {26'h0, prescaler_phase};
      REG_BEAM_SHIFT[3:0]:       return {27'h0, beam_shift};
      REG_LINK_ERROR_LIMIT[3:0]: return {24'h0, link_error_limit};
      REG_SECOND_COUNT[3:0]:     return second_count;
      default:                   return '0;
    endcase
  endfunction

  function automatic logic [31:0] control_high_at(input logic [3:0] index);
    case (index)
      REG_BOARD_MAC_HI[3:0]:     return {16'h0, board_mac_value[47:32]};
      REG_BOARD_MAC_LO[3:0]:     return board_mac_value[31:0];
      REG_BOARD_IP[3:0]:         return board_ip_value;
      REG_DEST_MAC_HI[3:0]:      return {16'h0, dest_mac_value[47:32]};
      REG_DEST_MAC_LO[3:0]:      return dest_mac_value[31:0];
      REG_DEST_IP[3:0]:          return dest_ip_value;
      REG_DEST_PORT[3:0]:        return {16'h0, dest_port_value};
      REG_BAD_CAUSES[3:0]:       return {16'h0, causes};
      REG_INTEGRATION[3:0]:      return {16'h0, integration};
      REG_RESULTS_SENT[3:0]:     return results_sent;
      REG_CYCLES_DROPPED[3:0]:   return cycles_dropped;
      REG_REQUEST_ERRORS[3:0]:   return request_errors;
      default:                   return '0;
    endcase
  endfunction

  function automatic logic [31:0] timing_at(input logic [3:0] index);
    case (index)
      4'h0:    return {16'h0, beam_status.trig_time[47:32]};
      4'h1:    return beam_status.trig_time[31:0];
      4'h2:    return beam_status.trig_cycles;
      4'h3:    return {24'h0, beam_status.trig_phase};
      4'h4:    return beam_status.trig_count;
      4'h5:    return beam_status.trig_missing;
      4'h6:    return beam_status.trig_extra;
      4'h7:    return {16'h0, beam_status.pps_time[47:32]};
      4'h8:    return beam_status.pps_time[31:0];
      4'h9:    return beam_status.pps_period;
      4'hA:    return beam_status.pps_missing;
      default: return '0;
    endcase
  endfunction

  typedef enum logic [3:0] {
    WORD_IDENTIFIER,
    WORD_CONTROL_LOW,
    WORD_CONTROL_HIGH,
    WORD_TIMING,
    WORD_LINK0,
    WORD_LINK1,
    WORD_LINK2,
    WORD_LINK3,
    WORD_HEALTH,
    WORD_POWER,
    WORD_ZERO
  } source_t;

  localparam int LEAVES = 16;

  logic        read_valid_0;
  logic [3:0]  read_index;
  source_t     source_0;

  // Kept, so that synthesis does not merge it into the power RAM read
  // addresses, which take the same bits beside the beam unit.
  (* keep *) always_ff @(posedge clk)
    read_index <= read_address[3:0];

  always_ff @(posedge clk) begin
    case (request_block)
      BLOCK_IDENTIFIER: source_0 <= WORD_IDENTIFIER;
      BLOCK_CONTROL:
        case (read_address[5:4])
          2'd1:    source_0 <= WORD_CONTROL_LOW;
          2'd2:    source_0 <= WORD_CONTROL_HIGH;
          default: source_0 <= WORD_ZERO;
        endcase
      BLOCK_TIMING:
        if (read_address[5:4] == 2'd0) source_0 <= WORD_TIMING;
        else                           source_0 <= WORD_ZERO;
      BLOCK_LINK0:      source_0 <= WORD_LINK0;
      BLOCK_LINK1:      source_0 <= WORD_LINK1;
      BLOCK_LINK2:      source_0 <= WORD_LINK2;
      BLOCK_LINK3:      source_0 <= WORD_LINK3;
      BLOCK_HEALTH:
        if (read_address[5:3] == 3'd0) source_0 <= WORD_HEALTH;
        else                           source_0 <= WORD_ZERO;
      BLOCK_POWER:      source_0 <= WORD_POWER;
      default:          source_0 <= WORD_ZERO;
    endcase
  end

  // Leaves, eight words each: identifier, control low and high, timing low and
  // high, links 0 to 3 low and high, then health.
  logic [LINKS-1:0][15:0][31:0]   link_words;
  logic [LEAVES-1:0][7:0][31:0]   candidate;

  for (genvar l = 0; l < LINKS; l++) begin : link_block
    for (genvar w = 0; w < 16; w++) begin : word
      if (w == 0) begin : state_word
        assign link_words[l][w] = {link_status[l][0][31:5], beam_status.link_included[l],
                                   link_status[l][0][3:0]};
      end else if (w == 5) begin : missing_word
        assign link_words[l][w] = beam_status.link_missing[l];
      end else if (w <= 10) begin : link_word
        assign link_words[l][w] = link_status[l][w];
      end else begin : unlisted_word
        assign link_words[l][w] = '0;
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : entry
    assign candidate[0][e] = identifier_at(4'(e));
    assign candidate[1][e] = control_low_at(4'(e));
    assign candidate[2][e] = control_low_at(4'(e + 8));
    assign candidate[3][e] = control_high_at(4'(e));
    assign candidate[4][e] = control_high_at(4'(e + 8));
    assign candidate[5][e] = timing_at(4'(e));
    assign candidate[6][e] = timing_at(4'(e + 8));
    for (genvar l = 0; l < LINKS; l++) begin : link_half
      assign candidate[7 + 2*l][e] = link_words[l][e];
      assign candidate[8 + 2*l][e] = link_words[l][e + 8];
    end
    assign candidate[15][e] = beam_status.saturation[e];
  end

  function automatic source_t leaf_source(input int leaf_number);
    case (leaf_number)
      0:       return WORD_IDENTIFIER;
      1, 2:    return WORD_CONTROL_LOW;
      3, 4:    return WORD_CONTROL_HIGH;
      5, 6:    return WORD_TIMING;
      15:      return WORD_HEALTH;
      default: return source_t'(4'(WORD_LINK0) + 4'((leaf_number - 7) / 2));
    endcase
  endfunction

  function automatic logic leaf_upper(input int leaf_number);
    return leaf_number >= 2 && leaf_number <= 14 && leaf_number % 2 == 0;
  endfunction

  // selects and selected words
  logic                    read_valid_near;
  logic                    read_valid_middle;
  logic                    read_valid_leaf;
  logic                    read_valid_1;
  logic [LEAVES-1:0]       near_hit;
  logic [LEAVES-1:0][2:0]  near_index;
  logic [LEAVES-1:0]       middle_hit;
  logic [LEAVES-1:0][2:0]  middle_index;
  logic [LEAVES-1:0]       leaf_hit;
  logic [LEAVES-1:0][2:0]  leaf_index;
  logic [LEAVES-1:0][7:0]  entry_select;
  logic                    power_near;
  logic                    power_middle;
  logic                    power_leaf;
  logic                    power_1;
  logic                    read_valid_2;
  logic [LEAVES-1:0][31:0] leaf;
  logic [LEAVES:0][31:0]   merged;

  for (genvar k = 0; k < LEAVES; k++) begin : leaf_pick
    (* keep *) always_ff @(posedge clk) begin
      near_hit[k]   <= source_0 == leaf_source(k) && read_index[3] == leaf_upper(k);
      near_index[k] <= read_index[2:0];
    end

    (* keep *) always_ff @(posedge clk) begin
      middle_hit[k]   <= near_hit[k];
      middle_index[k] <= near_index[k];
    end

    (* keep *) always_ff @(posedge clk) begin
      leaf_hit[k]   <= middle_hit[k];
      leaf_index[k] <= middle_index[k];
    end

    for (genvar e = 0; e < 8; e++) begin : entry_pick
      always_ff @(posedge clk)
        entry_select[k][e] <= leaf_hit[k] && leaf_index[k] == 3'(e);
    end

    always_ff @(posedge clk)
      leaf[k] <= (candidate[k][0] & {32{entry_select[k][0]}})
               | (candidate[k][1] & {32{entry_select[k][1]}})
               | (candidate[k][2] & {32{entry_select[k][2]}})
               | (candidate[k][3] & {32{entry_select[k][3]}})
               | (candidate[k][4] & {32{entry_select[k][4]}})
               | (candidate[k][5] & {32{entry_select[k][5]}})
               | (candidate[k][6] & {32{entry_select[k][6]}})
               | (candidate[k][7] & {32{entry_select[k][7]}});

    assign merged[k + 1] = merged[k] | leaf[k];
  end

  assign merged[0] = '0;

  logic        power_2;
  logic [31:0] power_word;
  logic [31:0] power_word_1;
  logic [31:0] power_word_2;
  logic [31:0] power_word_3;

  always_ff @(posedge clk) begin
    power_near   <= source_0 == WORD_POWER;
    power_middle <= power_near;
    power_leaf   <= power_middle;
    power_1      <= power_leaf;
    power_2      <= power_1;
    power_word   <= power_data;
    power_word_1 <= power_word;
    power_word_2 <= power_word_1;
    power_word_3 <= power_word_2;
  end

  always_ff @(posedge clk)
    read_data <= power_2 ? power_word_3 : merged[LEAVES];

  always_ff @(posedge clk)
    if (rst) begin
      read_valid_0      <= 1'b0;
      read_valid_near   <= 1'b0;
      read_valid_middle <= 1'b0;
      read_valid_leaf   <= 1'b0;
      read_valid_1      <= 1'b0;
      read_valid_2      <= 1'b0;
      read_data_valid   <= 1'b0;
    end else begin
      read_valid_0      <= read_valid;
      read_valid_near   <= read_valid_0;
      read_valid_middle <= read_valid_near;
      read_valid_leaf   <= read_valid_middle;
      read_valid_1      <= read_valid_leaf;
      read_valid_2      <= read_valid_1;
      read_data_valid   <= read_valid_2;
    end

endmodule
