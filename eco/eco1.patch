diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -42,7 +42,9 @@
   input  logic [1:0]           feedback_drop_events,
   input  logic [1:0]           credit_discard_events,
   input  logic                 ack_discard_event,
-  input  logic [1:0]           e2e_retry_events
+  input  logic [1:0]           e2e_retry_events,
+  input  logic [1:0]           grant_events,
+  input  logic [1:0]           nonmin_grant_events
 );
 
   // ---------------------------------------------------------------------------
@@ -63,6 +65,7 @@
   localparam logic [9:0]  VC_CREDIT_WORD      = 10'h040;
   localparam logic [9:0]  VC_USED_WORD        = 10'h060;
   localparam logic [9:0]  COUNTER_WORD        = 10'h080;
+  localparam logic [9:0]  GRANT_COUNTER_WORD  = 10'h084;
 
   // Reset values
   localparam logic [2:0]   REMOTE_WEIGHT_RESET  = 3'd2;
@@ -88,7 +91,8 @@
   localparam int  VC_CREDIT      = 10;
   localparam int  VC_USED        = 11;
   localparam int  COUNTER        = 12;
-  localparam int  KINDS          = 13;
+  localparam int  GRANT_COUNTER  = 13;
+  localparam int  KINDS          = 14;
 
   localparam int  COUNTERS       = 4;
   localparam int  MASK_BYTES     = (PATHS + 7) / 8;
@@ -122,6 +126,7 @@
     address_select[VC_CREDIT]      = word[9:5] == VC_CREDIT_WORD[9:5];
     address_select[VC_USED]        = word[9:5] == VC_USED_WORD[9:5];
     address_select[COUNTER]        = word[9:2] == COUNTER_WORD[9:2];
+    address_select[GRANT_COUNTER]  = word[9:1] == GRANT_COUNTER_WORD[9:1];
     if (config_address[1:0] != 2'b00) begin
       address_select = '0;
     end
@@ -423,6 +428,57 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Grant counters (release 1.1)
+  // ---------------------------------------------------------------------------
+
+  // Grant counters 0 and 1 are GRANTS and NONMIN_GRANTS. Their events are
+  // the grant buses' own output registers, so each adds the grants that are
+  // on the buses in a cycle at the edge that ends it. A write of any value
+  // to either one clears both, and the grants of the clearing cycle are
+  // counted after the clear.
+  logic              grant_counter_clear;
+  logic              grant_counter_clk;
+  logic [1:0][1:0]   grant_counter_events;
+  logic [1:0][15:0]  grant_counters;
+
+  assign grant_counter_clear     = write_access && select[GRANT_COUNTER];
+  assign grant_counter_events[0] = grant_events;
+  assign grant_counter_events[1] = nonmin_grant_events;
+
+  // A non-minimal grant is a grant too, so the grants alone enable the clock.
+  clock_gate grant_counter_gate (
+    .clk         (clk),
+    .enable      (reset || grant_counter_clear || grant_events != 2'b00),
+    .test_enable (scan_en),
+    .gated_clk   (grant_counter_clk)
+  );
+
+  for (genvar k = 0; k < 2; k++) begin : grant_counter
+    logic [1:0]   count;
+    logic [16:0]  sum;
+    logic [15:0]  value;
+
+    // Grants of the cycle: 0, 1 or 2
+    assign count = {grant_counter_events[k][1] & grant_counter_events[k][0],
+                    grant_counter_events[k][1] ^ grant_counter_events[k][0]};
+    assign sum   = {1'b0, value} + 17'(count);
+
+    always_ff @(posedge grant_counter_clk) begin
+      if (reset) begin
+        value <= '0;
+      end else if (grant_counter_clear) begin
+        value <= 16'(count);
+      end else if (sum[16]) begin
+        value <= 16'hFFFF;
+      end else begin
+        value <= sum[15:0];
+      end
+    end
+
+    assign grant_counters[k] = value;
+  end
+
+  // ---------------------------------------------------------------------------
   // Read data and response
   // ---------------------------------------------------------------------------
 
@@ -442,6 +498,7 @@
   assign kind_value[VC_CREDIT]      = {18'b0, shared_threshold[index], 4'b0, dedicated_size[index]};
   assign kind_value[VC_USED]        = {18'b0, shared_held[index], 4'b0, dedicated_used[index]};
   assign kind_value[COUNTER]        = 32'(counters[index[1:0]]);
+  assign kind_value[GRANT_COUNTER]  = 32'(grant_counters[index[0]]);
 
   for (genvar lane = 0; lane < 4; lane++) begin : map_lane
     assign kind_value[VC_MAP][8 * lane +: 8] = 8'(vc_map[{index[1:0], 2'(lane)}]);
