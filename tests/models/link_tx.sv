// ============================================================================
// link_tx.sv
// Panel receiver link transmitters, four links
// ============================================================================

`timescale 1ps/1ps

// One process drives all four links, so each time step wakes a single process and the
// buses need no assembly from separate instances.
//
// With LINK_WORDS defined (the full-length runs), the link pins carry no bits. clk_p carries
// the divided clock that CLKDIVF would make, and the four-bit word of every lane is computed
// here from the same bit and edge times and given on `words`, which the testbench forces onto
// the IDDRX2F outputs; the input delays are read from the DELAYF taps on `taps`. See the
// section "Word-level receiver inputs" below.
module link_tx #(
  parameter real WANDER_PS        = 120.0,
  parameter real WANDER_PERIOD_PS = 2.7e9
) (
  output logic [3:0]  clk_p,
  output logic [19:0] data_p
`ifdef LINK_WORDS
  ,
  input  wire  [3:0][4:0][6:0] taps,
  output logic [3:0][4:0][3:0] words
`endif
);

  import tb_pkg::*;

  localparam real    NOMINAL_BIT_PS = 1953.125;
  localparam int     LINKS          = 4;
  localparam int     LANES          = 5;
  localparam int     CLOCK          = LANES;           // last stream of each link
  localparam int     STREAMS        = LANES + 1;
  localparam real    TWO_PI         = 6.283185307179586;
  localparam longint NEVER          = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam longint ANCHOR_BIT     = 4;               // first bit after four sync ones

  real    bit_ps [LINKS];
  real    frame_ps [LINKS];
  real    start_ps [LINKS];
  longint offset_steps [LINKS][STREAMS];
  longint total_bits [LINKS];
  longint end_ps;
  real    grid_ps;
  longint bit_steps;

  typedef struct {
    int     link;
    longint from_ps;
    longint until_ps;
  } stop_t;

  stop_t stops [$];

  // ---------------------------------------------------------------- frame files
  function automatic void load_frames(int link);
    int           fd;
    int           line_number;
    int           digits;
    string        line;
    string        name;
    logic [47:0]  time_word;
    logic [15:0]  word;
    logic [255:0] lanes [LANES];

    name = $sformatf("link%0d.hex", link);
    fd = open_case_file(name);
    if (fd == 0) return;
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      bit good;
      line_number++;
      digits = 0;
      good = 1;
      time_word = '0;
      word = '0;
      foreach (lanes[i]) lanes[i] = '0;

      for (int i = 0; i < line.len() && good; i++) begin
        int nibble;
        if (is_space(line[i])) continue;
        nibble = hex_digit(line[i]);
        if (nibble < 0 || digits >= 332) begin
          good = 0;
          break;
        end
        if (digits < 12) time_word = {time_word[43:0], 4'(nibble)};
        else begin
          word = {word[11:0], 4'(nibble)};
          if ((digits - 12) % 4 == 3) begin
            int index = (digits - 12) / 4;
            lanes[index / 16][255 - 16 * (index % 16) -: 16] = word;
          end
        end
        digits++;
      end

      if (digits == 0 && good) continue;
      if (!good || digits != 332) begin
        fail($sformatf("%s line %0d is not 12 + 320 hex digits", name, line_number));
        break;
      end
      frame_times[link].push_back(longint'(time_word));
      foreach (lanes[i]) lane_bits[link].push_back(lanes[i]);
    end
    $fclose(fd);

    check(longint'(frame_times[link].size()) == param("frames"),
          $sformatf("%s holds %0d frames, params.txt says %0d", name,
                    frame_times[link].size(), param("frames")));
    total_bits[link] = 256 * longint'(frame_times[link].size());
    if (frame_times[link].size() > 0)
      note($sformatf("link %0d: %0d frames from sample time %0d", link,
                     frame_times[link].size(), frame_times[link][0]));
  endfunction

  // ---------------------------------------------------------------- events
  // A burst is already written into the frame file, so the frames after the event
  // are only checked for a bad lane CRC, with one frame of slack for rounding.
  function automatic void load_events();
    longint from;
    foreach (link_events[i]) begin
      link_event_t item = link_events[i];
      case (item.kind)
        EVENT_CLOCK_STOP:
          stops.push_back('{item.link, item.time_ps, NEVER});
        EVENT_CLOCK_START:
          for (int s = stops.size() - 1; s >= 0; s--)
            if (stops[s].link == item.link) begin
              if (stops[s].until_ps == NEVER) stops[s].until_ps = item.time_ps;
              break;
            end
        EVENT_BURST: begin
          int bad = 0;
          from = longint'($ceil((real'(item.time_ps) - start_ps[item.link])
                                / frame_ps[item.link])) - 1;
          for (longint k = (from < 0) ? 0 : from; k <= from + longint'(item.frames) + 1; k++)
            if (k < longint'(frame_times[item.link].size()) && frame_bad(item.link, int'(k)))
              bad++;
          check(bad >= item.frames,
                $sformatf("link %0d burst at %0d ps: %0d of %0d frames have a bad CRC",
                          item.link, item.time_ps, bad, item.frames));
        end
        // The frames of an index event carry the moved index and no other frame
        // next to them does. Those not named by a flip event have good CRCs.
        EVENT_INDEX: begin
          int moved = 0;
          int good = 0;
          from = longint'($ceil((real'(item.time_ps) - start_ps[item.link])
                                / frame_ps[item.link])) - 1;
          for (longint k = (from < 0) ? 0 : from; k <= from + longint'(item.frames) + 1; k++)
            if (k < longint'(frame_times[item.link].size())
                && frame_index(item.link, int'(k)) == (frame_times[item.link][k]
                   + longint'(item.offset)) % param("second_samples")) begin
              moved++;
              if (!frame_bad(item.link, int'(k)) || frame_flipped(item.link, k)) good++;
            end
          check(moved == item.frames && good == moved,
                $sformatf("link %0d index event at %0d ps: %0d of %0d frames %s %0d, %0d %s",
                          item.link, item.time_ps, moved, item.frames, "carry an index moved by",
                          item.offset, good, "of them with good CRCs or a flip event"));
        end
        EVENT_FLIP: begin
          longint frame;
          frame = longint'($ceil((real'(item.time_ps) - start_ps[item.link])
                                 / frame_ps[item.link]));
          check(frame < longint'(frame_times[item.link].size())
                && lane_flipped(item.link, int'(frame), item.lane),
                $sformatf("link %0d flip event at %0d ps: frame %0d fails other than in lane %0d",
                          item.link, item.time_ps, frame, item.lane));
        end
        default: ;
      endcase
    end
  endfunction

  // Link and stream numbers are ints that index small arrays, so their upper bits go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic bit frame_bad(int link, int frame);
    for (int lane = 0; lane < LANES; lane++)
      if (!lane_crc_good(lane_bits[link][LANES * frame + lane])) return 1;
    return 0;
  endfunction

  function automatic bit lane_flipped(int link, int frame, int lane);
    for (int other = 0; other < LANES; other++)
      if (lane_crc_good(lane_bits[link][LANES * frame + other]) == (other == lane)) return 0;
    return 1;
  endfunction

  function automatic bit frame_flipped(int link, longint frame);
    longint named;
    foreach (link_events[i])
      if (link_events[i].kind == EVENT_FLIP && link_events[i].link == link) begin
        named = longint'($ceil((real'(link_events[i].time_ps) - start_ps[link]) / frame_ps[link]));
        if (named == frame && lane_flipped(link, int'(frame), link_events[i].lane)) return 1;
      end
    return 0;
  endfunction

  // Data words 0 and 1, the sample index, are the first data words of lanes 0 and 1.
  function automatic longint frame_index(int link, int frame);
    return longint'({lane_bits[link][LANES * frame][239:224],
                     lane_bits[link][LANES * frame + 1][239:224]});
  endfunction

  function automatic bit clock_stopped(int link, longint time_ps);
    foreach (stops[i])
      if (stops[i].link == link && time_ps >= stops[i].from_ps && time_ps < stops[i].until_ps)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------- bit timing
  // The lane words of the frame in hand are kept, to avoid a queue read per bit.
  longint       held_frame [LINKS][LANES];
  logic [255:0] held_bits [LINKS][LANES];
  longint       wander_frame [LINKS][STREAMS];
  real          wander_ps [LINKS][STREAMS];

  function automatic longint next_change(int link, int lane, longint index, logic value);
    longint position;
    longint frame;
    int     slot;
    position = (index < 0) ? 0 : index + 1;
    while (position < total_bits[link]) begin
      frame = position >>> 8;
      if (frame != held_frame[link][lane]) begin
        held_frame[link][lane] = frame;
        slot = LANES * int'(frame) + lane;
        held_bits[link][lane] = lane_bits[link][slot];
      end
      for (int b = int'(position & 255); b < 256; b++)
        if (held_bits[link][lane][255 - b] != value) return (frame << 8) + longint'(b);
      position = (frame + 1) << 8;
    end
    return (value == 1'b1) ? total_bits[link] : NEVER;
  endfunction

  // Clock edge n sits in the middle of bit n, and every data edge keeps a whole number of
  // grid steps from the clock edge of its own bit. Wander moves a whole link, frame by frame.
  longint anchor_frame [LINKS][STREAMS];
  longint anchor_steps [LINKS][STREAMS];

  function automatic real clock_ideal_ps(int link, int stream, longint index);
    longint frame;
    frame = index >>> 8;
    if (frame != wander_frame[link][stream]) begin
      wander_frame[link][stream] = frame;
      wander_ps[link][stream] = WANDER_PS * $sin(TWO_PI * real'(frame) * frame_ps[link]
                                                 / WANDER_PERIOD_PS + 1.7 * real'(link));
    end
    return start_ps[link] + (real'(index) + 0.5) * bit_ps[link] + wander_ps[link][stream];
  endfunction

  function automatic longint grid_time(longint step);
    return longint'($floor(real'(step) * grid_ps + 0.5));
  endfunction

  // Without a grid every clock edge is rounded to the picosecond. On a grid every bit
  // lasts exactly bit_steps, and the clock returns to its ideal time only at bit 4 of each
  // frame. A lane delayed by more than a bit is sampled by a later clock edge, and a bit of
  // another length between the two would move the sample across a data edge. At bit 4 the
  // bits that could be taken instead are the leading ones of the sync word on every lane,
  // so the correction never changes a sampled bit.
  function automatic longint edge_steps(int link, int stream, longint index);
    longint anchor;
    longint position;
    anchor   = (grid_ps > 1.0) ? (index - ANCHOR_BIT) >>> 8 : index;
    position = (grid_ps > 1.0) ? (anchor << 8) + ANCHOR_BIT : index;
    if (anchor != anchor_frame[link][stream]) begin
      anchor_frame[link][stream] = anchor;
      anchor_steps[link][stream] = longint'($floor(clock_ideal_ps(link, stream, position)
                                                   / grid_ps + 0.5)) - bit_steps * position;
    end
    return bit_steps * index + anchor_steps[link][stream] + offset_steps[link][stream];
  endfunction

  function automatic longint edge_ps(int link, int stream, longint index);
    return grid_time(edge_steps(link, stream, index));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- transmitter
`ifdef LINK_WORDS
  bit setup_done = 1'b0;
