// ============================================================================
// sdram_model.sv
// 256 Mbit x16 SDR SDRAM with timing checks
// ============================================================================

`timescale 1ps/1ps

// Behavioural models update their state in order within an edge.
/* verilator lint_off BLKSEQ */

module sdram_model #(
  // Assumed figures of a -7 class part (143 MHz at CL3), since the board part is not named
  parameter longint T_CK_MIN         = 7_000,
  parameter longint T_RCD            = 15_000,
  parameter longint T_RP             = 15_000,
  parameter longint T_RAS_MIN        = 37_000,
  parameter longint T_RAS_MAX        = 120_000_000,
  parameter longint T_RC             = 60_000,
  parameter longint T_RRD            = 14_000,
  parameter longint T_RFC            = 66_000,
  parameter longint T_WR             = 15_000,         // one clock plus 7 ns at 125 MHz
  parameter longint T_MRD_CLOCKS     = 2,
  parameter longint T_AC             = 5_400,
  parameter longint T_OH             = 2_700,
  parameter longint T_LZ             = 1_000,
  parameter longint T_HZ             = 5_400,
  parameter longint T_SETUP          = 1_500,
  parameter longint T_HOLD           = 800,
  parameter longint T_POWER_UP       = 200_000_000,
  parameter longint T_REFI           = 7_812_500,      // 64 ms over 8192 refreshes
  parameter longint REFRESH_SLACK    = 8,              // refreshes that may be postponed
  parameter longint CAS_LATENCY      = 3,
  // Set when host_drives carries the controller's DQ output enable
  parameter bit     HOST_DRIVE_WIRED = 1'b0,
  // Set for a controller that issues only whole aligned bursts of a sequential mode,
  // without auto precharge or BURST TERMINATE, so that any cut burst is an error
  parameter bit     WHOLE_BURSTS     = 1'b0,
  // Board and I/O cell delays, assumed. DELAY_OUT covers an output cell and the flight
  // to the part (2,758 to 3,336 ps), and DELAY_IN the flight back and an input buffer
  // (1,121 to 1,370 ps). The defaults are the middle of each range.
  parameter longint DELAY_OUT        = 3_047,
  parameter longint DELAY_IN         = 1_246
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [12:0] addr,
  input  wire [1:0]  dqm,
  inout  wire [15:0] dq,
  input  wire        host_drives = 1'b0
);

  import tb_pkg::*;

  // Refresh rule: consecutive AUTO REFRESH commands are at most 9 T_REFI apart, and
  // from the end of initialisation at time t no fewer than (t - t_init) / T_REFI - 8
  // have been issued.
  localparam longint REFRESH_GAP_MAX = (REFRESH_SLACK + 1) * T_REFI;

  typedef enum logic [3:0] {NOP, ACTIVE, READ, WRITE, TERMINATE, PRECHARGE, REFRESH, MODE,
                            DESELECT} command_t;

  typedef enum int {POWER_UP, PRECHARGED, REFRESHED_ONCE, REFRESHED, READY} init_t;

  // ---------------------------------------------------------------- board
  // The ports are the controller's pins, and everything below works at the part's own
  // pins. Both delays are inertial, so each must stay below the shortest pulse on its
  // path: half a clock period out, and tAC - tOH back.
  wire        part_clk;
  wire        part_cke;
  wire        part_cs_n;
  wire        part_ras_n;
  wire        part_cas_n;
  wire        part_we_n;
  wire [1:0]  part_ba;
  wire [12:0] part_addr;
  wire [1:0]  part_dqm;
  wire [15:0] part_dq;
  wire        part_host_drives;

  assign #(DELAY_OUT) part_clk         = clk;
  assign #(DELAY_OUT) part_cke         = cke;
  assign #(DELAY_OUT) part_cs_n        = cs_n;
  assign #(DELAY_OUT) part_ras_n       = ras_n;
  assign #(DELAY_OUT) part_cas_n       = cas_n;
  assign #(DELAY_OUT) part_we_n        = we_n;
  assign #(DELAY_OUT) part_ba          = ba;
  assign #(DELAY_OUT) part_addr        = addr;
  assign #(DELAY_OUT) part_dqm         = dqm;
  assign #(DELAY_OUT) part_dq          = dq;
  assign #(DELAY_OUT) part_host_drives = host_drives;

  // ---------------------------------------------------------------- storage
  logic [15:0] memory [int unsigned];
  int          unwritten_reads;

  function automatic int unsigned key(int bank, int row, int column);
    return (32'(bank) << 22) | (32'(row) << 9) | 32'(column);
  endfunction

  // ---------------------------------------------------------------- device state
  init_t   init_state;
  longint  first_clock_ps;
  longint  last_clock_ps;
  longint  edge_count;
  longint  mode_edge;
  longint  last_refresh_ps;
  longint  init_done_ps;
  longint  refreshes;
  longint  worst_refresh_debt;
  bit      refresh_gap_flagged;
  bit      refresh_debt_flagged;
  longint  last_active_ps;
  int      violations;
  int      commands;

  int      burst_length;
  bit      interleaved;
  bit      single_write;
  longint  read_latency;

  bit      bank_open [4];
  bit      row_overdue [4];
  int      bank_row [4];
  longint  active_ps [4];
  longint  precharge_ps [4];
  longint  write_end_ps [4];

  bit      write_active;
  int      write_bank;
  int      write_row;
  int      write_column;
  int      write_index;
  int      write_length;

  typedef struct {
    longint due_edge;
    int     bank;
    int     row;
    int     column;
  } read_slot_t;

  read_slot_t read_slots [$];
  logic [1:0] dqm_history [4];

  // Read by testbenches only
  /* verilator lint_off UNUSEDSIGNAL */
  bit      initialized;
  longint  read_commands;
  longint  write_commands;
  longint  last_write_ps;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- data output
  logic [15:0] dq_value;
  // The contention check watches the enable between edges as well.
  /* verilator lint_off SYNCASYNCNET */
  logic [1:0]  dq_enable;
  /* verilator lint_on SYNCASYNCNET */

  wire [15:0]  pin_value;
  wire [1:0]   pin_enable;

  assign #(DELAY_IN) pin_value  = dq_value;
  assign #(DELAY_IN) pin_enable = dq_enable;

  assign dq[7:0]  = pin_enable[0] ? pin_value[7:0]  : 8'hzz;
  assign dq[15:8] = pin_enable[1] ? pin_value[15:8] : 8'hzz;

  // Output after one edge. Between T_OH and T_AC the bus carries the inverted word, so a
  // capture outside the valid window reads wrong data. A lane that stops driving is
  // released only at T_HZ, the latest time the part may float it.
  task automatic drive_edge(longint onset, logic [15:0] word, logic [1:0] enable);
    logic [1:0] held;
    held = dq_enable;
    #(onset);
    dq_value  = ~word;
    dq_enable = held | enable;
    #(T_AC - onset);
    if (enable != 2'b00) dq_value = word;
    if (T_HZ > T_AC) #(T_HZ - T_AC);
    dq_enable = enable;
  endtask

  // ---------------------------------------------------------------- pin timing
  // Every input is held to setup and hold at every rising edge, used by the command or
  // not. Write data is held to them at every edge while the controller drives DQ.
  longint ctrl_change_ps;
  longint addr_change_ps;
  longint dqm_change_ps;
  longint dq_change_ps;
  longint edge_ps;

  function automatic void violation(string message);
    violations++;
    fail({"SDRAM ", message});
  endfunction

  function automatic bit host_on_dq();
    return HOST_DRIVE_WIRED ? part_host_drives : dq_enable == 2'b00;
  endfunction

  always @(part_cke or part_cs_n or part_ras_n or part_cas_n or part_we_n) begin
    if (now() - edge_ps < T_HOLD)
      violation($sformatf("command hold %0d ps", now() - edge_ps));
    ctrl_change_ps = now();
  end

  always @(part_ba or part_addr) begin
    if (now() - edge_ps < T_HOLD)
      violation($sformatf("address hold %0d ps", now() - edge_ps));
    addr_change_ps = now();
  end

  always @(part_dqm) begin
    if (now() - edge_ps < T_HOLD)
      violation($sformatf("DQM hold %0d ps", now() - edge_ps));
    dqm_change_ps = now();
  end

  always @(part_dq) begin
    if (host_on_dq()) begin
      if (now() - edge_ps < T_HOLD)
        violation($sformatf("DQ hold %0d ps", now() - edge_ps));
      dq_change_ps = now();
    end
  end

  always @(dq_enable or part_host_drives)
    if (dq_enable != 2'b00 && part_host_drives) violation("DQ driven by both sides");

  // ---------------------------------------------------------------- write drive lead
  // The controller must drive DQ from the clock edge before each WRITE edge, so
  // that the routed delay of its output enables never reaches the first beat.
  // With host_drives wired, its output enable tells. Otherwise every pin must
  // be driven and not by the part, which only a four-state simulator can see.
  // A floating pin reads as 0 in Verilator, so there the check needs the wire.
  wire [15:0] dq_floating;
  wire        pins_driven;
  wire        part_pins_driven;
  bit         host_drove_before;
  bit         lead_unchecked;

  for (genvar i = 0; i < 16; i++) begin : pin_state
    assign dq_floating[i] = dq[i] === 1'bz;
  end

  assign pins_driven = dq_floating == 16'h0000 && pin_enable == 2'b00;
  assign #(DELAY_OUT) part_pins_driven = pins_driven;

  function automatic void check_write_lead();
`ifdef VERILATOR
    if (!HOST_DRIVE_WIRED) begin
      if (!lead_unchecked) note("SDRAM: DQ drive before WRITE not checked, host_drives not wired");
      lead_unchecked = 1;
      return;
    end