diff -ruN a/rtl/injection_arbiter.sv b/rtl/injection_arbiter.sv
--- a/rtl/injection_arbiter.sv
+++ b/rtl/injection_arbiter.sv
@@ -182,7 +182,9 @@
     .feedback_drop_events  (feedback_drop_events),
     .credit_discard_events (credit_discard_events),
     .ack_discard_event     (ack_discard_event),
-    .e2e_retry_events      (e2e_retry_events)
+    .e2e_retry_events      (e2e_retry_events),
+    .grant_events          ({grant1_valid, grant0_valid}),
+    .nonmin_grant_events   ({grant1_valid & grant1_data[26], grant0_valid & grant0_data[26]})
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/tb/injection_arbiter_tb.sv b/tb/injection_arbiter_tb.sv
--- a/tb/injection_arbiter_tb.sv
+++ b/tb/injection_arbiter_tb.sv
@@ -141,6 +141,8 @@
   int           choices_at_start;
   int           lone_at_start;
   int           errors_at_start;
+  int           reads_at_start;
+  int           clears_at_start;
 
   typedef enum int {CORE_RESET, CORE_SWEEP, CORE_READY} core_state_t;
 
@@ -701,6 +703,8 @@
   int        axi_b_step;
   int        axi_r_step;
   bit        axi_b_seen;
+  bit        axi_r_seen;
+  longint    axi_begun_cycle;
   bit        axi_core_reset_hit;
   bit        axi_response_before_reset;
   bit [1:0]  axi_bresp_result;
@@ -769,6 +773,7 @@
     axi_b_done         = 1'b0;
     axi_r_done         = 1'b0;
     axi_b_seen         = 1'b0;
+    axi_r_seen         = 1'b0;
     axi_write_begun    = 1'b0;
     axi_write_opened   = 1'b0;
     axi_core_reset_hit = 1'b0;
@@ -798,6 +803,12 @@
     end
   endfunction
 
+  // A grant counter access is judged on its data unless the core reset
+  // acted before its response
+  function automatic bit answered_before_reset();
+    return !axi_core_reset_hit || cycle <= reset_fall_cycle + 2;
+  endfunction
+
   function automatic void axi_step();
     bit aw_handshake;
     bit w_handshake;
@@ -853,6 +864,7 @@
       if (axi_op.write && axi_aw_done && axi_w_done && !axi_write_begun) begin
         axi_write_begun = 1'b1;
         axi_later_step  = axi_steps;
+        axi_begun_cycle = cycle;
         if (core_state == CORE_RESET)
           axi_core_reset_hit = 1'b1;
         else
@@ -886,10 +898,17 @@
         if (!axi_core_reset_hit && axi_steps - axi_later_step > 8)
           model.fail($sformatf("write response %0d aclk cycles after address and data",
                                axi_steps - axi_later_step));