`endif

  initial begin
    longint next_index [LINKS][STREAMS];
    longint next_ps [LINKS][STREAMS];
    logic   next_value [LINKS][STREAMS];
    longint half_steps;
    real    ppm;

`ifndef LINK_WORDS
    clk_p  = '0;
    data_p = '0;
`endif
    start();
    end_ps = param("sim_end_ps");

    // Edges can be put on a coarser time grid shared by all links (+link_grid_ps=<ps>).
    // Fewer distinct edge times make a long run faster. Every edge of a link then moves
    // by up to half a grid step, and lane skews are rounded to whole grid steps.
    if (!$value$plusargs("link_grid_ps=%f", grid_ps) || grid_ps < 1.0) grid_ps = 1.0;
    if (grid_ps > 1.0) note($sformatf("link edges on a %0.5f ps grid", grid_ps));
    bit_steps = longint'($floor(NOMINAL_BIT_PS / grid_ps + 0.5));

    // setup
    for (int link = 0; link < LINKS; link++) begin
      ppm            = real'(param($sformatf("link%0d_ppm", link)));
      bit_ps[link]   = NOMINAL_BIT_PS / (1.0 + ppm * 1.0e-6);
      frame_ps[link] = 256.0 * bit_ps[link];
      start_ps[link] = real'(param($sformatf("link%0d_start_ps", link)));
      half_steps     = longint'($floor(bit_ps[link] / 2.0 / grid_ps + 0.5));
      for (int lane = 0; lane < LANES; lane++)
        offset_steps[link][lane] = longint'($floor(real'(param($sformatf(
                                     "link%0d_lane%0d_skew_ps", link, lane))) / grid_ps + 0.5))
                                   - half_steps;
      offset_steps[link][CLOCK] = 0;
      for (int s = 0; s < STREAMS; s++) begin
        wander_frame[link][s] = NEVER;
        anchor_frame[link][s] = NEVER;
      end
      for (int lane = 0; lane < LANES; lane++) held_frame[link][lane] = -1;
      load_frames(link);
    end
    load_events();
`ifdef LINK_WORDS
    setup_done = 1'b1;
