// ============================================================================
// reset_fanout.sv
// Registered copies of a domain reset
// ============================================================================

// Each copy is a chain of STAGES registers that asserts with the reset and
// releases STAGES cycles after it, so all copies leave reset together. The
// domain reset reaches only the first register of each chain, and every later
// register takes its asynchronous reset from the one before it: the assertion
// ripples through the chain without a clock, and the release moves one stage
// a cycle. So the reset net itself has COPIES loads, each hop of a chain is a
// path of its own, and the placer can put the first register part way to the
// logic that a copy resets and the last one beside it. (When every stage took
// the domain reset, the reset net reached the last stage beside the logic as
// well, and the chain shortened none of its wires.)
module reset_fanout #(
  parameter int COPIES = 2,
  parameter int STAGES = 3
) (
  input  wire               clk,
  input  wire               rst,
  output logic [COPIES-1:0] copies
);

  for (genvar copy = 0; copy < COPIES; copy++) begin : chain
    logic [STAGES:0] level;

    assign level[0] = rst;

    for (genvar s = 0; s < STAGES; s++) begin : hop
      // A copy may clear synchronizers asynchronously and other registers
      // synchronously; both uses are released on the same clock edge.
      /* verilator lint_off SYNCASYNCNET */
      logic stage;
      /* verilator lint_on SYNCASYNCNET */

      (* keep *) always_ff @(posedge clk or posedge level[s])
        if (level[s]) stage <= 1'b1;
        else          stage <= 1'b0;

      assign level[s + 1] = stage;
    end

    assign copies[copy] = level[STAGES];
  end

endmodule