+        if (grant_counter(axi_op.address) && answered_before_reset())
+          model.count_clear(cycle);
       end
     end
     if (s_axi_rvalid === 1'b1 && !(axi_busy && axi_op.read && axi_ar_done && !axi_r_done))
       model.fail("s_axi_rvalid is high with no read waiting for its data");
+    else if (s_axi_rvalid === 1'b1 && !axi_r_seen) begin
+      axi_r_seen = 1'b1;
+      if (grant_counter(axi_op.address) && answered_before_reset())
+        model.count_check_read(axi_op.address, cycle, s_axi_rdata);
+    end
     if (axi_busy && axi_op.write && axi_write_begun && !axi_b_seen && !axi_core_reset_hit &&
         axi_steps - axi_later_step == 9)
       model.fail($sformatf("no write response within 8 aclk cycles (address 0x%03h)", axi_op.address));
@@ -984,15 +1003,28 @@
     wait_cycles(CONFIG_DELAY + 2);
   endtask
 
+  // Reads of GRANTS and NONMIN_GRANTS are checked as their responses rise
   task automatic check_counters(string where);
     bit [31:0] value;
-    for (int i = 0; i < 4; i++) begin
+    for (int i = 0; i < 6; i++) begin
       bit [11:0] address = FEEDBACK_DROPS_ADDRESS + 12'(4 * i);
       read_register(address, value);
-      model.check_counter(address, value, where);
+      if (!grant_counter(address))
+        model.check_counter(address, value, where);
     end
   endtask
 
+  // NONMIN_GRANTS is read first, as software does, so that the pair never
+  // shows more non-minimal grants than grants
+  task automatic read_grant_counters();
+    bit [31:0] nonmin;
+    bit [31:0] total;
+    read_register(NONMIN_GRANTS_ADDRESS, nonmin);
+    read_register(GRANTS_ADDRESS, total);
+    if (nonmin > total)
+      model.fail($sformatf("NONMIN_GRANTS read %0d before GRANTS read %0d", nonmin, total));
+  endtask
+
   task automatic check_credit_registers(string where, int first_vc = 0, int last_vc = VCS - 1);
     bit [31:0] value;
     int        total = 0;
@@ -1101,6 +1133,7 @@
       ack_hold_dest[d] = 1'b0;
     for (int v = 0; v < VCS; v++)
       credit_hold[v] = 1'b0;
+    read_grant_counters();
     while (waited < timeout && !(requests_idle() && link_total == 0 && credit_returns.size() == 0 &&
                                  ack_queue.size() == 0 && credit_queue.size() == 0 &&
                                  feedback_queue.size() == 0)) begin
@@ -1148,6 +1181,10 @@
   endtask
 
   task automatic axi_reset_assert();
+    if (axi_busy && axi_op.write && grant_counter(axi_op.address) && !axi_b_seen &&
+        (axi_write_begun || ((axi_aw_done || s_axi_awvalid) && (axi_w_done || s_axi_wvalid))))
+      model.count_clear_open(axi_write_begun ? axi_begun_cycle : cycle,
+                             cycle + 2 * AXI_RESET_EDGES + 1);
     aresetn = 1'b0;
     axi_reset_steps = 0;
     axi_release_steps = 0;
@@ -1240,6 +1277,7 @@
     int first;
     int last;
     real rate;
+    longint steady_end;
     fill_dest_pool(DESTINATIONS);
     choose_sources(8);
     auto_credit       = 1'b1;
@@ -1256,7 +1294,12 @@
     wait_cycles(300);
     first = grant_count;
     $display("FIGURE steady_start_ns %0.1f", $realtime);
-    wait_cycles(2400);
+    steady_end = cycle + 2400;
+    for (int i = 0; i < 4; i++) begin
+      wait_cycles(500);
+      read_grant_counters();
+    end
+    wait_until(steady_end);
     last = grant_count;
     $display("FIGURE steady_end_ns %0.1f", $realtime);
     generator_on = 1'b0;
@@ -2189,7 +2232,7 @@
     int        d;
 
     // Reset value of every register
-    for (int a = 0; a < 'h210; a += 4)
+    for (int a = 0; a < 'h220; a += 4)
       if (register_kind(12'(a)) != REGISTER_NONE)
         addresses.push_back(12'(a));
     foreach (addresses[i])
@@ -2372,7 +2415,11 @@
         wait_cycles(random_range(40, 120));
         if (random_range(0, 1) == 0)
           random_configuration_write();
+        read_grant_counters();
       end
+      write_register(random_range(0, 1) == 0 ? GRANTS_ADDRESS : NONMIN_GRANTS_ADDRESS,
+                     random_word(), 4'(random_word()));
+      read_grant_counters();
       generator_on = 1'b0;
       if (random_range(0, 1) == 0)
         drain(1500, $sformatf("random phase %0d", phase));
@@ -3483,6 +3530,300 @@
   endtask
 
   // ===========================================================================
+  // Run: grant counter clears
+  // ===========================================================================
+
+  int clears_loaded;
+  int clears_by_grants [3];
+
+  task automatic clear_grant_counters(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
+    if (model.count_now(0) > 0 && model.count_now(1) > 0)
+      clears_loaded++;
+    write_register(address, data, strobe);
+    if (model.clear_events >= 0)
+      clears_by_grants[model.clear_events]++;
+  endtask
+
+  task automatic test_counter_clear();
+    bit [3:0]  strobes [8] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'hF};
+    bit [31:0] value;
+    axi_op_t   op;
+    clears_loaded    = 0;
+    clears_by_grants = '{0, 0, 0};
+    auto_credit  = 1'b1;
+    credit_delay = 3;
+    auto_ack     = 1'b1;
+    ack_delay    = 12;
+    ack_percent  = 100;
+
+    // Without the penalty, grants take minimal and non-minimal paths alike
+    write_settled(WEIGHTS_ADDRESS, 32'h0000_0102);
+    fill_dest_pool(64);
+    choose_sources(8);
+    generator_percent = 80;
+    ordered_percent   = 30;
+    class_limit       = 8;
+    feedback_percent  = 10;
+    generator_on      = 1'b1;
+    wait_cycles(100);
+
+    // Clears in traffic through either register, with any data and strobes
+    for (int i = 0; i < 16; i++) begin
+      read_grant_counters();
+      clear_grant_counters(i % 2 == 0 ? GRANTS_ADDRESS : NONMIN_GRANTS_ADDRESS,
+                           i == 0 ? 32'h0 : random_word(), strobes[i % 8]);
+      read_grant_counters();
+      wait_cycles(random_range(20, 60));
+    end
+
+    // Clear and read presented together
+    op = axi_plain(1'b1, NONMIN_GRANTS_ADDRESS, 32'hFFFF_FFFF, 4'h0);
+    op.read = 1'b1;
+    axi_run(op);
+    read_grant_counters();
+
+    // Neighbours read zero with SLVERR, and writes to them clear nothing
+    for (int a = 'h218; a <= 'h21C; a += 4) begin
+      read_register(12'(a), value);
+      write_register(12'(a), 32'hFFFF_FFFF);
+      read_grant_counters();
+    end
+    generator_on = 1'b0;
+    drain(1000, "clears in traffic");
+
+    // Clear edge swept over two grants in one cycle and two single grants
+    for (int offset = 0; offset < 32; offset++) begin
+      longint sampled = cycle + 2 + offset;
+      for (int k = 0; k < 4; k++)
+        send_request(k, random_request(4 * (k + 1) + k, 1'b0), sampled + (k < 2 ? 0 : 2 * k));
+      wait_cycles(24);
+      clear_grant_counters(offset % 2 == 0 ? NONMIN_GRANTS_ADDRESS : GRANTS_ADDRESS, random_word(),
+                           strobes[offset % 8]);
+      wait_requests(100, "clear sweep");
+      wait_cycles(4);
+      read_grant_counters();
+    end
+    $display("clears with both counters loaded %0d, by grants in the clearing cycle: %0d none, %0d one, %0d two",
+             clears_loaded, clears_by_grants[0], clears_by_grants[1], clears_by_grants[2]);
+    if (clears_by_grants[1] == 0 || clears_by_grants[2] == 0 || clears_loaded < 8)
+      model.fail("the clears did not meet one and two grants in their own cycle with both counters loaded");
+    minimum_grants = 200;
+    drain(1000, "counter clears");
+  endtask
+
+  // ===========================================================================
+  // Run: grant counters at saturation
+  // ===========================================================================
+
+  localparam int SATURATION_READS = 4000;
+
+  task automatic traffic_until(int k, int target, string what);
+    longint next_read = cycle + SATURATION_READS;
+    generator_on = 1'b1;
+    while (model.count_now(k) < target) begin
+      @(cycle_done);
+      if (cycle >= next_read) begin
+        read_grant_counters();
+        next_read = cycle + SATURATION_READS;
+      end
+    end
+    generator_on = 1'b0;
+    drain(2000, what);
+  endtask
+
+  // Grants of one source, at most one a cycle, until counter k holds target
+  task automatic count_up_to(int k, int target, string what);
+    int needed = target - model.count_now(k);
+    for (int i = 0; i < needed; i++)
+      send_request(5, random_request(random_range(0, DESTINATIONS - 1), 1'b0));
+    wait_requests(20 * needed + 100, what);
+    wait_cycles(4);
+    if (model.count_now(k) != target)
+      model.fail($sformatf("%s: counter %0d at %0d, expected %0d", what, k, model.count_now(k), target));
+    read_grant_counters();
+  endtask
+
+  // Two requests sampled together for two banks of an idle block
+  task automatic saturating_pair(int k, string what);
+    int clipped = model.count_clipped[k];
+    send_request(6, random_request(4 * random_range(0, 127), 1'b0), cycle + 2);
+    send_request(7, random_request(4 * random_range(0, 127) + 1, 1'b0), cycle + 2);
+    wait_requests(100, what);
+    wait_cycles(4);
+    if (model.count_clipped[k] != clipped + 1)
+      model.fail($sformatf("%s: counter %0d did not go from 0xFFFE past 0xFFFF in one cycle", what, k));
+    read_grant_counters();
+  endtask
+
+  // Ordered packets only, to 128 destinations, keep about 75 packets in few
+  // groups in flight at 1.89 grants a cycle. Unordered traffic to every
+  // destination leaves thousands in flight and simulates several times slower.
+  task automatic test_counter_saturation();
+    auto_credit       = 1'b1;
+    credit_delay      = 3;
+    auto_ack          = 1'b1;
+    ack_delay         = 8;
+    ack_percent       = 100;
+    fill_dest_pool(128);
+    choose_sources(8);
+    generator_percent = 100;
+    ordered_percent   = 100;
+    class_limit       = 8;
+    feedback_percent  = 10;
+
+    // Minimal paths only at first, so that NONMIN_GRANTS lags GRANTS
+    write_settled(NONMIN_MASK_ADDRESS, 32'h0);
+    traffic_until(0, 2000, "minimal paths");
+    write_settled(NONMIN_MASK_ADDRESS, 32'hFFFF);
+    traffic_until(0, COUNTER_MAX - 300, "GRANTS near saturation");
+    count_up_to(0, COUNTER_MAX - 1, "GRANTS at 0xFFFE");
+    saturating_pair(0, "GRANTS saturating");
+
+    // GRANTS held while NONMIN_GRANTS climbs
+    traffic_until(1, COUNTER_MAX - 300, "NONMIN_GRANTS near saturation");
+    count_up_to(1, COUNTER_MAX - 1, "NONMIN_GRANTS at 0xFFFE");
+    saturating_pair(1, "NONMIN_GRANTS saturating");
+    generator_on = 1'b1;
+    wait_cycles(300);
+    read_grant_counters();
+    $display("saturation: clipped %0d and %0d, cycles of two grants at 0xFFFF %0d and %0d",
+             model.count_clipped[0], model.count_clipped[1], model.count_held[0], model.count_held[1]);
+    if (model.count_held[0] == 0 || model.count_held[1] == 0)
+      model.fail("no cycle of two grants with a counter at 0xFFFF");
+
+    // Clear at saturation and count again
+    write_register(NONMIN_GRANTS_ADDRESS, 32'h0, 4'h0);
+    read_grant_counters();
+    wait_cycles(200);
+    read_grant_counters();
+    generator_on = 1'b0;
+    write_settled(NONMIN_MASK_ADDRESS, register_reset(NONMIN_MASK_ADDRESS));
+    minimum_grants = COUNTER_MAX;
+    drain(2000, "saturation");
+  endtask
+
+  // ===========================================================================
+  // Run: grant counters through each reset alone
+  // ===========================================================================
+
+  task automatic test_counter_resets();
+    real       offsets [3] = '{0.3, 0.05, 0.55};
+    axi_op_t   op;
+    bit [31:0] value;
+    int        grants_before;
+    auto_credit  = 1'b1;
+    credit_delay = 3;
+    auto_ack     = 1'b1;
+    ack_delay    = 10;
+    ack_percent  = 100;
+    fill_dest_pool(40);
+    choose_sources(8);
+    generator_percent = 70;
+    ordered_percent   = 40;
+    class_limit       = 8;
+    feedback_percent  = 20;
+    generator_on      = 1'b1;
+    wait_cycles(200);
+    read_grant_counters();
+    if (model.count_now(0) == 0 || model.count_now(1) == 0)
+      model.fail("grant counters not both loaded before the core reset");
+
+    // Core reset alone, with a read of GRANTS waiting through the sweep
+    generator_on = 1'b0;
+    auto_ack     = 1'b0;
+    auto_credit  = 1'b0;
+    core_reset_assert();
+    for (int s = 0; s < SOURCES; s++)
+      request_queue[s].delete();
+    feedback_queue.delete();
+    ack_queue.delete();
+    credit_queue.delete();
+    wait_cycles(6);
+    core_reset_release();
+    for (int s = 8; s < 16; s++)
+      send_request(s, random_request(11 + 37 * s, 1'(s % 2)));
+    wait_cycles(4);
+    axi_op    = axi_plain(1'b0, GRANTS_ADDRESS, 32'h0, 4'h0);
+    axi_done  = 1'b0;
+    axi_start = 1'b1;
+    wait_ready("grant counters, core reset");
+    while (!axi_done)
+      @(cycle_done);
+    read_register(NONMIN_GRANTS_ADDRESS, value);
+    write_register(E2E_LIMIT_ADDRESS, OPEN_LIMIT);
+    auto_ack     = 1'b1;
+    auto_credit  = 1'b1;
+    generator_on = 1'b1;
+    wait_cycles(30);
+    read_grant_counters();
+    wait_cycles(100);
+
+    // AXI reset alone, cutting a held read, and a read in its first cycle after
+    read_grant_counters();
+    op = axi_plain(1'b0, GRANTS_ADDRESS, 32'h0, 4'h0);
+    op.hold_response = 1'b1;
+    axi_op    = op;
+    axi_done  = 1'b0;
+    axi_start = 1'b1;
+    while (!axi_ar_done)
+      @(cycle_done);
+    wait_cycles(6);
+    grants_before = grant_count;
+    axi_reset_assert();
+    wait_cycles(12);
+    axi_op    = axi_plain(1'b0, GRANTS_ADDRESS, 32'h0, 4'h0);
+    axi_done  = 1'b0;
+    axi_start = 1'b1;
+    axi_reset_release();
+    if (grant_count == grants_before)
+      model.fail("no grant while aresetn was low");
+    while (!axi_done)
+      @(cycle_done);
+    read_register(NONMIN_GRANTS_ADDRESS, value);
+
+    // A clear presented in the first cycle after an AXI reset
+    axi_reset_assert();
+    wait_cycles(10);
+    axi_op    = axi_plain(1'b1, GRANTS_ADDRESS, 32'h0, 4'hF);
+    axi_done  = 1'b0;
+    axi_start = 1'b1;
+    axi_reset_release();
+    while (!axi_done)
+      @(cycle_done);
+    read_grant_counters();
+
+    // Clears cut by the AXI reset at each stage, decided by the reads after
+    for (int trial = 0; trial < 9; trial++) begin
+      op = axi_plain(1'b1, trial % 2 == 0 ? GRANTS_ADDRESS : NONMIN_GRANTS_ADDRESS, random_word(),
+                     4'(random_word()));
+      op.data_delay    = trial % 3 == 1 ? 1 + trial / 3 : 0;
+      op.hold_response = trial % 3 == 2;
+      while (axi_busy || axi_start)
+        @(cycle_done);
+      axi_op    = op;
+      axi_done  = 1'b0;
+      axi_start = 1'b1;
+      if (trial % 3 == 2)
+        while (!axi_write_begun)
+          @(cycle_done);
+      wait_cycles(trial / 3);
+      fall_before_aclk_edge(1'b0, offsets[trial % 3]);
+      wait_cycles(12);
+      axi_reset_release();
+      wait_cycles(2);
+      read_grant_counters();
+      wait_cycles(20);
+      read_grant_counters();
+    end
+    $display("clears cut by the AXI reset: %0d decided cleared, %0d not cleared",
+             model.open_cleared, model.open_kept);
+
+    generator_on = 1'b0;
+    minimum_grants = 150;
+    drain(1000, "grant counters and resets");
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -3598,6 +3939,7 @@
     if (name == "workload")       return 8000;
     if (name == "random")         return 25000;
     if (name == "feedback_burst") return 40000;
+    if (name == "counter_saturation") return 60000;
     return 15000;
   endfunction
 
@@ -3620,6 +3962,8 @@
     choices_at_start = model.exact_choices;
     lone_at_start    = model.lone_judged;
     errors_at_start  = model.errors;
+    reads_at_start   = model.count_reads;
+    clears_at_start  = model.count_clears;
     random_state     = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
     if (random_state == 0)
       random_state = 1;
@@ -3664,6 +4008,9 @@
       "ack_bank_take":     test_ack_bank_take();
       "ack_stream":        test_ack_stream();
       "ack_forwarding":    test_ack_forwarding();
+      "counter_clear":     test_counter_clear();
+      "counter_saturation": test_counter_saturation();
+      "counter_resets":    test_counter_resets();
       default:             model.fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -3678,6 +4025,8 @@
     $display("grants %0d, exact path checks %0d, lone waits judged %0d, cycles %0d", grants,
              model.exact_choices - choices_at_start, model.lone_judged - lone_at_start,
              cycle - test_start);
+    $display("grant counter reads %0d, clears %0d", model.count_reads - reads_at_start,
+             model.count_clears - clears_at_start);
     errors = model.errors - errors_at_start;
     if (errors == 0)
       $display("test %s passed", test_name);
diff -ruN a/tb/reference_model.sv b/tb/reference_model.sv
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -46,6 +46,15 @@
   // later, so returns and grants are put in the core's order, not the pins'.
   localparam int RETURN_DELAY = 2;
 
+  // GRANTS and NONMIN_GRANTS are accessed at the clk edge one cycle before
+  // the aclk edge that raises the response. The bench sees the pins after
+  // edge c in its cycle c, and edge c + 1 counts those grants, so a read
+  // answered at edge r holds the grants seen up to cycle r - 3, and a clear
+  // answered at edge r counts those seen from cycle r - 2 on.
+  localparam int COUNT_READ_LAG  = 3;
+  localparam int COUNT_CLEAR_LAG = 2;
+  localparam int COUNT_HISTORY   = 64;
+
   localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
 
   // ===========================================================================
@@ -68,6 +77,8 @@
   localparam bit [11:0] CREDIT_DISCARDS_ADDRESS = 12'h204;
   localparam bit [11:0] ACK_DISCARDS_ADDRESS    = 12'h208;
   localparam bit [11:0] E2E_RETRIES_ADDRESS     = 12'h20C;
+  localparam bit [11:0] GRANTS_ADDRESS          = 12'h210;
+  localparam bit [11:0] NONMIN_GRANTS_ADDRESS   = 12'h214;
 
   localparam bit [1:0] RESP_OKAY   = 2'd0;
   localparam bit [1:0] RESP_SLVERR = 2'd2;
@@ -92,11 +103,15 @@
       return REGISTER_RW;
     if (address >= VC_USED_ADDRESS && address < VC_USED_ADDRESS + 12'h080)
       return REGISTER_RO;
-    if (address >= FEEDBACK_DROPS_ADDRESS && address <= E2E_RETRIES_ADDRESS)
+    if (address >= FEEDBACK_DROPS_ADDRESS && address <= NONMIN_GRANTS_ADDRESS)
       return REGISTER_COUNTER;
     return REGISTER_NONE;
   endfunction
 
+  function automatic bit grant_counter(bit [11:0] address);
+    return address == GRANTS_ADDRESS || address == NONMIN_GRANTS_ADDRESS;
+  endfunction
+
   function automatic bit [31:0] register_reset(bit [11:0] address);
     if (address == PARAMS_ADDRESS)         return 32'h0000_0010;
     if (address == WEIGHTS_ADDRESS)        return 32'h0008_0102;
@@ -368,6 +383,27 @@
     longint bank_acks [4][$];
     int     lone_judged;
 
+    // Grant counters, GRANTS first. Entry i of each log is the cycle
+    // count_cycle[i], with its grants and the counter once they are counted.
+    int     cycle_grants [2];
+    longint count_cycle  [$];
+    int     count_events [2][$];
+    int     count_value  [2][$];
+    int     count_clipped  [2];
+    int     count_held     [2];
+    int     clear_events;
+    int     count_reads;
+    int     count_clears;
+
+    // A clear cut by the AXI reset acted at one of these edges, or at none (-1)
+    bit     clear_open;
+    longint clear_first;
+    longint clear_last;
+    longint clear_edges [$];
+    bit     clear_read  [2];
+    int     open_cleared;
+    int     open_kept;
+
     int grants;
     int accepted;
     int last_latency [SOURCES];
@@ -386,6 +422,15 @@
       grants        = 0;
       accepted      = 0;
       exact_choices = 0;
+      for (int k = 0; k < 2; k++) begin
+        count_clipped[k] = 0;
+        count_held[k]    = 0;
+      end
+      clear_events = -1;
+      count_reads  = 0;
+      count_clears = 0;
+      open_cleared = 0;
+      open_kept    = 0;
       for (int s = 0; s < SOURCES; s++) begin
         last_latency[s] = 0;
         last_path[s]    = 0;
@@ -449,6 +494,13 @@
       ack_discards_sure        = 0;
       ack_discards_possible    = 0;
       retries_possible         = 0;
+      count_cycle.delete();
+      for (int k = 0; k < 2; k++) begin
+        count_events[k].delete();
+        count_value[k].delete();
+        cycle_grants[k] = 0;
+      end
+      clear_open = 0;
     endfunction
 
     function void set_ready();
@@ -662,6 +714,8 @@
         grant(word0);
       if (valid1)
         grant(word1);
+      count_grants(valid0, word0);
+      count_grants(valid1, word1);
     endfunction
 
     function void grant(grant_t word);
@@ -1197,6 +1251,7 @@
 
     function void end_cycle();
       longint keep_from;
+      count_cycle_end();
       keep_from = oldest_pending() - SCORE_EARLY - FEEDBACK_DELAY - 1;
       if (keep_from > now - STATE_WINDOW)
         keep_from = now - STATE_WINDOW;
@@ -1260,6 +1315,149 @@
     endfunction
 
     // -------------------------------------------------------------------------
+    // Grant counters
+    // -------------------------------------------------------------------------
+
+    function int saturate(int value);
+      return value > COUNTER_MAX ? COUNTER_MAX : value;
+    endfunction
+
+    function void count_grants(bit valid, grant_t word);
+      if (!valid)
+        return;
+      cycle_grants[0]++;
+      if (word.nonmin)
+        cycle_grants[1]++;
+    endfunction
+
+    function int count_now(int k);
+      return count_value[k].size() > 0 ? count_value[k][count_value[k].size() - 1] : 0;
+    endfunction
+
+    function void count_cycle_end();
+      count_cycle.push_back(now);
+      for (int k = 0; k < 2; k++) begin
+        int prior = count_now(k);
+        if (prior < COUNTER_MAX && prior + cycle_grants[k] > COUNTER_MAX)
+          count_clipped[k]++;
+        if (prior == COUNTER_MAX && cycle_grants[k] == 2)
+          count_held[k]++;
+        count_events[k].push_back(cycle_grants[k]);
+        count_value[k].push_back(saturate(prior + cycle_grants[k]));
+        cycle_grants[k] = 0;
+      end
+
+      // An open clear keeps its cycles until the reads decide it
+      while (count_cycle.size() > COUNT_HISTORY &&
+             (!clear_open || count_cycle[0] < clear_first - 1)) begin
+        void'(count_cycle.pop_front());
+        for (int k = 0; k < 2; k++) begin
+          void'(count_events[k].pop_front());
+          void'(count_value[k].pop_front());
+        end
+      end
+    endfunction
+
+    // Counter k as returned by a read answered at edge response
+    function int count_read(int k, longint response);
+      for (int i = count_cycle.size() - 1; i >= 0; i--)
+        if (count_cycle[i] <= response - COUNT_READ_LAG)
+          return count_value[k][i];
+      return 0;
+    endfunction
+
+    function int count_since(int k, longint first, longint last);
+      int total = 0;
+      foreach (count_cycle[i])
+        if (count_cycle[i] >= first && count_cycle[i] <= last)
+          total = saturate(total + count_events[k][i]);
+      return total;
+    endfunction
+
+    // A clear answered at edge response restarts both counters from the
+    // grants of the cycle that its own edge ends.
+    function void count_clear(longint response);
+      longint first = response - COUNT_CLEAR_LAG;
+      int     running [2] = '{0, 0};
+      clear_open   = 0;
+      clear_events = -1;
+      count_clears++;
+      foreach (count_cycle[i]) begin
+        if (count_cycle[i] < first)
+          continue;
+        if (count_cycle[i] == first)
+          clear_events = count_events[0][i];
+        for (int k = 0; k < 2; k++) begin
+          running[k] = saturate(running[k] + count_events[k][i]);
+          count_value[k][i] = running[k];
+        end
+      end
+      if (clear_events < 0)
+        fail($sformatf("clear of the grant counters answered at cycle %0d, which the model has not logged",
+                       response));
+    endfunction
+
+    // The edge of a clear cut by the AXI reset is not seen at the ports, so
+    // every edge from first to last is kept open until both counters are read.
+    function void count_clear_open(longint first, longint last);
+      clear_open  = 1;
+      clear_first = first;
+      clear_last  = last;
+      clear_edges.delete();
+      clear_edges.push_back(-1);
+      for (longint clear_at = first; clear_at <= last; clear_at++)
+        clear_edges.push_back(clear_at);
+      clear_read = '{0, 0};
+    endfunction
+
+    function void count_check_read(bit [11:0] address, longint response, bit [31:0] value);
+      int     k    = address == GRANTS_ADDRESS ? 0 : 1;
+      string  name = k == 0 ? "GRANTS" : "NONMIN_GRANTS";
+      int     expected = count_read(k, response);
+      longint kept [$];
+      count_reads++;
+      if (!clear_open) begin
+        if (value != 32'(expected))
+          fail($sformatf("%s reads %0d, expected %0d (response at cycle %0d)", name, value, expected,
+                         response));
+        return;
+      end
+
+      foreach (clear_edges[i]) begin
+        longint clear_at = clear_edges[i];
+        int     cleared;
+        if (clear_at < 0) begin
+          if (value == 32'(expected))
+            kept.push_back(clear_at);
+          continue;
+        end
+        if (clear_at - 1 > response - COUNT_READ_LAG)
+          continue;
+        cleared = count_since(k, clear_at - 1, response - COUNT_READ_LAG);
+        if (value == 32'(cleared))
+          kept.push_back(clear_at);
+      end
+      if (kept.size() == 0) begin
+        fail($sformatf("%s reads %0d after a clear cut by the AXI reset, expected %0d uncleared or %0d to %0d cleared, the same for both counters",
+                       name, value, expected,
+                       count_since(k, clear_last - 1, response - COUNT_READ_LAG),
+                       count_since(k, clear_first - 1, response - COUNT_READ_LAG)));
+        clear_open = 0;
+        return;
+      end
+      clear_edges = kept;
+      clear_read[k] = 1;
+      if (clear_read[0] && clear_read[1]) begin
+        if (clear_edges[0] >= 0) begin
+          count_clear(clear_edges[0] + COUNT_CLEAR_LAG - 1);
+          open_cleared++;
+        end else
+          open_kept++;
+        clear_open = 0;
+      end
+    endfunction
+
+    // -------------------------------------------------------------------------
     // End of run
     // -------------------------------------------------------------------------
 
