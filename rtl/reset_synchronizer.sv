// =============================================================================
// reset_synchronizer.sv    Two-stage reset synchronizer with scan hold-off
// =============================================================================

module reset_synchronizer (
  input  logic  clk,
  input  logic  reset_n_async,
  input  logic  test_mode,
  output logic  reset
);

  logic  first_stage;
  logic  second_stage;

  // Assertion is synchronized as well as release. The registers behind this
  // reset have synchronous resets, and a level that changed between edges
  // would reach their inputs inside the setup window.
  always_ff @(posedge clk) begin
    first_stage  <= reset_n_async;
    second_stage <= first_stage;
  end

  // In test mode the synchronized reset is held off, so that scan alone sets
  // every register and the pin reaches only the two stages above.
  assign reset = !second_stage && !test_mode;

endmodule
