// ============================================================================
// stream_credit.sv
// Valid/ready stream carried over a distance by credits
// ============================================================================

// Each end decides from its own registers only. A word is sent against a
// credit, passes STAGES registers without an enable into a buffer of DEPTH
// words, and every word taken returns a credit through STAGES registers. The
// full rate needs a DEPTH of 2 * STAGES + 2; the result readout sends one bin
// in nine cycles at most. A reset must reach both ends in the same cycle;
// in_ready falls at the first reset edge and rises a cycle after the release.
module stream_credit #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 2,
  parameter int DEPTH  = 2
) (
  input  wire              clk,
  input  wire              rst,

  input  wire              in_valid,
  output logic             in_ready,
  input  wire  [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  wire              out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int CW = $clog2(DEPTH + 1);
  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // ---------------------------------------------------------------- source end
  logic [CW-1:0] credits;
  logic          filled;
  logic          take;
  logic          credit_back;

  assign in_ready = (credits != '0);
  assign take     = in_valid & in_ready;

  always_ff @(posedge clk)
    if (rst) begin
      credits <= '0;
      filled  <= 1'b0;
    end else if (!filled) begin
      credits <= CW'(DEPTH);
      filled  <= 1'b1;
    end else begin
      case ({take, credit_back})
        2'b10:   credits <= credits - 1'b1;
        2'b01:   credits <= credits + 1'b1;
        default: ;
      endcase
    end

  // ---------------------------------------------------------------- forward hops
  logic [STAGES:1]            hop_valid;
  logic [STAGES:1][WIDTH-1:0] hop_data;

  always_ff @(posedge clk) begin
    hop_valid[1] <= take & ~rst;
    hop_data[1]  <= in_data;
  end

  for (genvar s = 1; s < STAGES; s++) begin : forward
    always_ff @(posedge clk) begin
      hop_valid[s + 1] <= hop_valid[s] & ~rst;
      hop_data[s + 1]  <= hop_data[s];
    end
  end

  // ---------------------------------------------------------------- sink end
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PW-1:0]               read_slot;
  logic [CW-1:0]               held;
  logic                        arrive;
  logic                        leave;

  assign arrive    = hop_valid[STAGES];
  assign leave     = out_valid & out_ready;
  assign out_valid = (held != '0);
  assign out_data  = entry[read_slot];

  // The entries are written in parts of 32 bits, each part with its own
  // copies of the arrival and the write slot, so that no enable spreads over
  // the whole width of a wide word.
  localparam int PART  = 32;
  localparam int PARTS = (WIDTH + PART - 1) / PART;

  logic prior_valid;

  if (STAGES == 1) begin : prior_take
    assign prior_valid = take;
  end else begin : prior_hop
    assign prior_valid = hop_valid[STAGES-1];
  end

  for (genvar p = 0; p < PARTS; p++) begin : part
    localparam int LOW  = p * PART;
    localparam int SIZE = (LOW + PART > WIDTH) ? WIDTH - LOW : PART;

    logic          part_arrive;
    logic [PW-1:0] part_slot;

    (* keep *) always_ff @(posedge clk) begin
      part_arrive <= prior_valid & ~rst;
      if (rst)              part_slot <= '0;
      else if (part_arrive) part_slot <= (part_slot == PW'(DEPTH - 1)) ? '0 : part_slot + 1'b1;
    end

    for (genvar e = 0; e < DEPTH; e++) begin : slot
      always_ff @(posedge clk)
        if (part_arrive && part_slot == PW'(e))
          entry[e][LOW +: SIZE] <= hop_data[STAGES][LOW +: SIZE];
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      read_slot  <= '0;
      held       <= '0;
    end else begin
      if (leave)  read_slot  <= (read_slot  == PW'(DEPTH - 1)) ? '0 : read_slot  + 1'b1;
      case ({arrive, leave})
        2'b10:   held <= held + 1'b1;
        2'b01:   held <= held - 1'b1;
        default: ;
      endcase
    end

  // ---------------------------------------------------------------- credit hops
  logic [STAGES:1] hop_credit;

  assign credit_back = hop_credit[STAGES];

  always_ff @(posedge clk)
    hop_credit[1] <= leave & ~rst;

  for (genvar s = 1; s < STAGES; s++) begin : backward
    always_ff @(posedge clk)
      hop_credit[s + 1] <= hop_credit[s] & ~rst;
  end

endmodule
