// ============================================================================
// tb_pkg.sv
// Testbench checks, logging and case files
// ============================================================================

`timescale 1ps/1ps

package tb_pkg;

  // ---------------------------------------------------------------- run state
  localparam int FAIL_LIMIT = 100;

  int    passed;
  int    failed;
  int    log_file;
  bit    started;
  bit    ending;                  // end-of-run checks are due
  string case_dir;
  string run_dir;

  // ---------------------------------------------------------------- case data
  typedef enum int {EVENT_CLOCK_STOP, EVENT_CLOCK_START, EVENT_BURST,
                    EVENT_REF_STOP, EVENT_REF_START, EVENT_INDEX, EVENT_FLIP} event_kind_t;

  typedef struct {
    longint      time_ps;
    int          link;            // -1 for the reference
    event_kind_t kind;
    int          frames;
    int          offset;          // index offset of frames with another index
    int          lane;            // lane of a flipped data bit
  } link_event_t;

  string         params [string];
  link_event_t   link_events [$];
  longint        pps_edges [$];
  longint        trigger_edges [$];

  // board LEDs, for the host script's led_expect
  logic [3:0]    board_led;

  // Lane l of frame k of link n is lane_bits[n][5k + l], first bit in bit 255.
  bit [255:0]    lane_bits [4][$];
  longint        frame_times [4][$];

  // ---------------------------------------------------------------- domain resets
  // Domain d is reset by CONTROL bit 8 + d. The probes of tb_top record, for the
  // last release of each domain, the edge at which its reset fell and the first
  // edge that finds it low, which bound the first cycle after the release.
  typedef enum int {DOMAIN_BEAM, DOMAIN_ACC, DOMAIN_SYS, DOMAIN_RGMII,
                    DOMAIN_LINK0, DOMAIN_LINK1, DOMAIN_LINK2, DOMAIN_LINK3} domain_t;

  localparam int     DOMAINS        = 8;
  localparam longint SAMPLE_PS      = 500_000;
  localparam longint RECORD_BUSY_PS = 108_333;      // record start and its 12 words

  longint reset_fall_ps [DOMAINS];
  longint first_edge_ps [DOMAINS];
  int     releases [DOMAINS];
  bit     access_landed [DOMAINS];
  longint record_phase_ps;          // acc release edge after the last record start
  bit     reset_level [DOMAINS];
  longint sys_root_fall_ps;
  longint sys_period_ps;
  bit     trigger_armed;            // beam: a trigger in the first cycle after the release

  // Link l as the register bridge sees it: the sys_clk falling edge that first found
  // the link up after it was down, and the falling edge before the bridge took its
  // last read of link block l. The read lands in the first cycle when the two agree.
  longint link_up_rise_ps [4];
  int     link_up_rises [4];
  longint link_classify_ps [4];
  int     link_classifies [4];

  function automatic int domain_index(string name);
    string names [DOMAINS] = '{"beam", "acc", "sys", "rgmii", "link0", "link1", "link2", "link3"};
    foreach (names[d]) if (name == names[d]) return d;
    return -1;
  endfunction

  // Domain numbers are ints that index small arrays, so their upper bits go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bit in_first_cycle(int domain, longint time_ps);
    return time_ps > reset_fall_ps[domain] && time_ps <= first_edge_ps[domain];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- logging
  // The time is formatted in place. A string returned by a function would become a
  // temporary of every block that calls note, built and freed each time the block runs.
  function automatic void note(string message);
    $display("[%12.3f us] %s", $realtime / 1.0e6, message);
    if (log_file != 0) $fdisplay(log_file, "[%12.3f us] %s", $realtime / 1.0e6, message);
  endfunction

  function automatic void pass();
    passed++;
  endfunction

  function automatic void fail(string message);
    failed++;
    note({"FAIL ", message});
    if (failed == FAIL_LIMIT) begin
      note("failure limit reached");
      finish();
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) pass();
    else fail(message);
  endfunction

  // Exit status is 1 on any failure, which Verilator gives only through $fatal.
  function automatic void finish();
    note($sformatf("%0d passed, %0d failed", passed, failed));
    if (log_file != 0) $fclose(log_file);
    if (failed != 0 || passed == 0) $fatal(1, "testbench failed");
    $finish;
  endfunction

  // ---------------------------------------------------------------- text parsing
  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

  function automatic void split(string line, ref string words [$]);
    int first;
    words.delete();
    first = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || is_space(line[i])) begin
        if (first >= 0) words.push_back(line.substr(first, i - 1));
        first = -1;
      end else if (first < 0) begin
        if (line[i] == "#") break;
        first = i;
      end
    end
  endfunction

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return int'(c) - int'("0");
    if (c >= "a" && c <= "f") return int'(c) - int'("a") + 10;
    if (c >= "A" && c <= "F") return int'(c) - int'("A") + 10;
    return -1;
  endfunction

  function automatic bit parse_hex(string text, output longint value);
    int start;
    value = 0;
    start = (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X")) ? 2 : 0;
    if (text.len() <= start || text.len() - start > 16) return 0;
    for (int i = start; i < text.len(); i++) begin
      if (text[i] == "_") continue;
      if (hex_digit(text[i]) < 0) return 0;
      value = (value << 4) | longint'(hex_digit(text[i]));
    end
    return 1;
  endfunction

  function automatic bit parse_dec(string text, output longint value);
    bit negative;
    int start;
    value = 0;
    negative = text.len() > 0 && text[0] == "-";
    start = (text.len() > 0 && (text[0] == "-" || text[0] == "+")) ? 1 : 0;
    if (text.len() <= start || text.len() - start > 18) return 0;
    for (int i = start; i < text.len(); i++) begin
      if (text[i] == "_") continue;
      if (text[i] < "0" || text[i] > "9") return 0;
      value = value * 10 + longint'(text[i]) - longint'("0");
    end
    if (negative) value = -value;
    return 1;
  endfunction

  // ---------------------------------------------------------------- case files
  function automatic int open_case_file(string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) fail({"cannot read ", case_dir, "/", name});
    return fd;
  endfunction

  function automatic int open_run_file(string name);
    int fd;
    fd = $fopen({run_dir, "/", name}, "w");
    if (fd == 0) fail({"cannot write ", run_dir, "/", name});
    return fd;
  endfunction

  function automatic bit known_key(string key);
    string fixed [$] = '{"variant", "second_samples", "t_first_pps_ps", "pps_period_ps",
                         "pps_count", "frames", "rgmii_ppm", "sim_end_ps"};
    foreach (fixed[i]) if (key == fixed[i]) return 1;
    for (int link = 0; link < 4; link++) begin
      if (key == $sformatf("link%0d_start_ps", link)) return 1;
      if (key == $sformatf("link%0d_ppm", link)) return 1;
      for (int lane = 0; lane < 5; lane++)
        if (key == $sformatf("link%0d_lane%0d_skew_ps", link, lane)) return 1;
    end
    return 0;
  endfunction

  // Opens tb.log and reads params.txt, pps.txt, triggers.txt and link_events.txt.
  function automatic void start();
    int    fd;
    int    line_number;
    string line;
    string words [$];
    longint value;
    longint count;

    if (started) return;
    started = 1;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("no +case=<folder> given");
      failed++;
      finish();
    end
    if (!$value$plusargs("run=%s", run_dir)) begin
      $display("no +run=<folder> given");
      failed++;
      finish();
    end
    log_file = $fopen({run_dir, "/tb.log"}, "w");
    if (log_file == 0) fail({"cannot write ", run_dir, "/tb.log"});
    note({"case ", case_dir});

    // params
    fd = open_case_file("params.txt");
    line_number = 0;
    while (fd != 0 && $fgets(line, fd) > 0) begin
      line_number++;
      split(line, words);
      if (words.size() == 0) continue;
      if (words.size() != 2)
        fail($sformatf("params.txt line %0d not understood", line_number));
      else if (!known_key(words[0]))
        fail($sformatf("params.txt line %0d has unknown key %s", line_number, words[0]));
      else if (words[0] != "variant" && !parse_dec(words[1], value))
        fail($sformatf("params.txt line %0d has no decimal value", line_number));
      else
        params[words[0]] = words[1];
    end
    if (fd != 0) $fclose(fd);

    // pps and triggers
    read_edges("pps.txt", pps_edges);
    read_edges("triggers.txt", trigger_edges);

    // link events
    fd = open_case_file("link_events.txt");
    line_number = 0;
    while (fd != 0 && $fgets(line, fd) > 0) begin
      link_event_t item;
      bit          good;
      line_number++;
      split(line, words);
      if (words.size() == 0) continue;
      good = words.size() >= 3 && parse_dec(words[0], item.time_ps);
      item.frames = 0;
      item.offset = 0;
      item.lane = 0;
      item.link = -1;
      if (good && words[1] == "ref") begin
        good = words.size() == 3 && (words[2] == "stop" || words[2] == "start");
        item.kind = (words[2] == "stop") ? EVENT_REF_STOP : EVENT_REF_START;
      end else if (good) begin
        good = parse_dec(words[1], value) && value >= 0 && value < 4;
        item.link = int'(value);
        if (words[2] == "clock_stop" && words.size() == 3)
          item.kind = EVENT_CLOCK_STOP;
        else if (words[2] == "clock_start" && words.size() == 3)
          item.kind = EVENT_CLOCK_START;
        else if (words[2] == "burst" && words.size() == 4 && parse_dec(words[3], count)
                 && count > 0) begin
          item.kind = EVENT_BURST;
          item.frames = int'(count);
        end else if (words[2] == "index" && words.size() inside {4, 5}
                     && parse_dec(words[3], count) && count > 0) begin
          item.kind = EVENT_INDEX;
          item.offset = int'(count);
          item.frames = 1;
          if (words.size() == 5) begin
            good = parse_dec(words[4], count) && count > 0;
            item.frames = int'(count);
          end
        end else if (words[2] == "flip" && words.size() == 4 && parse_dec(words[3], count)
                     && count >= 0 && count < 5) begin
          item.kind = EVENT_FLIP;
          item.lane = int'(count);
        end else
          good = 0;
      end
      if (good && link_events.size() > 0 && item.time_ps < link_events[$].time_ps)
        fail($sformatf("link_events.txt line %0d is out of time order", line_number));
      else if (good) link_events.push_back(item);
      else fail($sformatf("link_events.txt line %0d not understood", line_number));
    end
    if (fd != 0) $fclose(fd);
  endfunction

  function automatic void read_edges(string name, ref longint edges [$]);
    int     fd;
    int     line_number;
    string  line;
    string  words [$];
    longint value;
    fd = open_case_file(name);
    line_number = 0;
    while (fd != 0 && $fgets(line, fd) > 0) begin
      line_number++;
      split(line, words);
      if (words.size() == 0) continue;
      if (words.size() == 1 && parse_dec(words[0], value) && value >= 0
          && (edges.size() == 0 || value > edges[$]))
        edges.push_back(value);
      else
        fail($sformatf("%s line %0d not understood or out of order", name, line_number));
    end
    if (fd != 0) $fclose(fd);
  endfunction

  // ---------------------------------------------------------------- parameters
  function automatic longint param(string key);
    longint value;
    if (!params.exists(key)) begin
      fail({"params.txt has no ", key});
      return 0;
    end
    void'(parse_dec(params[key], value));
    return value;
  endfunction

  function automatic string param_text(string key);
    if (!params.exists(key)) begin
      fail({"params.txt has no ", key});
      return "";
    end
    return params[key];
  endfunction

  // Signed, because time arithmetic here runs below zero and before time zero.
  function automatic longint now();
    return longint'($time);
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  task automatic wait_until(longint time_ps);
    if (time_ps > now()) #(time_ps - now());
  endtask

  // A clock edge time of a testbench model, moved to the nearest point of the grid given by
  // +clock_grid_ps=<ps> (the full-length runs), so that it shares a time step with the link
  // edges and the PLL outputs. Without the plusarg the time is only rounded to the picosecond.
  real clock_grid_ps = 0.0;

  function automatic longint clock_step(real time_ps);
    if (clock_grid_ps == 0.0)
      if (!$value$plusargs("clock_grid_ps=%f", clock_grid_ps) || clock_grid_ps < 1.0)
        clock_grid_ps = 1.0;
    if (clock_grid_ps == 1.0) return longint'(time_ps);
    return longint'($floor($floor(time_ps / clock_grid_ps + 0.5) * clock_grid_ps + 0.5));
  endfunction

  // ---------------------------------------------------------------- byte strings
  typedef byte unsigned bytes_t [$];

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(const ref bytes_t data, input int first);
    return {data[first], data[first + 1]};
  endfunction

  function automatic logic [31:0] get32(const ref bytes_t data, input int first);
    return {get16(data, first), get16(data, first + 2)};
  endfunction

  function automatic logic [47:0] get48(const ref bytes_t data, input int first);
    return {get16(data, first), get32(data, first + 2)};
  endfunction

  // ---------------------------------------------------------------- checksums
  function automatic logic [15:0] crc16(logic [239:0] bits);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 239; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bits[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  function automatic bit lane_crc_good(logic [255:0] lane);
    return crc16(lane[255:16]) == lane[15:0];
  endfunction

  // Ethernet FCS, reflected CRC-32 sent least significant byte first
  function automatic logic [31:0] crc32(const ref bytes_t data, input int first,
                                        input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // One's-complement sum of 16-bit words, seeded for pseudo-headers
  function automatic logic [15:0] ones_sum(const ref bytes_t data, input int first,
                                           input int count, input logic [31:0] seed);
    logic [31:0] sum;
    sum = seed;
    for (int i = 0; i < count; i += 2) begin
      sum += {16'h0, data[first + i], (i + 1 < count) ? data[first + i + 1] : 8'h00};
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    end
    sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic void write_hex(int fd, const ref bytes_t data, input int first,
                                    input int count);
    for (int i = first; i < first + count; i++) $fwrite(fd, "%02x", data[i]);
    $fwrite(fd, "\n");
    $fflush(fd);
  endfunction

endpackage
