// ============================================================================
// reset_fanout.sv
// Registered copies of a domain reset
// ============================================================================

// Each copy is a chain of STAGES registers that asserts with the reset and
// releases STAGES cycles after it, so all copies leave reset together. The
// chain lets the placer put one register part way to the logic a copy resets
// and the last one beside it.
module reset_fanout #(
  parameter int COPIES = 2,
  parameter int STAGES = 2
) (
  input  wire               clk,
  input  wire               rst,
  output logic [COPIES-1:0] copies
);

  for (genvar copy = 0; copy < COPIES; copy++) begin : chain
    logic [STAGES-1:0] stage;

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) stage <= '1;
      else     stage <= {stage[STAGES-2:0], 1'b0};

    assign copies[copy] = stage[STAGES-1];
  end

endmodule
