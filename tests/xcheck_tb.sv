// =============================================================================
// xcheck_tb.sv    Four-state reset check of the control outputs
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD       = 1.176;
  localparam int  RESET_CYCLES     = 8;
  // Both resets act by the third aclk edge after their pins fall, which is
  // the sixth clk edge at the latest.
  localparam int  RESET_ACT_CYCLES = 6;
  localparam int  READY_LIMIT      = 136;
  localparam int  IDLE_CYCLES      = 300;

  logic          clk  = 1'b0;
  logic          aclk = 1'b0;
  logic          rst_n;
  logic          aresetn;

  logic [15:0]   req_ready;
  logic          grant0_valid;
  logic [39:0]   grant0_data;
  logic          grant1_valid;
  logic [39:0]   grant1_data;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arready;
  logic          s_axi_rvalid;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic [11:0]   scan_out;

  // Every valid is low and every data input is unknown, so that no control
  // output can take a known value from data that no valid qualifies.
  injection_arbiter dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .req_valid      (16'h0000),
    .req_data       ('x),
    .req_ready      (req_ready),
    .grant0_valid   (grant0_valid),
    .grant0_data    (grant0_data),
    .grant1_valid   (grant1_valid),
    .grant1_data    (grant1_data),
    .credit_valid   (2'b00),
    .credit_vc      ('x),
    .ack_valid      (1'b0),
    .ack_dest       ('x),
    .ack_path       ('x),
    .ack_ordered    (1'bx),
    .ack_count      ('x),
    .feedback_valid (2'b00),
    .feedback_data  ('x),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   ('x),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    ('x),
    .s_axi_wstrb    ('x),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   ('x),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'h000),
    .scan_out       (scan_out)
  );

  // Both clocks change in one statement, so that every aclk rising edge falls
  // in the time step of a clk rising edge.
  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      {clk, aclk} = {1'b1, ~aclk};
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic  core_checked = 1'b0;
  logic  axi_checked  = 1'b0;
  int    errors       = 0;

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $error("%s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      for (int source = 0; source < 16; source++) begin
        check_known($sformatf("req_ready[%0d]", source), req_ready[source]);
      end
      check_known("grant0_valid", grant0_valid);
      check_known("grant1_valid", grant1_valid);
    end
    if (axi_checked) begin
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready",  s_axi_wready);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_bvalid",  s_axi_bvalid);
      check_known("s_axi_rvalid",  s_axi_rvalid);
    end
  end

  // Reset levels
  // The synchronized resets must change only at a rising edge of their own
  // clock. A level that changed between edges would reach the synchronously
  // reset registers inside their setup window.
  realtime clk_edge  = -1.0;
  realtime aclk_edge = -1.0;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge aclk) aclk_edge = $realtime;

  always @(dut.reset) begin
    if ($realtime > 0.0 && $realtime != clk_edge) begin
      errors++;
      $error("core reset level changed to %b at %0t, not at a clk edge", dut.reset, $realtime);
    end
  end

  always @(dut.axi_reset) begin
    if ($realtime > 0.0 && $realtime != aclk_edge) begin
      errors++;
      $error("AXI reset level changed to %b at %0t, not at an aclk edge", dut.axi_reset, $realtime);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_core_ready(input string when);
    int cycles;
    cycles = 0;
    while (req_ready !== 16'hFFFF && cycles < READY_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (req_ready !== 16'hFFFF) begin
      errors++;
      $error("req_ready is %b %0d cycles after the core reset %s", req_ready, cycles, when);
    end else begin
      $display("xcheck: core ready %0d cycles after the core reset %s", cycles, when);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Both resets from the first instant, with every register unknown
    rst_n   = 1'b0;
    aresetn = 1'b0;
    clk_cycles(RESET_ACT_CYCLES);
    core_checked = 1'b1;
    axi_checked  = 1'b1;
    clk_cycles(RESET_CYCLES - RESET_ACT_CYCLES);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    wait_core_ready("and AXI reset");
    clk_cycles(IDLE_CYCLES);

    // AXI reset alone, falling 0.3 ns ahead of an aclk edge
    @(posedge aclk);
    #(2.0 * CLK_PERIOD - 0.3);
    aresetn = 1'b0;
    clk_cycles(RESET_CYCLES);
    aresetn = 1'b1;
    clk_cycles(IDLE_CYCLES);

    // Core reset alone
    rst_n = 1'b0;
    clk_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_core_ready("alone");
    clk_cycles(IDLE_CYCLES);

    if (errors == 0) begin
      $display("xcheck: PASS, no control output unknown after reset, reset levels change at clock edges");
    end else begin
      $error("xcheck: FAIL, %0d unknown control output samples", errors);
    end
    $finish;
  end

endmodule
