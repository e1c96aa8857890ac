// ============================================================================
// over.v
// Ten clocks that each drive a block RAM: two more than the eight globals
// that nextpnr-ecp5 gives such nets, so flow/check_globals.py must fail.
// ============================================================================

module globals_over (
  input  wire [9:0] clk,
  input  wire       d,
  input  wire [8:0] a,
  output wire [9:0] q
);

  for (genvar i = 0; i < 10; i++) begin : domain
    reg [7:0]  shift;
    reg [17:0] mem [0:511];
    reg [17:0] word;
    always @(posedge clk[i]) begin
      shift <= {shift[6:0], d};
      if (d) mem[a] <= {18{shift[7]}};
      word <= mem[a];
    end
    assign q[i] = ^word;
  end

endmodule
