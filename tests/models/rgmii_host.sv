// ============================================================================
// rgmii_host.sv
// RGMII PHY and register host model
// ============================================================================

`timescale 1ps/1ps

// Behavioural models update their state in order within an edge.
/* verilator lint_off BLKSEQ */

module rgmii_host #(
  parameter longint REPLY_TIMEOUT_PS = 200_000_000,
  parameter longint TXC_DELAY_PS     = 2_000,
  parameter longint TX_SETUP_PS      = 1_000,
  parameter longint TX_HOLD_PS       = 1_000,
  parameter longint RESET_GRACE_PS   = 20_000_000
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  wire        txc,
  input  wire        tx_ctl,
  input  wire  [3:0] txd,
  input  wire        phy_reset_n,
  output logic       done
);

  import tb_pkg::*;

  // ---------------------------------------------------------------- addresses
  localparam logic [47:0] HOST_MAC      = 48'h02_00_00_00_00_01;
  localparam logic [31:0] HOST_IP       = 32'hC0A8_010A;
  localparam logic [15:0] HOST_PORT     = 16'd50010;
  localparam logic [15:0] REGISTER_PORT = 16'd50000;
  localparam logic [15:0] RESULT_PORT   = 16'd50001;
  localparam logic [15:0] MAGIC         = 16'h5443;
  localparam logic [15:0] TYPE_IPV4     = 16'h0800;
  localparam logic [15:0] TYPE_ARP      = 16'h0806;
  localparam logic [15:0] TYPE_IPV6     = 16'h86DD;
  localparam int          MIN_IDLE      = 12;
  localparam int          PREAMBLE      = 7;
  localparam int          MAX_WORDS     = 365;         // write data that fits a 1500-byte IP packet

  localparam logic [31:0] CONTROL       = 32'h010;
  localparam logic [31:0] BOARD_MAC_HI  = 32'h020;
  localparam logic [31:0] DEST_PORT     = 32'h026;

  // Address registers as the host has written them, reset values first.
  logic [31:0] address_regs [7] = '{32'h0000_0200, 32'h5449_5352, 32'hC0A8_0132,
                                    32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'd50002};
  logic [31:0] previous_regs [7];
  logic [47:0] board_mac;
  logic [47:0] previous_board_mac;

  int     results_file;
  int     lose_result = -1;
  int     swap_result = -2;
  bytes_t held_result;
  int     replies_file;
  int     results_count;
  int     reply_count;
  bytes_t reply_payload;
  bit     reply_expected;
  logic [15:0] expected_sequence;
  bit     arp_expected;
  int     arp_count;
  int     request_id;
  int     expired_id;
  longint grace_until;

  function automatic logic [31:0] board_ip();
    return address_regs[2];
  endfunction

  function automatic logic [47:0] dest_mac(logic [31:0] regs [7]);
    return {regs[3][15:0], regs[4]};
  endfunction

  // ---------------------------------------------------------------- frame building
  bit [8:0] send_queue [$];
  bit [8:0] held_queue [$];
  bit       hold_frame;           // the frame goes to the held queue (first-cycle access)

  function automatic void queue_byte(bit [8:0] item);
    if (hold_frame) held_queue.push_back(item);
    else send_queue.push_back(item);
  endfunction

  // A request frame can carry one fault that the board must drop it for.
  typedef enum int {FAULT_NONE, FAULT_FCS, FAULT_IP_CHECKSUM, FAULT_PORT, FAULT_TYPE} fault_t;

  function automatic void send_frame(logic [47:0] destination, logic [15:0] kind,
                                     bytes_t payload, fault_t fault = FAULT_NONE);
    bytes_t      frame;
    logic [31:0] fcs;
    put48(frame, destination);
    put48(frame, HOST_MAC);
    put16(frame, kind);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame, 0, frame.size());
    if (fault == FAULT_FCS) fcs = ~fcs;
    put32(frame, {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]});
    for (int i = 0; i < PREAMBLE; i++) queue_byte(9'h055);
    queue_byte(9'h0D5);
    foreach (frame[i]) queue_byte({i == frame.size() - 1, frame[i]});
  endfunction

  function automatic void send_udp(bytes_t payload, fault_t fault = FAULT_NONE);
    bytes_t      packet;
    logic [15:0] checksum;
    put16(packet, 16'h4500);
    put16(packet, 16'(28 + payload.size()));
    put32(packet, 32'h0000_4000);
    put32(packet, 32'h4011_0000);
    put32(packet, HOST_IP);
    put32(packet, board_ip());
    checksum = ~ones_sum(packet, 0, 20, 32'h0);
    if (fault == FAULT_IP_CHECKSUM) checksum = checksum ^ 16'h0101;
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    put16(packet, HOST_PORT);
    put16(packet, (fault == FAULT_PORT) ? REGISTER_PORT + 16'd3 : REGISTER_PORT);
    put16(packet, 16'(8 + payload.size()));
    put16(packet, 16'h0000);
    foreach (payload[i]) packet.push_back(payload[i]);
    send_frame(board_mac, (fault == FAULT_TYPE) ? TYPE_IPV6 : TYPE_IPV4, packet, fault);
  endfunction

  function automatic void send_arp_request();
    bytes_t packet;
    put32(packet, 32'h0001_0800);
    put32(packet, 32'h0604_0001);
    put48(packet, HOST_MAC);
    put32(packet, HOST_IP);
    put48(packet, 48'h0);
    put32(packet, board_ip());
    send_frame(48'hFFFF_FFFF_FFFF, TYPE_ARP, packet);
  endfunction

  // ---------------------------------------------------------------- first-cycle alignment
  // A held frame waits for the release of a domain reset that the frame before
  // it commands, so that its first nibble is sampled in the first cycle of that
  // domain after the release. For rgmii_rxc that is the rxc edge after the one
  // at which the receiver's reset fell. The Ethernet logic of sys_clk leaves
  // reset three sys_clk edges after the root reset, so its first cycle ends at
  // the fourth edge after the root release.
  int       align_domain;
  bit       align_asserted;
  longint   align_armed_ps;
  longint   aligned_rise_ps;
  longint   send_not_before;
  longint   frame_start_ps;
  longint   held_after_ps;
  longint   link_read_offset_ps;

  // A read of a link block follows the frame before it by a set time.
  function automatic bit aligned_start(real rise_ps, bit reset_before, bit reset_now);
    if (align_domain >= DOMAIN_LINK0)
      return rise_ps >= real'(frame_start_ps + link_read_offset_ps);
    if (align_domain == DOMAIN_RGMII)
      return align_asserted && !reset_now && reset_before;
    if (sys_root_fall_ps <= align_armed_ps || sys_period_ps == 0) return 0;
    return rise_ps > real'(sys_root_fall_ps + 3 * sys_period_ps);
  endfunction

  // ---------------------------------------------------------------- receive clock and data
  // The PHY adds the clock delay, so data changes a quarter period before each rxc edge.
  initial begin
    bit     reset_before;
    bit     reset_now;
    real    period_ps;
    longint end_ps;
    int     idle;
    bit     sending;
    bit [8:0] item;
    real    rise_ps;

    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = 4'h0;
    start();
    period_ps = 8000.0 / (1.0 + real'(param("rgmii_ppm")) * 1.0e-6);
    end_ps = param("sim_end_ps");
    idle = MIN_IDLE;
    sending = 0;

    for (longint cycle = 1; real'(cycle) * period_ps <= real'(end_ps); cycle++) begin
      rise_ps = real'(cycle) * period_ps;
      reset_before = reset_now;
      reset_now = reset_level[DOMAIN_RGMII];
      if (reset_now) align_asserted = 1;
      if (!sending && phy_reset_n && idle >= MIN_IDLE && send_queue.size() == 0
          && held_queue.size() > 0 && aligned_start(rise_ps, reset_before, reset_now)) begin
        send_queue = held_queue;
        held_queue.delete();
        aligned_rise_ps = longint'(rise_ps);
        held_after_ps = frame_start_ps;
      end
      if (!sending && phy_reset_n && idle >= MIN_IDLE && send_queue.size() > 0
          && rise_ps >= real'(send_not_before)) begin
        sending = 1;
        send_not_before = 0;
        frame_start_ps = longint'(rise_ps);
      end
      if (sending) item = send_queue.pop_front();

      if (sending || rx_ctl) begin
        wait_until(clock_step(rise_ps - period_ps / 4.0));
        rx_ctl = sending;
        rxd    = sending ? item[3:0] : 4'h0;
      end
      wait_until(clock_step(rise_ps));
      rxc = 1'b1;
      if (sending) begin
        wait_until(clock_step(rise_ps + period_ps / 4.0));
        rxd = item[7:4];
      end
      wait_until(clock_step(rise_ps + period_ps / 2.0));
      rxc = 1'b0;

      if (sending && item[8]) begin
        sending = 0;
        idle = 0;
      end else if (!sending && idle < MIN_IDLE)
        idle++;
    end
  end

  // ---------------------------------------------------------------- transmit capture
  // The board sends clock and data edge-aligned, and the PHY samples on txc delayed by 2 ns.
  // A delayed edge is handled late, at the next data change or txc edge, so that it needs no
  // time step of its own. Data and txc change in the same time steps, so the pins are read
  // from the values recorded at each change, which do not depend on the order of the blocks.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  logic   [3:0] low_nibble;
  logic         tx_enable;
  logic   [3:0] held_txd;
  logic         held_ctl;
  bit           sample_due;
  longint       sample_ps;
  bit           sample_high;
  bytes_t       frame_bytes;
  bit           in_frame;
  bit           frame_error;
  bit           seen_frame;
  int           idle_cycles;
  int           timing_errors;
  longint       last_data_change;
  longint       last_sample_edge;
  longint       last_txc_rise;
  longint       shortest_txc;
  longint       longest_txc;

  function automatic bit in_grace();
    return now() < grace_until;
  endfunction

  always @(tx_ctl or txd) begin
    if (sample_due && sample_ps < now()) take_sample();
    if (phy_reset_n && (in_frame || tx_ctl) && now() - last_sample_edge < TX_HOLD_PS)
      timing_errors++;
    last_data_change = now();
    held_txd = txd;
    held_ctl = tx_ctl;
  end

  always @(txc) begin
    if (sample_due && sample_ps < now()) take_sample();
    sample_due = 1;
    sample_ps = now() + TXC_DELAY_PS;
    sample_high = txc;
  end

  always @(posedge txc) begin
    if (in_frame) begin
      if (now() - last_txc_rise < shortest_txc) shortest_txc = now() - last_txc_rise;
      if (now() - last_txc_rise > longest_txc) longest_txc = now() - last_txc_rise;
    end
    last_txc_rise = now();
  end

  function automatic void take_sample();
    if (phy_reset_n && (in_frame || held_ctl) && sample_ps - last_data_change < TX_SETUP_PS)
      timing_errors++;
    last_sample_edge = sample_ps;
    sample_due = 0;
    if (sample_high) begin
      low_nibble = held_txd;
      tx_enable  = held_ctl;
    end else
      take_byte();
  endfunction

  function automatic void take_byte();
    if (!phy_reset_n) begin
      in_frame = 0;
    end else if (tx_enable) begin
      if (!in_frame) begin
        in_frame = 1;
        frame_error = 0;
        shortest_txc = NEVER;
        longest_txc = 0;
        frame_bytes.delete();
        if (seen_frame && idle_cycles < MIN_IDLE && !in_grace())
          fail($sformatf("board frame after %0d idle cycles, at least %0d needed",
                         idle_cycles, MIN_IDLE));
      end
      frame_bytes.push_back({held_txd, low_nibble});
      if (held_ctl != tx_enable) frame_error = 1;
    end else begin
      if (in_frame) begin
        in_frame = 0;
        seen_frame = 1;
        idle_cycles = 1;
        receive_frame();
        timing_errors = 0;
      end else if (idle_cycles < MIN_IDLE)
        idle_cycles++;
      if (held_ctl && !in_grace()) fail("board TX_CTL shows an error outside a frame");
    end
  endfunction

  // ---------------------------------------------------------------- frame checks
  function automatic void receive_frame();
    int          start_byte;
    int          length;
    logic [31:0] fcs;
    logic [15:0] kind;
    logic [47:0] source;
    bit          cut;

    cut = in_grace();
    start_byte = 0;
    while (start_byte < frame_bytes.size() && frame_bytes[start_byte] == 8'h55) start_byte++;
    if (start_byte != PREAMBLE || start_byte >= frame_bytes.size()
        || frame_bytes[start_byte] != 8'hD5) begin
      if (cut) note("board frame cut by a sys_clk reset");
      else fail($sformatf("board frame has a preamble of %0d bytes and no start delimiter",
                          start_byte));
      return;
    end
    start_byte++;
    length = frame_bytes.size() - start_byte;

    if (length < 64 || length > 1518) begin
      if (cut) note("board frame cut by a sys_clk reset");
      else fail($sformatf("board frame of %0d bytes", length));
      return;
    end
    fcs = crc32(frame_bytes, start_byte, length - 4);
    if (get32(frame_bytes, start_byte + length - 4) != {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]}
        || frame_error) begin
      if (cut) note("board frame cut by a sys_clk reset");
      else fail($sformatf("board frame of %0d bytes has a bad FCS or TX_ER", length));
      return;
    end
    pass();

    if (!cut) begin
      check(timing_errors == 0,
            $sformatf("board frame has %0d TXD/TX_CTL setup or hold errors at the PHY",
                      timing_errors));
      check(shortest_txc >= 7600 && longest_txc <= 8400,
            $sformatf("rgmii_txc period from %0d to %0d ps in a frame", shortest_txc,
                      longest_txc));
    end

    source = get48(frame_bytes, start_byte + 6);
    kind = get16(frame_bytes, start_byte + 12);
    check(source == board_mac || source == previous_board_mac,
          $sformatf("board frame from MAC %012h", source));
    if (kind == TYPE_ARP) receive_arp(start_byte + 14, length - 18);
    else if (kind == TYPE_IPV4) receive_ipv4(start_byte + 14, length - 18);
    else fail($sformatf("board frame of type %04h", kind));
  endfunction

  function automatic void receive_arp(int first, int length);
    if (length < 28 || get32(frame_bytes, first) != 32'h0001_0800
        || get32(frame_bytes, first + 4) != 32'h0604_0002) begin
      fail("board ARP frame is not a reply");
      return;
    end
    check(get48(frame_bytes, first - 14) == HOST_MAC && get48(frame_bytes, first + 18) == HOST_MAC
          && get32(frame_bytes, first + 24) == HOST_IP
          && get32(frame_bytes, first + 14) == board_ip()
          && get48(frame_bytes, first + 8) == get48(frame_bytes, first - 8),
          "board ARP reply has wrong addresses");
    if (!arp_expected) begin
      fail("board ARP reply without a request");
      return;
    end
    arp_expected = 0;
    previous_board_mac = board_mac;
    board_mac = get48(frame_bytes, first + 8);
    arp_count++;
  endfunction

  function automatic void receive_ipv4(int first, int length);
    int          header;
    int          total;
    logic [15:0] source_port;
    logic [15:0] sum;
    int          payload;
    logic [31:0] pseudo;
    int          ip;

    header = 4 * int'(frame_bytes[first][3:0]);
    total = int'(get16(frame_bytes, first + 2));
    if (frame_bytes[first][7:4] != 4'd4 || header < 20 || total > length || total < header + 8
        || frame_bytes[first + 9] != 8'd17 || (get16(frame_bytes, first + 6) & 16'h3FFF) != 0) begin
      fail("board IPv4 frame is malformed, fragmented or not UDP");
      return;
    end
    check(ones_sum(frame_bytes, first, header, 32'h0) == 16'hFFFF,
          "board IPv4 header checksum is wrong");
    check(get32(frame_bytes, first + 12) == board_ip(),
          $sformatf("board IPv4 source %08h", get32(frame_bytes, first + 12)));

    ip = first;
    first += header;
    source_port = get16(frame_bytes, first);
    payload = total - header - 8;
    if (int'(get16(frame_bytes, first + 4)) != total - header) begin
      fail("board UDP length does not match the IPv4 length");
      return;
    end
    if (get16(frame_bytes, first + 6) != 0) begin
      pseudo = 32'(get16(frame_bytes, ip + 12)) + 32'(get16(frame_bytes, ip + 14))
               + 32'(get16(frame_bytes, ip + 16)) + 32'(get16(frame_bytes, ip + 18))
               + 32'(17 + total - header);
      sum = ones_sum(frame_bytes, first, total - header, pseudo);
      check(sum == 16'hFFFF, "board UDP checksum is wrong");
    end

    if (source_port == REGISTER_PORT) begin
      check(get48(frame_bytes, ip - 14) == HOST_MAC && get32(frame_bytes, ip + 16) == HOST_IP
            && get16(frame_bytes, first + 2) == HOST_PORT,
            "register reply sent to the wrong address");
      write_hex(replies_file, frame_bytes, first + 8, payload);
      if (!reply_expected) begin
        fail("register reply without a request");
        return;
      end
      if (payload < 6 || get16(frame_bytes, first + 12) != expected_sequence) begin
        fail("register reply with a wrong sequence number");
        return;
      end
      reply_expected = 0;
      reply_payload.delete();
      for (int i = 0; i < payload; i++) reply_payload.push_back(frame_bytes[first + 8 + i]);
      reply_count++;
    end else if (source_port == RESULT_PORT) begin
      check((get48(frame_bytes, ip - 14) == dest_mac(address_regs)
             && get32(frame_bytes, ip + 16) == address_regs[5]
             && get16(frame_bytes, first + 2) == address_regs[6][15:0])
            || (get48(frame_bytes, ip - 14) == dest_mac(previous_regs)
                && get32(frame_bytes, ip + 16) == previous_regs[5]
                && get16(frame_bytes, first + 2) == previous_regs[6][15:0]),
            "result datagram sent to an address other than DEST_MAC, DEST_IP, DEST_PORT");
      // A planted loss leaves a datagram out of results.txt, and a planted swap
      // writes a datagram after the one that follows it.
      if (results_count == lose_result) begin
        note($sformatf("result datagram %0d left out", results_count));
      end else if (results_count == swap_result) begin
        held_result.delete();
        for (int i = 0; i < payload; i++) held_result.push_back(frame_bytes[first + 8 + i]);
      end else begin
        write_hex(results_file, frame_bytes, first + 8, payload);
        if (results_count == swap_result + 1) begin
          write_hex(results_file, held_result, 0, held_result.size());
          note($sformatf("result datagrams %0d and %0d swapped", swap_result, results_count));
        end
      end
      results_count++;
    end else
      fail($sformatf("board UDP datagram from port %0d", source_port));
  endfunction

  // ---------------------------------------------------------------- requests
  logic [15:0] sequence_number;

  task automatic timer(int id);
    #(REPLY_TIMEOUT_PS);
    expired_id = id;
  endtask

  // Sends one request and waits for its reply. A reply that arrives after the time-out
  // fails later as an unexpected reply.
  task automatic transact(input logic [7:0] opcode, input logic [31:0] address,
                          input logic [15:0] count, input logic [31:0] data [$],
                          output bit answered);
    bytes_t payload;
    int     replies_before;
    put32(payload, {MAGIC, opcode, 8'h00});
    sequence_number++;
    put32(payload, {sequence_number, count});
    put32(payload, address);
    foreach (data[i]) put32(payload, data[i]);

    wait (phy_reset_n);
    replies_before = reply_count;
    expected_sequence = sequence_number;
    reply_expected = 1;
    send_udp(payload);
    request_id++;
    fork
      timer(request_id);
    join_none
    wait (reply_count != replies_before || expired_id == request_id);
    answered = reply_count != replies_before;
    if (!answered) reply_expected = 0;
  endtask

  function automatic bit reply_good(logic [7:0] opcode, logic [31:0] address, logic [15:0] count,
                                    logic [7:0] status, string command, output string why);
    int expected_length;
    expected_length = 12 + ((opcode == 8'd1 && status == 8'd0) ? 4 * int'(count) : 0);
    why = "";
    if (reply_payload.size() != expected_length)
      why = $sformatf("reply of %0d bytes, %0d expected", reply_payload.size(), expected_length);
    else if (reply_payload[0] != MAGIC[15:8] || reply_payload[1] != MAGIC[7:0])
      why = "reply has a bad magic";
    else if (reply_payload[2] != opcode + 8'h80)
      why = $sformatf("reply opcode %02h", reply_payload[2]);
    else if (reply_payload[3] != status)
      why = $sformatf("status %0d, %0d expected", reply_payload[3], status);
    else if ({reply_payload[6], reply_payload[7]} != count
             || {reply_payload[8], reply_payload[9], reply_payload[10], reply_payload[11]}
                != address)
      why = "reply does not echo count and address";
    if (why != "") why = {command, ": ", why};
    return why == "";
  endfunction

  function automatic logic [31:0] reply_word(int index);
    return {reply_payload[12 + 4 * index], reply_payload[13 + 4 * index],
            reply_payload[14 + 4 * index], reply_payload[15 + 4 * index]};
  endfunction

  // Address registers written with status OK change where the host and the checks look.
  function automatic void track_write(logic [31:0] address, logic [31:0] data [$]);
    foreach (data[i]) begin
      logic [31:0] target = address + 32'(i);
      if (target == CONTROL && data[i][10]) grace_until = now() + RESET_GRACE_PS;
      if (target >= BOARD_MAC_HI && target <= DEST_PORT) begin
        previous_regs = address_regs;
        address_regs[target - BOARD_MAC_HI] = data[i];
        if (target < BOARD_MAC_HI + 2) begin
          previous_board_mac = board_mac;
          board_mac = {address_regs[0][15:0], address_regs[1]};
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------- faulty requests
  // A request that the board must drop is followed by a quiet wait, and any reply
  // in it fails as a reply without a request.
  localparam longint DROP_WAIT_PS = 100_000_000;

  task automatic raw_transact(bytes_t payload, fault_t fault, bit expect_reply,
                              output bit answered);
    int replies_before;
    wait (phy_reset_n);
    replies_before = reply_count;
    expected_sequence = get16(payload, 4);
    reply_expected = expect_reply;
    send_udp(payload, fault);
    if (expect_reply) begin
      request_id++;
      fork
        timer(request_id);
      join_none
      wait (reply_count != replies_before || expired_id == request_id);
    end else
      #(DROP_WAIT_PS);
    answered = reply_count != replies_before;
    reply_expected = 0;
  endtask

  // ---------------------------------------------------------------- first-cycle resets
  // A reset of domain d by CONTROL bit 8 + d, with an access that reaches the
  // domain in the first cycle of its clock after the release. For sys_clk and
  // rgmii_rxc the access is a read of ID_MAGIC, held by the PHY. A link's frame
  // data and the beam's trigger pulse need no timing by the host.
  // A beam record has its own schedule, so the acc_clk reset is sent again,
  // moved by the measured phase, until a record spans the first cycle.
  localparam longint RELEASE_TIMEOUT_PS = 20_000_000;
  localparam longint RETRY_PS           = 20_000_000;     // a whole number of samples
  localparam longint RECORD_TARGET_PS   = 50_000;
  localparam int     ACC_ATTEMPTS       = 8;

  task automatic control_reset(int domain, string command);
    logic [31:0] data [$];
    bit          answered;
    string       why;
    data.push_back(32'h1 << (8 + domain));
    transact(8'd2, CONTROL, 16'd1, data, answered);
    if (!answered) fail({command, ": no reply"});
    else if (reply_good(8'd2, CONTROL, 16'd1, 8'd0, command, why)) track_write(CONTROL, data);
    else fail(why);
  endtask

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic await_release(int domain, int releases_seen, string command, output bit released);
    longint limit;
    limit = now() + RELEASE_TIMEOUT_PS;
    while (releases[domain] == releases_seen && now() < limit) #(100_000);
    released = releases[domain] != releases_seen;
    if (!released) fail({command, ": the domain did not leave reset"});
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  // The reset command and a read of ID_MAGIC are queued together, the read held
  // for the first cycle, so the release cannot come before the read is ready.
  task automatic aligned_request(int domain, string command);
    bytes_t        payload;
    logic [15:0]   sequences [2];
    int            replies_before;
    int            releases_seen;
    string         why;
    logic [31:0]   addresses [2] = '{CONTROL, 32'h000};
    logic [7:0]    opcodes [2] = '{8'd2, 8'd1};

    wait (phy_reset_n);
    align_domain = domain;
    align_asserted = 0;
    align_armed_ps = now();
    releases_seen = releases[domain];
    for (int i = 0; i < 2; i++) begin
      payload.delete();
      sequence_number++;
      sequences[i] = sequence_number;
      put32(payload, {MAGIC, opcodes[i], 8'h00});
      put32(payload, {sequence_number, 16'd1});
      put32(payload, addresses[i]);
      if (i == 0) put32(payload, 32'h1 << (8 + domain));
      hold_frame = i == 1;
      send_udp(payload);
    end
    hold_frame = 0;

    for (int i = 0; i < 2; i++) begin
      replies_before = reply_count;
      expected_sequence = sequences[i];
      reply_expected = 1;
      request_id++;
      fork
        timer(request_id);
      join_none
      wait (reply_count != replies_before || expired_id == request_id);
      reply_expected = 0;
      if (reply_count == replies_before) begin
        fail($sformatf("%s: no reply to request %0d", command, i));
        held_queue.delete();
        align_domain = -1;
        return;
      end
      if (!reply_good(opcodes[i], addresses[i], 16'd1, 8'd0, command, why)) fail(why);
      else if (i == 0) track_write(CONTROL, '{32'h1 << (8 + domain)});
      else check(reply_word(0) == 32'h5449_5352,
                 $sformatf("%s: ID_MAGIC read %08h after the release", command, reply_word(0)));
    end
    check(releases[domain] != releases_seen && in_first_cycle(domain, aligned_rise_ps),
          $sformatf("%s: first nibble of the read at %0d ps, first cycle from %0d to %0d ps",
                    command, aligned_rise_ps, reset_fall_ps[domain], first_edge_ps[domain]));
    note($sformatf("%s: read sampled at %0d ps, in the first cycle from %0d to %0d ps", command,
                   aligned_rise_ps, reset_fall_ps[domain], first_edge_ps[domain]));
    align_domain = -1;
  endtask

  // A link reset by CONTROL bit 12 + l with a read of the link block held behind
  // it. The read follows the write by a set time, so that the bridge decides on it
  // in the first sys_clk cycle in which the link reports up. The time is corrected
  // by the measured miss and the reset is sent again until a read lands there. A
  // read served at or soon after the link reports up must show the link as its
  // reset left it: no alignment or lock bits, no counts, and LINK_MISSING at
  // most the few sample periods since the reset.
  //
  // The bridge takes the read only after the write's reply has left, so a read
  // that comes late cannot always be moved earlier. The reset then starts at
  // another osc_clk phase, which moves the release, so each late attempt sends
  // the write one rxc period later than the 20 us step.
  localparam longint LINK_READ_PS  = 800_000;
  localparam longint LINK_NEAR_PS  = 200_000;
  localparam longint LINK_STEP_PS  = 8_000;
  localparam int     LINK_WORDS    = 6;
  localparam int     LINK_ATTEMPTS = 8;

  task automatic link_read(int domain, string command, logic [31:0] block, longint offset,
                           output logic [7:0] status, output logic [31:0] words [LINK_WORDS]);
    bytes_t      payload;
    logic [15:0] sequences [2];
    int          replies_before;
    string       why;
    logic [31:0] addresses [2];
    logic [7:0]  opcodes [2] = '{8'd2, 8'd1};
    logic [15:0] counts [2] = '{16'd1, 16'(LINK_WORDS)};

    addresses = '{CONTROL, block};
    status = 8'hFF;
    wait (phy_reset_n);
    align_domain = domain;
    link_read_offset_ps = offset;
    for (int i = 0; i < 2; i++) begin
      payload.delete();
      sequence_number++;
      sequences[i] = sequence_number;
      put32(payload, {MAGIC, opcodes[i], 8'h00});
      put32(payload, {sequence_number, counts[i]});
      put32(payload, addresses[i]);
      if (i == 0) put32(payload, 32'h1 << (8 + domain));
      hold_frame = i == 1;
      send_udp(payload);
    end
    hold_frame = 0;

    for (int i = 0; i < 2; i++) begin
      replies_before = reply_count;
      expected_sequence = sequences[i];
      reply_expected = 1;
      request_id++;
      fork
        timer(request_id);
      join_none
      wait (reply_count != replies_before || expired_id == request_id);
      reply_expected = 0;
      if (reply_count == replies_before) begin
        fail($sformatf("%s: no reply to request %0d", command, i));
        held_queue.delete();
        break;
      end
      if (i == 0) begin
        if (reply_good(opcodes[0], addresses[0], counts[0], 8'd0, command, why))
          track_write(CONTROL, '{32'h1 << (8 + domain)});
        else fail(why);
      end else begin
        status = reply_payload[3];
        if (!reply_good(opcodes[1], addresses[1], counts[1], status, command, why)) fail(why);
        else if (status == 8'd0)
          for (int w = 0; w < LINK_WORDS; w++) words[w] = reply_word(w);
      end
    end
    align_domain = -1;
  endtask

  task automatic link_first_cycle(int domain, string command);
    int          link;
    int          releases_seen;
    int          rises_seen;
    int          classifies_seen;
    bit          released;
    bit          landed;
    longint      offset;
    longint      miss;
    longint      limit;
    logic [7:0]  status;
    logic [31:0] words [LINK_WORDS];

    link = domain - DOMAIN_LINK0;
    offset = LINK_READ_PS;
    landed = 0;
    send_not_before = now();
    for (int attempt = 0; attempt < LINK_ATTEMPTS && !landed; attempt++) begin
      releases_seen = releases[domain];
      rises_seen = link_up_rises[link];
      classifies_seen = link_classifies[link];
      link_read(domain, command, 32'h80 + 32'h10 * 32'(link), offset, status, words);
      await_release(domain, releases_seen, command, released);
      if (!released) return;
      check(access_landed[domain],
            $sformatf("%s: access not in the first cycle after the release at %0d ps",
                      command, reset_fall_ps[domain]));
      limit = now() + RELEASE_TIMEOUT_PS;
      while (link_up_rises[link] == rises_seen && now() < limit) #(100_000);
      if (link_up_rises[link] == rises_seen || link_classifies[link] == classifies_seen) begin
        fail($sformatf("%s: the link did not report up again, or the read was not seen",
                       command));
        return;
      end

      // misses are measured in sys_clk falling edges
      miss = link_classify_ps[link] - link_up_rise_ps[link];
      landed = miss == 0;
      if (status == 8'd0 && miss >= 0 && miss <= LINK_NEAR_PS) begin
        check(words[0][3:0] == 4'd0,
              $sformatf("%s: LINK_STATE %08h, read %0d ps after up", command, words[0], miss));
        for (int w = 1; w < LINK_WORDS - 1; w++)
          check(words[w] == 32'd0,
                $sformatf("%s: link block word %0d %08h, read %0d ps after up", command, w,
                          words[w], miss));
        check(words[LINK_WORDS - 1] < 32'd4,
              $sformatf("%s: LINK_MISSING %0d, read %0d ps after up", command,
                        words[LINK_WORDS - 1], miss));
      end
      if (!landed) begin
        note($sformatf("%s: link block read %0d ps from the first cycle up (status %0d), again",
                       command, miss, status));
        offset = aligned_rise_ps - held_after_ps - miss;
        send_not_before = held_after_ps + RETRY_PS + ((miss > 0) ? LINK_STEP_PS : 0);
      end
    end
    check(landed, $sformatf("%s: no link block read in the first cycle up in %0d attempts",
                            command, LINK_ATTEMPTS));
    if (landed)
      note($sformatf("%s: link block read at %0d ps, in the first cycle up", command,
                     link_classify_ps[link]));
  endtask

  task automatic first_cycle(int domain, string command);
    int     releases_seen;
    bit     released;
    bit     landed;
    longint send_at;

    case (domain)
      DOMAIN_SYS, DOMAIN_RGMII: begin
        aligned_request(domain, command);
      end

      DOMAIN_LINK0, DOMAIN_LINK1, DOMAIN_LINK2, DOMAIN_LINK3: begin
        link_first_cycle(domain, command);
      end

      DOMAIN_ACC: begin
        send_at = now();
        landed = 0;
        for (int attempt = 0; attempt < ACC_ATTEMPTS && !landed; attempt++) begin
          releases_seen = releases[domain];
          send_not_before = send_at;
          control_reset(domain, command);
          await_release(domain, releases_seen, command, released);
          if (!released) return;
          landed = access_landed[domain];
          if (!landed) begin
            send_at += RETRY_PS + ((RECORD_TARGET_PS - record_phase_ps) % SAMPLE_PS + SAMPLE_PS)
                                  % SAMPLE_PS;
            note($sformatf("%s: release %0d ps after a record start, sent again", command,
                           record_phase_ps));
          end
        end
        check(landed, $sformatf("%s: no beam record spans the first acc_clk cycle in %0d attempts",
                                command, ACC_ATTEMPTS));
        if (landed)
          note($sformatf("%s: release %0d ps after a record start, first edge at %0d ps",
                         command, record_phase_ps, first_edge_ps[domain]));
      end

      default: begin
        releases_seen = releases[domain];
        if (domain == DOMAIN_BEAM) trigger_armed = 1;
        control_reset(domain, command);
        await_release(domain, releases_seen, command, released);
        if (released) begin
          check(access_landed[domain],
                $sformatf("%s: access not in the first cycle after the release at %0d ps",
                          command, reset_fall_ps[domain]));
          note($sformatf("%s: released at %0d ps, first edge at %0d ps", command,
                         reset_fall_ps[domain], first_edge_ps[domain]));
        end
      end
    endcase
  endtask

  // ---------------------------------------------------------------- host script
  function automatic bit parse_status(string text, output logic [7:0] status);
    string  names [8] = '{"OK", "MALFORMED", "OPCODE", "UNMAPPED", "RESET", "NOCLOCK",
                          "REFUSED", "ACCESS"};
    longint value;
    status = 0;
    foreach (names[i]) if (text.toupper() == names[i]) begin
      status = 8'(i);
      return 1;
    end
    if (!parse_dec(text, value) || value < 0 || value > 255) return 0;
    status = 8'(value);
    return 1;
  endfunction

  function automatic bit parse_word(string text, output logic [31:0] word);
    longint value;
    word = 0;
    if (!parse_hex(text, value) || value < 0 || value > 64'hFFFF_FFFF) return 0;
    word = 32'(value);
    return 1;
  endfunction

  task automatic run_script();
    int          fd;
    int          line_number;
    string       line;
    string       words [$];
    string       command;
    longint      value;
    logic [31:0] data [$];
    logic [31:0] address;
    logic [31:0] word;
    logic [7:0]  status;
    logic [15:0] count;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          answered;
    bit          good;
    string       why;

    fd = open_case_file("host.txt");
    if (fd == 0) return;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      split(line, words);
      if (words.size() == 0) continue;
      command = $sformatf("host.txt line %0d (%s)", line_number, words[0]);
      data.delete();
      good = 1;

      case (words[0])
        "write", "write_expect": begin
          int first = (words[0] == "write") ? 1 : 2;
          status = 0;
          if (words[0] == "write_expect")
            good = words.size() > 1 && parse_status(words[1], status);
          good = good && words.size() > first + 1 && words.size() <= first + 1 + MAX_WORDS
                 && parse_word(words[first], address);
          for (int i = first + 1; good && i < words.size(); i++) begin
            good = parse_word(words[i], word);
            data.push_back(word);
          end
          count = 16'(data.size());
          if (good) begin
            transact(8'd2, address, count, data, answered);
            if (!answered) fail({command, ": no reply"});
            else if (reply_good(8'd2, address, count, status, command, why)) begin
              pass();
              if (status == 0) track_write(address, data);
            end else fail(why);
          end
        end

        "read_expect": begin
          good = words.size() == 4 && parse_word(words[1], address)
                 && parse_word(words[2], expected) && parse_word(words[3], mask);
          if (good) begin
            transact(8'd1, address, 16'd1, data, answered);
            if (!answered) fail({command, ": no reply"});
            else if (!reply_good(8'd1, address, 16'd1, 8'd0, command, why)) fail(why);
            else check((reply_word(0) & mask) == (expected & mask),
                       $sformatf("%s: read %08h at %h, expected %08h under mask %08h", command,
                                 reply_word(0), address, expected, mask));
          end
        end

        "read_words": begin
          logic [31:0] expected_words [$];
          good = words.size() > 2 && words.size() <= 2 + 256 && parse_word(words[1], address);
          for (int i = 2; good && i < words.size(); i++) begin
            good = parse_word(words[i], word);
            expected_words.push_back(word);
          end
          count = 16'(expected_words.size());
          if (good) begin
            transact(8'd1, address, count, data, answered);
            if (!answered) fail({command, ": no reply"});
            else if (!reply_good(8'd1, address, count, 8'd0, command, why)) fail(why);
            else foreach (expected_words[i])
              check(reply_word(i) == expected_words[i],
                    $sformatf("%s: read %08h at %h, expected %08h", command, reply_word(i),
                              address + 32'(i), expected_words[i]));
          end
        end

        "read_status": begin
          good = words.size() == 4 && parse_status(words[1], status)
                 && parse_word(words[2], address) && parse_dec(words[3], value)
                 && value >= 0 && value < 65536;
          count = 16'(value);
          if (good) begin
            transact(8'd1, address, count, data, answered);
            if (!answered) fail({command, ": no reply"});
            else if (reply_good(8'd1, address, count, status, command, why)) pass();
            else fail(why);
          end
        end

        "led_expect": begin
          good = words.size() == 3 && parse_dec(words[1], value) && value >= 0 && value < 4
                 && (words[2] == "0" || words[2] == "1");
          if (good)
            check(board_led[value] === (words[2] == "1"),
                  $sformatf("%s: led %0d is %b, expected %s", command, value, board_led[value],
                            words[2]));
        end

        "first_cycle": begin
          good = words.size() == 2 && domain_index(words[1]) >= 0;
          if (good) first_cycle(domain_index(words[1]), command);
        end

        // raw_request STATUS MAGIC OPCODE COUNT ADDRESS BYTES DATA...: a request built
        // field by field, cut or padded to BYTES of payload ("-" for whole words).
        "raw_request": begin
          logic [31:0] fields [4];
          bytes_t      payload;
          bytes_t      echo;
          longint      length;
          int          payload_bytes;
          good = words.size() >= 7 && parse_status(words[1], status);
          for (int i = 0; good && i < 4; i++) good = parse_word(words[2 + i], fields[i]);
          for (int i = 7; good && i < words.size(); i++) begin
            good = parse_word(words[i], word);
            data.push_back(word);
          end
          length = 12 + 4 * data.size();
          if (good && words[6] != "-") good = parse_dec(words[6], length) && length >= 0
                                              && length <= 1400;
          if (good) begin
            payload_bytes = int'(length[15:0]);
            sequence_number++;
            put32(payload, {fields[0][15:0], fields[1][7:0], 8'h00});
            put32(payload, {sequence_number, fields[2][15:0]});
            put32(payload, fields[3]);
            foreach (data[i]) put32(payload, data[i]);
            while (payload.size() > payload_bytes) void'(payload.pop_back());
            while (payload.size() < payload_bytes) payload.push_back(8'h00);
            for (int i = 0; i < 12; i++) echo.push_back(i < payload.size() ? payload[i] : 8'h00);
            raw_transact(payload, FAULT_NONE, 1, answered);
            if (!answered) fail({command, ": no reply"});
            else if (reply_good(echo[2], get32(echo, 8), get16(echo, 6), status, command, why))
              pass();
            else fail(why);
          end
        end

        // bad_request KIND: a read of ID_MAGIC in a frame the board must drop.
        "bad_request": begin
          fault_t fault;
          bytes_t payload;
          good = words.size() == 2;
          case (good ? words[1] : "")
            "fcs":      fault = FAULT_FCS;
            "checksum": fault = FAULT_IP_CHECKSUM;
            "port":     fault = FAULT_PORT;
            "type":     fault = FAULT_TYPE;
            default:    good = 0;
          endcase
          if (good) begin
            sequence_number++;
            put32(payload, {MAGIC, 8'd1, 8'h00});
            put32(payload, {sequence_number, 16'd1});
            put32(payload, 32'h0);
            raw_transact(payload, fault, 0, answered);
            check(!answered, {command, ": the board replied to a frame it must drop"});
          end
        end

        // result_faults LOSE SWAP: result datagram LOSE (from 0) is left out, and
        // datagram SWAP changes places with the next one.
        "result_faults": begin
          longint position [2];
          good = words.size() == 3 && parse_dec(words[1], position[0])
                 && parse_dec(words[2], position[1]) && position[0] >= 0 && position[0] < 65536
                 && position[1] >= 0 && position[1] < 65536;
          if (good) begin
            lose_result = int'(position[0][15:0]);
            swap_result = int'(position[1][15:0]);
          end
        end

        "wait": begin
          good = words.size() == 2 && parse_dec(words[1], value) && value >= 0;
          if (good && value > 0) #(value);
        end

        "until": begin
          good = words.size() == 2 && parse_dec(words[1], value);
          if (good) begin
            check(value >= now(), $sformatf("%s: time %0d ps has already passed", command,
                                             value));
            wait_until(value);
          end
        end

        "results": begin
          good = words.size() == 2 && parse_dec(words[1], value);
          if (good) begin
            wait (longint'(results_count) >= value);
            pass();
          end
        end

        "arp": begin
          good = words.size() == 1;
          if (good) begin
            int arps_before = arp_count;
            wait (phy_reset_n);
            arp_expected = 1;
            send_arp_request();
            request_id++;
            fork
              timer(request_id);
            join_none
            wait (arp_count != arps_before || expired_id == request_id);
            arp_expected = 0;
            check(arp_count != arps_before, {command, ": no ARP reply"});
          end
        end

        "end": begin
          good = words.size() == 1;
          if (good) begin
            $fclose(fd);
            note($sformatf("host script ended: %0d replies, %0d result datagrams",
                           reply_count, results_count));
            return;
          end
        end

        default: good = 0;
      endcase

      if (!good) fail({command, ": not understood"});
    end
    $fclose(fd);
    fail("host.txt has no end command");
  endtask

  initial begin
    done = 0;
    align_domain = -1;
    board_mac = {address_regs[0][15:0], address_regs[1]};
    previous_board_mac = board_mac;
    previous_regs = address_regs;
    sequence_number = 0;
    start();
    results_file = open_run_file("results.txt");
    replies_file = open_run_file("replies.txt");
    run_script();
    done = 1;
  end

endmodule