`else

    // first edges
    // The forwarded clock starts with the first frame, so a link that starts late
    // adds no time steps before it.
    for (int link = 0; link < LINKS; link++) begin
      next_index[link][CLOCK] = 0;
      while (edge_ps(link, CLOCK, next_index[link][CLOCK]) < 0) next_index[link][CLOCK]++;
      next_ps[link][CLOCK]    = edge_ps(link, CLOCK, next_index[link][CLOCK]);
      next_value[link][CLOCK] = !next_index[link][CLOCK][0];
      for (int lane = 0; lane < LANES; lane++) begin
        next_index[link][lane] = next_change(link, lane, -1, 1'b0);
        next_ps[link][lane]    = (next_index[link][lane] == NEVER)
                                 ? NEVER : edge_ps(link, lane, next_index[link][lane]);
        next_value[link][lane] = 1'b1;
      end
    end

    // edges in time order
    forever begin
      longint now_ps;
      now_ps = end_ps + 1;
      for (int link = 0; link < LINKS; link++)
        for (int s = 0; s < STREAMS; s++)
          if (next_ps[link][s] < now_ps) now_ps = next_ps[link][s];
      if (now_ps > end_ps) break;
      if (now_ps > now()) #(now_ps - now());

      for (int link = 0; link < LINKS; link++)
        for (int s = 0; s < STREAMS; s++) begin
          if (next_ps[link][s] != now_ps) continue;
          if (s == CLOCK) begin
            if (!(next_value[link][s] && clock_stopped(link, now_ps)))
              clk_p[link] = next_value[link][s];
            next_index[link][s]++;
          end else begin
            data_p[LANES * link + s] = next_value[link][s];
            next_index[link][s] = next_change(link, s, next_index[link][s], next_value[link][s]);
          end
          next_value[link][s] = !next_value[link][s];
          next_ps[link][s] = (next_index[link][s] == NEVER)
                             ? NEVER : edge_ps(link, s, next_index[link][s]);
        end
    end
`endif
  end

