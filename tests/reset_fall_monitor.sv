// =============================================================================
// reset_fall_monitor.sv    Prints each fall of a reset pin of the bench
// =============================================================================
//
// Bound into the testbench by tests/reset_falls.sh only, never by the bench's
// own runs. Each line gives the simulated time of a fall and its place after
// the last falling clk edge, so that two versions of the bench can be compared
// fall by fall.

module reset_fall_monitor (
  input logic clk,
  input logic aclk,
  input logic rst_n,
  input logic aresetn
);

  realtime clk_fall = 0.0;

  always @(negedge clk)
    clk_fall = $realtime;

  always @(negedge rst_n)
    $display("RESET_FALL rst_n   at %0.3f ns, %0.3f ns after the falling clk edge, aclk %b",
             $realtime, $realtime - clk_fall, aclk);

  always @(negedge aresetn)
    $display("RESET_FALL aresetn at %0.3f ns, %0.3f ns after the falling clk edge, aclk %b",
             $realtime, $realtime - clk_fall, aclk);

endmodule

bind injection_arbiter_tb reset_fall_monitor reset_fall_monitor (
  .clk     (clk),
  .aclk    (aclk),
  .rst_n   (rst_n),
  .aresetn (aresetn)
);