`endif
    if (!host_drove_before) begin
      violation("WRITE with DQ not driven by the controller at the clock edge before it");
      note("SDRAM: the DQ output enables must rise a clock before the WRITE command edge");
      finish();
    end
  endfunction

  // ---------------------------------------------------------------- command checks
  function automatic void check_common(command_t command);
    if (edge_count - mode_edge < T_MRD_CLOCKS)
      violation($sformatf("%s %0d clocks after MODE REGISTER SET",
                          command.name(), edge_count - mode_edge));
    if (now() - last_refresh_ps < T_RFC)
      violation($sformatf("%s %0d ps after AUTO REFRESH (tRFC)",
                          command.name(), now() - last_refresh_ps));
  endfunction

  function automatic void check_all_idle(command_t command);
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_open[bank])
        violation($sformatf("%s with bank %0d open", command.name(), bank));
      if (now() - precharge_ps[bank] < T_RP)
        violation($sformatf("%s %0d ps after precharge of bank %0d (tRP)",
                            command.name(), now() - precharge_ps[bank], bank));
    end
  endfunction

  // A PRECHARGE to an idle bank also starts tRP, the stricter reading of the rule.
  function automatic void close_bank(int bank);
    if (bank_open[bank]) begin
      if (now() - active_ps[bank] < T_RAS_MIN)
        violation($sformatf("PRECHARGE of bank %0d %0d ps after ACTIVE (tRAS)",
                            bank, now() - active_ps[bank]));
      if (!row_overdue[bank] && now() - active_ps[bank] > T_RAS_MAX)
        violation($sformatf("row of bank %0d open for %0d ps (tRAS max)",
                            bank, now() - active_ps[bank]));
      if (now() - write_end_ps[bank] < T_WR)
        violation($sformatf("PRECHARGE of bank %0d %0d ps after write data (tWR)",
                            bank, now() - write_end_ps[bank]));
    end
    bank_open[bank] = 0;
    if (precharge_ps[bank] < now()) precharge_ps[bank] = now();
  endfunction

  function automatic int burst_column(int base, int index);
    if (burst_length == 512) return (base + index) % 512;
    if (interleaved) return (base & ~(burst_length - 1)) | ((base ^ index) & (burst_length - 1));
    return (base & ~(burst_length - 1)) | ((base + index) & (burst_length - 1));
  endfunction

  function automatic void load_mode(logic [12:0] value);
    case (value[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      3'd7: burst_length = 512;
      default: violation($sformatf("reserved burst length code %0d", value[2:0]));
    endcase
    interleaved  = value[3];
    single_write = value[9];
    if (value[6:4] != 3'(CAS_LATENCY))
      violation($sformatf("CAS latency %0d, the part is run at %0d", value[6:4], CAS_LATENCY));
    // Read data follows the programmed latency, as the part does, so a wrong setting is
    // caught by the check above even when the capture matches it.
    if (value[6:4] == 3'd2 || value[6:4] == 3'd3) read_latency = longint'(value[6:4]);
    if (value[8:7] != 2'b00 || value[12:10] != 3'b000)
      violation($sformatf("reserved mode register bits in %04h", value));
    if (burst_length == 512 && interleaved)
      violation("full-page burst with interleaved order");
    if (WHOLE_BURSTS && (interleaved || single_write || burst_length == 512))
      violation($sformatf("mode %04h has a burst mode the controller never uses", value));
  endfunction

  function automatic bit reads_due(longint from_edge, int bank);
    foreach (read_slots[i])
      if (read_slots[i].due_edge >= from_edge && (bank < 0 || read_slots[i].bank == bank))
        return 1;
    return 0;
  endfunction

  function automatic void start_read(int bank, int column, bit auto_precharge,
                                     longint period_ps);
    if (WHOLE_BURSTS && reads_due(edge_count + read_latency, -1))
      violation("read burst cut by READ");
    while (read_slots.size() > 0 && read_slots[$].due_edge >= edge_count + read_latency)
      void'(read_slots.pop_back());
    for (int i = 0; i < burst_length; i++)
      read_slots.push_back('{edge_count + read_latency + longint'(i), bank, bank_row[bank],
                             burst_column(column, i)});
    if (auto_precharge) begin
      bank_open[bank] = 0;
      precharge_ps[bank] = now() + longint'(burst_length) * period_ps;
      if (precharge_ps[bank] < active_ps[bank] + T_RAS_MIN)
        precharge_ps[bank] = active_ps[bank] + T_RAS_MIN;
    end
  endfunction

  // A WRITE cuts a read burst. Read data due at the WRITE edge must have been masked
  // by DQM two clocks earlier, or both sides drive DQ.
  function automatic void cut_reads(longint from_edge, bit by_write);
    while (read_slots.size() > 0 && read_slots[$].due_edge >= from_edge) begin
      if (by_write && read_slots[$].due_edge == edge_count
          && dqm_history[2'(edge_count + 2)] != 2'b11)
        violation("WRITE while unmasked read data is on DQ");
      void'(read_slots.pop_back());
    end
  endfunction

  function automatic void take_write_word(logic [15:0] word, logic [1:0] mask);
    int unsigned location;
    logic [15:0] old;
    location = key(write_bank, write_row, burst_column(write_column, write_index));
    old = memory.exists(location) ? memory[location] : 16'h0000;
    if (!mask[0]) old[7:0] = word[7:0];
    if (!mask[1]) old[15:8] = word[15:8];
    if (mask != 2'b11) memory[location] = old;
    write_end_ps[write_bank] = now();
    last_write_ps = now();
    if (HOST_DRIVE_WIRED && mask != 2'b11 && !part_host_drives)
      violation("write beat with DQ not driven");
    if (now() - dq_change_ps < T_SETUP)
      violation($sformatf("DQ setup %0d ps", now() - dq_change_ps));
    write_index++;
    if (write_index == write_length) write_active = 0;
  endfunction

  function automatic void process_command(command_t command, int bank, logic [12:0] address,
                                          logic [15:0] data_in, logic [1:0] mask_in,
                                          longint period_ps);
    int earlier_violations;
    earlier_violations = violations;

    // initialisation order
    commands++;
    if (init_state == POWER_UP && now() - first_clock_ps < T_POWER_UP)
      violation($sformatf("%s %0d ps after the first clock, before the power-up wait",
                          command.name(), now() - first_clock_ps));
    case (init_state)
      POWER_UP:
        if (command == PRECHARGE && address[10]) init_state = PRECHARGED;
        else violation($sformatf("%s before PRECHARGE ALL of initialisation",
                                 command.name()));
      PRECHARGED, REFRESHED_ONCE:
        if (command == REFRESH) init_state = init_t'(init_state + 1);
        else if (command != PRECHARGE)
          violation($sformatf("%s before two AUTO REFRESH of initialisation",
                              command.name()));
      REFRESHED:
        if (command == MODE) init_state = READY;
        else if (command != REFRESH && command != PRECHARGE)
          violation($sformatf("%s before MODE REGISTER SET of initialisation",
                              command.name()));
      default: ;
    endcase

    // controller usage
    if (WHOLE_BURSTS) begin
      if (command == TERMINATE)
        violation("BURST TERMINATE, which the controller never issues");
      if (command inside {READ, WRITE} && address[10])
        violation($sformatf("%s with auto precharge, which the controller never uses",
                            command.name()));
      if (command inside {READ, WRITE} && (int'(address[8:0]) & (burst_length - 1)) != 0)
        violation($sformatf("%s burst not aligned at column %0d", command.name(),
                            address[8:0]));
      if (write_active && (command inside {READ, WRITE}
                           || (command == PRECHARGE && (address[10] || bank == write_bank))))
        violation($sformatf("write burst cut by %s", command.name()));
      if (command == PRECHARGE && reads_due(edge_count + read_latency,
                                            address[10] ? -1 : bank))
        violation("read burst cut by PRECHARGE");
    end

    // command
    if (write_active && (command inside {READ, WRITE, TERMINATE}
                         || (command == PRECHARGE && (address[10] || bank == write_bank))))
      write_active = 0;

    case (command)
      ACTIVE: begin
        check_common(command);
        if (bank_open[bank])
          violation($sformatf("ACTIVE to open bank %0d", bank));
        if (now() - precharge_ps[bank] < T_RP)
          violation($sformatf("ACTIVE %0d ps after precharge of bank %0d (tRP)",
                              now() - precharge_ps[bank], bank));
        if (now() - active_ps[bank] < T_RC)
          violation($sformatf("ACTIVE %0d ps after ACTIVE of bank %0d (tRC)",
                              now() - active_ps[bank], bank));
        if (now() - last_active_ps < T_RRD)
          violation($sformatf("ACTIVE %0d ps after ACTIVE of another bank (tRRD)",
                              now() - last_active_ps));
        bank_open[bank] = 1;
        row_overdue[bank] = 0;
        bank_row[bank] = int'(address);
        active_ps[bank] = now();
        last_active_ps = now();
      end

      READ, WRITE: begin
        check_common(command);
        if (!bank_open[bank])
          violation($sformatf("%s to bank %0d with no open row", command.name(), bank));
        if (now() - active_ps[bank] < T_RCD)
          violation($sformatf("%s %0d ps after ACTIVE of bank %0d (tRCD)",
                              command.name(), now() - active_ps[bank], bank));
        if (command == READ) begin
          read_commands++;
          start_read(bank, int'(address[8:0]), address[10], period_ps);
        end else begin
          write_commands++;
          check_write_lead();
          if (WHOLE_BURSTS && reads_due(edge_count, -1))
            violation("read burst cut by WRITE");
          cut_reads(edge_count, 1);
          write_active = 1;
          write_bank   = bank;
          write_row    = bank_row[bank];
          write_column = int'(address[8:0]);
          write_index  = 0;
          write_length = single_write ? 1 : burst_length;
          take_write_word(data_in, mask_in);
          if (address[10]) begin
            bank_open[bank] = 0;
            precharge_ps[bank] = now() + longint'(write_length) * period_ps - period_ps + T_WR;
          end
        end
      end

      TERMINATE: cut_reads(edge_count + read_latency, 0);

      PRECHARGE: begin
        check_common(command);
        for (int b = 0; b < 4; b++)
          if (address[10] || b == bank) begin
            close_bank(b);
            if (read_slots.size() > 0 && read_slots[0].bank == b)
              cut_reads(edge_count + read_latency, 0);
          end
      end

      REFRESH: begin
        check_common(command);
        check_all_idle(command);
        last_refresh_ps = now();
        refresh_gap_flagged = 0;
        if (init_state == READY) refreshes++;
      end

      MODE: begin
        check_common(command);
        check_all_idle(command);
        load_mode(address);
        mode_edge = edge_count;
        if (init_done_ps < 0) begin
          init_done_ps = now();
          refreshes = 0;
          initialized = 1;
        end
      end

      default: ;
    endcase

    if (violations == earlier_violations) pass();
  endfunction

  // ---------------------------------------------------------------- clock edge
  always @(posedge part_clk) begin
    command_t command;
    int       bank;
    logic [12:0] address;
    logic [15:0] data_in;
    logic [1:0]  mask_in;
    longint      period_ps;

    address = part_addr;
    bank = int'(part_ba);
    data_in = part_dq;
    mask_in = part_dqm;

    if (first_clock_ps < 0) first_clock_ps = now();
    else if (now() - edge_ps < T_CK_MIN)
      violation($sformatf("clock period %0d ps", now() - edge_ps));
    last_clock_ps = edge_ps;
    edge_ps = now();
    period_ps = now() - last_clock_ps;
    edge_count++;
    dqm_history[2'(edge_count)] = mask_in;

    // input setup
    if (now() - ctrl_change_ps < T_SETUP)
      violation($sformatf("command setup %0d ps", now() - ctrl_change_ps));
    if (now() - addr_change_ps < T_SETUP)
      violation($sformatf("address setup %0d ps", now() - addr_change_ps));
    if (now() - dqm_change_ps < T_SETUP)
      violation($sformatf("DQM setup %0d ps", now() - dqm_change_ps));
    if (init_state != POWER_UP && !part_cke) violation("CKE low after initialisation started");

    // decode
    if (part_cs_n) command = DESELECT;
    else case ({part_ras_n, part_cas_n, part_we_n})
      3'b111: command = NOP;
      3'b011: command = ACTIVE;
      3'b101: command = READ;
      3'b100: command = WRITE;
      3'b110: command = TERMINATE;
      3'b010: command = PRECHARGE;
      3'b001: command = REFRESH;
      default: command = MODE;
    endcase
    if (!part_cke) command = NOP;

    // command
    if (command != NOP && command != DESELECT)
      process_command(command, bank, address, data_in, mask_in, period_ps);
    if (write_active && command != WRITE) take_write_word(data_in, mask_in);
    host_drove_before = HOST_DRIVE_WIRED ? part_host_drives : part_pins_driven;

    // rows open too long
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && !row_overdue[b] && now() - active_ps[b] > T_RAS_MAX) begin
        row_overdue[b] = 1;
        violation($sformatf("row of bank %0d open for %0d ps (tRAS max)",
                            b, now() - active_ps[b]));
      end

    // refresh schedule
    if (init_done_ps >= 0) begin
      longint due;
      due = (now() - init_done_ps) / T_REFI;
      if (due - refreshes > worst_refresh_debt) worst_refresh_debt = due - refreshes;
      if (!refresh_gap_flagged && now() - last_refresh_ps > REFRESH_GAP_MAX) begin
        refresh_gap_flagged = 1;
        violation($sformatf("no AUTO REFRESH for %0d ps", now() - last_refresh_ps));
      end
      if (refreshes < due - REFRESH_SLACK) begin
        if (!refresh_debt_flagged)
          violation($sformatf("%0d refreshes since initialisation, %0d due", refreshes, due));
        refresh_debt_flagged = 1;
      end else
        refresh_debt_flagged = 0;
    end

    // read data for the next edge, masked by DQM of the edge before this one
    while (read_slots.size() > 0 && read_slots[0].due_edge <= edge_count)
      void'(read_slots.pop_front());
    if (read_slots.size() > 0 && read_slots[0].due_edge == edge_count + 1) begin
      int unsigned location;
      logic [15:0] word;
      logic [1:0]  enable;
      location = key(read_slots[0].bank, read_slots[0].row, read_slots[0].column);
      enable = ~dqm_history[2'(edge_count + 3)];
      if (memory.exists(location)) word = memory[location];
      else begin
        word = 16'hDEAD;
        if (enable != 2'b00) begin
          unwritten_reads++;
          violation($sformatf("read of unwritten word in bank %0d row %0d column %0d",
                              read_slots[0].bank, read_slots[0].row, read_slots[0].column));
        end
      end
      fork
        drive_edge((dq_enable != 2'b00) ? T_OH : T_LZ, word, enable);
      join_none
    end else if (dq_enable != 2'b00) begin
      fork
        drive_edge(T_OH, dq_value, 2'b00);
      join_none
    end
  end

  // ---------------------------------------------------------------- end of run
  initial begin
    wait (ending);
    final_checks();
  end

  function automatic void final_checks();
    for (int bank = 0; bank < 4; bank++)
      if (bank_open[bank] && !row_overdue[bank] && now() - active_ps[bank] > T_RAS_MAX)
          violation($sformatf("row of bank %0d open for %0d ps (tRAS max)",
                              bank, now() - active_ps[bank]));
    if (now() > 2 * T_POWER_UP + 1_000_000_000 && init_state != READY)
      violation("never initialised");
    note($sformatf("SDRAM: %0d commands, %0d refreshes, %0d timing violations", commands,
                   refreshes, violations));
    note($sformatf("SDRAM: %0d words held, %0d reads of unwritten words", memory.size(),
                   unwritten_reads));
  endfunction

  initial begin
    init_state      = POWER_UP;
    first_clock_ps  = -1;
    edge_ps         = -1_000_000;
    last_clock_ps   = -1_000_000;
    edge_count      = 0;
    mode_edge       = -100;
    last_refresh_ps = -1_000_000;
    init_done_ps    = -1;
    last_active_ps  = -1_000_000;
    burst_length    = 1;
    read_latency    = CAS_LATENCY;
    dq_value        = '0;
    dq_enable       = 2'b00;
    ctrl_change_ps  = -1_000_000;
    addr_change_ps  = -1_000_000;
    dqm_change_ps   = -1_000_000;
    dq_change_ps    = -1_000_000;
    last_write_ps   = -1;
    for (int bank = 0; bank < 4; bank++) begin
      bank_open[bank]    = 0;
      active_ps[bank]    = -1_000_000;
      precharge_ps[bank] = -1_000_000;
      write_end_ps[bank] = -1_000_000;
    end
  end

endmodule
