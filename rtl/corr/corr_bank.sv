// ============================================================================
// corr_bank.sv
// Short-term bank, read-modify-write over two RAM columns
// ============================================================================

module corr_bank
  import corr_pkg::*;
#(
  parameter int BINS = 4096
) (
  input  wire                   clk,
  input  wire                   rst,
  input  bank_op_t              op,
  output logic                  forward_valid,
  output logic [BIN_WIDTH-1:0]  forward_re,
  output logic [BIN_WIDTH-1:0]  forward_im,
  output logic                  busy
);

  localparam int RAMS        = (BINS + RAM_WORDS - 1) / RAM_WORDS;
  localparam int WORD_WIDTH  = $clog2(RAM_WORDS);
  localparam int INDEX_WIDTH = BANK_WIDTH - WORD_WIDTH;

  // ---------------------------------------------------------------- stage records
  typedef struct packed {
    logic                            valid;
    logic                            clear;
    logic                            forward;
    logic [BANK_WIDTH-1:0]           address;
    logic signed [PRODUCT_WIDTH-1:0] re;
    logic signed [PRODUCT_WIDTH-1:0] im;
  } stage_t;

  stage_t stage0, stage1, stage2, stage3, stage4;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0.valid <= 1'b0;
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
      stage4.valid <= 1'b0;
    end else begin
      stage0.valid <= op.valid;
      stage1.valid <= stage0.valid;
      stage2.valid <= stage1.valid;
      stage3.valid <= stage2.valid;
      stage4.valid <= stage3.valid;
    end
    {stage0.clear, stage0.forward, stage0.address, stage0.re, stage0.im} <=
      {op.clear, op.forward, op.address, op.re, op.im};
    {stage1.clear, stage1.forward, stage1.address, stage1.re, stage1.im} <=
      {stage0.clear, stage0.forward, stage0.address, stage0.re, stage0.im};
    {stage2.clear, stage2.forward, stage2.address, stage2.re, stage2.im} <=
      {stage1.clear, stage1.forward, stage1.address, stage1.re, stage1.im};
    {stage3.clear, stage3.forward, stage3.address, stage3.re, stage3.im} <=
      {stage2.clear, stage2.forward, stage2.address, stage2.re, stage2.im};
    {stage4.clear, stage4.forward, stage4.address, stage4.re, stage4.im} <=
      {stage3.clear, stage3.forward, stage3.address, stage3.re, stage3.im};
  end

  // ---------------------------------------------------------------- read issue
  // A last RAM that would fill a merge group on its own (RAMS mod 4 = 1, the
  // 18-RAM bank of S) is read one cycle later and joins the final OR straight
  // from its output register, which saves the group register. Its read still
  // comes before the write of the previous operation in the loop.
  localparam bit LONE = (RAMS % 4 == 1);

  logic [WORD_WIDTH-1:0] read_word;
  logic [WORD_WIDTH-1:0] late_word;
  logic [RAMS-1:0]       select_zero;
  logic                  late_zero;
  logic [RAMS-1:0]       read_zero;

  always_ff @(posedge clk) begin
    read_word <= stage0.address[WORD_WIDTH-1:0];
    for (int i = 0; i < RAMS; i++)
      select_zero[i] <= !(stage0.valid && (!stage0.clear || stage0.forward) &&
                          stage0.address[BANK_WIDTH-1:WORD_WIDTH] == INDEX_WIDTH'(i));
    late_word <= read_word;
    late_zero <= select_zero[RAMS-1];
  end

  always_comb begin
    read_zero = select_zero;
    if (LONE)
      read_zero[RAMS-1] = late_zero;
  end

  // ---------------------------------------------------------------- RAM columns
  logic [RAMS-1:0][BIN_WIDTH-1:0] re_out;
  logic [RAMS-1:0][BIN_WIDTH-1:0] im_out;
  logic [RAMS-1:0]                write;
  logic [WORD_WIDTH-1:0]          write_word;
  logic [BIN_WIDTH-1:0]           write_re;
  logic [BIN_WIDTH-1:0]           write_im;

  for (genvar i = 0; i < RAMS; i++) begin : column
    wire [WORD_WIDTH-1:0] address = (LONE && i == RAMS - 1) ? late_word : read_word;

    corr_ram #(.WIDTH(BIN_WIDTH), .DEPTH(RAM_WORDS)) re_ram (
      .clk           (clk),
      .write         (write[i]),
      .write_address (write_word),
      .write_data    (write_re),
      .read_address  (address),
      .read_zero     (read_zero[i]),
      .read_data     (re_out[i])
    );

    corr_ram #(.WIDTH(BIN_WIDTH), .DEPTH(RAM_WORDS)) im_ram (
      .clk           (clk),
      .write         (write[i]),
      .write_address (write_word),
      .write_data    (write_im),
      .read_address  (address),
      .read_zero     (read_zero[i]),
      .read_data     (im_out[i])
    );
  end

  // ---------------------------------------------------------------- merge
  // Unselected RAMs read as zero, so a column value is a plain OR. The block
  // RAM output is slow and a bank spreads along a RAM row, so each RAM output
  // is registered beside its RAM before the 4-input ORs, and the groups are
  // merged in front of the adder.
  localparam int GROUPED = RAMS - int'(LONE);
  localparam int GROUPS  = (GROUPED + 3) / 4;

  logic [RAMS-1:0][BIN_WIDTH-1:0]   near_re;
  logic [RAMS-1:0][BIN_WIDTH-1:0]   near_im;
  logic [GROUPS-1:0][BIN_WIDTH-1:0] group_re;
  logic [GROUPS-1:0][BIN_WIDTH-1:0] group_im;
  logic [BIN_WIDTH-1:0]             old_re;
  logic [BIN_WIDTH-1:0]             old_im;

  always_ff @(posedge clk) begin
    near_re <= re_out;
    near_im <= im_out;
  end

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++) begin
      logic [BIN_WIDTH-1:0] merged_re;
      logic [BIN_WIDTH-1:0] merged_im;
      merged_re = '0;
      merged_im = '0;
      for (int i = 4 * g; i < 4 * g + 4 && i < GROUPED; i++) begin
        merged_re = merged_re | near_re[i];
        merged_im = merged_im | near_im[i];
      end
      group_re[g] <= merged_re;
      group_im[g] <= merged_im;
    end

  always_comb begin
    old_re = '0;
    old_im = '0;
    for (int g = 0; g < GROUPS; g++) begin
      old_re = old_re | group_re[g];
      old_im = old_im | group_im[g];
    end
    if (LONE) begin
      old_re = old_re | near_re[RAMS-1];
      old_im = old_im | near_im[RAMS-1];
    end
  end

  // ---------------------------------------------------------------- add and write back
  always_ff @(posedge clk) begin
    if (rst) begin
      write         <= '0;
      forward_valid <= 1'b0;
    end else begin
      for (int i = 0; i < RAMS; i++)
        write[i] <= stage4.valid && stage4.address[BANK_WIDTH-1:WORD_WIDTH] == INDEX_WIDTH'(i);
      forward_valid <= stage4.valid && stage4.forward;
    end
    write_word <= stage4.address[WORD_WIDTH-1:0];
    write_re   <= stage4.clear ? '0 : old_re + BIN_WIDTH'(stage4.re);
    write_im   <= stage4.clear ? '0 : old_im + BIN_WIDTH'(stage4.im);
    forward_re <= old_re;
    forward_im <= old_im;
  end

  // Registered for the drain check, and set by an arriving operation as well.
  always_ff @(posedge clk)
    busy <= op.valid || stage0.valid || stage1.valid || stage2.valid || stage3.valid ||
            stage4.valid || |write;

`ifndef SYNTHESIS
  // ---------------------------------------------------------------- hazard check
  // A read captured while an earlier operation on the same bin has not been
  // written back returns a stale sum. There is no bypass, so the schedule
  // must keep updates of one bin further apart than the loop. The later read
  // of a lone RAM meets only operations that this check saw a cycle before.
  logic [BANK_WIDTH-1:0] write_address;

  always_ff @(posedge clk) write_address <= stage4.address;

  always_ff @(posedge clk)
    if (!rst && stage1.valid && (!stage1.clear || stage1.forward))
      if ((stage2.valid && stage2.address == stage1.address) ||
          (stage3.valid && stage3.address == stage1.address) ||
          (stage4.valid && stage4.address == stage1.address) ||
          (|write && write_address == stage1.address))
        $error("%m: bin %0d read again before its last write", stage1.address);
`endif

endmodule
