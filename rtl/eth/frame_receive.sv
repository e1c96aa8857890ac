// ============================================================================
// frame_receive.sv
// Frame checks and request ring writer
// ============================================================================

module frame_receive
  import eth_pkg::*;
(
  input  wire         clk,
  input  wire         rst,

  input  wire         rx_valid,
  input  wire  [7:0]  rx_data,
  input  wire         rx_end,
  input  wire         rx_error,
  input  wire         rx_ready,
  output logic        rx_take,

  input  wire  [47:0] board_mac,
  input  wire  [31:0] board_ip,

  output logic        ring_we,
  output logic [9:0]  ring_waddr,
  output logic [31:0] ring_wdata,
  input  wire  [10:0] ring_read_ptr,
  output logic [10:0] ring_commit_ptr
);

  localparam int HEADER_BYTES  = 42;
  localparam int PAYLOAD_LIMIT = 4 * (3 + MAX_COUNT + 1);   // bytes kept of a payload

  typedef enum logic [2:0] {
    RECEIVE,
    DECIDE,
    FLUSH,
    DESCRIPTOR,
    RESTART
  } state_t;

  state_t state;

  assign rx_take = (state == RECEIVE);

  logic take;
  assign take = rx_valid & rx_take & ~rx_end;

  // ---------------------------------------------------------------- byte counting
  logic [10:0]             byte_count;
  logic                    frame_error;
  logic [31:0]             crc;
  logic [8*HEADER_BYTES-1:0] header;

  // Where the next byte falls, kept ahead so that no count is compared on the
  // path from the crossing to the ring. The tests are made on the count before
  // its increment, to keep the adder off them, and a saturated count stands
  // for a next count of 0.
  logic                    header_byte;
  logic                    ip_word_byte;
  logic                    payload_byte;

  always_ff @(posedge clk)
    if (state == RESTART || rst) begin
      header_byte  <= 1'b1;
      ip_word_byte <= 1'b0;
      payload_byte <= 1'b0;
    end else if (take) begin
      header_byte  <= byte_count < 11'(HEADER_BYTES - 1) || byte_count == 11'h7FF;
      ip_word_byte <= byte_count >= 11'd14 && byte_count <= 11'd32 && !byte_count[0];
      payload_byte <= byte_count >= 11'(HEADER_BYTES - 1)
                      && byte_count < 11'(HEADER_BYTES + PAYLOAD_LIMIT - 1);
    end

  always_ff @(posedge clk)
    if (state == RESTART || rst) begin
      byte_count  <= '0;
      frame_error <= 1'b0;
      crc         <= 32'hFFFFFFFF;
    end else if (take) begin
      if (byte_count != 11'h7FF) byte_count <= byte_count + 1'b1;
      if (rx_error)              frame_error <= 1'b1;
      crc <= crc32_next(crc, rx_data);
    end

  // Each byte enters the header a cycle after it is taken, so the wide
  // enable leaves from a register instead of the crossing's outputs.
  logic       header_shift;
  logic [7:0] header_in;
  logic [7:0] last_byte;

  always_ff @(posedge clk) begin
    header_shift <= take && header_byte;
    header_in    <= rx_data;
    if (take) last_byte <= rx_data;
  end

  always_ff @(posedge clk)
    if (header_shift)
      header <= {header[8*HEADER_BYTES-9:0], header_in};

  function automatic logic [7:0] octet(input int index);
    return header[8*(HEADER_BYTES-1-index) +: 8];
  endfunction

  // ---------------------------------------------------------------- IPv4 header sum
  logic [19:0] ip_sum;
  logic [16:0] ip_fold;
  logic [15:0] ip_folded;

  always_ff @(posedge clk)
    if (state == RESTART || rst)
      ip_sum <= '0;
    else if (take && ip_word_byte)
      ip_sum <= ip_sum + {4'h0, last_byte, rx_data};

  always_ff @(posedge clk) begin
    ip_fold   <= {1'b0, ip_sum[15:0]} + {13'h0, ip_sum[19:16]};
    ip_folded <= ip_fold[15:0] + {15'h0, ip_fold[16]};
  end

  // ---------------------------------------------------------------- header fields
  logic [47:0] dest_mac;
  logic [15:0] ethertype;
  logic [15:0] ip_length;
  logic [15:0] udp_length;

  assign dest_mac   = {octet(0), octet(1), octet(2), octet(3), octet(4), octet(5)};
  assign ethertype  = {octet(12), octet(13)};
  assign ip_length  = {octet(16), octet(17)};
  assign udp_length = {octet(38), octet(39)};

  // Registered once the header is complete, well before the end of any frame
  // long enough to be kept.
  logic        to_board;
  logic        to_broadcast;
  logic        arp_shape;
  logic        arp_for_board;
  logic        ip_shape;
  logic        ip_for_board;
  logic        udp_to_port;
  logic        udp_fits;
  logic [11:0] ip_frame_bytes;
  logic [15:0] payload_length;
  logic [16:0] udp_span;

  // The address compares take two steps, a byte at a time and then the
  // whole address; the header has long been complete when they are used.
  logic [5:0] mac_bytes_board;
  logic [5:0] mac_bytes_broadcast;
  logic [3:0] arp_bytes_board;
  logic [3:0] ip_bytes_board;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      mac_bytes_board[k]     <= dest_mac[8 * k +: 8] == board_mac[8 * k +: 8];
      mac_bytes_broadcast[k] <= dest_mac[8 * k +: 8] == 8'hFF;
    end
    for (int k = 0; k < 4; k++) begin
      arp_bytes_board[k] <= octet(41 - k) == board_ip[8 * k +: 8];
      ip_bytes_board[k]  <= octet(33 - k) == board_ip[8 * k +: 8];
    end
  end

  always_ff @(posedge clk) begin
    to_board      <= &mac_bytes_board;
    to_broadcast  <= &mac_bytes_broadcast;
    arp_shape     <= ethertype == ETHERTYPE_ARP
                     && {octet(14), octet(15)} == 16'h0001
                     && {octet(16), octet(17)} == ETHERTYPE_IPV4
                     && {octet(18), octet(19)} == 16'h0604
                     && {octet(20), octet(21)} == 16'h0001;
    arp_for_board <= &arp_bytes_board;
    ip_shape      <= ethertype == ETHERTYPE_IPV4
                     && octet(14) == 8'h45
                     && (octet(20) & 8'h3F) == 8'h00 && octet(21) == 8'h00
                     && octet(23) == IP_PROTO_UDP;
    ip_for_board  <= &ip_bytes_board;
    udp_to_port   <= {octet(36), octet(37)} == REQUEST_PORT;
    udp_span      <= {1'b0, udp_length} + 17'd20;
    udp_fits      <= udp_length >= 16'd8 && udp_span <= {1'b0, ip_length};
    ip_frame_bytes <= ip_length[11:0] + 12'd18;
    payload_length <= udp_length - 16'd8;
  end

  logic        crc_good;
  logic        length_good;

  // The CRC and the count hold still from the last byte to the decision.
  always_ff @(posedge clk) begin
    crc_good    <= crc == CRC_RESIDUE;
    length_good <= byte_count >= 11'(MIN_FRAME + 4) && byte_count != 11'h7FF;
  end

  logic        ip_length_fits;
  logic        is_arp;
  logic        is_request;

  assign ip_length_fits = ip_length[15:11] == '0 && {1'b0, byte_count} >= ip_frame_bytes;
  assign is_arp         = arp_shape & arp_for_board & (to_board | to_broadcast);
  assign is_request     = ip_shape & ip_for_board & to_board & udp_to_port & udp_fits
                          & ip_length_fits & (ip_folded == 16'hFFFF);

  // ---------------------------------------------------------------- payload into the ring
  logic [9:0]  record_ptr;
  logic [10:0] write_ptr;
  logic        ring_full;
  logic [1:0]  lane;
  logic [31:0] packed_word;
  logic        overflow;
  logic        store;

  // Registered, which is safe because ring writes are at least three cycles
  // apart and the read pointer only frees space. A record starts four words
  // past its descriptor, so the write pointer can begin up to three words
  // beyond a full ring, and the test is on the distance, not on equality.
  logic [10:0] ring_distance;

  assign ring_distance = write_ptr - ring_read_ptr;

  always_ff @(posedge clk)
    ring_full <= ring_distance >= 11'd1024;

  assign store = take && payload_byte;

  always_ff @(posedge clk)
    if (store) packed_word[{~lane, 3'd0} +: 8] <= rx_data;

  // A full word goes into the ring a cycle after its last byte. The lane is
  // counted without an adder, as it sits on the path to the ring pointer.
  logic        word_ready;
  logic [31:0] word_value;
  logic        partial;

  always_ff @(posedge clk) begin
    word_ready <= !rst && store && lane == 2'd3;
    word_value <= {packed_word[31:8], rx_data};
  end

  always_ff @(posedge clk)
    if (rst || state == RESTART) begin
      lane    <= '0;
      partial <= 1'b0;
    end else if (store) begin
      lane    <= {lane[1] ^ lane[0], ~lane[0]};
      partial <= lane != 2'd3;
    end

  // ---------------------------------------------------------------- frame end
  logic        keep;
  logic        keep_arp;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [15:0] kept_length;
  logic [9:0]  descriptor_addr;
  logic [1:0]  descriptor_index;
  logic        flush;
  logic        advance;
  logic [10:0] record_start;

  assign flush   = keep && partial && !ring_full;
  assign advance = (word_ready && !ring_full) || (state == FLUSH && flush);

  always_ff @(posedge clk)
    if (rst)                   write_ptr <= 11'd4;
    else if (state == RESTART) write_ptr <= record_start;
    else if (advance)          write_ptr <= write_ptr + 1'b1;

  // Words in the record so far, descriptor included. The write pointer
  // restarts four words past the record, so this counts from 4 beside it
  // and keeps the subtraction off the ring data.
  logic [9:0] record_words;

  always_ff @(posedge clk)
    if (rst || state == RESTART) record_words <= 10'd4;
    else if (advance)            record_words <= record_words + 1'b1;

  always_ff @(posedge clk)
    if (state == DECIDE) begin
      keep_arp    <= is_arp;
      kept_length <= is_arp ? 16'h0 : payload_length;
      source_mac  <= is_arp ? {octet(22), octet(23), octet(24), octet(25), octet(26), octet(27)}
                            : {octet(6), octet(7), octet(8), octet(9), octet(10), octet(11)};
      source_ip   <= is_arp ? {octet(28), octet(29), octet(30), octet(31)}
                            : {octet(26), octet(27), octet(28), octet(29)};
      source_port <= {octet(34), octet(35)};
    end

  always_ff @(posedge clk)
    if (rst) begin
      state            <= RESTART;
      record_ptr       <= '0;
      record_start     <= 11'd4;
      ring_commit_ptr  <= '0;
      ring_we          <= 1'b0;
      overflow         <= 1'b0;
      keep             <= 1'b0;
      descriptor_index <= '0;
    end else begin
      ring_we <= 1'b0;

      // Address and data matter only with ring_we, so they are loaded in
      // every state and the strobes stay off their path. No word is ready in
      // FLUSH or DESCRIPTOR.
      ring_waddr <= write_ptr[9:0];
      ring_wdata <= (state == FLUSH) ? packed_word : word_value;

      if (word_ready) begin
        if (ring_full) overflow <= 1'b1;
        else           ring_we  <= 1'b1;
      end

      case (state)
        // A frame cut by a reset of the crossing is dropped.
        RECEIVE: begin
          if (!rx_ready)                state <= RESTART;
          else if (rx_valid && rx_end)  state <= DECIDE;
        end

        DECIDE: begin
          keep  <= (is_arp | is_request) & ~frame_error & ~overflow & crc_good & length_good;
          state <= FLUSH;
        end

        FLUSH: begin
          if (flush) ring_we <= 1'b1;
          descriptor_addr  <= record_ptr;
          descriptor_index <= '0;
          if (keep && (!partial || !ring_full)) state <= DESCRIPTOR;
          else                                  state <= RESTART;
        end

        // Descriptor words fill the four slots left at the start of the record.
        DESCRIPTOR: begin
          ring_we    <= 1'b1;
          ring_waddr <= descriptor_addr;
          case (descriptor_index)
            2'd0: ring_wdata <= {keep_arp, 5'h0, record_words, kept_length};
            2'd1: ring_wdata <= source_mac[47:16];
            2'd2: ring_wdata <= {source_mac[15:0], source_port};
            2'd3: ring_wdata <= source_ip;
          endcase
          descriptor_addr  <= descriptor_addr + 1'b1;
          descriptor_index <= descriptor_index + 1'b1;
          if (descriptor_index == 2'd3) begin
            ring_commit_ptr <= write_ptr;
            record_ptr      <= write_ptr[9:0];
            record_start    <= write_ptr + 11'd4;
            state           <= RESTART;
          end
        end

        RESTART: begin
          overflow <= 1'b0;
          state    <= RECEIVE;
        end

        default: state <= RESTART;
      endcase
    end

endmodule
