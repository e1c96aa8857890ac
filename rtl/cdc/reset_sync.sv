// ============================================================================
// reset_sync.sv
// Asynchronous assert, synchronous release reset
// ============================================================================

// The last stage may be built as several registers that all take the stage
// before it, so that a reset spread over the die leaves its synchronizer on
// more than one net. The copies are released on the same edge as one stage
// would be.
module reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  wire               clk,
  input  wire               rst_async,
  output logic [COPIES-1:0] rst
);

  (* async_reg = "true" *) logic [STAGES-2:0] chain;

  always_ff @(posedge clk or posedge rst_async)
    if (rst_async) chain <= '1;
    else           chain <= chain << 1;

  for (genvar copy = 0; copy < COPIES; copy++) begin : last
    (* keep *) always_ff @(posedge clk or posedge rst_async)
      if (rst_async) rst[copy] <= 1'b1;
      else           rst[copy] <= chain[STAGES-2];
  end

endmodule
