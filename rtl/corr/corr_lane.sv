// ============================================================================
// corr_lane.sv
// Lag lane: schedule, complex product, rounding and sign
// ============================================================================

module corr_lane
  import tarpon_pkg::*;
  import corr_pkg::*;
#(
  parameter int GATES      = 192,
  parameter int LAGS       = 16,
  parameter int BANK_SLOTS = 2,
  parameter int RESIDUE_A  = 0,
  parameter int HALF_A     = 0,
  parameter int RESIDUE_B  = 1,
  parameter int HALF_B     = 1
) (
  input  wire                             clk,
  input  wire                             rst,

  input  wire                             job_start,
  input  wire                             job_load,
  input  job_t                            job,

  output logic [DELAY_WIDTH-1:0]          delay_address,
  input  wire  [31:0]                     delay_data_a,
  input  wire  [31:0]                     delay_data_b,

  output logic                            product_valid_a,
  output logic                            product_valid_b,
  output logic [BANK_WIDTH-1:0]           product_address,
  output logic signed [PRODUCT_WIDTH-1:0] product_re,
  output logic signed [PRODUCT_WIDTH-1:0] product_im,
  output logic                            busy
);

  localparam int SLOTS       = delay_slots(LAGS);
  localparam int LAG_WIDTH   = $clog2(LAGS);
  localparam int SLOT_STEP   = SAMPLES_PER_GATE * 4;
  localparam int WRAP_STEP   = (SLOTS - 1) * SLOT_STEP;
  localparam int GROUP_MAX_A = (GATES - 1 - RESIDUE_A) / 3;
  localparam int GROUP_MAX_B = (GATES - 1 - RESIDUE_B) / 3;
  localparam int GROUP_BITS  = BANK_WIDTH - 2 - LAG_WIDTH;

  // ---------------------------------------------------------------- first lag of a bank
  // group is two's complement and goes negative below gate 0.
  typedef struct packed {
    logic [5:0]             lag;
    logic [GROUP_WIDTH:0]   group;
    logic [SLOT_WIDTH-1:0]  slot;
    logic [DELAY_WIDTH-1:0] address;
    logic [3:0]             count;
  } lag_start_t;

  // The newest gate h has residue source.gate_residue, and the first gate of this
  // residue at or below h is h - d.
  function automatic lag_start_t first_lag(input int residue, input position_t source);
    lag_start_t start;
    int         distance;
    if (residue <= int'(source.gate_residue)) begin
      distance      = int'(source.gate_residue) - residue;
      start.group   = {1'b0, source.gate_group};
      start.slot    = source.slot;
      start.address = source.address;
    end else begin
      distance      = int'(source.gate_residue) + 3 - residue;
      start.group   = {1'b0, source.gate_group} - 1'b1;
      start.slot    = source.slot_prev;
      start.address = source.address_prev;
    end
    start.lag   = 6'(distance);
    start.count = 4'((LAGS - distance + 2) / 3);
    return start;
  endfunction

  // ---------------------------------------------------------------- schedule
  logic                  active;
  logic                  bank_slot;
  logic [1:0]            beam;
  lag_start_t            current;
  lag_start_t            second;
  logic [1:0][3:0][31:0] lane_sample;
  logic [31:0]           lane_code;
  logic                  in_range;

  // Only the active flag is reset, so the wide job registers load without the
  // reset in their enables.
  always_ff @(posedge clk) begin
    if (job_start) begin
      active    <= 1'b1;
      bank_slot <= 1'b0;
      beam      <= '0;
      current   <= first_lag(RESIDUE_A, job.position);
      second    <= first_lag(RESIDUE_B, job.position);
    end else if (active) begin
      beam <= beam + 1'b1;
      if (beam == 2'd3) begin
        if (current.count == 4'd1) begin
          if (BANK_SLOTS == 2 && !bank_slot) begin
            bank_slot <= 1'b1;
            current   <= second;
          end else begin
            active <= 1'b0;
          end
        end else begin
          current.count <= current.count - 1'b1;
          current.lag   <= current.lag + 6'd3;
          current.group <= current.group - 1'b1;
          if (current.slot == '0) begin
            current.slot    <= SLOT_WIDTH'(SLOTS - 1);
            current.address <= current.address + DELAY_WIDTH'(WRAP_STEP);
          end else begin
            current.slot    <= current.slot - 1'b1;
            current.address <= current.address - DELAY_WIDTH'(SLOT_STEP);
          end
        end
      end
    end
    if (rst) active <= 1'b0;
  end

  // job_load is a copy of job_start for the sample registers.
  always_ff @(posedge clk)
    if (job_load) begin
      for (int i = 0; i < 4; i++) begin
        lane_sample[0][i] <= job.sample[HALF_A * 4 + i];
        lane_sample[1][i] <= job.sample[HALF_B * 4 + i];
      end
      lane_code <= job.code;
    end

  assign in_range = active && !current.group[GROUP_WIDTH] &&
                    current.group[GROUP_WIDTH-1:0] <= (bank_slot ? GROUP_WIDTH'(GROUP_MAX_B)
                                                                 : GROUP_WIDTH'(GROUP_MAX_A));

  assign delay_address = {current.address[DELAY_WIDTH-1:2], beam};

  // ---------------------------------------------------------------- control pipeline
  typedef struct packed {
    logic                    valid;
    logic                    slot;
    logic [1:0]              beam;
    logic [LAG_WIDTH-1:0]    lag;
    logic [GROUP_BITS-1:0]   group;
    logic                    negate;
  } control_t;

  control_t    stage1, stage2, stage3, stage4, stage5;
  logic [31:0] near1, near2;
  logic [31:0] far_a2, far_b2;
  logic [31:0] far;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
      stage4.valid <= 1'b0;
      stage5.valid <= 1'b0;
    end else begin
      stage1.valid <= in_range;
      stage2.valid <= stage1.valid;
      stage3.valid <= stage2.valid;
      stage4.valid <= stage3.valid;
      stage5.valid <= stage4.valid;
    end
    stage1.slot   <= bank_slot;
    stage1.beam   <= beam;
    stage1.lag    <= current.lag[LAG_WIDTH-1:0];
    stage1.group  <= current.group[GROUP_BITS-1:0];
    stage1.negate <= lane_code[current.lag[4:0]];
    {stage2.slot, stage2.beam, stage2.lag, stage2.group, stage2.negate} <=
      {stage1.slot, stage1.beam, stage1.lag, stage1.group, stage1.negate};
    {stage3.slot, stage3.beam, stage3.lag, stage3.group, stage3.negate} <=
      {stage2.slot, stage2.beam, stage2.lag, stage2.group, stage2.negate};
    {stage4.slot, stage4.beam, stage4.lag, stage4.group, stage4.negate} <=
      {stage3.slot, stage3.beam, stage3.lag, stage3.group, stage3.negate};
    {stage5.slot, stage5.beam, stage5.lag, stage5.group, stage5.negate} <=
      {stage4.slot, stage4.beam, stage4.lag, stage4.group, stage4.negate};
  end

  // ---------------------------------------------------------------- operands
  // far is x(m - 20k) = a + jb from the delay line, near is x(m) = c + jd.
  // The delay RAM output is slow, so it is registered before the slot select.
  always_ff @(posedge clk) begin
    near1  <= lane_sample[bank_slot][beam];
    near2  <= near1;
    far_a2 <= delay_data_a;
    far_b2 <= delay_data_b;
  end

  assign far = stage2.slot ? far_b2 : far_a2;

  logic signed [15:0] a3, b3, c3;
  logic signed [17:0] a_plus_b3;
  logic signed [17:0] c_minus_d3;
  logic signed [17:0] minus_c_minus_d3;

  always_ff @(posedge clk) begin
    a3               <= $signed(far[31:16]);
    b3               <= $signed(far[15:0]);
    c3               <= $signed(near2[31:16]);
    a_plus_b3        <= 18'($signed(far[31:16])) + 18'($signed(far[15:0]));
    c_minus_d3       <= 18'($signed(near2[31:16])) - 18'($signed(near2[15:0]));
    minus_c_minus_d3 <= -18'($signed(near2[31:16])) - 18'($signed(near2[15:0]));
  end

  // ---------------------------------------------------------------- three-multiplier product
  // re = c (a + b) - b (c - d), im = c (a + b) + a (-c - d)
  logic signed [33:0] k1_4, k2_4, k3_4;
  logic signed [33:0] re5, im5;

  always_ff @(posedge clk) begin
    k1_4 <= c3 * a_plus_b3;
    k2_4 <= a3 * minus_c_minus_d3;
    k3_4 <= b3 * c_minus_d3;
    re5  <= k1_4 - k3_4;
    im5  <= k1_4 + k2_4;
  end

  // ---------------------------------------------------------------- rounding and sign
  // Half to even on the 7 dropped bits. A negated result is built as the
  // complement of the quotient plus the inverted increment, in one adder.
  function automatic logic signed [PRODUCT_WIDTH-1:0] round_sign(
      input logic signed [33:0] value, input logic negate);
    logic [PRODUCT_WIDTH-1:0] quotient;
    logic                     increment;
    quotient  = value[33:7];
    increment = value[6] && ((|value[5:0]) || quotient[0]);
    return $signed((quotient ^ {PRODUCT_WIDTH{negate}}) +
                   PRODUCT_WIDTH'(increment ^ negate));
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_a <= 1'b0;
      product_valid_b <= 1'b0;
    end else begin
      product_valid_a <= stage5.valid && !stage5.slot;
      product_valid_b <= stage5.valid && stage5.slot;
    end
    product_address <= {stage5.group, stage5.beam, stage5.lag};
    product_re      <= round_sign(re5, stage5.negate);
    product_im      <= round_sign(im5, stage5.negate);
  end

  // Registered for the drain check, and set by an arriving job as well.
  always_ff @(posedge clk)
    busy <= job_start || active || stage1.valid || stage2.valid || stage3.valid ||
            stage4.valid || stage5.valid || product_valid_a || product_valid_b;

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- checks
  // A new job may only arrive in the last cycle of the current schedule.
  always_ff @(posedge clk)
    if (!rst && job_start && active &&
        !(beam == 2'd3 && current.count == 4'd1 && (BANK_SLOTS == 1 || bank_slot)))
      $error("%m: job started before the last product of the previous one");
`endif

endmodule
