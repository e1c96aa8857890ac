// ============================================================================
// lta_sdram_ctrl.sv
// SDRAM initialization, refresh and row jobs
// ============================================================================

// Every job opens one row, moves all 512 words of it in BL8 bursts and closes
// it again, so refresh and the next job always start with every bank idle.
module lta_sdram_ctrl #(
  // Figures of a -7 class 256 Mbit x16 part, assumed until the part is chosen
  parameter int CLOCK_PS      = 8_000,
  parameter int T_RCD_PS      = 15_000,
  parameter int T_RP_PS       = 15_000,
  parameter int T_RAS_PS      = 37_000,
  parameter int T_RC_PS       = 60_000,
  parameter int T_WR_PS       = 14_000,
  parameter int T_RFC_PS      = 66_000,
  parameter int T_MRD_CYCLES  = 2,
  parameter int CAS_LATENCY   = 3,
  parameter int POWER_UP_PS   = 200_000_000,
  // One refresh each 7.5 us keeps ahead of 8192 in 64 ms while a job postpones it
  parameter int REFRESH_PS    = 7_500_000,
  // Command register to captured word, beyond the CAS latency, for the
  // rising-edge sample (3 for the falling-edge sample)
  parameter int CAPTURE_DELAY = 4
) (
  input  wire         clk,
  input  wire         rst,

  input  wire         upd_valid,
  input  wire         upd_add,
  input  wire  [1:0]  upd_bank,
  input  wire  [12:0] upd_row,
  input  wire  [7:0]  upd_tag,
  output logic        upd_ack,
  output logic        upd_done,

  input  wire         ro_valid,
  input  wire  [1:0]  ro_bank,
  input  wire  [12:0] ro_row,
  input  wire         ro_tag,
  output logic        ro_ack,

  output logic [8:0]  fetch_word,
  output logic        job_add,
  output logic [7:0]  job_tag,

  output logic        rd_valid,
  output logic        rd_readout,
  output logic        rd_tag,
  output logic [8:0]  rd_word,

  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [1:0]  sd_dqm,
  output logic        sd_drive,
  output logic        clock_enable
);

  // ---------------------------------------------------------------- timing in cycles
  function automatic int cycles(input int ps);
    return (ps + CLOCK_PS - 1) / CLOCK_PS;
  endfunction

  localparam int T_RCD           = cycles(T_RCD_PS);
  localparam int T_RP            = cycles(T_RP_PS);
  localparam int T_RAS           = cycles(T_RAS_PS);
  localparam int T_RC            = cycles(T_RC_PS);
  localparam int T_WR            = cycles(T_WR_PS);
  localparam int T_RFC           = cycles(T_RFC_PS);
  localparam int POWER_UP_CYCLES = cycles(POWER_UP_PS);
  localparam int RESTART_CYCLES  = 16;
  localparam int REFRESH_CYCLES  = REFRESH_PS / CLOCK_PS;
  localparam int READ_DELAY      = CAS_LATENCY + CAPTURE_DELAY;
  localparam int WAIT_BITS       = $clog2(POWER_UP_CYCLES + 1);
  localparam int REFRESH_BITS    = $clog2(REFRESH_CYCLES);
  localparam int ACTIVE_BITS     = $clog2((T_RC > T_RAS ? T_RC : T_RAS) + 1);

  // The row path returns a fetched word four cycles later, in step with the
  // command register, so write beats trail the fetch counter by four.
  localparam int FETCH_LEAD      = 4;
  localparam int WRITE_WAIT      = (T_RCD > FETCH_LEAD + 1) ? T_RCD - FETCH_LEAD - 1 : 0;

  // Leaves two idle cycles on DQ after the last read beat. DQ is driven from
  // the second, which comes after tHZ at any forwarded clock phase.
  localparam int TURN_WAIT       = (CAS_LATENCY + 2 > FETCH_LEAD) ? CAS_LATENCY + 2 - FETCH_LEAD : 0;

  // The job timer covers the short waits only, so its zero test stays small.
  function automatic int largest(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  localparam int TIMER_BITS = $clog2(largest(largest(T_RFC, T_RP), largest(largest(T_RCD, T_WR),
                                     largest(T_MRD_CYCLES, TURN_WAIT + WRITE_WAIT + 1)))) + 1;

  // BL8, sequential, programmed write bursts
  localparam logic [12:0] MODE_WORD = {6'b000000, 3'(CAS_LATENCY), 1'b0, 3'b011};

  // ---------------------------------------------------------------- commands
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef enum logic [2:0] {
    INIT_WAIT,
    INIT_REFRESH,
    INIT_MODE,
    IDLE,
    READ_BURSTS,
    WRITE_BURSTS,
    PRECHARGE
  } state_t;

  state_t                 state;
  logic [WAIT_BITS-1:0]   wait_count;
  logic                   wait_done;
  logic [TIMER_BITS-1:0]  timer;
  logic [9:0]             count;
  logic [ACTIVE_BITS-1:0] since_activate;
  logic                   init_second;
  logic                   job_readout;

  // Cleared only by configuration, so a sys_clk reset skips the 200 us wait
  /* verilator lint_off PROCASSINIT */
  logic                   powered_up = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // ---------------------------------------------------------------- clock start
  // The command pins come up low after configuration, which reads as MODE
  // REGISTER SET. The forwarded clock is therefore held until reset has put
  // INHIBIT on them, and it is never stopped again.
  /* verilator lint_off PROCASSINIT */
  logic clock_armed = 1'b0;
  logic clock_on    = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) clock_armed <= 1'b1;
    clock_on <= clock_armed;
  end

  assign clock_enable = clock_on;

  // ---------------------------------------------------------------- refresh timer
  logic [REFRESH_BITS-1:0] refresh_count;
  logic [3:0]              refresh_owed;
  logic                    refresh_tick;
  logic                    refresh_issue;

  assign refresh_tick = (refresh_count == 0);

  always_ff @(posedge clk)
    if (rst || state == INIT_WAIT || state == INIT_REFRESH || state == INIT_MODE) begin
      refresh_count <= REFRESH_BITS'(REFRESH_CYCLES - 1);
      refresh_owed  <= '0;
    end else begin
      refresh_count <= refresh_tick ? REFRESH_BITS'(REFRESH_CYCLES - 1) : refresh_count - 1'b1;
      case ({refresh_tick, refresh_issue})
        2'b10:   if (refresh_owed != '1) refresh_owed <= refresh_owed + 1'b1;
        2'b01:   refresh_owed <= refresh_owed - 1'b1;
        default: ;
      endcase
    end

  // ---------------------------------------------------------------- sequencer
  logic [8:0] beat;

  assign beat = count[8:0] - 9'(FETCH_LEAD);

  always_ff @(posedge clk) begin
    {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_NOP;
    upd_ack       <= 1'b0;
    upd_done      <= 1'b0;
    ro_ack        <= 1'b0;
    sd_drive      <= 1'b0;
    refresh_issue <= 1'b0;

    if (timer != 0) timer <= timer - 1'b1;
    if (since_activate != '1) since_activate <= since_activate + 1'b1;
    if (wait_count != 0) wait_count <= wait_count - 1'b1;
    wait_done <= (wait_count == 0);

    case (state)
      INIT_WAIT:
        if (wait_done) begin
          {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_PRECHARGE;
          sd_a[10]    <= 1'b1;
          timer       <= TIMER_BITS'(T_RP - 1);
          init_second <= 1'b0;
          state       <= INIT_REFRESH;
        end

      INIT_REFRESH:
        if (timer == 0) begin
          {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_REFRESH;
          timer       <= TIMER_BITS'(T_RFC - 1);
          init_second <= 1'b1;
          if (init_second) state <= INIT_MODE;
        end

      INIT_MODE:
        if (timer == 0) begin
          {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_MODE;
          sd_ba      <= 2'b00;
          sd_a       <= MODE_WORD;
          sd_dqm     <= 2'b00;
          timer      <= TIMER_BITS'(T_MRD_CYCLES - 1);
          powered_up <= 1'b1;
          state      <= IDLE;
        end

      IDLE:
        if (timer == 0) begin
          count <= '0;
          if (refresh_owed != 0) begin
            {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_REFRESH;
            refresh_issue <= 1'b1;
            timer         <= TIMER_BITS'(T_RFC - 1);
          end else if (upd_valid && since_activate >= ACTIVE_BITS'(T_RC - 1)) begin
            {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_ACTIVE;
            sd_ba          <= upd_bank;
            sd_a           <= upd_row;
            since_activate <= '0;
            job_add        <= upd_add;
            job_tag        <= upd_tag;
            job_readout    <= 1'b0;
            upd_ack        <= 1'b1;
            timer          <= upd_add ? TIMER_BITS'(T_RCD - 1) : TIMER_BITS'(WRITE_WAIT);
            state          <= upd_add ? READ_BURSTS : WRITE_BURSTS;
          end else if (ro_valid && since_activate >= ACTIVE_BITS'(T_RC - 1)) begin
            {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_ACTIVE;
            sd_ba          <= ro_bank;
            sd_a           <= ro_row;
            since_activate <= '0;
            job_readout    <= 1'b1;
            job_tag        <= {7'd0, ro_tag};
            ro_ack         <= 1'b1;
            timer          <= TIMER_BITS'(T_RCD - 1);
            state          <= READ_BURSTS;
          end
        end

      READ_BURSTS:
        if (timer == 0) begin
          if (count[2:0] == 0) begin
            {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_READ;
            sd_a <= {4'b0000, count[8:0]};
          end
          count <= count + 1'b1;
          if (count == 10'd511) begin
            count <= '0;
            timer <= job_readout ? '0 : TIMER_BITS'(TURN_WAIT);
            state <= job_readout ? PRECHARGE : WRITE_BURSTS;
          end
        end

      WRITE_BURSTS:
        if (timer == 0) begin
          fetch_word <= count[8:0];

          // DQ is driven from the cycle before the first WRITE, so the
          // untimed route to the enables has a whole cycle before the first
          // beat leaves.
          if (count >= 10'(FETCH_LEAD - 1)) sd_drive <= 1'b1;
          if (count >= 10'(FETCH_LEAD) && beat[2:0] == 0) begin
            {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_WRITE;
            sd_a <= {4'b0000, beat};
          end
          count <= count + 1'b1;

          // The slot is released at the last beat, a few cycles before the
          // sequencer is idle again, so the next update request is already
          // seen there and a readout job cannot slip in between.
          if (count == 10'(511 + FETCH_LEAD)) begin
            upd_done <= 1'b1;
            timer    <= TIMER_BITS'(T_WR - 1);
            state    <= PRECHARGE;
          end
        end

      PRECHARGE:
        if (timer == 0 && since_activate >= ACTIVE_BITS'(T_RAS - 1)) begin
          {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_PRECHARGE;
          sd_a[10] <= 1'b1;
          timer    <= TIMER_BITS'(T_RP - 1);
          state    <= IDLE;
        end

      default: state <= IDLE;
    endcase

    if (rst) begin
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= CMD_INHIBIT;
      sd_cke         <= 1'b1;
      sd_dqm         <= 2'b11;
      sd_ba          <= 2'b00;
      sd_a           <= '0;
      upd_ack        <= 1'b0;
      upd_done       <= 1'b0;
      ro_ack         <= 1'b0;
      sd_drive       <= 1'b0;
      refresh_issue  <= 1'b0;
      job_add        <= 1'b0;
      job_tag        <= '0;
      job_readout    <= 1'b0;
      count          <= '0;
      init_second    <= 1'b0;
      since_activate <= '1;
      timer          <= '0;
      wait_count     <= powered_up ? WAIT_BITS'(RESTART_CYCLES) : WAIT_BITS'(POWER_UP_CYCLES);
      wait_done      <= 1'b0;
      state          <= INIT_WAIT;
    end
  end

  // ---------------------------------------------------------------- read beat tags
  // Each read beat carries its word number and destination down a delay line
  // that matches the path through the pins and back. Stage 0 is loaded with
  // the command register.
  logic [READ_DELAY:0] pipe_valid;
  logic [READ_DELAY:0] pipe_readout;
  logic [READ_DELAY:0] pipe_tag;
  logic [8:0]          pipe_word [READ_DELAY+1];

  always_ff @(posedge clk) begin
    pipe_valid   <= {pipe_valid[READ_DELAY-1:0], state == READ_BURSTS && timer == 0};
    pipe_readout <= {pipe_readout[READ_DELAY-1:0], job_readout};
    pipe_tag     <= {pipe_tag[READ_DELAY-1:0], job_tag[0]};
    pipe_word[0] <= count[8:0];
    for (int i = 1; i <= READ_DELAY; i++) pipe_word[i] <= pipe_word[i-1];
    if (rst) pipe_valid <= '0;
  end

  assign rd_valid   = pipe_valid[READ_DELAY];
  assign rd_readout = pipe_readout[READ_DELAY];
  assign rd_tag     = pipe_tag[READ_DELAY];
  assign rd_word    = pipe_word[READ_DELAY];

endmodule
