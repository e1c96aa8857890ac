// ============================================================================
// eth_unit_tb.sv
// Self-checking testbench of eth_unit with an RGMII host
// ============================================================================

`timescale 1ps / 1fs

// The default run streams one beam of 12 gates. The full run takes the
// figures of variant S at 208 gates (-GGATES=208 -GBEAMS=8 -GGATE_REV=1).
module eth_unit_tb #(
  parameter int GATES    = 12,
  parameter int BEAMS    = 1,
  parameter int GATE_REV = 0
);
  import tarpon_pkg::*;

  typedef byte unsigned bytes_t[$];

  // ---------------------------------------------------------------- options
  // +plant=NAME spoils one input or expectation, and the run must then fail.
  string plant;
  int    ppm;

  initial begin
    $timeformat(-9, 0, " ns", 10);
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("ppm=%d", ppm))     ppm   = 50;
  end

  int errors = 0;
  int checks = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("%t FAIL %s", $realtime, what);
    end
  endfunction

  // ---------------------------------------------------------------- board values
  localparam logic [47:0] HOST_MAC   = 48'h0200_0000_0001;
  localparam logic [31:0] HOST_IP    = 32'hC0A8_010A;
  localparam logic [15:0] HOST_PORT  = 16'd50010;
  localparam logic [47:0] BOARD_MAC  = 48'h0200_5449_5352;
  localparam logic [31:0] BOARD_IP   = 32'hC0A8_0132;
  localparam logic [47:0] DEST_MAC   = 48'h0200_0000_0042;
  localparam logic [31:0] DEST_IP    = 32'hC0A8_0142;
  localparam logic [15:0] DEST_PORT  = 16'd50077;

  localparam int LAGS      = 16;
  localparam int BINS      = BEAMS * GATES * LAGS;
  localparam int DATAGRAMS = BINS / 64;

  // ---------------------------------------------------------------- clocks
  logic sys_clk   = 1'b0;
  logic rgmii_rxc = 1'b0;
  real  rxc_quarter;

  always #4000 sys_clk = ~sys_clk;

  // ---------------------------------------------------------------- unit under test
  logic          sys_rst = 1'b1;
  logic          transmit_hold = 1'b0;
  logic          rgmii_rst_async = 1'b1;
  logic          rgmii_rx_ctl = 1'b0;
  logic [3:0]    rgmii_rxd = '0;
  wire           rgmii_txc;
  wire           rgmii_tx_ctl;
  wire  [3:0]    rgmii_txd;
  run_cfg_t      cfg;
  logic          pps_sys = 1'b0;
  logic          beam_up = 1'b1;
  logic          acc_up = 1'b1;
  logic          rgmii_up = 1'b1;
  logic [3:0]    link_up = 4'hF;
  logic          beam_clock_ok = 1'b1;
  logic          pll_a_locked = 1'b1;
  logic          reference_present = 1'b1;
  logic [3:0]    link_clock_ok = 4'hF;
  beam_status_t  beam_status;
  logic [3:0][10:0][31:0] link_status;
  logic [6:0]    power_addr;
  logic [31:0]   power_data;
  logic          weight_we;
  logic [10:0]   weight_addr;
  logic [31:0]   weight_data;
  logic          code_we;
  logic [5:0]    code_addr;
  logic [31:0]   code_data;
  logic [7:0]    domain_reset;
  logic          clear_counters;
  logic [15:0]   integration = 16'd7;
  logic [15:0]   causes = 16'h0123;
  logic [31:0]   cycles_dropped = 32'd11;
  logic [31:0]   results_sent = 32'd13;
  logic          res_valid = 1'b0;
  logic          res_ready;
  logic [127:0]  res_data = '0;
  logic [15:0]   res_bin = '0;
  logic          res_last = 1'b0;
  logic [15:0]   res_integration = '0;
  logic [47:0]   res_start_time = '0;
  logic [15:0]   res_cycles = '0;
  logic [15:0]   res_causes = '0;
  logic          res_weight_buffer = 1'b0;
  logic [15:0]   res_cycles_planned = '0;
  logic [6:0]    res_code_length = '0;
  logic [19:0]   res_gate_delay = '0;
  logic [15:0]   int_cycles_armed;
  logic [6:0]    code_length_armed;
  logic [19:0]   gate_delay_armed;

  // The transmitter takes the last reset copy. The ring checks hold it alone
  // in reset to keep replies from draining the request ring.
  eth_unit #(.RESETS(6)) dut (
    .sys_clk, .sys_rst({sys_rst | transmit_hold, {5{sys_rst}}}), .rgmii_rst_async,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .cfg_gates(16'(GATES)), .cfg_bins(16'(BINS)), .cfg_datagrams(16'(DATAGRAMS)),
    .cfg_lags(8'(LAGS)), .cfg_variant(8'h53), .cfg_gate_rev(8'(GATE_REV)),
    .build_id(32'hB01D_0001),
    .cfg, .pps_sys,
    .beam_up, .acc_up, .rgmii_up, .link_up, .beam_clock_ok, .pll_a_locked,
    .reference_present, .link_clock_ok,
    .beam_status, .link_status, .power_addr, .power_data,
    .weight_we, .weight_addr, .weight_data, .code_we, .code_addr, .code_data,
    .domain_reset, .clear_counters,
    .integration, .causes, .cycles_dropped, .results_sent,
    .res_valid, .res_ready, .res_data, .res_bin, .res_last, .res_integration,
    .res_start_time, .res_cycles, .res_causes, .res_weight_buffer, .res_cycles_planned,
    .res_code_length, .res_gate_delay, .int_cycles_armed, .code_length_armed, .gate_delay_armed
  );

  // ---------------------------------------------------------------- shell models
  logic [31:0] power_ram [128];
  logic [6:0]  power_addr_held;

  always_ff @(posedge sys_clk) begin
    power_addr_held <= power_addr;
    power_data      <= power_ram[plant == "power_latency" ? power_addr : power_addr_held];
  end

  logic [31:0] weight_ram [2048];
  logic [31:0] code_ram [64];
  int          weight_writes = 0;
  int          code_writes = 0;

  always @(posedge sys_clk) begin
    if (weight_we) begin
      weight_ram[weight_addr] <= weight_data;
      weight_writes <= weight_writes + 1;
    end
    if (code_we) begin
      code_ram[code_addr] <= code_data;
      code_writes <= code_writes + 1;
    end
  end

  int  reset_pulses [8];
  time sys_reset_time = 0;
  int  clear_pulses = 0;

  always @(posedge sys_clk) begin
    for (int i = 0; i < 8; i++)
      if (domain_reset[i]) reset_pulses[i] <= reset_pulses[i] + 1;
    if (domain_reset[2]) sys_reset_time <= $time;
    if (clear_counters)  clear_pulses <= clear_pulses + 1;
  end

  // ---------------------------------------------------------------- CRC and sums
  // Written apart from the design so that a shared mistake cannot hide.
  function automatic logic [31:0] crc_of(bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  function automatic logic [15:0] ones_sum(bytes_t data, int first, int length);
    logic [31:0] sum = 0;
    for (int i = 0; i < length; i += 2)
      sum += {16'h0, data[first + i], data[first + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic void put(ref bytes_t data, input logic [63:0] value, input int size);
    for (int i = size - 1; i >= 0; i--) data.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [63:0] get(bytes_t data, int first, int size);
    logic [63:0] value = 0;
    for (int i = 0; i < size; i++) value = {value[55:0], data[first + i]};
    return value;
  endfunction

  // ---------------------------------------------------------------- host transmitter
  // Nibbles change a quarter period before each edge, as the PHY delays rxc.
  typedef struct packed {
    logic       dv;
    logic [7:0] data;
  } line_octet_t;

  line_octet_t line_queue[$];

  initial begin
    rxc_quarter = 2000.0 / (1.0 + real'(ppm) * 1.0e-6);
    forever begin
      line_octet_t octet;
      octet = (line_queue.size() != 0) ? line_queue.pop_front() : '0;
      #(rxc_quarter) begin rgmii_rxd = octet.data[3:0]; rgmii_rx_ctl = octet.dv; end
      #(rxc_quarter) rgmii_rxc = 1'b1;
      #(rxc_quarter) begin rgmii_rxd = octet.data[7:4]; rgmii_rx_ctl = octet.dv; end
      #(rxc_quarter) rgmii_rxc = 1'b0;
    end
  end

  function automatic void send_frame(bytes_t frame, bit spoil_fcs = 1'b0);
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = ~crc_of(frame);
    if (spoil_fcs) fcs ^= 32'h0000_0100;
    repeat (7) line_queue.push_back('{1'b1, 8'h55});
    line_queue.push_back('{1'b1, 8'hD5});
    foreach (frame[i]) line_queue.push_back('{1'b1, frame[i]});
    for (int i = 0; i < 4; i++) line_queue.push_back('{1'b1, fcs[8*i +: 8]});
    repeat (12) line_queue.push_back('{1'b0, 8'h00});
  endfunction

  function automatic bytes_t udp_frame(bytes_t payload, logic [15:0] dest_port = 16'd50000,
                                       logic [31:0] dest_ip = BOARD_IP,
                                       bit spoil_sum = 1'b0);
    bytes_t frame;
    logic [15:0] sum;
    put(frame, BOARD_MAC, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0800, 2);
    put(frame, 16'h4500, 2);
    put(frame, 16'(28 + payload.size()), 2);
    put(frame, 32'h1234_0000, 4);
    put(frame, 16'h4011, 2);
    put(frame, 16'h0000, 2);
    put(frame, HOST_IP, 4);
    put(frame, dest_ip, 4);
    sum = ~ones_sum(frame, 14, 20);
    if (spoil_sum) sum ^= 16'h0040;
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
    put(frame, HOST_PORT, 2);
    put(frame, dest_port, 2);
    put(frame, 16'(8 + payload.size()), 2);
    put(frame, 16'h0000, 2);
    foreach (payload[i]) frame.push_back(payload[i]);
    return frame;
  endfunction

  function automatic bytes_t request(logic [7:0] opcode, logic [15:0] sequence_number,
                                     logic [15:0] count, logic [31:0] address,
                                     logic [31:0] data[$] = {});
    bytes_t payload;
    put(payload, 16'h5443, 2);
    put(payload, opcode, 1);
    put(payload, 8'h00, 1);
    put(payload, sequence_number, 2);
    put(payload, count, 2);
    put(payload, address, 4);
    foreach (data[i]) put(payload, data[i], 4);
    return payload;
  endfunction

  function automatic bytes_t arp_request(logic [31:0] target_ip);
    bytes_t frame;
    put(frame, 48'hFFFF_FFFF_FFFF, 6);
    put(frame, HOST_MAC, 6);
    put(frame, 16'h0806, 2);
    put(frame, 64'h0001_0800_0604_0001, 8);
    put(frame, HOST_MAC, 6);
    put(frame, HOST_IP, 4);
    put(frame, 48'h0, 6);
    put(frame, target_ip, 4);
    return frame;
  endfunction

  // ---------------------------------------------------------------- host receiver
  // Sampled 2 ns after each txc edge, the delay that the PHY adds.
  bytes_t replies[$];
  bytes_t arp_replies[$];
  bytes_t datagrams[$];
  int     frames_seen = 0;
  int     ip_frames_seen = 0;
  time    datagram_start[$];
  time    reply_start[$];
  time    reply_end[$];

  function automatic void take_frame(bytes_t line, int gap, time started);
    bytes_t frame;
    logic [15:0] ethertype;
    frames_seen++;

    check(line.size() >= 8 + (plant == "min_length" ? 65 : 64),
          $sformatf("frame of %0d bytes is long enough", line.size()));
    if (line.size() < 8 + 64) return;
    for (int i = 0; i < 7; i++) check(line[i] == 8'h55, "preamble byte");
    check(line[7] == 8'hD5, "start of frame delimiter");
    check(frames_seen == 1 || gap >= (plant == "gap_host" ? 14 : 12),
          $sformatf("interframe gap of %0d bytes", gap));
    for (int i = 8; i < line.size(); i++) frame.push_back(line[i]);

    if (plant == "fcs_host" && frames_seen == 1) frame[20] ^= 8'h01;
    check(crc_of(frame) == 32'hDEBB_20E3, "FCS of a sent frame");
    repeat (4) void'(frame.pop_back());

    ethertype = 16'(get(frame, 12, 2));
    check(get(frame, 6, 6) == BOARD_MAC, "source MAC is the board");

    if (ethertype == 16'h0806) begin
      arp_replies.push_back(frame);
    end else if (ethertype == 16'h0800) begin
      logic [15:0] total;
      logic [15:0] port;
      bytes_t payload;
      ip_frames_seen++;
      if (plant == "ipsum_host" && ip_frames_seen == 1) frame[22] ^= 8'h01;
      check(ones_sum(frame, 14, 20) == 16'hFFFF, "IPv4 header checksum of a sent frame");
      check(frame[14] == 8'h45 && frame[23] == 8'd17, "IPv4 UDP header");
      total = 16'(get(frame, 16, 2));
      check(14 + total <= frame.size(), "IPv4 length within the frame");
      for (int i = 14 + total; i < frame.size(); i++) check(frame[i] == 0, "padding is zero");
      check(get(frame, 38, 2) == total - 20, "UDP length");
      check(get(frame, 40, 2) == 0, "UDP checksum is zero");
      check(get(frame, 26, 4) == BOARD_IP, "source IP is the board");
      for (int i = 42; i < 14 + total; i++) payload.push_back(frame[i]);
      port = 16'(get(frame, 34, 2));
      if (port == 16'd50000) begin
        check(get(frame, 0, 6) == HOST_MAC && get(frame, 30, 4) == HOST_IP
              && get(frame, 36, 2) == HOST_PORT, "reply addressed to the request source");
        replies.push_back(payload);
        reply_start.push_back(started);
        reply_end.push_back($time);
      end else if (port == 16'd50001) begin
        check(get(frame, 0, 6) == DEST_MAC && get(frame, 30, 4) == DEST_IP
              && get(frame, 36, 2) == DEST_PORT, "datagram addressed to the destination");
        datagrams.push_back(payload);
        datagram_start.push_back(started);
      end else
        check(1'b0, $sformatf("sent UDP from port %0d", port));
    end else
      check(1'b0, $sformatf("sent ethertype %h", ethertype));
  endfunction

  initial begin
    bytes_t line;
    int     idle = 0;
    bit     in_frame = 1'b0;
    time    started = 0;
    logic [3:0] low;
    logic       enable_rise;
    logic       enable_fall;
    forever begin
      @(posedge rgmii_txc);
      #2000;
      low         = rgmii_txd;
      enable_rise = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      #2000;
      enable_fall = rgmii_tx_ctl;
      check(enable_rise == enable_fall, "TX_ER is never asserted");
      if (enable_rise) begin
        if (!in_frame) begin
          line = {};
          started = $time;
          in_frame = 1'b1;
        end
        line.push_back({rgmii_txd, low});
      end else begin
        if (in_frame) begin
          take_frame(line, idle, started);
          idle = 0;
          in_frame = 1'b0;
        end
        idle++;
      end
    end
  end

  // ---------------------------------------------------------------- host tasks
  logic [15:0] next_sequence = 16'h0100;

  task automatic wait_line_idle();
    while (line_queue.size() != 0) @(posedge sys_clk);
  endtask

  task automatic await_reply(output bytes_t reply, output bit got);
    int waited = 0;
    got = 1'b0;
    while (replies.size() == 0 && waited < 40_000) begin
      @(posedge sys_clk);
      waited++;
    end
    if (replies.size() != 0) begin
      reply = replies.pop_front();
      got = 1'b1;
    end
  endtask

  // Sends a request and returns the status of its reply, 255 when none came.
  task automatic transact(bytes_t payload, output int status, output bytes_t reply);
    bit got;
    logic [15:0] sequence_number;
    sequence_number = 16'(get(payload, 4, 2));
    send_frame(udp_frame(payload));
    await_reply(reply, got);
    status = 255;
    if (!got) return;
    check(get(reply, 0, 2) == 16'h5443, "reply magic");
    check(reply[2] == ((payload.size() > 2 ? payload[2] : 8'h00) + 8'h80), "reply opcode");
    check(get(reply, 4, 2) == sequence_number, "reply sequence");
    status = reply[3];
  endtask

  task automatic read_words(logic [31:0] address, int count, output int status,
                            output logic [31:0] data[$]);
    bytes_t reply;
    transact(request(8'd1, next_sequence++, 16'(count), address), status, reply);
    data = {};
    if (status == 0) begin
      check(reply.size() == 12 + 4 * count, "read reply length");
      for (int i = 0; i < count && 12 + 4 * i + 3 < reply.size(); i++)
        data.push_back(32'(get(reply, 12 + 4 * i, 4)));
    end else if (status != 255)
      check(reply.size() == 12, "error reply length");
  endtask

  task automatic write_words(logic [31:0] address, logic [31:0] data[$], output int status);
    bytes_t reply;
    transact(request(8'd2, next_sequence++, 16'(data.size()), address, data), status, reply);
    if (status != 255) check(reply.size() == 12, "write reply length");
  endtask

  task automatic expect_read(logic [31:0] address, logic [31:0] expected[$], string what);
    int status;
    logic [31:0] data[$];
    read_words(address, expected.size(), status, data);
    check(status == 0, $sformatf("%s: status %0d", what, status));
    if (status != 0) return;
    foreach (expected[i])
      check(data[i] == expected[i],
            $sformatf("%s: word %0d is %h, expected %h", what, i, data[i], expected[i]));
  endtask

  task automatic expect_write(logic [31:0] address, logic [31:0] data[$], string what);
    int status;
    write_words(address, data, status);
    check(status == 0, $sformatf("%s: status %0d", what, status));
  endtask

  task automatic expect_status(bytes_t payload, int expected, string what);
    int status;
    bytes_t reply;
    transact(payload, status, reply);
    check(status == expected, $sformatf("%s: status %0d, expected %0d", what, status, expected));
  endtask

  task automatic expect_silence(bytes_t frame, bit spoil_fcs, string what);
    bytes_t reply;
    int waited = 0;
    send_frame(frame, spoil_fcs);
    wait_line_idle();
    while (waited < 3000 && replies.size() == 0 && arp_replies.size() == 0) begin
      @(posedge sys_clk);
      waited++;
    end
    check(replies.size() == 0 && arp_replies.size() == 0, $sformatf("no reply to %s", what));
    replies = {};
    arp_replies = {};
  endtask

  // ---------------------------------------------------------------- result stream
  function automatic logic [127:0] bin_value(int integration_number, int bin);
    logic [63:0] real_part;
    logic [63:0] imag_part;
    real_part = {16'(integration_number), 16'(bin), 32'h8000_1234 ^ 32'(bin * 2654435761)};
    imag_part = ~real_part ^ 64'h0F0F;
    return {real_part, imag_part};
  endfunction

  // Inputs change at the falling edge, clear of the edge where the unit samples.
  task automatic stream_integration(int integration_number, logic [47:0] start_time,
                                    int cycles_done, logic [15:0] cause_bits, int planned,
                                    int buffer, int code_length, int gate_delay);
    for (int b = 0; b < BINS; b++) begin
      @(negedge sys_clk);
      if ($urandom_range(0, 2) == 0) begin
        res_valid = 1'b0;
        repeat ($urandom_range(1, 6)) @(negedge sys_clk);
      end
      res_valid       = 1'b1;
      res_data        = bin_value(integration_number, b);
      if (plant == "result_data" && integration_number == 1 && b == 70) res_data[0] ^= 1'b1;
      res_bin         = 16'(b);
      if (plant == "result_first_bin" && integration_number == 1 && b >= 64)
        res_bin       = 16'(b + 1);
      res_last        = b == BINS - 1;
      res_integration = 16'(integration_number);
      res_start_time  = start_time;
      res_cycles      = 16'(cycles_done);
      res_causes      = cause_bits;
      res_weight_buffer  = 1'(buffer);
      res_cycles_planned = 16'(planned);
      res_code_length    = 7'(code_length);
      res_gate_delay     = 20'(gate_delay);
      do @(negedge sys_clk); while (!res_ready);
      @(posedge sys_clk);
    end
    @(negedge sys_clk) res_valid = 1'b0;
  endtask

  task automatic check_datagram(bytes_t payload, int integration_number, int index,
                                logic [47:0] start_time, int cycles_done,
                                logic [15:0] cause_bits, int planned, int buffer,
                                int code_length, int gate_delay);
    string at;
    at = $sformatf("datagram %0d of integration %0d", index, integration_number);
    check(payload.size() == 48 + 64 * 16, $sformatf("%s: length %0d", at, payload.size()));
    if (payload.size() != 48 + 64 * 16) return;
    check(get(payload, 0, 4) == 32'h5452_4553, {at, ": magic"});
    check(payload[4] == 1 && payload[5] == 8'h53, {at, ": version and variant"});
    check(get(payload, 6, 2) == GATES && get(payload, 8, 2) == LAGS, {at, ": gates and lags"});
    check(get(payload, 10, 2) == index, {at, ": datagram index"});
    check(get(payload, 12, 2) == DATAGRAMS && get(payload, 14, 2) == 64, {at, ": counts"});
    check(get(payload, 16, 4) == 64 * index,
          $sformatf("%s: first_bin %0d", at, get(payload, 16, 4)));
    check(get(payload, 20, 4) == integration_number, {at, ": integration"});
    check(get(payload, 24, 8) == {16'h0, start_time}, {at, ": start_time"});
    check(get(payload, 32, 2) == cycles_done, {at, ": cycles"});
    check(get(payload, 34, 2) == planned, {at, ": cycles_planned"});
    check(get(payload, 36, 2) == cause_bits, {at, ": causes"});
    check(payload[38] == buffer, {at, ": weight_buffer"});
    check(payload[39] == code_length, {at, ": code_length"});
    check(get(payload, 40, 4) == gate_delay, {at, ": gate_delay"});
    check(get(payload, 44, 4) == 0, {at, ": reserved"});
    for (int b = 0; b < 64; b++) begin
      logic [127:0] expected;
      expected = bin_value(integration_number, 64 * index + b);
      check({get(payload, 48 + 16 * b, 8), get(payload, 56 + 16 * b, 8)} == expected,
            $sformatf("%s: bin %0d is %h, expected %h", at, b,
                      {get(payload, 48 + 16 * b, 8), get(payload, 56 + 16 * b, 8)}, expected));
    end
  endtask

  // ---------------------------------------------------------------- revision checks
  // +part=revision runs these alone. They aim at the look-ahead registers,
  // range tests, request checks, ring records and header selects of the unit.
  string part;

  initial if (!$value$plusargs("part=%s", part)) part = "";

  localparam int SECOND_LIMIT = 140_737_488;

  task automatic pulse_pps();
    @(negedge sys_clk) pps_sys = 1'b1;
    @(negedge sys_clk) pps_sys = 1'b0;
    repeat (5) @(negedge sys_clk);
  endtask

  task automatic expect_kept(logic [31:0] address, logic [31:0] value, string what);
    logic [31:0] data[$];
    int status;
    expect_write(address, '{value}, what);
    read_words(address, 1, status, data);
    check(status == 0 && data.size() == 1 && data[0] == value,
          $sformatf("range: %s kept (%0d)", what, data.size() != 0 ? data[0] : 0));
  endtask

  task automatic expect_within(logic [31:0] address, logic [31:0] value, logic [31:0] low,
                               logic [31:0] high, string what);
    logic [31:0] data[$];
    int status;
    expect_write(address, '{value}, what);
    read_words(address, 1, status, data);
    check(status == 0 && data.size() == 1 && data[0] >= low && data[0] <= high,
          $sformatf("range: %s read back within %0d to %0d (%0d)", what, low, high,
                    data.size() != 0 ? data[0] : 0));
  endtask

  function automatic bytes_t with_udp_length(bytes_t frame, logic [15:0] length);
    frame[38] = length[15:8];
    frame[39] = length[7:0];
    return frame;
  endfunction

  function automatic logic [7:0] header_byte_at(int offset, int integration_number, int index,
                                                logic [47:0] start_time, int cycles_done,
                                                logic [15:0] cause_bits, int planned,
                                                int code_length, int gate_delay);
    bytes_t header;
    put(header, 32'h5452_4553, 4);
    put(header, 8'd1, 1);
    put(header, 8'h53, 1);
    put(header, 16'(GATES), 2);
    put(header, 16'(LAGS), 2);
    put(header, 16'(index), 2);
    put(header, 16'(DATAGRAMS), 2);
    put(header, 16'd64, 2);
    put(header, 32'(64 * index), 4);
    put(header, 32'(integration_number), 4);
    put(header, {16'h0, start_time}, 8);
    put(header, 16'(cycles_done), 2);
    put(header, 16'(planned), 2);
    put(header, cause_bits, 2);
    put(header, 8'd0, 1);
    put(header, 8'(code_length), 1);
    put(header, 32'(gate_delay), 4);
    put(header, 32'd0, 4);
    return header[offset];
  endfunction

  task automatic revision_sequence();
    logic [31:0] data[$];
    logic [31:0] words[$];
    bytes_t reply;
    bit got;
    int status;

    expect_write(32'h0023, '{DEST_MAC[47:32], DEST_MAC[31:0], DEST_IP, DEST_PORT},
                 "destination write");

    // range tests at the ends of each stated range
    expect_kept(32'h0013, 32'd1_999_999, "ARM_OFFSET 1,999,999");
    expect_within(32'h0013, 32'd2_000_000, 0, 1_999_999, "ARM_OFFSET 2,000,000");
    expect_kept(32'h0014, 32'd1, "CODE_LENGTH 1");
    expect_kept(32'h0014, 32'd64, "CODE_LENGTH 64");
    expect_within(32'h0014, 32'd65, 1, 64, "CODE_LENGTH 65");
    expect_within(32'h0014, 32'd0, 1, 64, "CODE_LENGTH 0");
    expect_within(32'h0014, 32'd128, 1, 64, "CODE_LENGTH 128");
    expect_kept(32'h0015, 32'd65_535, "INT_CYCLES 65,535");
    expect_kept(32'h0015, 32'd1, "INT_CYCLES 1");
    expect_within(32'h0015, 32'd0, 1, 65_535, "INT_CYCLES 0");
    expect_within(32'h0015, 32'd65_536, 1, 65_535, "INT_CYCLES 65,536");
    expect_kept(32'h0019, 32'd59, "PRESCALER_PHASE 59");
    expect_within(32'h0019, 32'd60, 0, 59, "PRESCALER_PHASE 60");
    expect_within(32'h0019, 32'd63, 0, 59, "PRESCALER_PHASE 63");
    expect_kept(32'h001A, 32'd24, "BEAM_SHIFT 24");
    expect_within(32'h001A, 32'd25, 0, 24, "BEAM_SHIFT 25");
    expect_within(32'h001A, 32'd31, 0, 24, "BEAM_SHIFT 31");
    expect_write(32'h0013, '{32'd500, 32'd16, 32'd2, 32'd20_000, 32'd4, 32'd777, 32'd30,
                             32'd8}, "configuration for the datagrams");

    // time limits, exactly at and below them
    expect_write(32'h0012, '{SECOND_LIMIT - 1}, "limit: ARM_SECOND just below");
    expect_status(request(8'd2, next_sequence++, 16'd1, 32'h0012, '{SECOND_LIMIT}), 6,
                  "limit: ARM_SECOND at the limit refused");
    expect_status(request(8'd2, next_sequence++, 16'd1, 32'h001C, '{SECOND_LIMIT}), 6,
                  "limit: SECOND_COUNT at the limit refused");
    expect_status(request(8'd2, next_sequence++, 16'd2, 32'h0012, '{SECOND_LIMIT, 32'd7}), 6,
                  "limit: block from ARM_SECOND at the limit refused");
    expect_status(request(8'd2, next_sequence++, 16'd2, 32'h001B, '{32'd9, SECOND_LIMIT}), 6,
                  "limit: block ending at SECOND_COUNT at the limit refused");
    expect_read(32'h0012, '{SECOND_LIMIT - 1, 32'd500}, "limit: refused blocks wrote nothing");
    expect_read(32'h001B, '{32'd8, 32'd0}, "limit: refused block left LINK_ERROR_LIMIT");
    expect_status(request(8'd2, next_sequence++, 16'd1, 32'h0013, '{32'hFFFF_FFFF}), 0,
                  "limit: ARM_OFFSET of all ones is not a time word");
    expect_status(request(8'd2, next_sequence++, 16'd1, 32'h001B, '{32'hFFFF_FFFF}), 0,
                  "limit: LINK_ERROR_LIMIT of all ones is not a time word");
    expect_write(32'h0012, '{32'd0, 32'd500}, "limit: ARM_SECOND and ARM_OFFSET restored");
    expect_write(32'h001B, '{32'd8}, "limit: LINK_ERROR_LIMIT restored");

    // request checks ahead of the refusal
    begin
      bytes_t payload;
      payload = request(8'd2, next_sequence++, 16'd1, 32'h001C, '{SECOND_LIMIT});
      payload[1] = 8'h44;
      expect_status(payload, 1, "check: bad magic over a refused write");
    end
    expect_status(request(8'd1, next_sequence++, 16'd2, 32'h017F), 3,
                  "check: power block into the hole");
    expect_status(request(8'd1, next_sequence++, 16'd2, 32'h007F), 3,
                  "check: timing block into link 0");
    expect_status(request(8'd2, next_sequence++, 16'd1, 32'h0011, '{SECOND_LIMIT}), 7,
                  "check: write to STATUS");
    beam_clock_ok = 1'b0;
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h0040), 5,
                  "check: timing without clock");
    beam_clock_ok = 1'b1;
    beam_up = 1'b0;
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h0044), 4,
                  "check: timing in reset");
    beam_up = 1'b1;
    expect_read(32'h0044, '{32'd1000}, "check: timing back");

    // second count, a step ahead of each PPS
    expect_write(32'h001C, '{32'd5_000}, "second: SECOND_COUNT write");
    pulse_pps();
    expect_read(32'h001C, '{32'd5_001}, "second: first PPS after a write");
    pulse_pps();
    pulse_pps();
    expect_read(32'h001C, '{32'd5_003}, "second: three PPS after a write");
    expect_write(32'h001C, '{32'd77}, "second: second write");
    pulse_pps();
    expect_read(32'h001C, '{32'd78}, "second: PPS after a second write");

    expect_write(32'h001C, '{SECOND_LIMIT - 1}, "second: last second written");
    pulse_pps();
    expect_read(32'h001C, '{32'd0}, "second: written last second restarts at 0");
    expect_write(32'h001C, '{SECOND_LIMIT - 3}, "second: three below the limit");
    expect_write(32'h0010, '{32'h1}, "second: arm");
    check(cfg.run, "second: running after the arm");
    pulse_pps();
    pulse_pps();
    expect_read(32'h001C, '{SECOND_LIMIT - 1}, "second: counted up to the last second");
    check(cfg.run, "second: running in the last second");
    pulse_pps();
    expect_read(32'h001C, '{32'd0}, "second: counted into the limit restarts at 0");
    check(!cfg.run, "second: counted into the limit stops the run");
    pulse_pps();
    pulse_pps();
    expect_read(32'h001C, '{32'd2}, "second: counting on after the restart");

    // ring records of every length from 1 to 40 words, past the ring end
    for (int n = 1; n <= 40; n++) begin
      logic [31:0] block[$];
      block = {};
      for (int i = 0; i < n; i++) block.push_back({8'(n), 8'h5A, 16'(i)});
      send_frame(udp_frame(request(8'd2, 16'h3000 + 16'(n), 16'(n), 32'h1000 + 32'(8 * n),
                                   block)));
      send_frame(udp_frame(request(8'd1, 16'h3100 + 16'(n), 16'd2, 32'h0004)));
      await_reply(reply, got);
      check(got && get(reply, 4, 2) == 16'h3000 + 16'(n) && reply[3] == 0
            && reply.size() == 12,
            $sformatf("ring: write of %0d words answered", n));
      await_reply(reply, got);
      check(got && get(reply, 4, 2) == 16'h3100 + 16'(n) && reply[3] == 0
            && reply.size() == 20 && get(reply, 12, 4) == BINS / 8
            && get(reply, 16, 4) == DATAGRAMS,
            $sformatf("ring: read after a write of %0d words", n));
      repeat (4) @(posedge sys_clk);
      begin
        bit all_right = 1'b1;
        for (int i = 0; i < n; i++)
          if (weight_ram[{1'b1, 10'(8 * n + i)}] !== block[i]) all_right = 1'b0;
        check(all_right, $sformatf("ring: weights of a write of %0d words", n));
      end
    end

    // UDP length against the IPv4 total length
    begin
      bytes_t payload;
      bytes_t frame;
      payload = request(8'd1, 16'h3200, 16'd1, 32'h0000);
      frame = udp_frame(payload);
      frame = with_udp_length(frame, 16'(8 + payload.size() + 1));
      expect_silence(frame, 1'b0, "udp: UDP length one past the IPv4 packet");
      frame = with_udp_length(udp_frame(payload), 16'd7);
      expect_silence(frame, 1'b0, "udp: UDP length of 7");
      for (int i = 0; i < 4; i++) payload.push_back(8'hEE);
      frame = with_udp_length(udp_frame(payload), 16'(8 + 12));
      send_frame(frame);
      await_reply(reply, got);
      check(got && get(reply, 4, 2) == 16'h3200 && reply[3] == 0 && reply.size() == 16
            && get(reply, 12, 4) == 32'h5449_5352,
            "udp: UDP length inside the IPv4 packet served");
      frame = with_udp_length(udp_frame(request(8'd1, 16'h3201, 16'd1, 32'h0000)),
                              16'(8 + 12));
      send_frame(frame);
      await_reply(reply, got);
      check(got && get(reply, 4, 2) == 16'h3201 && reply[3] == 0,
            "udp: UDP length equal to the IPv4 payload served");
    end

    // result datagrams, whole headers and bins
    expect_write(32'h0010, '{32'h1}, "datagrams: arm");
    fork
      stream_integration(4, 48'h0000_0ABC_DEF0, 2, 16'h2005, 2, 0, 16, 777);
    join_none
    begin
      int waited = 0;
      while (datagrams.size() < DATAGRAMS && waited < 200_000 + 2_000 * DATAGRAMS) begin
        @(posedge sys_clk);
        waited++;
      end
    end
    check(datagrams.size() == DATAGRAMS,
          $sformatf("datagrams: %0d of %0d sent", datagrams.size(), DATAGRAMS));
    for (int d = 0; d < DATAGRAMS && datagrams.size() != 0; d++) begin
      bytes_t payload;
      int first_wrong = -1;
      payload = datagrams.pop_front();
      if (payload.size() < 48) begin
        check(1'b0, $sformatf("datagrams: header bytes of datagram %0d", d));
        continue;
      end
      for (int i = 47; i >= 0; i--)
        if (payload[i] != header_byte_at(i, 4, d, 48'h0000_0ABC_DEF0, 2, 16'h2005, 2, 16, 777))
          first_wrong = i;
      check(first_wrong < 0,
            $sformatf("datagrams: header bytes of datagram %0d (first wrong at %0d)",
                      d, first_wrong));
      first_wrong = -1;
      for (int b = 63; b >= 0; b--)
        if (payload.size() < 48 + 16 * (b + 1)
            || {get(payload, 48 + 16 * b, 8), get(payload, 56 + 16 * b, 8)}
               != bin_value(4, 64 * d + b))
          first_wrong = b;
      check(first_wrong < 0,
            $sformatf("datagrams: bins of datagram %0d (first wrong at %0d)", d, first_wrong));
    end
    expect_write(32'h0010, '{32'h2}, "datagrams: stop");

    repeat (200) @(posedge sys_clk);
    check(replies.size() == 0 && arp_replies.size() == 0 && datagrams.size() == 0,
          "revision: no frame left over");
  endtask

  // ---------------------------------------------------------------- ring fill checks
  // +part=ring runs these alone. Requests are held in the ring at each fill
  // level around its 1024 words, with the transmitter in reset, and one more
  // request and a frame for another host arrive before the ring drains.
  function automatic bytes_t reply_to(bytes_t payload, logic [31:0] data[$] = {});
    bytes_t reply;
    for (int i = 0; i < 12; i++) reply.push_back(payload[i]);
    reply[2] = payload[2] + 8'h80;
    foreach (data[i]) put(reply, data[i], 4);
    return reply;
  endfunction

  function automatic bit same_bytes(bytes_t first, bytes_t second);
    if (first.size() != second.size()) return 1'b0;
    foreach (first[i]) if (first[i] != second[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic ring_sequence();
    int          levels[$] = '{1014, 1015, 1019, 1020, 1021, 1022, 1023, 1024};
    logic [31:0] identifier[$];
    logic [15:0] sequence_number = 16'h6000;

    identifier = '{32'h5449_5352, {16'h0, 8'(GATE_REV), 8'h53}, GATES, LAGS, BINS / 8,
                   DATAGRAMS, 32'hB01D_0001, 1, 0, 0};

    foreach (levels[v]) begin
      int          held;
      string       at;
      bytes_t      payload;
      bytes_t      frame;
      bytes_t      expected[$];
      logic [31:0] blocks[4][$];
      bit          probe_fits;
      int          waited;
      int          errors_before;

      held          = levels[v];
      at            = $sformatf("ring at %0d words", held);
      probe_fits    = held + 10 <= 1024;
      errors_before = errors;
      replies       = {};
      arp_replies   = {};

      // first reply formed and held at the transmitter
      @(negedge sys_clk) transmit_hold = 1'b1;
      payload = request(8'd1, sequence_number++, 16'd1, 32'h0000);
      expected.push_back(reply_to(payload, identifier[0:0]));
      send_frame(udp_frame(payload));
      wait_line_idle();
      repeat (200) @(posedge sys_clk);

      // Held records of 10, 264, 264, 264 and held - 802 words. A request
      // of n data words takes 8 + n words, descriptor included.
      payload = request(8'd1, sequence_number++, 16'd10, 32'h0000);
      expected.push_back(reply_to(payload, identifier));
      send_frame(udp_frame(payload));
      for (int k = 0; k < 4; k++) begin
        int count;
        count = (k < 3) ? 256 : held - 810;
        blocks[k] = {};
        for (int i = 0; i < count; i++) blocks[k].push_back({8'(held), 8'(k), 16'(i)});
        payload = request(8'd2, sequence_number++, 16'(count), 32'h1000 + 32'(256 * k),
                          blocks[k]);
        expected.push_back(reply_to(payload));
        send_frame(udp_frame(payload));
      end

      // a request of 10 words, then a frame for another host
      payload = request(8'd1, sequence_number++, 16'd2, 32'h0000);
      if (probe_fits) expected.push_back(reply_to(payload, identifier[0:1]));
      send_frame(udp_frame(payload));
      frame = udp_frame(request(8'd1, sequence_number++, 16'd1, 32'h0000), 16'd50000,
                        32'hC0A8_0177);
      for (int i = 0; i < 6; i++) frame[i] = 8'(48'h0200_0000_0077 >> (40 - 8 * i));
      send_frame(frame);
      wait_line_idle();
      repeat (200) @(posedge sys_clk);

      // drain, then wait for replies that should not come
      @(negedge sys_clk) transmit_hold = 1'b0;
      waited = 0;
      while (replies.size() < expected.size() && waited < 40_000) begin
        @(posedge sys_clk);
        waited++;
      end
      repeat (3000) @(posedge sys_clk);

      check(replies.size() == expected.size(),
            $sformatf("%s: %0d replies, expected %0d", at, replies.size(), expected.size()));
      foreach (expected[i]) begin
        string seen;
        seen = "none";
        if (i < replies.size())
          seen = $sformatf("sequence %h status %0d, %0d bytes", 16'(get(replies[i], 4, 2)),
                           replies[i][3], replies[i].size());
        check(i < replies.size() && same_bytes(replies[i], expected[i]),
              $sformatf("%s: reply %0d to sequence %h (%s)", at, i,
                        16'(get(expected[i], 4, 2)), seen));
      end
      check(arp_replies.size() == 0, $sformatf("%s: no ARP reply", at));

      repeat (4) @(posedge sys_clk);
      for (int k = 0; k < 4; k++) begin
        int wrong = 0;
        foreach (blocks[k][i])
          if (weight_ram[{1'b1, 10'(256 * k + i)}] !== blocks[k][i]) wrong++;
        check(wrong == 0, $sformatf("%s: %0d wrong words of write %0d", at, wrong, k));
      end

      // A spoiled ring is cleared by a reset, so each level fails on its own.
      if (errors != errors_before) begin
        @(negedge sys_clk) sys_rst = 1'b1;
        repeat (10) @(negedge sys_clk);
        sys_rst = 1'b0;
        repeat (50) @(posedge sys_clk);
        replies     = {};
        arp_replies = {};
      end
    end

    replies     = {};
    arp_replies = {};
    expect_read(32'h0000, identifier, "ring: served after the fill levels");
    repeat (200) @(posedge sys_clk);
    check(replies.size() == 0 && arp_replies.size() == 0 && datagrams.size() == 0,
          "ring: no frame left over");
  endtask

  // ---------------------------------------------------------------- status inputs
  initial begin
    beam_status = '0;
    beam_status.trig_time    = 48'h1234_5678_9ABC;
    beam_status.trig_cycles  = 32'd123_456;
    beam_status.trig_phase   = 8'd29;
    beam_status.trig_count   = 32'd1000;
    beam_status.trig_missing = 32'd3;
    beam_status.trig_extra   = 32'd2;
    beam_status.pps_time     = 48'h0000_0BEE_F000;
    beam_status.pps_period   = 32'd120_000_000;
    beam_status.pps_missing  = 32'd1;
    for (int l = 0; l < 4; l++) beam_status.link_missing[l] = 32'h5000 + 32'(l);
    for (int b = 0; b < 8; b++) beam_status.saturation[b] = 32'h0C00 + 32'(b);
    beam_status.link_included = 4'b1011;
    for (int l = 0; l < 4; l++)
      for (int w = 0; w < 11; w++)
        link_status[l][w] = (w == 0) ? 32'h0000_003F : {8'hA0 + 8'(l), 8'(w), 16'hCAFE};
    for (int e = 0; e < 128; e++) power_ram[e] = 32'h0100_0000 + 32'(e * e);
  end

  // ---------------------------------------------------------------- sequence
  initial begin
    int status;
    logic [31:0] data[$];
    logic [31:0] words[$];
    bytes_t reply;
    bit got;
    int writes_before;

    check(crc_of('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39})
          == ~32'hCBF4_3926, "host CRC of the check string");

    repeat (20) @(negedge sys_clk);
    sys_rst = 1'b0;
    #3000;
    rgmii_rst_async = 1'b0;
    repeat (50) @(posedge sys_clk);

    if (part == "ring") begin
      ring_sequence();
      if (errors == 0) begin
        $display("PASS eth_unit_tb ring: %0d checks, ppm %0d", checks, ppm);
        $finish;
      end else
        $fatal(1, "eth_unit_tb ring: %0d of %0d checks failed", errors, checks);
    end

    if (part == "revision") begin
      revision_sequence();
      if (errors == 0) begin
        $display("PASS eth_unit_tb revision: %0d checks, ppm %0d", checks, ppm);
        $finish;
      end else
        $fatal(1, "eth_unit_tb revision: %0d of %0d checks failed", errors, checks);
    end

    // ARP
    send_frame(arp_request(plant == "arp_target" ? 32'hC0A8_0133 : BOARD_IP));
    begin
      int waited = 0;
      while (arp_replies.size() == 0 && waited < 5000) begin
        @(posedge sys_clk);
        waited++;
      end
    end
    check(arp_replies.size() == 1, "ARP reply received");
    if (arp_replies.size() != 0) begin
      bytes_t arp;
      arp = arp_replies.pop_front();
      check(get(arp, 0, 6) == HOST_MAC, "ARP reply to the host");
      check(get(arp, 14, 8) == 64'h0001_0800_0604_0002, "ARP reply opcode");
      check(get(arp, 22, 6) == BOARD_MAC && get(arp, 28, 4) == BOARD_IP, "ARP sender");
      check(get(arp, 32, 6) == HOST_MAC && get(arp, 38, 4) == HOST_IP, "ARP target");
    end
    expect_silence(arp_request(32'hC0A8_0199), 1'b0, "ARP for another address");

    // identifier and defaults
    expect_read(32'h0000, '{32'h5449_5352, {16'h0, 8'(GATE_REV), 8'h53},
                            plant == "id_value" ? 13 : GATES,
                            LAGS, BINS / 8, DATAGRAMS, 32'hB01D_0001, 1, 0, 0}, "identifier");
    expect_read(32'h0012, '{0, 0, 16, 1, 20_000, 4, 0, 30, 8, 8, 0}, "configuration defaults");
    expect_read(32'h0020, '{16'h0200, 32'h5449_5352, BOARD_IP, 16'hFFFF, 32'hFFFF_FFFF,
                            32'hFFFF_FFFF, 50002}, "address defaults");

    // configuration block write and read back
    expect_write(32'h0012, '{32'd1_000, 32'd12_345, 32'd32, 32'd3, 32'd20_001, 32'd6,
                             32'd1_234, 32'd17, 32'd9, 32'd10}, "configuration write");
    expect_read(32'h0012, '{1_000, 12_345, 32, 3, 20_001, 6, 1_234, 17, 9, 10},
                "configuration read back");
    check(cfg.arm_second == 1_000 && cfg.arm_offset == 12_345 && cfg.code_length == 32
          && cfg.int_cycles == 3 && cfg.pulse_period == 20_001 && cfg.trig_tolerance == 6
          && cfg.gate_delay == 1_234 && cfg.prescaler_phase == 17 && cfg.beam_shift == 9
          && cfg.link_error_limit == 10, "configuration record follows the registers");
    expect_write(32'h0023, '{DEST_MAC[47:32], DEST_MAC[31:0], DEST_IP, DEST_PORT},
                 "destination write");

    // range limits
    expect_write(32'h0014, '{plant == "clamp" ? 32'd65 : 32'd100, 32'd0}, "out-of-range write");
    expect_read(32'h0014, '{plant == "clamp" ? 65 : 64, 1}, "out-of-range values clamped");
    expect_write(32'h0014, '{32'd32, 32'd3}, "configuration restored");

    // status, timing, link, health and power
    if (plant == "status_word") reference_present = 1'b0;
    expect_read(32'h0011, '{32'h00F7_FB18}, "STATUS");
    reference_present = 1'b1;
    expect_read(32'h0040, '{32'h1234, 32'h5678_9ABC, 123_456, 29, 1000, 3, 2, 0,
                            32'h0BEE_F000, 120_000_000, 1, 0, 0}, "timing block");
    expect_read(32'h00A0, '{32'h0000_002F, 32'hA201_CAFE, 32'hA202_CAFE, 32'hA203_CAFE,
                            32'hA204_CAFE, 32'h5002, 32'hA206_CAFE, 32'hA207_CAFE,
                            32'hA208_CAFE, 32'hA209_CAFE, 32'hA20A_CAFE, 0, 0, 0, 0, 0},
                "link 2 block");
    if (plant == "link_included") beam_status.link_included[3] = 1'b0;
    expect_read(32'h00B0, '{32'h0000_003F}, "link 3 state with included");
    beam_status.link_included[3] = 1'b1;
    expect_read(32'h00C0, '{32'h0C00, 32'h0C01, 32'h0C02, 32'h0C03, 32'h0C04, 32'h0C05,
                            32'h0C06, 32'h0C07, 0}, "beam health block");
    words = {};
    for (int e = 0; e < 128; e++) words.push_back(32'h0100_0000 + 32'(e * e));
    expect_read(32'h0100, words, "element power block");
    expect_read(32'h0028, '{32'h0123, 7, 13, 11, 0}, "long-term counters");
    expect_read(32'h0050, '{0, 0}, "unlisted timing words");
    expect_read(32'h00D0, '{0, 0}, "unlisted health words");
    expect_read(32'h0030, '{0, 0}, "unlisted control words");

    // weights, a full block
    words = {};
    for (int i = 0; i < 256; i++) words.push_back(32'hBEEF_0000 + 32'(i));
    writes_before = weight_writes;
    expect_write(32'h1000 + 2 * 128, words, "weight block write");
    repeat (4) @(posedge sys_clk);
    check(weight_writes - writes_before == 256, "256 weight words written");
    begin
      bit all_right = 1'b1;
      for (int i = 0; i < 256; i++)
        if (weight_ram[{1'b1, 10'(256 + i)}] !== (plant == "weight_data" ? 32'h0 : words[i]))
          all_right = 1'b0;
      check(all_right, "weights written to the inactive buffer");
    end

    // code table while stopped
    words = {};
    for (int j = 0; j < 64; j++) words.push_back(32'hC0DE_0000 ^ 32'(j * 77));
    expect_write(32'h2000, words, "code table write");
    repeat (4) @(posedge sys_clk);
    begin
      bit all_right = 1'b1;
      for (int j = 0; j < 64; j++) if (code_ram[j] !== words[j]) all_right = 1'b0;
      check(all_right, "code table contents");
    end

    // MALFORMED
    begin
      bytes_t payload;
      payload = request(8'd1, next_sequence++, 16'd1, 32'h0000);
      if (plant != "status_malformed") payload[0] = 8'h12;
      expect_status(payload, 1, "bad magic");
    end
    expect_status(request(8'd1, next_sequence++, 16'd0, 32'h0000), 1, "count of zero");
    expect_status(request(8'd1, next_sequence++, 16'd257, 32'h0000), 1, "count above 256");
    expect_status(request(8'd2, next_sequence++, 16'd2, 32'h0012, '{1, 2, 3}), 1,
                  "write with one word too many");
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h0000, '{1}), 1,
                  "read with data");
    begin
      bytes_t payload;
      payload = request(8'd1, next_sequence++, 16'd1, 32'h0000);
      repeat (6) void'(payload.pop_back());
      expect_status(payload, 1, "payload of six bytes");
    end

    // OPCODE
    expect_status(request(plant == "status_opcode" ? 8'd1 : 8'd3, next_sequence++, 16'd1,
                          32'h0000), 2, "opcode 3");

    // UNMAPPED
    expect_status(request(8'd1, next_sequence++, 16'd1,
                          plant == "status_unmapped" ? 32'h0000 : 32'h0180), 3, "hole");
    expect_status(request(8'd1, next_sequence++, 16'd2, 32'h000F), 3,
                  "identifier and control blocks");
    expect_status(request(8'd1, next_sequence++, 16'd2, 32'h009F), 3, "links 1 and 2");
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h0001_0000), 3, "high address");
    expect_status(request(8'd2, next_sequence++, 16'd2, 32'h13FF, '{1, 2}), 3,
                  "past the weights");

    // RESET and NOCLOCK
    beam_up = plant == "status_reset";
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h0040), 4, "timing in reset");
    beam_up = 1'b1;
    link_up[1] = 1'b0;
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h0090), 4, "link 1 in reset");
    link_up[1] = 1'b1;
    beam_clock_ok = plant == "status_noclock";
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h00C0), 5, "health without clock");
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h0100), 5, "power without clock");
    beam_clock_ok = 1'b1;
    link_clock_ok[2] = 1'b0;
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h00A0), 5, "link 2 without clock");
    link_clock_ok[2] = 1'b1;
    expect_read(32'h00A1, '{32'hA201_CAFE}, "link 2 back");

    // ACCESS
    expect_status(request(8'd2, next_sequence++, 16'd1,
                          plant == "status_access" ? 32'h0012 : 32'h0011, '{5}), 7,
                  "write to STATUS");
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h0010), 7, "read of CONTROL");
    expect_status(request(8'd1, next_sequence++, 16'd4, 32'h1000), 7, "read of weights");
    expect_status(request(8'd1, next_sequence++, 16'd1, 32'h2000), 7, "read of code table");
    expect_status(request(8'd2, next_sequence++, 16'd1, 32'h0001, '{5}), 7,
                  "write to identifier");
    expect_status(request(8'd2, next_sequence++, 16'd1, 32'h0045, '{5}), 7, "write to timing");
    expect_status(request(8'd2, next_sequence++, 16'd2, 32'h0027, '{0, 0}), 7,
                  "write over BAD_CAUSES");
    expect_status(request(8'd2, next_sequence++, 16'd3, 32'h0012, '{7, 7, 7}), 0,
                  "write below STATUS");
    expect_status(request(8'd2, next_sequence++, 16'd2, 32'h0011, '{9, 9}), 7,
                  "write starting at STATUS");
    expect_read(32'h0012, '{7, 7, 7}, "refused block write changed nothing");
    expect_write(32'h0012, '{32'd1_000, 32'd12_345, 32'd32}, "arming values restored");

    // REFUSED: weights while a swap is pending
    expect_write(32'h0010, '{32'h4}, "swap");
    expect_read(32'h0011, '{32'h00F7_FB1A}, "STATUS with swap pending");
    check(cfg.weight_select == 1'b1, "swap flips the weight select");
    expect_write(32'h0010, '{32'h4}, "second swap before the boundary");
    check(cfg.weight_select == 1'b1, "second swap ignored");
    writes_before = weight_writes;
    if (plant == "status_refused") beam_status.weight_in_use = 1'b1;
    repeat (3) @(posedge sys_clk);
    expect_status(request(8'd2, next_sequence++, 16'd4, 32'h1000, '{1, 2, 3, 4}), 6,
                  "weight write while pending");
    repeat (4) @(posedge sys_clk);
    check(weight_writes == writes_before || plant == "status_refused",
          "refused weight write wrote nothing");
    beam_status.weight_in_use = 1'b1;
    repeat (4) @(posedge sys_clk);
    expect_read(32'h0011, '{32'h00F7_FB1C}, "STATUS after the swap took effect");
    expect_write(32'h1000, '{32'h1111_2222}, "weight write after the swap");
    repeat (4) @(posedge sys_clk);
    check(weight_ram[11'h000] === 32'h1111_2222, "weight went to buffer 0");

    // REFUSED: arm and code table while running
    begin
      logic [3:0] epoch;
      epoch = cfg.arm_epoch;
      expect_write(32'h0010, '{32'h1}, "arm");
      check(cfg.run && cfg.arm_epoch == epoch + 1, "arm sets run and advances the epoch");
      check(int_cycles_armed == 3 && code_length_armed == 32 && gate_delay_armed == 1_234,
            "settings latched at arming");
      expect_status(request(8'd2, next_sequence++, 16'd1, 32'h0010,
                            '{plant == "refused_arm" ? 32'h8 : 32'h1}), 6, "arm while running");
      check(cfg.arm_epoch == epoch + 1, "refused arm left the epoch");
      writes_before = code_writes;
      if (plant == "refused_code") expect_write(32'h0010, '{32'h2}, "stop");
      expect_status(request(8'd2, next_sequence++, 16'd2, 32'h2000, '{1, 2}), 6,
                    "code write while running");
      repeat (4) @(posedge sys_clk);
      check(code_writes == writes_before, "refused code write wrote nothing");
    end
    expect_write(32'h0018, '{32'd999}, "gate delay changed after arming");
    check(gate_delay_armed == 1_234, "armed gate delay kept");

    // request errors counter
    expect_read(32'h002C, '{32'd28}, "REQUEST_ERRORS");

    // frames that get no reply
    expect_silence(udp_frame(request(8'd1, next_sequence++, 16'd1, 32'h0)),
                   plant != "drop_fcs", "bad FCS");
    expect_silence(udp_frame(request(8'd1, next_sequence++, 16'd1, 32'h0), 16'd50000,
                             BOARD_IP, plant != "drop_ip_sum"), 1'b0, "bad IPv4 checksum");
    expect_silence(udp_frame(request(8'd1, next_sequence++, 16'd1, 32'h0), 16'd50001),
                   1'b0, "another port");
    expect_silence(udp_frame(request(8'd1, next_sequence++, 16'd1, 32'h0), 16'd50000,
                             32'hC0A8_0133), 1'b0, "another address");

    // requests back to back, served in order
    for (int k = 0; k < 6; k++)
      send_frame(udp_frame(request(8'd1, 16'h7000 + 16'(k), 16'd1, 32'h0002)));
    for (int k = 0; k < 6; k++) begin
      await_reply(reply, got);
      check(got && get(reply, 4, 2) == 16'h7000 + (plant == "reply_order" ? 5 - k : k),
            $sformatf("back-to-back reply %0d", k));
    end

    // second limit, 2^48 / 2,000,000
    expect_write(32'h001C, '{32'd140_737_487}, "SECOND_COUNT just below the limit");
    expect_read(32'h001C, '{32'd140_737_487}, "SECOND_COUNT below the limit read back");
    expect_status(request(8'd2, next_sequence++, 16'd1, 32'h001C,
                          '{plant == "second_limit" ? 32'd140_737_487 : 32'd140_737_488}), 6,
                  "SECOND_COUNT at the limit");
    expect_status(request(8'd2, next_sequence++, 16'd1, 32'h001C, '{32'hFFFF_FFFF}), 6,
                  "SECOND_COUNT of all ones");
    expect_read(32'h001C, '{32'd140_737_487}, "refused SECOND_COUNT left unchanged");
    expect_status(request(8'd2, next_sequence++, 16'd1, 32'h0012, '{32'd140_737_488}), 6,
                  "ARM_SECOND at the limit");
    expect_read(32'h0012, '{32'd1_000}, "refused ARM_SECOND left unchanged");
    expect_write(32'h0012, '{32'd140_737_487}, "ARM_SECOND just below the limit");
    expect_read(32'h0012, '{32'd140_737_487}, "ARM_SECOND below the limit read back");
    check(cfg.arm_second == 140_737_487, "ARM_SECOND in the configuration record");
    expect_write(32'h0012, '{32'd1_000}, "ARM_SECOND restored");
    expect_status(request(8'd2, next_sequence++, 16'd11, 32'h0012,
                          '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 32'd140_737_488}), 6,
                  "block write with SECOND_COUNT at the limit");
    expect_read(32'h0012, '{1_000, 12_345, 32, 3, 20_001, 6, 999, 17, 9, 10, 140_737_487},
                "refused block write changed no word");

    // A count that reaches the limit restarts at 0 and stops the run.
    check(cfg.run, "running before the last second");
    @(negedge sys_clk) pps_sys = 1'b1;
    @(negedge sys_clk) pps_sys = 1'b0;
    repeat (5) @(negedge sys_clk);
    expect_read(32'h001C, '{32'd0}, "SECOND_COUNT restarts at 0 at the limit");
    check(!cfg.run, "second count at the limit stops the run");

    // second count
    expect_write(32'h001C, '{32'd1_000}, "SECOND_COUNT write");
    repeat (plant == "second_count" ? 2 : 3) begin
      @(negedge sys_clk) pps_sys = 1'b1;
      @(negedge sys_clk) pps_sys = 1'b0;
      repeat (5) @(negedge sys_clk);
    end
    expect_read(32'h001C, '{32'd1_003}, "SECOND_COUNT advanced by PPS");
    check(cfg.second_count == 1_003, "second count in the configuration record");

    // commands
    expect_write(32'h0010, '{32'hF308}, "reset and clear commands");
    repeat (4) @(posedge sys_clk);
    check(reset_pulses[0] == 1 && reset_pulses[1] == 1 && reset_pulses[3] == 0
          && reset_pulses[4] == 1 && reset_pulses[7] == 1 && reset_pulses[2] == 0,
          "domain reset pulses");
    check(clear_pulses == 1, "clear counters pulse");
    expect_read(32'h002C, '{32'd0}, "REQUEST_ERRORS cleared");

    // result datagrams of two integrations, with a request among them
    fork
      begin
        stream_integration(0, 48'h0000_0100_0000, 3, 16'h0021, 3, 1, 32, 1_234);
        stream_integration(1, 48'h0000_0100_EA60, 2, 16'h1000, 5, 0, 7, 77);
      end
    join_none

    while (datagram_start.size() == 0) @(posedge sys_clk);
    begin
      time request_end;
      int  between = 0;
      send_frame(udp_frame(request(8'd1, next_sequence++, 16'd4, 32'h0000)));
      wait_line_idle();
      request_end = $time;
      await_reply(reply, got);
      check(got && reply[3] == 0, "request among datagrams");
      if (got) begin
        foreach (datagram_start[i])
          if (datagram_start[i] > request_end && datagram_start[i] < reply_start[$]) between++;
        check(between <= 1, $sformatf("%0d datagrams sent ahead of the reply", between));
      end
    end

    begin
      int waited = 0;
      while (datagrams.size() < 2 * DATAGRAMS && waited < 200_000 + 2_000 * DATAGRAMS) begin
        @(posedge sys_clk);
        waited++;
      end
    end
    check(datagrams.size() == 2 * DATAGRAMS, $sformatf("%0d datagrams", datagrams.size()));
    for (int d = 0; d < DATAGRAMS && datagrams.size() != 0; d++)
      check_datagram(datagrams.pop_front(), 0, d, 48'h0000_0100_0000, 3, 16'h0021,
                     plant == "result_planned" ? 2 : 3, 1, 32, 1_234);
    for (int d = 0; d < DATAGRAMS && datagrams.size() != 0; d++)
      check_datagram(datagrams.pop_front(), 1, d, 48'h0000_0100_EA60, 2, 16'h1000,
                     5, 0, 7, 77);
    expect_write(32'h0010, '{32'h2}, "stop");
    check(!cfg.run, "stop clears run");

    // sys_clk reset after its reply, then a request in the first cycle after it
    replies = {};
    reply_end = {};
    expect_write(32'h0010, '{32'h0400}, "sys_clk reset command");
    begin
      int waited = 0;
      while (reset_pulses[2] == 0 && waited < 1000) begin
        @(posedge sys_clk);
        waited++;
      end
    end
    check(reset_pulses[2] == 1 && reply_end.size() == 1
          && (plant == "sys_reset_order" ? reply_end[0] > sys_reset_time
                                         : reply_end[0] < sys_reset_time),
          "sys_clk reset sent after its reply");
    // the reset arrives in mid-frame, and that request is lost
    send_frame(udp_frame(request(8'd1, 16'h50FF, 16'd1, 32'h0012)));
    repeat (40) @(negedge sys_clk);
    sys_rst = 1'b1;
    repeat (10) @(negedge sys_clk);
    wait_line_idle();
    if (plant == "early_sys") begin
      send_frame(udp_frame(request(8'd1, 16'h5100, 16'd3, 32'h0012)));
      repeat (40) @(negedge sys_clk);
    end
    sys_rst = 1'b0;
    if (plant != "early_sys") send_frame(udp_frame(request(8'd1, 16'h5100, 16'd3, 32'h0012)));
    await_reply(reply, got);
    check(got && get(reply, 4, 2) == 16'h5100 && reply[3] == 0 && reply.size() == 24
          && get(reply, 12, 4) == 1_000 && get(reply, 16, 4) == 12_345
          && get(reply, 20, 4) == 32, "request in the first cycle after sys_rst");
    check(cfg.weight_select == 1'b1 && cfg.arm_second == 1_000 && cfg.second_count == 1_003,
          "configuration kept through sys_rst");

    // rgmii_rxc reset in mid-frame, then a request right after it
    send_frame(udp_frame(request(8'd1, 16'h51FF, 16'd1, 32'h0003)));
    #300_000;
    rgmii_rst_async = 1'b1;
    #1_000_000;
    wait_line_idle();
    if (plant == "early_rgmii") begin
      send_frame(udp_frame(request(8'd1, 16'h5200, 16'd1, 32'h0003)));
      #100_000;
    end
    rgmii_rst_async = 1'b0;
    if (plant != "early_rgmii") send_frame(udp_frame(request(8'd1, 16'h5200, 16'd1, 32'h0003)));
    await_reply(reply, got);
    check(got && get(reply, 4, 2) == 16'h5200 && reply[3] == 0 && get(reply, 12, 4) == LAGS,
          "request right after the rgmii_rxc reset");

    repeat (200) @(posedge sys_clk);
    check(replies.size() == 0 && arp_replies.size() == 0 && datagrams.size() == 0,
          "no frame left over");

    if (errors == 0) begin
      $display("PASS eth_unit_tb: %0d checks, ppm %0d", checks, ppm);
      $finish;
    end else
      $fatal(1, "eth_unit_tb: %0d of %0d checks failed", errors, checks);
  end

  initial begin
    #50_000_000_000;
    $fatal(1, "eth_unit_tb: time-out");
  end

endmodule
