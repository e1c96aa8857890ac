// ============================================================================
// reset_fanout.sv
// Registered copies of a domain reset
// ============================================================================

// Each copy asserts with the reset and releases one cycle after it, so all
// copies leave reset together, and each can be placed by the logic it resets.
module reset_fanout #(
  parameter int COPIES = 2
) (
  input  wire               clk,
  input  wire               rst,
  output logic [COPIES-1:0] copies
);

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) copies <= '1;
    else     copies <= '0;

endmodule
