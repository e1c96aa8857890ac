// ============================================================================
// beam_multiply.sv
// Sequential multiply by a constant factor
// ============================================================================

module beam_multiply #(
  parameter int FACTOR = 2_000_000
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         start,
  input  wire  [31:0] multiplicand,
  output logic        done,
  output logic [47:0] product
);

  localparam int STEPS = $clog2(FACTOR + 1);
  localparam logic [STEPS-1:0] FACTOR_BITS = STEPS'(FACTOR);

  logic [47:0]              addend;
  logic [$clog2(STEPS)-1:0] step;
  logic                     busy;

  // The reset clears only the control, so it stays off the datapath's
  // enables; the datapath is loaded again by every start.
  always_ff @(posedge clk) begin
    done <= 1'b0;
    if (start) begin
      addend  <= 48'(multiplicand);
      product <= '0;
      step    <= '0;
      busy    <= 1'b1;
    end else if (busy) begin
      if (FACTOR_BITS[step]) product <= product + addend;
      addend <= addend << 1;
      step   <= step + 1'b1;
      if (int'(step) == STEPS - 1) begin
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