`ifdef LINK_WORDS
  // ---------------------------------------------------------------- word-level receiver inputs
  // The serial transmitter above makes a time step for every clock and data edge of every
  // lane, which set the pace of a full-length run. Here the same edges are only computed.
  // Every ECLK edge takes one sample per lane: the level of the lane after its input delay,
  // where the delayed edge of bit i lies at edge_ps() plus the tap delay, rounded to the link
  // grid as DELAYF does, and an edge that lands on the sampling time is taken. The IDDRX2F
  // word boundary, its word and the CLKDIVF divide follow the cell models. Two things differ
  // from the serial form: an edge uses the tap of the moment it is sampled, not of the moment
  // it reached DELAYF, and a word reaches the fabric at the next SCLK edge (the falling one)
  // instead of the ECLK falling edge before it, both of which fall between two rising SCLK
  // edges, so the fabric takes the same word on the same SCLK edge.
  localparam int TAP_PS = 25;

  longint     lane_bit [LINKS][LANES];       // latest bit whose delayed edge has been passed
  longint     lane_next_due [LINKS][LANES];  // delayed edge of the bit after it, in grid steps
  int         lane_tap [LINKS][LANES];       // tap that lane_next_due was computed with
  longint     lane_delay [LINKS][LANES];     // that tap's delay in grid steps
  longint     word_index [LINKS];            // next clock edge to handle
  bit         word_eclk [LINKS];             // ECLK level
  bit         word_sclk [LINKS];             // SCLK level
  bit         word_ready [LINKS];            // a word waits for the ECLK falling edge
  bit         word_pending [LINKS];          // a word waits for the next SCLK edge
  logic [3:0] word_taken [LINKS][LANES];     // bit 0 is the latest
  logic [3:0] word_held [LINKS][LANES];
  logic [3:0] word_out [LINKS][LANES];

  // Times are compared in grid steps. DELAYF puts an edge at grid point
  // round((edge + delay) / grid), and an edge lies within half a picosecond of its grid
  // point, so the delayed edge is the edge's own grid point plus round(delay / grid) for
  // every tap whose delay is more than half a picosecond away from a half grid step. The
  // closest of the 128 taps of 25 ps on the 488.28125 ps grid is 1.17 ps away (tap 127).
  function automatic longint delay_steps(int tap);
    return longint'($floor(real'(tap * TAP_PS) / grid_ps + 0.5));
  endfunction

  function automatic bit lane_level(int link, int lane, longint t_steps, int tap);
    longint i;
    longint frame;
    int     slot;
    int     position;
    i = lane_bit[link][lane];
    if (tap != lane_tap[link][lane]) begin
      lane_tap[link][lane] = tap;
      lane_delay[link][lane] = delay_steps(tap);
      while (i > -1 && edge_steps(link, lane, i) + lane_delay[link][lane] > t_steps) i--;
      lane_next_due[link][lane] = edge_steps(link, lane, i + 1) + lane_delay[link][lane];
    end
    while (lane_next_due[link][lane] <= t_steps) begin
      i++;
      lane_next_due[link][lane] = edge_steps(link, lane, i + 1) + lane_delay[link][lane];
    end
    lane_bit[link][lane] = i;
    if (i < 0 || i >= total_bits[link]) return 1'b0;
    frame = i >>> 8;
    if (frame != held_frame[link][lane]) begin
      held_frame[link][lane] = frame;
      slot = LANES * int'(frame) + lane;
      held_bits[link][lane] = lane_bits[link][slot];
    end
    position = 255 - int'(i & 255);
    return held_bits[link][lane][position];
  endfunction

  function automatic void take_samples(int link, longint t_steps);
    for (int lane = 0; lane < LANES; lane++)
      word_taken[link][lane] = {word_taken[link][lane][2:0],
                                lane_level(link, lane, t_steps, int'(taps[link][lane]))};
  endfunction

  // Handles the clock edges of a link up to its next rising ECLK edge that is not stopped,
  // and returns that edge's time.
  function automatic longint next_rise(int link);
    longint t;
    longint t_steps;
    while (1) begin
      t_steps = edge_steps(link, CLOCK, word_index[link]);
      t = grid_time(t_steps);
      if (t > end_ps) return NEVER;
      if (!word_index[link][0]) begin
        if (!clock_stopped(link, t)) return t;
      end else if (word_eclk[link]) begin
        if (word_ready[link]) begin
          word_out[link]     = word_held[link];
          word_ready[link]   = 1'b0;
          word_pending[link] = 1'b1;
        end
        take_samples(link, t_steps);
        word_eclk[link] = 1'b0;
      end
      word_index[link]++;
    end
  endfunction

  // The SCLK edges only clock the link fabric, whose words are computed from exact times, so
  // they can be moved to a coarser grid (+word_step_ps=<ps>, a whole number of link grid
  // steps and less than half an SCLK period) on which the edges of the four links share
  // time steps. Each edge then moves by up to half that grid.
  real word_step_ps;

  function automatic longint word_step(longint time_ps);
    if (word_step_ps <= 1.0) return time_ps;
    return longint'($floor($floor(real'(time_ps) / word_step_ps + 0.5) * word_step_ps + 0.5));
  endfunction

  initial begin
    longint rise_ps [LINKS];
    longint now_ps;
    longint step_ps;
    int     pick;

    clk_p  = '0;
    data_p = '0;
    words  = '0;
    wait (setup_done);
    if (!$value$plusargs("word_step_ps=%f", word_step_ps)) word_step_ps = 1.0;
    if (word_step_ps > 1.0) note($sformatf("link clocks on a %0.5f ps grid", word_step_ps));
    for (int link = 0; link < LINKS; link++) begin
      word_index[link] = 0;
      while (edge_ps(link, CLOCK, word_index[link]) < 0) word_index[link]++;
      word_eclk[link]    = 1'b0;
      word_sclk[link]    = 1'b0;
      word_ready[link]   = 1'b0;
      word_pending[link] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bit[link][lane]   = -1;
        lane_tap[link][lane]   = -1;
        word_taken[link][lane] = '0;
        word_held[link][lane]  = '0;
        word_out[link][lane]   = '0;
      end
      rise_ps[link] = next_rise(link);
    end

    forever begin
      now_ps = NEVER;
      pick = 0;
      for (int link = 0; link < LINKS; link++)
        if (rise_ps[link] < now_ps) begin
          now_ps = rise_ps[link];
          pick = link;
        end
      if (now_ps > end_ps) break;
      step_ps = word_step(now_ps);
      if (step_ps > now()) #(step_ps - now());

      if (word_pending[pick]) begin
        for (int lane = 0; lane < LANES; lane++) words[pick][lane] = word_out[pick][lane];
        word_pending[pick] = 1'b0;
      end
      if (!word_sclk[pick]) begin
        word_held[pick]  = word_taken[pick];
        word_ready[pick] = 1'b1;
      end
      take_samples(pick, edge_steps(pick, CLOCK, word_index[pick]));
      word_eclk[pick]  = 1'b1;
      word_sclk[pick]  = !word_sclk[pick];
      clk_p[pick]      = word_sclk[pick];
      word_index[pick]++;
      rise_ps[pick] = next_rise(pick);
    end
  end
`endif

endmodule
