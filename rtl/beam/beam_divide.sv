// ============================================================================
// beam_divide.sv
// Sequential restoring divider
// ============================================================================

module beam_divide #(
  parameter int WIDTH         = 48,
  parameter int DIVISOR_WIDTH = 20
) (
  input  wire                      clk,
  input  wire                      rst,
  input  wire                      start,
  input  wire  [WIDTH-1:0]         dividend,
  input  wire  [DIVISOR_WIDTH-1:0] divisor,
  output logic                     done,
  output logic [WIDTH-1:0]         quotient,
  output logic [DIVISOR_WIDTH-1:0] remainder
);

  logic [$clog2(WIDTH)-1:0] step;
  logic                     busy;
  logic [DIVISOR_WIDTH:0]   widened;

  assign widened = {remainder, quotient[WIDTH-1]};

  // The quotient register shifts the dividend out as the quotient bits come
  // in. The reset clears only the control, so it stays off the datapath's
  // enables; the datapath is loaded again by every start.
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (start) begin
      quotient  <= dividend;
      remainder <= '0;
      step      <= '0;
      busy      <= 1'b1;
    end else if (busy) begin
      if (widened >= {1'b0, divisor}) begin
        remainder <= DIVISOR_WIDTH'(widened - {1'b0, divisor});
        quotient  <= {quotient[WIDTH-2:0], 1'b1};
      end else begin
        remainder <= widened[DIVISOR_WIDTH-1:0];
        quotient  <= {quotient[WIDTH-2:0], 1'b0};
      end
      step <= step + 1'b1;
      if (int'(step) == WIDTH - 1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end

    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end
  end

endmodule
