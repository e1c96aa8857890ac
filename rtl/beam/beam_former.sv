// ============================================================================
// beam_former.sv
// Frame store read, element buffer, lanes and beam rounding
// ============================================================================

module beam_former #(
  parameter int SECOND_SAMPLES = 2_000_000
) (
  input  wire                                clk,
  input  wire                                rst,

  input  wire                                sample_start,
  input  wire                                time_valid,
  input  wire  [47:0]                        now,
  input  wire  [20:0]                        index,
  input  wire  [3:0]                         included,

  input  wire                                cfg_valid,
  input  wire                                weight_select,
  input  wire  [4:0]                         beam_shift,
  input  wire                                boundary,
  input  wire  [47:0]                        boundary_time,
  input  wire                                boundary_first_cycle,

  output logic [3:0][3:0]                    fs_rd_slot,
  output logic [3:0][4:0]                    fs_rd_element,
  output logic [3:0][20:0]                   fs_rd_want,
  input  wire  [3:0][31:0]                   fs_rd_sample,
  input  wire  [3:0][31:0]                   fs_rd_index,

  output logic [6:0]                         weight_address,
  input  wire  [beam_pkg::LANES-1:0][31:0]   weight,

  output logic [3:0]                         power_valid,
  output logic [3:0][4:0]                    power_position,
  output logic [3:0][31:0]                   power_sample,
  output logic                               power_restart,
  output logic                               power_clear,
  output logic                               read_done,
  output logic [3:0]                         read_mismatch,

  output logic                               word_valid,
  output logic [31:0]                        word,
  output logic [2:0]                         word_beam,
  output logic                               word_saturated,
  output logic                               word_last,
  output logic [47:0]                        word_sample,
  output logic [3:0]                         word_links,

  output logic                               weights_changed,
  output logic                               weight_in_use
);

  import beam_pkg::*;

  localparam int LINKS    = tarpon_pkg::LINKS;
  localparam int BEAMS    = tarpon_pkg::BEAMS;
  localparam int LAG      = tarpon_pkg::FRAME_READ_DELAY;
  localparam int SUM_TOP  = SUM_BITS - 1;

  // ================================================================ resets
  // The former spans the element buffer by the frame stores and beams on
  // three multiplier rows, so each part takes its own copy of the reset.
  logic             rst_job, rst_read, rst_weight, rst_stream, rst_readout;
  logic [BEAMS-1:0] rst_beam;
  logic [LINKS-1:0] rst_link;

  reset_fanout #(.COPIES(5 + BEAMS + LINKS)) resets (
    .clk    (clk),
    .rst    (rst),
    .copies ({rst_job, rst_read, rst_weight, rst_stream, rst_readout, rst_beam, rst_link})
  );

  // ================================================================ input stage
  // The job decision and the values that a job loads pass one register stage
  // here, so the former runs one cycle behind the time base. The time base
  // sits at one side of the die and the frame stores at both, so each store's
  // address copy takes its own registers of the sample start, the time valid
  // flag and the low bits of the count, and decides by its store from them.
  // The time base holds the count and index for the whole sample, and a job
  // loads the values of the cycle it would have loaded without the stage.
  logic        start_q;
  logic        valid_q;
  logic [47:0] now_q;
  logic [20:0] index_q;
  logic [3:0]  included_q;

  always_ff @(posedge clk) begin
    start_q    <= sample_start;
    valid_q    <= time_valid;
    now_q      <= now;
    index_q    <= index;
    included_q <= included;
  end

  // ================================================================ jobs
  // One job per sample tick: read sample now - 8 from the frame store, stream
  // it through the lanes, round the eight beams and hand them on.
  logic [5:0]  since_job;
  logic        job_start;
  logic [20:0] job_index;

  // Registered, because it loads some hundred flip-flops.
  always_ff @(posedge clk)
    if (rst_job) begin
      job_start <= 1'b0;
      since_job <= '1;
    end else begin
      job_start <= start_q & valid_q & (since_job >= 6'(JOB_SPACING - 2));
      if (job_start)        since_job <= '0;
      else if (~&since_job) since_job <= since_job + 1'b1;
    end

  assign job_index = (index_q >= 21'(LAG)) ? index_q - 21'(LAG) : index_q + 21'(SECOND_SAMPLES - LAG);

  // Each frame store address copy decides its job start from registers of its
  // own, with its own count since the last job, so no decision logic is
  // shared across the die. Its reset is released with rst_job, so the copies
  // start with job_start and follow it; the check below holds them equal.
  logic [LINKS-1:0]      job_start_link;
  logic [LINKS-1:0][3:0] slot_link;

  for (genvar link = 0; link < LINKS; link++) begin : job_copy
    logic       start_link;
    logic       valid_link;
    logic [5:0] since_link;

    (* keep *) always_ff @(posedge clk) begin
      start_link      <= sample_start;
      valid_link      <= time_valid;
      slot_link[link] <= now[3:0];
    end

    (* keep *) always_ff @(posedge clk)
      if (rst_link[link]) begin
        job_start_link[link] <= 1'b0;
        since_link           <= '1;
      end else begin
        job_start_link[link] <= start_link & valid_link & (since_link >= 6'(JOB_SPACING - 2));
        if (job_start_link[link]) since_link <= '0;
        else if (~&since_link)    since_link <= since_link + 1'b1;
      end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst_job && job_start_link != {LINKS{job_start}})
      $error("%m: a frame store address copy left the job start (%b against %b)",
             job_start_link, job_start);
`endif

  // ================================================================ frame store read
  logic        read_active;
  logic        read_half;
  logic [4:0]  read_element;
  logic [47:0] read_sample;
  logic [3:0]  read_included;
  logic [3:0]      issue_valid;
  logic [3:0][4:0] issue_element;

  always_ff @(posedge clk)
    if (rst_read) begin
      read_active  <= 1'b0;
      read_half    <= 1'b0;
      read_element <= '0;
    end else if (job_start) begin
      read_active  <= 1'b1;
      read_half    <= ~read_half;
      read_element <= '0;
    end else if (read_active) begin
      read_element <= read_element + 1'b1;
      if (read_element == 5'd31) read_active <= 1'b0;
    end

  // Each link's frame store takes its read address from a copy of its own,
  // with its own reset, because the four stores sit on both sides of the die
  // and one register cannot reach them all in a cycle. The copies count with
  // read_element and are kept apart in blocks of their own.
  for (genvar link = 0; link < LINKS; link++) begin : read_copy
    logic [3:0] slot_copy;
    logic [4:0] element_copy;

    (* keep *) always_ff @(posedge clk)
      if (rst_link[link]) begin
        slot_copy    <= '0;
        element_copy <= '0;
      end else if (job_start_link[link]) begin
        slot_copy    <= slot_link[link] ^ 4'(LAG);
        element_copy <= '0;
      end else if (read_active) begin
        element_copy <= element_copy + 1'b1;
      end

    assign fs_rd_slot[link]    = slot_copy;
    assign fs_rd_element[link] = element_copy;
  end

  // Without a reset, so the job start alone loads them.
  always_ff @(posedge clk)
    if (job_start) begin
      read_sample   <= now_q - 48'(LAG);
      read_included <= included_q;
    end

  // One copy of the index for each link's frame store and mismatch test,
  // because the four sit on both sides of the die. The copies follow the
  // job's index a cycle later with no enable: they change two cycles before a
  // frame store first compares them in a job and 12 cycles after the last
  // test of the job before (32 elements in a job spacing of at least 48
  // cycles).
  logic [20:0]            job_read_index;
  logic [LINKS-1:0][20:0] read_index;

  always_ff @(posedge clk)
    if (job_start) job_read_index <= job_index;

  (* keep *) always_ff @(posedge clk)
    for (int link = 0; link < LINKS; link++) read_index[link] <= job_read_index;

  assign fs_rd_want = read_index;

  // Frame store data follows the address by four cycles and is registered here.
  logic [LINKS-1:0][31:0] arrive_sample;
  logic [LINKS-1:0][31:0] arrive_index;
  logic                   arrive_valid;
  logic [4:0]             arrive_element;
  logic [LINKS-1:0]       mismatch;
  logic                   read_complete;

  always_ff @(posedge clk) begin
    issue_valid      <= {issue_valid[2:0], read_active & ~rst_read};
    issue_element    <= {issue_element[2:0], read_element};
    arrive_sample    <= fs_rd_sample;
    arrive_index     <= fs_rd_index;
    arrive_valid     <= issue_valid[3] & ~rst_read;
    arrive_element   <= issue_element[3];
  end

  // The stream logic and the beam unit each take their own copy.
  logic read_complete_out;

  (* keep *) always_ff @(posedge clk)
    if (rst_read) read_complete <= 1'b0;
    else          read_complete <= arrive_valid && arrive_element == 5'd31;

  (* keep *) always_ff @(posedge clk)
    if (rst_read) read_complete_out <= 1'b0;
    else          read_complete_out <= arrive_valid && arrive_element == 5'd31;

  // Each link's mismatch test sits by its frame store and takes its own copy
  // of the arrival valid and element, and its own reset copy, released in the
  // same cycle as rst_read.
  for (genvar link = 0; link < LINKS; link++) begin : mismatch_test
    logic       valid_copy;
    logic [4:0] element_copy;

    (* keep *) always_ff @(posedge clk) begin
      valid_copy   <= issue_valid[3] & ~rst_link[link];
      element_copy <= issue_element[3];
    end

    always_ff @(posedge clk)
      if (rst_link[link])
        mismatch[link] <= 1'b0;
      else if (valid_copy)
        mismatch[link] <= (mismatch[link] && element_copy != '0) ||
                          arrive_index[link] != 32'(read_index[link]);
  end

  assign read_done     = read_complete_out;
  assign read_mismatch = mismatch;

  // ================================================================ weight buffer select
  logic select;
  logic select_taken;
  logic pending;
  logic pending_select;
  logic [47:0] pending_time;
  logic switch_now;
  logic fresh;

  // The switch test is registered. Each cycle compares the read sample with
  // the pending time and with the boundary time that a boundary in this cycle
  // loads, so the result of the next cycle follows whichever the pending time
  // holds then. The read sample changes at a job start, at least 32 cycles
  // before the job's read_complete reads the test. The check at the end of
  // this unit compares the test read with the one-stage compare.
  logic ready_pending;
  logic ready_boundary;
  logic boundary_taken;

  always_ff @(posedge clk) begin
    ready_pending  <= not_before(read_sample, pending_time);
    ready_boundary <= not_before(read_sample, boundary_time);
    boundary_taken <= boundary;
  end

  assign switch_now    = pending && (boundary_taken ? ready_boundary : ready_pending);
  assign weight_in_use = select;

  always_ff @(posedge clk)
    if (rst_weight) begin
      select_taken    <= 1'b0;
      select          <= 1'b0;
      pending         <= 1'b0;
      pending_select  <= 1'b0;
      pending_time    <= '0;
      weights_changed <= 1'b0;
      fresh           <= 1'b1;
      power_restart   <= 1'b0;
      power_clear     <= 1'b0;
    end else begin
      weights_changed <= 1'b0;
      if (!select_taken && cfg_valid) begin
        select_taken <= 1'b1;
        select       <= weight_select;
      end

      if (boundary) begin
        pending        <= 1'b1;
        pending_select <= weight_select;
        pending_time   <= boundary_time;
        if (weight_select != (pending ? pending_select : select) && !boundary_first_cycle)
          weights_changed <= 1'b1;
      end else if (read_complete && switch_now) begin
        pending <= 1'b0;
      end

      // Samples from the boundary's trigger on use the new buffer and open a
      // new element power sum.
      if (read_complete) begin
        if (switch_now) select <= pending_select;
        power_restart <= switch_now;
        power_clear   <= fresh;
        fresh         <= 1'b0;
      end
    end

  // ================================================================ element buffer
  // Four banks, one per link, each with both halves of the ping-pong.
  logic                   stream_active;
  logic [5:0]             stream_cycle;
  logic [1:0]             rotation;
  logic                   stream_half;
  logic [47:0]            stream_sample;
  logic [LINKS-1:0]       stream_mask;
  logic [LINKS-1:0]       mask_next;
  logic                   mask_load;
  logic [LINKS-1:0][5:0]  position;
  logic [LINKS-1:0]       bank_read;
  logic [LINKS-1:0][31:0] bank_data;
  logic [LINKS-1:0][31:0] bank_word;
  logic [LINKS-1:0]       bank_valid;
  logic [LINKS-1:0][4:0]  bank_position;
  logic [STREAMS-1:0][1:0] bank_rotation;

  for (genvar link = 0; link < LINKS; link++) begin : banks
    (* ram_style = "block", no_rw_check *) logic [31:0] memory [64];

    always_ff @(posedge clk)
      if (arrive_valid)
        memory[{read_half, arrive_element}] <= arrive_sample[link];

    always_ff @(posedge clk) begin
      bank_data[link] <= memory[{stream_half, position[link][4:0]}];
      bank_word[link] <= bank_data[link];
    end

    assign bank_read[link] = stream_active && (2'(link) != rotation + 2'd3) &&
                             !position[link][5];
  end

  always_ff @(posedge clk)
    if (rst_stream) begin
      stream_active <= 1'b0;
      stream_cycle  <= '0;
      rotation      <= '0;
      position      <= '0;
    end else if (read_complete) begin
      stream_active <= 1'b1;
      stream_cycle  <= '0;
      rotation      <= '0;
      position      <= '0;
    end else if (stream_active) begin
      stream_cycle <= stream_cycle + 1'b1;
      rotation     <= rotation + 1'b1;
      for (int link = 0; link < LINKS; link++)
        if (bank_read[link]) position[link] <= position[link] + 1'b1;
      if (stream_cycle == 6'(STREAM_CYCLES - 1)) stream_active <= 1'b0;
    end

  // Without the reset in their enable, which only read_complete gives.
  always_ff @(posedge clk)
    if (read_complete) begin
      stream_half   <= read_half;
      stream_sample <= read_sample;
    end

  // The mask is formed beside each link's mismatch test and taken a cycle
  // after read_complete, when the last test of the job has settled for a
  // cycle. The masking first uses it a cycle after that, and the next job's
  // tests start some 40 cycles later.
  always_ff @(posedge clk) begin
    mask_next <= mismatch | ~read_included;
    mask_load <= read_complete & ~rst_stream;
    if (mask_load) stream_mask <= mask_next;
  end

  // ================================================================ streams and broadcast
  logic [1:0][LINKS-1:0]       read_valid;
  logic [1:0][LINKS-1:0][4:0]  read_position;
  logic [1:0][1:0]             read_rotation;
  logic [LINKS-1:0][31:0]      masked;

  always_ff @(posedge clk) begin
    read_valid    <= {read_valid[0], bank_read & {LINKS{~rst_stream}}};
    read_rotation <= {read_rotation[0], rotation};
    for (int link = 0; link < LINKS; link++) read_position[0][link] <= position[link][4:0];
    read_position[1] <= read_position[0];
  end

  // Elements of an excluded link or a missing frame enter the lanes as zero.
  always_ff @(posedge clk) begin
    bank_valid    <= read_valid[1] & {LINKS{~rst_stream}};
    bank_position <= read_position[1];
    for (int link = 0; link < LINKS; link++)
      masked[link] <= (read_valid[1][link] && !stream_mask[link]) ? bank_word[link] : '0;
  end

  assign power_valid    = bank_valid;
  assign power_position = bank_position;
  assign power_sample   = masked;

  logic [STREAMS-1:0][31:0]      stream_root;
  logic [STREAMS-1:0][1:0][31:0] stream_branch;
  logic [STREAMS-1:0][3:0][31:0] stream_twig;

  // Each stream takes its own copy of the rotation, which selects among 128
  // bits of words.
  (* keep *) always_ff @(posedge clk)
    for (int stream = 0; stream < STREAMS; stream++)
      bank_rotation[stream] <= read_rotation[1];

  always_ff @(posedge clk)
    for (int stream = 0; stream < STREAMS; stream++)
      stream_root[stream] <= masked[bank_rotation[stream] + 2'(stream)];

  (* keep *) always_ff @(posedge clk)
    for (int stream = 0; stream < STREAMS; stream++)
      for (int copy = 0; copy < 2; copy++)
        stream_branch[stream][copy] <= stream_root[stream];

  (* keep *) always_ff @(posedge clk)
    for (int stream = 0; stream < STREAMS; stream++)
      for (int copy = 0; copy < 4; copy++)
        stream_twig[stream][copy] <= stream_branch[stream][copy / 2];

  // ================================================================ weight read
  // The weights reach the lanes with the elements, six cycles after the
  // bank read.
  logic [5:0] weight_cycle;

  always_ff @(posedge clk) begin
    weight_cycle   <= stream_cycle;
    weight_address <= {select, weight_cycle};
  end

  // ================================================================ lanes and beam sums
  // Control leaves the stream counter with its stream cycle and reaches each
  // beam's accumulator with the sum of that cycle, sixteen cycles later.
  localparam int CONTROL_DELAY = 15;

  logic [CONTROL_DELAY-2:0] control_valid;
  logic [CONTROL_DELAY-2:0] control_first;
  logic [CONTROL_DELAY-2:0] control_last;
  logic [BEAMS-1:0]         accumulate;
  logic [BEAMS-1:0]         accumulate_first;
  logic [BEAMS-1:0]         accumulate_last;
  logic [BEAMS-1:0]         hold_load;
  logic                     readout_start;
  logic [47:0]              accumulate_sample;
  logic [LINKS-1:0]         accumulate_mask;

  always_ff @(posedge clk) begin
    control_valid <= {control_valid[CONTROL_DELAY-3:0], stream_active & ~rst_stream};
    control_first <= {control_first[CONTROL_DELAY-3:0], stream_cycle == 6'd0};
    control_last  <= {control_last[CONTROL_DELAY-3:0], stream_cycle == 6'(STREAM_CYCLES - 1)};
  end

  // The beams sit on all three multiplier rows, so the last two control stages
  // are kept apart for each beam rather than one register driving them all.
  for (genvar beam = 0; beam < BEAMS; beam++) begin : control_copies
    logic valid_copy, first_copy, last_copy;

    (* keep *) always_ff @(posedge clk) begin
      valid_copy             <= control_valid[CONTROL_DELAY-2];
      first_copy             <= control_first[CONTROL_DELAY-2];
      last_copy              <= control_last[CONTROL_DELAY-2];
      accumulate[beam]       <= valid_copy & ~rst_beam[beam];
      accumulate_first[beam] <= first_copy;
      accumulate_last[beam]  <= last_copy & valid_copy;
    end
  end

  (* keep *) always_ff @(posedge clk)
    hold_load <= accumulate_last & accumulate & ~rst_beam;

  always_ff @(posedge clk)
    readout_start <= hold_load[0];

  // The sample time and mask of a stream are passed on through one more
  // register, with the capture, because the accumulators sit far from the
  // element buffer. Readout takes them at least a dozen cycles later.
  logic             sample_capture;
  logic [47:0]      sample_pass;
  logic [LINKS-1:0] mask_pass;

  always_ff @(posedge clk) begin
    sample_capture <= stream_active && stream_cycle == 6'(STREAM_CYCLES - 1);
    sample_pass    <= stream_sample;
    mask_pass      <= stream_mask;
    if (sample_capture) begin
      accumulate_sample <= sample_pass;
      accumulate_mask   <= mask_pass;
    end
  end

  logic [BEAMS-1:0][SUM_TOP:0] hold_re;
  logic [BEAMS-1:0][SUM_TOP:0] hold_im;

  for (genvar beam = 0; beam < BEAMS; beam++) begin : beams
    logic signed [32:0]              lane_re [STREAMS];
    logic signed [32:0]              lane_im [STREAMS];
    logic signed [33:0]              partial_re, partial_im;
    logic signed [32:0]              third_re, third_im;
    logic signed [34:0]              sum_re, sum_im;
    logic signed [34:0]              pass_re, pass_im;
    logic signed [34:0]              carry_re, carry_im;
    logic signed [SUM_TOP:0]         total_re, total_im;

    for (genvar stream = 0; stream < STREAMS; stream++) begin : lanes
      beam_lane lane (
        .clk       (clk),
        .element   (stream_twig[stream][beam / 2]),
        .weight    (weight[beam * STREAMS + stream]),
        .product_re(lane_re[stream]),
        .product_im(lane_im[stream])
      );
    end

    always_ff @(posedge clk) begin
      partial_re <= 34'(lane_re[0]) + 34'(lane_re[1]);
      partial_im <= 34'(lane_im[0]) + 34'(lane_im[1]);
      third_re   <= lane_re[2];
      third_im   <= lane_im[2];
      sum_re     <= 35'(partial_re) + 35'(third_re);
      sum_im     <= 35'(partial_im) + 35'(third_im);
    end

    // The adder tree sits by the multipliers and the total by the readout, up
    // to 80 columns apart, so the sum crosses between them in two cycles of
    // its own.
    always_ff @(posedge clk) begin
      pass_re  <= sum_re;
      pass_im  <= sum_im;
      carry_re <= pass_re;
      carry_im <= pass_im;
    end

    always_ff @(posedge clk)
      if (accumulate[beam]) begin
        total_re <= accumulate_first[beam] ? SUM_BITS'(carry_re) : total_re + SUM_BITS'(carry_re);
        total_im <= accumulate_first[beam] ? SUM_BITS'(carry_im) : total_im + SUM_BITS'(carry_im);
      end

    always_ff @(posedge clk)
      if (hold_load[beam]) begin
        hold_re[beam] <= total_re;
        hold_im[beam] <= total_im;
      end
  end

  // ================================================================ rounding and saturation
  logic                readout_active;
  logic [2:0]          readout_beam;
  logic [47:0]         readout_sample;
  logic [LINKS-1:0]    readout_mask;
  logic [4:0]          shift;
  logic [SUM_TOP:0]    half_mask;
  logic [SUM_TOP:0]    low_mask;
  logic [SUM_TOP:0]    odd_mask;

  // The rounding masks are worked out ahead from a registered copy of the
  // shift, so a readout start only loads them. Shift and masks always come
  // from the same copy. Each mask bit is a compare of its own position with
  // the shift, which keeps the 40-bit shift and decrement off a carry chain.
  logic [4:0]       shift_copy;
  logic [4:0]       shift_ready;
  logic [SUM_TOP:0] half_ready;
  logic [SUM_TOP:0] low_ready;
  logic [SUM_TOP:0] odd_ready;

  always_ff @(posedge clk) begin
    shift_copy  <= beam_shift;
    shift_ready <= shift_copy;
    for (int place = 0; place < SUM_BITS; place++) begin
      half_ready[place] <= 6'(place + 1) == 6'(shift_copy);
      low_ready[place]  <= 6'(place + 1) <  6'(shift_copy);
      odd_ready[place]  <= 6'(place) == 6'(shift_copy);
    end
  end

  // Only the active flag takes the reset. The reset lasts longer than the
  // pipeline behind the flag, so every valid stage has emptied when it ends,
  // and the check below holds that.
  always_ff @(posedge clk)
    if (rst_readout)
      readout_active <= 1'b0;
    else if (readout_start)
      readout_active <= 1'b1;
    else if (readout_active && readout_beam == 3'd7)
      readout_active <= 1'b0;

  always_ff @(posedge clk)
    if (readout_start) begin
      readout_beam   <= '0;
      readout_sample <= accumulate_sample;
      readout_mask   <= accumulate_mask;
      shift          <= shift_ready;
      half_mask      <= half_ready;
      low_mask       <= low_ready;
      odd_mask       <= odd_ready;
    end else if (readout_active) begin
      readout_beam <= readout_beam + 1'b1;
    end

  // The rounding decision is split over two stages: each group of eight
  // dropped bits is tested against the three masks into a register, and the
  // groups are combined in the next stage.
  localparam int TAIL_GROUPS = SUM_BITS / 8;

  logic                   pick_valid;
  logic [2:0]             pick_beam;
  logic signed [SUM_TOP:0] pick_re, pick_im;
  logic [SUM_TOP:0]        tail_re, tail_im;
  logic                   coarse_valid;
  logic [2:0]             coarse_beam;
  logic signed [SUM_TOP:0] coarse_re, coarse_im;
  logic [TAIL_GROUPS-1:0] half_hit_re, low_hit_re, odd_hit_re;
  logic [TAIL_GROUPS-1:0] half_hit_im, low_hit_im, odd_hit_im;
  logic                   shifted_valid;
  logic [2:0]             shifted_beam;
  logic signed [SUM_TOP:0] shifted_re, shifted_im;
  logic                   up_re, up_im;
  logic                   rounded_valid;
  logic [2:0]             rounded_beam;
  logic signed [SUM_TOP:0] rounded_re, rounded_im;
  logic                   saturated_re, saturated_im;
  logic [15:0]            clipped_re, clipped_im;

  // Each beam's turn is a register of its own, one-hot and in step with
  // readout_beam, so that the select of some three hundred bits is not one
  // counter's fan-out. A word outside the readout is zero. The holds of the
  // eight beams spread over some twenty columns, so each pair of beams is
  // chosen into a register of its own first, and the pick follows a cycle
  // later with the readout's valid and beam.
  localparam int PAIRS = BEAMS / 2;

  logic [BEAMS-1:0]                   turn;
  logic [PAIRS-1:0][SUM_TOP:0]        pair_re, pair_im;
  logic                               pair_valid;
  logic [2:0]                         pair_beam;
  logic signed [SUM_TOP:0]            chosen_re, chosen_im;

  (* keep *) always_ff @(posedge clk)
    turn <= {turn[BEAMS-2:0], readout_start};

  always_ff @(posedge clk)
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_re[pair] <= (hold_re[2 * pair] & {SUM_BITS{turn[2 * pair]}}) |
                       (hold_re[2 * pair + 1] & {SUM_BITS{turn[2 * pair + 1]}});
      pair_im[pair] <= (hold_im[2 * pair] & {SUM_BITS{turn[2 * pair]}}) |
                       (hold_im[2 * pair + 1] & {SUM_BITS{turn[2 * pair + 1]}});
    end

  always_comb begin
    chosen_re = '0;
    chosen_im = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      chosen_re = chosen_re | pair_re[pair];
      chosen_im = chosen_im | pair_im[pair];
    end
  end

  always_ff @(posedge clk) begin
    pair_valid <= readout_active;
    pair_beam  <= readout_beam;
    pick_valid <= pair_valid;
    pick_beam  <= pair_beam;
    pick_re    <= chosen_re;
    pick_im    <= chosen_im;
  end

  // A second copy of each sum feeds the rounding decision, so the shifter
  // keeps its own fan-out.
  (* keep *) always_ff @(posedge clk) begin
    tail_re <= chosen_re;
    tail_im <= chosen_im;
  end

  // Round half to even: up when the dropped bits exceed one half, or equal it
  // with an odd quotient.
  always_ff @(posedge clk) begin
    coarse_valid <= pick_valid;
    coarse_beam  <= pick_beam;
    coarse_re    <= pick_re >>> {shift[4:3], 3'b000};
    coarse_im    <= pick_im >>> {shift[4:3], 3'b000};
    for (int group = 0; group < TAIL_GROUPS; group++) begin
      half_hit_re[group] <= |(tail_re[8 * group +: 8] & half_mask[8 * group +: 8]);
      low_hit_re[group]  <= |(tail_re[8 * group +: 8] & low_mask[8 * group +: 8]);
      odd_hit_re[group]  <= |(tail_re[8 * group +: 8] & odd_mask[8 * group +: 8]);
      half_hit_im[group] <= |(tail_im[8 * group +: 8] & half_mask[8 * group +: 8]);
      low_hit_im[group]  <= |(tail_im[8 * group +: 8] & low_mask[8 * group +: 8]);
      odd_hit_im[group]  <= |(tail_im[8 * group +: 8] & odd_mask[8 * group +: 8]);
    end
  end

  // The shift is split in two to keep each stage within a cycle.
  always_ff @(posedge clk) begin
    shifted_valid <= coarse_valid;
    shifted_beam  <= coarse_beam;
    shifted_re    <= coarse_re >>> shift[2:0];
    shifted_im    <= coarse_im >>> shift[2:0];
    up_re         <= (|half_hit_re) && ((|low_hit_re) || (|odd_hit_re));
    up_im         <= (|half_hit_im) && ((|low_hit_im) || (|odd_hit_im));
  end

  // The saturation of the rounded value is decided beside the rounding add,
  // from the shifted value and the round-up bit, so the clip that follows
  // reads two flags from registers rather than a compare of the sum.
  // Above 32,767: a positive value with a bit set above bit 14, or 32,767
  // rounded up. Below -32,767: a negative value whose bits above bit 14 are
  // not all set, or -32,768 (all set over a zero low part) not rounded up.
  logic over_re, over_im, under_re, under_im;

  function automatic logic [1:0] beyond(input logic signed [SUM_TOP:0] value, input logic up);
    logic high_any, high_all, low_ones, low_zero;
    high_any = |value[SUM_TOP-1:15];
    high_all = &value[SUM_TOP-1:15];
    low_ones = &value[14:0];
    low_zero = ~|value[14:0];
    if (!value[SUM_TOP])
      return {high_any || (low_ones && up), 1'b0};
    else if (up)
      return {1'b0, !high_all};
    else
      return {1'b0, !high_all || low_zero};
  endfunction

  always_ff @(posedge clk) begin
    rounded_valid        <= shifted_valid;
    rounded_beam         <= shifted_beam;
    rounded_re           <= shifted_re + SUM_BITS'(up_re);
    rounded_im           <= shifted_im + SUM_BITS'(up_im);
    {over_re, under_re}  <= beyond(shifted_re, up_re);
    {over_im, under_im}  <= beyond(shifted_im, up_im);
  end

  function automatic logic [16:0] clip(input logic [15:0] low, input logic over, input logic under);
    if (over)       return {1'b1, 16'sd32767};
    else if (under) return {1'b1, -16'sd32767};
    else            return {1'b0, low};
  endfunction

  assign {saturated_re, clipped_re} = clip(rounded_re[15:0], over_re, under_re);
  assign {saturated_im, clipped_im} = clip(rounded_im[15:0], over_im, under_im);

`ifndef SYNTHESIS
  // The registered switch test agrees, where it is read, with the compare of
  // the read sample and pending time of that cycle.
  always_ff @(posedge clk)
    if (!rst_weight && read_complete && switch_now != (pending && not_before(read_sample, pending_time)))
      $error("%m: switch test read before its operands held for a cycle");

  // The readout pipeline is empty when its reset ends.
  logic rst_readout_last;

  always_ff @(posedge clk) begin
    rst_readout_last <= rst_readout;
    if (rst_readout_last && !rst_readout &&
        (readout_active || pair_valid || pick_valid || coarse_valid || shifted_valid ||
         rounded_valid || word_valid))
      $error("%m: readout pipeline still valid when its reset ended");
  end

  // The flags agree with the compare of the rounded value itself.
  always_ff @(posedge clk)
    if (rounded_valid &&
        (over_re != (rounded_re > SUM_BITS'(32767)) || under_re != (rounded_re < -SUM_BITS'(32767)) ||
         over_im != (rounded_im > SUM_BITS'(32767)) || under_im != (rounded_im < -SUM_BITS'(32767))))
      $error("%m: saturation flags differ from the rounded value's compare");
`endif

  always_ff @(posedge clk) begin
    word_valid     <= rounded_valid;
    word_beam      <= rounded_beam;
    word           <= {clipped_re, clipped_im};
    word_saturated <= saturated_re | saturated_im;
    word_last      <= rounded_valid & (rounded_beam == 3'd7);
  end

  assign word_sample = readout_sample;
  assign word_links  = readout_mask;

endmodule
