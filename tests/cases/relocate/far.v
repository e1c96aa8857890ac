// ============================================================================
// far.v
// Small design with a reset copy for the relocation check
// ============================================================================

module relocate_far (
  input  wire       clk,
  input  wire       rst,
  input  wire [7:0] a,
  output reg  [7:0] q
);

  reg [7:0] first;
  reg [7:0] second;
  reg       rst_meta;
  reg       rst_copy;

  always @(posedge clk) begin
    rst_meta <= rst;
    rst_copy <= rst_meta;
  end

  always @(posedge clk)
    if (rst_copy) begin
      first  <= 8'd0;
      second <= 8'd0;
      q      <= 8'd0;
    end else begin
      first  <= a + 8'd1;
      second <= first ^ {first[0], first[7:1]};
      q      <= second;
    end

endmodule
