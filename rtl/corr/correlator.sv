// ============================================================================
// correlator.sv
// Correlator region: lanes, delay lines, banks and dump
// ============================================================================

module correlator
  import tarpon_pkg::*;
  import corr_pkg::*;
#(
  parameter string VARIANT = "S"
) (
  input  wire         acc_clk,
  input  wire         acc_rst,
  input  wire         rec_valid,
  input  wire  [35:0] rec_data,
  output logic        dump_valid,
  output logic [73:0] dump_data,
  input  wire         dump_ready,
  input  wire         sys_clk,
  input  wire         code_we,
  input  wire  [5:0]  code_addr,
  input  wire  [31:0] code_data,
  output logic [15:0] cfg_gates,
  output logic [7:0]  cfg_lags,
  output logic [15:0] cfg_bins,
  output logic [15:0] cfg_datagrams,
  output logic [7:0]  cfg_variant,
  output logic [7:0]  cfg_gate_rev,
  output logic        cycle_dropped
);

  // ---------------------------------------------------------------- variant
  localparam int GATES       = variant_gates(VARIANT);
  localparam int LAGS        = variant_lags(VARIANT);
  localparam int LAG_LANES   = variant_lanes(VARIANT);
  localparam int BANK_SLOTS  = BANKS / LAG_LANES;
  localparam int DELAY_DEPTH = delay_slots(LAGS) * SAMPLES_PER_GATE * 4;
  localparam int BINS        = bank_bins(GATES, LAGS);
  localparam int RAMS        = bank_rams(GATES, LAGS);
  localparam int TOTAL_BINS  = BEAMS * GATES * LAGS;

  // Lane l serves bank l in L. In S it serves the half-0 bank of residue l
  // and the half-1 bank of residue l + 1, so every lane sees at most 44 products.
  function automatic int bank_of_lane(input int lane, input int slot);
    if (LAG_LANES == BANKS) return lane;
    return slot == 0 ? 2 * lane : 2 * ((lane + 1) % 3) + 1;
  endfunction

  function automatic int lane_of_bank(input int bank);
    if (LAG_LANES == BANKS) return bank;
    return bank % 2 == 0 ? bank / 2 : (bank / 2 + 2) % 3;
  endfunction

  function automatic int slot_of_bank(input int bank);
    return LAG_LANES == BANKS ? 0 : bank % 2;
  endfunction

  // ---------------------------------------------------------------- region boundary
  logic        rst;
  logic        record_valid;
  logic [35:0] record_data;
  logic        ready;
  logic        code_write;
  logic [5:0]  code_write_address;
  logic [31:0] code_write_data;

  always_ff @(posedge acc_clk) begin
    rst          <= acc_rst;
    record_valid <= rec_valid && !acc_rst;
    record_data  <= rec_data;
    ready        <= dump_ready;
  end

  always_ff @(posedge sys_clk) begin
    code_write         <= code_we;
    code_write_address <= code_addr;
    code_write_data    <= code_data;
  end

  always_ff @(posedge acc_clk) begin
    cfg_gates     <= 16'(GATES);
    cfg_lags      <= 8'(LAGS);
    cfg_bins      <= 16'(TOTAL_BINS);
    cfg_datagrams <= 16'(TOTAL_BINS / 64);
    cfg_variant   <= VARIANT == "L" ? 8'h4C : 8'h53;
    cfg_gate_rev  <= VARIANT == "L" ? 8'd0 : 8'(S_GATE_REV);
  end

  // ---------------------------------------------------------------- code table
  logic [5:0]  code_address;
  logic [31:0] code_row;

  corr_code_table code_table (
    .sys_clk       (sys_clk),
    .write         (code_write),
    .write_address (code_write_address),
    .write_data    (code_write_data),
    .acc_clk       (acc_clk),
    .read_address  (code_address),
    .read_data     (code_row)
  );

  // ---------------------------------------------------------------- sequencer
  logic [BANKS-1:0]       delay_write;
  /* verilator lint_off UNUSEDSIGNAL */
  // The top bit is idle in S, whose delay lines hold 480 words.
  logic [DELAY_WIDTH-1:0] delay_write_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]            delay_write_data;
  logic                   queue_job_start;
  job_t                   queue_job;
  logic [LAG_LANES-1:0]   job_start;
  logic [LAG_LANES-1:0]   job_load;
  job_t [LAG_LANES-1:0]   job;
  logic                   jobs_idle;
  logic                   work_valid;
  work_t                  work;
  logic                   banks_busy;

  corr_sequencer #(.GATES(GATES), .LAGS(LAGS)) sequencer (
    .clk           (acc_clk),
    .rst           (rst),
    .rec_valid     (record_valid),
    .rec_data      (record_data),
    .code_address  (code_address),
    .code_row      (code_row),
    .delay_write   (delay_write),
    .delay_address (delay_write_address),
    .delay_data    (delay_write_data),
    .job_start     (queue_job_start),
    .job           (queue_job),
    .jobs_idle     (jobs_idle),
    .work_valid    (work_valid),
    .work          (work),
    .banks_busy    (banks_busy),
    .cycle_dropped (cycle_dropped)
  );

  // ---------------------------------------------------------------- delay lines and lanes
  logic [LAG_LANES-1:0][DELAY_WIDTH-1:0]   lane_delay_address;
  logic [BANKS-1:0][31:0]              delay_read_data;
  logic [LAG_LANES-1:0]                    lane_valid_a;
  logic [LAG_LANES-1:0]                    lane_valid_b;
  logic [LAG_LANES-1:0][BANK_WIDTH-1:0]    lane_address;
  logic [LAG_LANES-1:0][PRODUCT_WIDTH-1:0] lane_re;
  logic [LAG_LANES-1:0][PRODUCT_WIDTH-1:0] lane_im;
  logic [LAG_LANES-1:0]                    lane_busy;

  // Sample m of beam b sits in the RAM of its gate residue and beam half, so
  // each RAM has one reader, the lane of the bank with the same index.
  for (genvar r = 0; r < BANKS; r++) begin : delay_line
    corr_ram #(.WIDTH(32), .DEPTH(DELAY_DEPTH)) ram (
      .clk           (acc_clk),
      .write         (delay_write[r]),
      .write_address ($clog2(DELAY_DEPTH)'(delay_write_address)),
      .write_data    (delay_write_data),
      .read_address  ($clog2(DELAY_DEPTH)'(lane_delay_address[lane_of_bank(r)])),
      .read_zero     (1'b0),
      .read_data     (delay_read_data[r])
    );
  end

  // Each lane takes the job from its own register, a cycle after the queue,
  // so the queue's enable and the job bits cross to the lanes register to
  // register. Every lane sees the same extra cycle. A lane's schedule
  // registers drive the delay line addresses and its sample registers the
  // multipliers, and the two are placed apart, so each group has a start copy
  // of its own. The copies are packed vectors, because synthesis merged the
  // registers of an unpacked array across lanes in spite of keep.
  for (genvar l = 0; l < LAG_LANES; l++) begin : job_copy
    (* keep *) always_ff @(posedge acc_clk) begin
      job_start[l] <= queue_job_start & ~rst;
      job_load[l]  <= queue_job_start & ~rst;
      job[l]       <= queue_job;
    end
  end

  for (genvar l = 0; l < LAG_LANES; l++) begin : lane
    localparam int BANK_A = bank_of_lane(l, 0);
    localparam int BANK_B = bank_of_lane(l, BANK_SLOTS - 1);

    corr_lane #(
      .GATES      (GATES),
      .LAGS       (LAGS),
      .BANK_SLOTS (BANK_SLOTS),
      .RESIDUE_A  (BANK_A / 2),
      .HALF_A     (BANK_A % 2),
      .RESIDUE_B  (BANK_B / 2),
      .HALF_B     (BANK_B % 2)
    ) unit (
      .clk             (acc_clk),
      .rst             (rst),
      .job_start       (job_start[l]),
      .job_load        (job_load[l]),
      .job             (job[l]),
      .delay_address   (lane_delay_address[l]),
      .delay_data_a    (delay_read_data[BANK_A]),
      .delay_data_b    (delay_read_data[BANK_B]),
      .product_valid_a (lane_valid_a[l]),
      .product_valid_b (lane_valid_b[l]),
      .product_address (lane_address[l]),
      .product_re      (lane_re[l]),
      .product_im      (lane_im[l]),
      .busy            (lane_busy[l])
    );
  end

  // ---------------------------------------------------------------- transport to banks
  bank_op_t [BANKS-1:0] product_op;
  logic     [BANKS-1:0] dump_bank;
  bank_op_t             dump_op;
  bank_op_t [BANKS-1:0] bank_op;

  always_ff @(posedge acc_clk)
    for (int b = 0; b < BANKS; b++) begin
      if (rst) product_op[b].valid <= 1'b0;
      else     product_op[b].valid <= slot_of_bank(b) == 0 ? lane_valid_a[lane_of_bank(b)]
                                                           : lane_valid_b[lane_of_bank(b)];
      product_op[b].clear   <= 1'b0;
      product_op[b].forward <= 1'b0;
      product_op[b].address <= lane_address[lane_of_bank(b)];
      product_op[b].re      <= lane_re[lane_of_bank(b)];
      product_op[b].im      <= lane_im[lane_of_bank(b)];
    end

  always_comb
    for (int b = 0; b < BANKS; b++)
      bank_op[b] = dump_bank[b] ? dump_op : product_op[b];

  // ---------------------------------------------------------------- banks
  logic [BANKS-1:0]                forward_valid;
  logic [BANKS-1:0][BIN_WIDTH-1:0] forward_re;
  logic [BANKS-1:0][BIN_WIDTH-1:0] forward_im;
  logic [BANKS-1:0]                bank_busy;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    corr_bank #(.BINS(BINS)) unit (
      .clk           (acc_clk),
      .rst           (rst),
      .op            (bank_op[b]),
      .forward_valid (forward_valid[b]),
      .forward_re    (forward_re[b]),
      .forward_im    (forward_im[b]),
      .busy          (bank_busy[b])
    );
  end

  // ---------------------------------------------------------------- dump
  logic             drained;
  logic [BANKS-1:0] transport_busy;

  always_comb
    for (int b = 0; b < BANKS; b++) transport_busy[b] = product_op[b].valid;

  // The queue, lane and bank flags are registered at their units and each
  // also covers the work arriving there, so drained is never early, only a
  // cycle late.
  always_ff @(posedge acc_clk)
    drained <= jobs_idle && job_start == '0 && lane_busy == '0 && transport_busy == '0 &&
               bank_busy == '0;

  corr_dump #(.GATES(GATES), .LAGS(LAGS), .RAMS(RAMS)) dump (
    .clk           (acc_clk),
    .rst           (rst),
    .halt          (acc_rst),
    .work_valid    (work_valid),
    .work          (work),
    .busy          (banks_busy),
    .drained       (drained),
    .op_bank       (dump_bank),
    .op            (dump_op),
    .forward_valid (forward_valid),
    .forward_re    (forward_re),
    .forward_im    (forward_im),
    .ready         (ready),
    .dump_valid    (dump_valid),
    .dump_data     (dump_data)
  );

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  always_ff @(posedge acc_clk)
    if (!rst)
      for (int b = 0; b < BANKS; b++)
        if (dump_bank[b] && product_op[b].valid)
          $error("%m: product for bank %0d met a dump operation and was lost", b);
`endif

endmodule
