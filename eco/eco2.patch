diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -66,6 +66,7 @@
   localparam logic [9:0]  VC_USED_WORD        = 10'h060;
   localparam logic [9:0]  COUNTER_WORD        = 10'h080;
   localparam logic [9:0]  GRANT_COUNTER_WORD  = 10'h084;
+  localparam logic [11:0] COUNTER_CONTROL_ADDRESS = 12'h218;
 
   // Reset values
   localparam logic [2:0]   REMOTE_WEIGHT_RESET  = 3'd2;
@@ -377,6 +378,26 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Counter control (release 1.3.1)
+  // ---------------------------------------------------------------------------
+
+  // COUNTER_CONTROL is decoded from the held address itself, not from the
+  // registered select, and FREEZE is loaded under an enable on the free
+  // running clk, so that the change is one register and gates.
+  logic  counter_control_select;
+  logic  counter_freeze;
+
+  assign counter_control_select = config_address == COUNTER_CONTROL_ADDRESS;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      counter_freeze <= 1'b0;
+    end else if (write_access && counter_control_select && config_write_strobe[0]) begin
+      counter_freeze <= config_write_data[0];
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Status counters
   // ---------------------------------------------------------------------------
 
@@ -386,12 +407,14 @@
   logic [COUNTERS-1:0][15:0]  counters;
 
   // Events are registered first, so that the saturating adders get a whole
-  // cycle wherever the units that raise them are placed.
+  // cycle wherever the units that raise them are placed. While FREEZE is
+  // set the event registers take no event (release 1.3.1), so the counters
+  // neither count nor load an event when cleared.
   always_ff @(posedge clk) begin
-    counter_events[0] <= feedback_drop_events;
-    counter_events[1] <= credit_discard_events;
-    counter_events[2] <= {1'b0, ack_discard_event};
-    counter_events[3] <= e2e_retry_events;
+    counter_events[0] <= counter_freeze ? '0 : feedback_drop_events;
+    counter_events[1] <= counter_freeze ? '0 : credit_discard_events;
+    counter_events[2] <= counter_freeze ? '0 : {1'b0, ack_discard_event};
+    counter_events[3] <= counter_freeze ? '0 : e2e_retry_events;
   end
 
   for (genvar k = 0; k < COUNTERS; k++) begin : counter
@@ -446,9 +469,10 @@
   assign grant_counter_events[1] = nonmin_grant_events;
 
   // A non-minimal grant is a grant too, so the grants alone enable the clock.
+  // While FREEZE is set only a reset or a clear enables it (release 1.3.1).
   clock_gate grant_counter_gate (
     .clk         (clk),
-    .enable      (reset || grant_counter_clear || grant_events != 2'b00),
+    .enable      (reset || grant_counter_clear || (grant_events != 2'b00 && !counter_freeze)),
     .test_enable (scan_en),
     .gated_clk   (grant_counter_clk)
   );
@@ -467,7 +491,7 @@
       if (reset) begin
         value <= '0;
       end else if (grant_counter_clear) begin
-        value <= 16'(count);
+        value <= counter_freeze ? '0 : 16'(count);
       end else if (sum[16]) begin
         value <= 16'hFFFF;
       end else begin
@@ -504,12 +528,14 @@
     assign kind_value[VC_MAP][8 * lane +: 8] = 8'(vc_map[{index[1:0], 2'(lane)}]);
   end
 
-  // The select is one-hot or empty, so the read is an AND-OR of the kinds
+  // The select is one-hot or empty, so the read is an AND-OR of the kinds.
+  // COUNTER_CONTROL's address selects no kind.
   always_comb begin
     read_value = '0;
     for (int kind = 0; kind < KINDS; kind++) begin
       read_value = read_value | (select[kind] ? kind_value[kind] : '0);
     end
+    read_value = read_value | (counter_control_select ? 32'(counter_freeze) : '0);
   end
 
   clock_gate response_gate (
@@ -521,7 +547,7 @@
 
   always_ff @(posedge response_clk) begin
     config_read_data <= read_value;
-    config_error     <= select == '0;
+    config_error     <= select == '0 && !counter_control_select;
   end
 
 endmodule
diff -ruN a/tb/injection_arbiter_tb.sv b/tb/injection_arbiter_tb.sv
--- a/tb/injection_arbiter_tb.sv
+++ b/tb/injection_arbiter_tb.sv
@@ -143,6 +143,8 @@
   int           errors_at_start;
   int           reads_at_start;
   int           clears_at_start;
+  longint       control_response;
+  longint       last_write_response;
 
   typedef enum int {CORE_RESET, CORE_SWEEP, CORE_READY} core_state_t;
 
@@ -900,12 +902,18 @@
                                axi_steps - axi_later_step));
         if (grant_counter(axi_op.address) && answered_before_reset())
           model.count_clear(cycle);
+        last_write_response = cycle;
+        if (axi_op.address == COUNTER_CONTROL_ADDRESS && answered_before_reset()) begin
+          model.freeze_responded(cycle);
+          control_response = cycle;
+        end
       end
     end
     if (s_axi_rvalid === 1'b1 && !(axi_busy && axi_op.read && axi_ar_done && !axi_r_done))
       model.fail("s_axi_rvalid is high with no read waiting for its data");
     else if (s_axi_rvalid === 1'b1 && !axi_r_seen) begin
       axi_r_seen = 1'b1;
+      model.read_response = cycle;
       if (grant_counter(axi_op.address) && answered_before_reset())
         model.count_check_read(axi_op.address, cycle, s_axi_rdata);
     end
@@ -1185,6 +1193,9 @@
         (axi_write_begun || ((axi_aw_done || s_axi_awvalid) && (axi_w_done || s_axi_wvalid))))
       model.count_clear_open(axi_write_begun ? axi_begun_cycle : cycle,
                              cycle + 2 * AXI_RESET_EDGES + 1);
+    if (axi_busy && axi_op.write && axi_op.address == COUNTER_CONTROL_ADDRESS && !axi_b_seen &&
+        (axi_write_begun || ((axi_aw_done || s_axi_awvalid) && (axi_w_done || s_axi_wvalid))))
+      model.freeze_cut();
     aresetn = 1'b0;
     axi_reset_steps = 0;
     axi_release_steps = 0;
@@ -3597,7 +3608,7 @@
     read_grant_counters();
 
     // Neighbours read zero with SLVERR, and writes to them clear nothing
-    for (int a = 'h218; a <= 'h21C; a += 4) begin
+    for (int a = 'h21C; a <= 'h220; a += 4) begin
       read_register(12'(a), value);
       write_register(12'(a), 32'hFFFF_FFFF);
       read_grant_counters();
@@ -3838,6 +3849,430 @@
   endtask
 
   // ===========================================================================
+  // Run: counter control register
+  // ===========================================================================
+
+  task automatic test_counter_control();
+    bit [3:0]  low_strobes [5] = '{4'h0, 4'h2, 4'h4, 4'h8, 4'hE};
+    bit [11:0] aliases [4] = '{12'h318, 12'h618, 12'hA18, 12'hE18};
+    bit [31:0] value;
+    axi_op_t   op;
+
+    // Reset value, read back and bits 31 to 1
+    read_register(COUNTER_CONTROL_ADDRESS, value);
+    write_register(COUNTER_CONTROL_ADDRESS, 32'hFFFF_FFFF);
+    read_register(COUNTER_CONTROL_ADDRESS, value);
+    write_register(COUNTER_CONTROL_ADDRESS, 32'hFFFF_FFFE);
+    read_register(COUNTER_CONTROL_ADDRESS, value);
+    write_register(COUNTER_CONTROL_ADDRESS, 32'h0000_0001, 4'h1);
+    read_register(COUNTER_CONTROL_ADDRESS, value);
+
+    // Writes with s_axi_wstrb[0] low leave FREEZE as it is
+    foreach (low_strobes[i]) begin
+      write_register(COUNTER_CONTROL_ADDRESS, 32'h0, low_strobes[i]);
+      read_register(COUNTER_CONTROL_ADDRESS, value);
+    end
+    write_register(COUNTER_CONTROL_ADDRESS, 32'h0, 4'h1);
+    foreach (low_strobes[i]) begin
+      write_register(COUNTER_CONTROL_ADDRESS, 32'hFFFF_FFFF, low_strobes[i]);
+      read_register(COUNTER_CONTROL_ADDRESS, value);
+    end
+
+    // Read and write presented together, write served first
+    op = axi_plain(1'b1, COUNTER_CONTROL_ADDRESS, 32'h1, 4'h1);
+    op.read = 1'b1;
+    axi_run(op);
+    op = axi_plain(1'b1, COUNTER_CONTROL_ADDRESS, 32'h0, 4'hF);
+    op.read = 1'b1;
+    axi_run(op);
+
+    // Unlisted words after the counters, and aliases of COUNTER_CONTROL
+    for (int a = 'h21C; a < 'h400; a += 4)
+      read_register(12'(a), value);
+    for (int a = 'h21C; a <= 'h22C; a += 4)
+      write_register(12'(a), 32'hFFFF_FFFF);
+    foreach (aliases[i]) begin
+      write_register(aliases[i], 32'hFFFF_FFFF);
+      read_register(aliases[i], value);
+    end
+    read_register(COUNTER_CONTROL_ADDRESS, value);
+    minimum_grants = 0;
+  endtask
+
+  // ===========================================================================
+  // Run: counters under FREEZE
+  // ===========================================================================
+
+  // Returns on a VC that no VC_MAP entry names are always discarded. The
+  // acknowledges and feedback go to bank 3 on a path outside both candidate
+  // masks, so that they take nothing from the requests, which avoid bank 3.
+  localparam int DISCARD_VC = 25;
+  localparam int QUIET_PATH = 15;
+  localparam int QUIET_DESTS [6] = '{3, 7, 11, 15, 19, 23};
+
+  int        freeze_hits [4][3];
+  int        clears_in_events [2][3];
+  bit [31:0] counter_set [6];
+
+  task automatic read_counter_set(string where);
+    for (int i = 0; i < 6; i++) begin
+      bit [11:0] address = FEEDBACK_DROPS_ADDRESS + 12'(4 * i);
+      read_register(address, counter_set[i]);
+      if (!grant_counter(address))
+        model.check_counter(address, counter_set[i], where);
+    end
+  endtask
+
+  task automatic write_freeze(bit value);
+    write_register(COUNTER_CONTROL_ADDRESS, {31'h0, value}, 4'h1);
+  endtask
+
+  function automatic void fill_active_pool(int size);
+    fill_dest_pool(size + size / 2);
+    for (int i = dest_pool.size() - 1; i >= 0; i--)
+      if (dest_pool[i] % 4 == 3)
+        dest_pool.delete(i);
+  endfunction
+
+  // Events for the four counters at 0x200 to 0x20C from cycle first on:
+  // count returns every step cycles, an acknowledge every 2 * step cycles,
+  // and count feedback messages in every cycle
+  function automatic void counter_streams(longint first, int cycles, int step, int count);
+    for (int i = 0; i < cycles; i++) begin
+      longint at = first + i;
+      int     dest = QUIET_DESTS[i % 6];
+      if (i % step == 0)
+        send_returns(DISCARD_VC, count > 1 ? DISCARD_VC : -1, at);
+      if (i % (2 * step) == 0)
+        send_ack(dest, QUIET_PATH, 1'b0, 1, at);
+      send_feedback(dest, i % PATHS, 5, count > 1 ? QUIET_DESTS[(i + 3) % 6] : -1, i % PATHS, 5, at);
+    end
+  endfunction
+
+  function automatic void stop_streams();
+    credit_queue.delete();
+    ack_queue.delete();
+    feedback_queue.delete();
+  endfunction
+
+  task automatic quiet_masks(bit quiet);
+    bit [31:0] mask = quiet ? 32'h7FFF : register_reset(ORDERED_MASK_ADDRESS);
+    write_settled(ORDERED_MASK_ADDRESS, mask);
+    write_settled(UNORDERED_MASK_ADDRESS, mask);
+  endtask
+
+  task automatic test_freeze_counters();
+    bit [31:0] frozen [6];
+    auto_credit  = 1'b1;
+    credit_delay = 3;
+    auto_ack     = 1'b1;
+    ack_delay    = 12;
+    ack_percent  = 100;
+    quiet_masks(1'b1);
+    write_settled(WEIGHTS_ADDRESS, 32'h0000_0102);
+    write_settled(E2E_LIMIT_ADDRESS, 32'h2);
+    fill_active_pool(8);
+    choose_sources(8);
+    generator_percent = 80;
+    ordered_percent   = 30;
+    class_limit       = 8;
+    feedback_percent  = 0;
+    generator_on      = 1'b1;
+    counter_streams(cycle + 2, 3000, 2, 2);
+
+    // Events on all six counters
+    wait_cycles(150);
+    read_counter_set("events before FREEZE");
+    foreach (counter_set[i])
+      if (counter_set[i] == 0)
+        model.fail($sformatf("counter at 0x%03h saw no event before FREEZE", 12'h200 + 4 * i));
+
+    // One consistent set while events go on
+    write_freeze(1'b1);
+    wait_cycles(30);
+    read_counter_set("first set under FREEZE");
+    frozen = counter_set;
+    wait_cycles(120);
+    read_counter_set("second set under FREEZE");
+    foreach (counter_set[i])
+      if (counter_set[i] != frozen[i])
+        model.fail($sformatf("counter at 0x%03h moved from %0d to %0d under FREEZE", 12'h200 + 4 * i,
+                             frozen[i], counter_set[i]));
+    if (counter_set[5] > counter_set[4])
+      model.fail("NONMIN_GRANTS above GRANTS in a set read under FREEZE");
+
+    // Clears under FREEZE hold 0
+    for (int i = 0; i < 6; i++)
+      write_register(FEEDBACK_DROPS_ADDRESS + 12'(4 * i), random_word(), 4'(random_word()));
+    read_counter_set("cleared under FREEZE");
+    wait_cycles(100);
+    read_counter_set("cleared under FREEZE, later");
+    foreach (counter_set[i])
+      if (counter_set[i] != 0)
+        model.fail($sformatf("counter at 0x%03h reads %0d after a clear under FREEZE", 12'h200 + 4 * i,
+                             counter_set[i]));
+
+    // Counting again
+    write_freeze(1'b0);
+    wait_cycles(150);
+    read_counter_set("after FREEZE cleared");
+    foreach (counter_set[i])
+      if (counter_set[i] == 0)
+        model.fail($sformatf("counter at 0x%03h saw no event after FREEZE was cleared", 12'h200 + 4 * i));
+
+    generator_on = 1'b0;
+    stop_streams();
+    write_settled(E2E_LIMIT_ADDRESS, OPEN_LIMIT);
+    quiet_masks(1'b0);
+    minimum_grants = 200;
+    drain(1000, "counters under FREEZE");
+  endtask
+
+  // ===========================================================================
+  // Run: edges at which FREEZE acts
+  // ===========================================================================
+
+  // Two requests sampled together for banks 0 and 1, then single requests,
+  // and returns discarded at the edges that count those grants
+  function automatic void edge_events(longint sampled);
+    send_request(0, random_request(4 * random_range(0, 127), 1'b0), sampled);
+    send_request(1, random_request(4 * random_range(0, 127) + 1, 1'b0), sampled);
+    send_request(2, random_request(4 * random_range(0, 127) + 2, 1'b0), sampled + 4);
+    send_request(3, random_request(4 * random_range(0, 127), 1'b0), sampled + 7);
+    send_returns(DISCARD_VC, DISCARD_VC, sampled + REQUEST_LATENCY + 1 - RETURN_DELAY);
+    send_returns(DISCARD_VC, -1, sampled + 4 + REQUEST_LATENCY + 1 - RETURN_DELAY);
+    send_returns(DISCARD_VC, -1, sampled + 7 + REQUEST_LATENCY + 1 - RETURN_DELAY);
+  endfunction
+
+  // Hits of the edge A - 1 / A for grants (last / first cycle) and of
+  // A / A + 1 for discards, by the number of events
+  function automatic void edge_hits(int which);
+    longint access = control_response - 1;
+    int grants_last    = model.count_raw_at(0, access - 1);
+    int grants_first   = model.count_raw_at(0, access);
+    int discards_last  = model.discards_at(access);
+    int discards_first = model.discards_at(access + 1);
+    if (grants_last > 0 && grants_last <= 2)
+      freeze_hits[which][grants_last]++;
+    if (grants_first > 0 && grants_first <= 2)
+      freeze_hits[which + 1][grants_first]++;
+    if (discards_last > 0 && discards_last <= 2)
+      freeze_hits[which][0]++;
+    if (discards_first > 0 && discards_first <= 2)
+      freeze_hits[which + 1][0]++;
+  endfunction
+
+  task automatic test_freeze_edges();
+    auto_credit  = 1'b1;
+    credit_delay = 3;
+    auto_ack     = 1'b1;
+    ack_delay    = 8;
+    ack_percent  = 100;
+    foreach (freeze_hits[i, j])
+      freeze_hits[i][j] = 0;
+
+    // FREEZE set, then cleared, with the events swept over each write's edge
+    for (int offset = 0; offset < 28; offset++) begin
+      for (int value = 1; value >= 0; value--) begin
+        edge_events(cycle + 2 + offset);
+        wait_cycles(22);
+        write_freeze(1'(value));
+        edge_hits(value == 1 ? 0 : 2);
+        wait_requests(100, "FREEZE edge sweep");
+        wait_cycles(6);
+        read_counter_set(value == 1 ? "FREEZE set in events" : "FREEZE cleared in events");
+      end
+    end
+    $display("FREEZE set: last counted %0d/%0d grants %0d discards, first frozen %0d/%0d grants %0d discards",
+             freeze_hits[0][1], freeze_hits[0][2], freeze_hits[0][0], freeze_hits[1][1],
+             freeze_hits[1][2], freeze_hits[1][0]);
+    $display("FREEZE cleared: last frozen %0d/%0d grants %0d discards, first counted %0d/%0d grants %0d discards",
+             freeze_hits[2][1], freeze_hits[2][2], freeze_hits[2][0], freeze_hits[3][1],
+             freeze_hits[3][2], freeze_hits[3][0]);
+    foreach (freeze_hits[i, j])
+      if (freeze_hits[i][j] == 0)
+        model.fail("the sweep did not put one and two grants and a discard at every FREEZE edge");
+    minimum_grants = 200;
+    drain(1000, "FREEZE edges");
+  endtask
+
+  // ===========================================================================
+  // Run: clears under FREEZE
+  // ===========================================================================
+
+  task automatic test_freeze_clear();
+    bit [3:0] strobes [8] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'hF};
+    auto_credit  = 1'b1;
+    credit_delay = 3;
+    auto_ack     = 1'b1;
+    ack_delay    = 8;
+    ack_percent  = 100;
+    foreach (clears_in_events[i, j])
+      clears_in_events[i][j] = 0;
+    quiet_masks(1'b1);
+    write_freeze(1'b1);
+    wait_cycles(30);
+
+    // Clear edge swept over the grant events, with one or two events of the
+    // four other counters in every cycle
+    for (int offset = 0; offset < 32; offset++) begin
+      longint sampled = cycle + 2 + offset;
+      bit [11:0] other = FEEDBACK_DROPS_ADDRESS + 12'(4 * (offset % 4));
+      for (int k = 0; k < 4; k++)
+        send_request(k, random_request(4 * random_range(0, 127) + (k < 2 ? k : 2), 1'b0),
+                     sampled + (k < 2 ? 0 : 2 * k));
+      counter_streams(cycle + 2, 64, 1, 1 + (offset / 4) % 2);
+      wait_cycles(24);
+      write_register(offset % 2 == 0 ? NONMIN_GRANTS_ADDRESS : GRANTS_ADDRESS, random_word(),
+                     strobes[offset % 8]);
+      if (model.clear_raw_events >= 0)
+        clears_in_events[0][model.clear_raw_events]++;
+      write_register(other, random_word(), strobes[(offset + 3) % 8]);
+      if (other == CREDIT_DISCARDS_ADDRESS)
+        clears_in_events[1][model.discards_at(last_write_response - 1)]++;
+      wait_requests(100, "clears under FREEZE");
+      wait_cycles(10);
+      read_counter_set("clear under FREEZE");
+      if (counter_set[4] != 0 || counter_set[5] != 0 || counter_set[offset % 4] != 0)
+        model.fail($sformatf("a counter cleared under FREEZE reads %0d, GRANTS %0d, NONMIN_GRANTS %0d",
+                             counter_set[offset % 4], counter_set[4], counter_set[5]));
+      stop_streams();
+    end
+    $display("clears under FREEZE with grants in their cycle: %0d none, %0d one, %0d two",
+             clears_in_events[0][0], clears_in_events[0][1], clears_in_events[0][2]);
+    $display("clears of CREDIT_DISCARDS under FREEZE with discards in their cycle: %0d none, %0d one, %0d two",
+             clears_in_events[1][0], clears_in_events[1][1], clears_in_events[1][2]);
+    if (clears_in_events[0][1] == 0 || clears_in_events[0][2] == 0 ||
+        clears_in_events[1][1] == 0 || clears_in_events[1][2] == 0)
+      model.fail("the clears under FREEZE did not meet one and two events in their own cycle");
+
+    // Counting again
+    write_freeze(1'b0);
+    for (int k = 0; k < 4; k++)
+      send_request(k, random_request(4 * random_range(0, 127) + (k < 2 ? k : 2), 1'b0), cycle + 2 + k);
+    counter_streams(cycle + 2, 40, 1, 2);
+    wait_requests(100, "counting after FREEZE");
+    wait_cycles(10);
+    read_counter_set("counting after FREEZE");
+    if (counter_set[4] == 0 || counter_set[1] == 0)
+      model.fail("GRANTS or CREDIT_DISCARDS did not count after FREEZE was cleared");
+    stop_streams();
+    quiet_masks(1'b0);
+    minimum_grants = 100;
+    drain(1000, "clears under FREEZE");
+  endtask
+
+  // ===========================================================================
+  // Run: FREEZE through each reset alone
+  // ===========================================================================
+
+  task automatic test_freeze_resets();
+    bit [31:0] value;
+    bit [31:0] frozen [6];
+    auto_credit  = 1'b1;
+    credit_delay = 3;
+    auto_ack     = 1'b1;
+    ack_delay    = 10;
+    ack_percent  = 100;
+    fill_active_pool(40);
+    choose_sources(8);
+    generator_percent = 70;
+    ordered_percent   = 40;
+    class_limit       = 8;
+    generator_on      = 1'b1;
+    wait_cycles(100);
+
+    // AXI reset alone keeps FREEZE and the frozen counters
+    write_freeze(1'b1);
+    wait_cycles(30);
+    read_counter_set("FREEZE before the AXI reset");
+    frozen = counter_set;
+    axi_reset_assert();
+    wait_cycles(12);
+    axi_reset_release();
+    wait_cycles(4);
+    read_register(COUNTER_CONTROL_ADDRESS, value);
+    if (value != 32'h1)
+      model.fail($sformatf("COUNTER_CONTROL reads %08h after the AXI reset, expected 1", value));
+    read_counter_set("FREEZE after the AXI reset");
+    foreach (counter_set[i])
+      if (counter_set[i] != frozen[i])
+        model.fail($sformatf("counter at 0x%03h moved from %0d to %0d under FREEZE through the AXI reset",
+                             12'h200 + 4 * i, frozen[i], counter_set[i]));
+
+    // Core reset alone clears FREEZE, and the counters count again
+    generator_on = 1'b0;
+    auto_ack     = 1'b0;
+    auto_credit  = 1'b0;
+    core_reset_assert();
+    for (int s = 0; s < SOURCES; s++)
+      request_queue[s].delete();
+    stop_streams();
+    wait_cycles(6);
+    core_reset_release();
+    wait_ready("FREEZE, core reset");
+    read_register(COUNTER_CONTROL_ADDRESS, value);
+    if (value != 32'h0)
+      model.fail($sformatf("COUNTER_CONTROL reads %08h after the core reset, expected 0", value));
+    write_settled(E2E_LIMIT_ADDRESS, OPEN_LIMIT);
+    auto_ack     = 1'b1;
+    auto_credit  = 1'b1;
+    generator_on = 1'b1;
+    send_returns(DISCARD_VC, DISCARD_VC, cycle + 2);
+    wait_cycles(60);
+    read_counter_set("counting after the core reset");
+    if (counter_set[4] == 0 || counter_set[1] == 0)
+      model.fail("GRANTS or CREDIT_DISCARDS did not count after the core reset cleared FREEZE");
+    generator_on = 1'b0;
+    minimum_grants = 40;
+    drain(1000, "FREEZE and resets");
+  endtask
+
+  // ===========================================================================
+  // Run: FREEZE at saturation
+  // ===========================================================================
+
+  // Every path non-minimal, so that both counters reach 0xFFFF together
+  task automatic test_freeze_saturation();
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
+    write_settled(NONMIN_MASK_ADDRESS, 32'hFFFF);
+    traffic_until(1, COUNTER_MAX, "both counters saturated");
+
+    // Held at 0xFFFF under FREEZE in traffic, then cleared under FREEZE
+    generator_on = 1'b1;
+    write_freeze(1'b1);
+    read_grant_counters();
+    wait_cycles(200);
+    read_grant_counters();
+    if (model.count_now(0) != COUNTER_MAX || model.count_now(1) != COUNTER_MAX)
+      model.fail("grant counters left 0xFFFF under FREEZE");
+    write_freeze(1'b0);
+    wait_cycles(100);
+    read_grant_counters();
+    write_freeze(1'b1);
+    write_register(GRANTS_ADDRESS, 32'h0, 4'h0);
+    wait_cycles(100);
+    read_grant_counters();
+    write_freeze(1'b0);
+    wait_cycles(100);
+    read_grant_counters();
+    generator_on = 1'b0;
+    write_settled(NONMIN_MASK_ADDRESS, register_reset(NONMIN_MASK_ADDRESS));
+    minimum_grants = COUNTER_MAX;
+    drain(2000, "FREEZE at saturation");
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -3950,10 +4385,12 @@
   endtask
 
   function automatic int test_limit(string name);
+    if (name == "registers")      return 17000;
     if (name == "workload")       return 8000;
     if (name == "random")         return 25000;
     if (name == "feedback_burst") return 40000;
     if (name == "counter_saturation") return 60000;
+    if (name == "freeze_saturation")  return 60000;
     return 15000;
   endfunction
 
@@ -4025,6 +4462,12 @@
       "counter_clear":     test_counter_clear();
       "counter_saturation": test_counter_saturation();
       "counter_resets":    test_counter_resets();
+      "counter_control":   test_counter_control();
+      "freeze_counters":   test_freeze_counters();
+      "freeze_edges":      test_freeze_edges();
+      "freeze_clear":      test_freeze_clear();
+      "freeze_resets":     test_freeze_resets();
+      "freeze_saturation": test_freeze_saturation();
       default:             model.fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/reference_model.sv b/tb/reference_model.sv
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -46,6 +46,11 @@
   // later, so returns and grants are put in the core's order, not the pins'.
   localparam int RETURN_DELAY = 2;
 
+  // A discarded return is raised as an event in the cycle after the edge at
+  // which the return acts, so FREEZE judges it one edge later than the
+  // return itself.
+  localparam int DISCARD_RAISE = 1;
+
   // GRANTS and NONMIN_GRANTS are accessed at the clk edge one cycle before
   // the aclk edge that raises the response. The bench sees the pins after
   // edge c in its cycle c, and edge c + 1 counts those grants, so a read
@@ -55,6 +60,12 @@
   localparam int COUNT_CLEAR_LAG = 2;
   localparam int COUNT_HISTORY   = 64;
 
+  // The four counters at 0x200 to 0x20C register their events once before
+  // adding them, so a read answered at edge r holds the events raised up to
+  // the cycle that ends at edge r - 3.
+  localparam int COUNTER_READ_LAG = 3;
+  localparam int COUNTER_SETTLE   = 16;
+
   localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
 
   // ===========================================================================
@@ -79,6 +90,7 @@
   localparam bit [11:0] E2E_RETRIES_ADDRESS     = 12'h20C;
   localparam bit [11:0] GRANTS_ADDRESS          = 12'h210;
   localparam bit [11:0] NONMIN_GRANTS_ADDRESS   = 12'h214;
+  localparam bit [11:0] COUNTER_CONTROL_ADDRESS = 12'h218;
 
   localparam bit [1:0] RESP_OKAY   = 2'd0;
   localparam bit [1:0] RESP_SLVERR = 2'd2;
@@ -105,6 +117,8 @@
       return REGISTER_RO;
     if (address >= FEEDBACK_DROPS_ADDRESS && address <= NONMIN_GRANTS_ADDRESS)
       return REGISTER_COUNTER;
+    if (address == COUNTER_CONTROL_ADDRESS)
+      return REGISTER_RW;
     return REGISTER_NONE;
   endfunction
 
@@ -139,6 +153,8 @@
       return 32'h1F1F_1F1F;
     if (address >= VC_CREDIT_ADDRESS && address < VC_CREDIT_ADDRESS + 12'h080)
       return 32'h0000_3F0F;
+    if (address == COUNTER_CONTROL_ADDRESS)
+      return 32'h0000_0001;
     return 32'h0;
   endfunction
 
@@ -215,6 +231,15 @@
     int     vc;
   } credit_event_t;
 
+  // An event of one of the four counters at 0x200 to 0x20C, raised in the
+  // cycle that ends at one of the edges first to last
+  typedef struct {
+    int     counter;
+    longint first;
+    longint last;
+    bit     sure;
+  } counter_event_t;
+
   // ===========================================================================
   // Configuration registers
   // ===========================================================================
@@ -372,6 +397,21 @@
     int ack_discards_possible;
     bit retries_possible;
 
+    // Events of the four counters at 0x200 to 0x20C until FREEZE decides them
+    counter_event_t counter_events [$];
+    longint         discard_edges  [$];
+
+    // FREEZE holds freeze_values[i] from edge freeze_edges[i] on. A write
+    // not yet answered holds freeze_next from an unknown edge at or after
+    // freeze_from.
+    longint read_response;
+    bit     freeze;
+    longint freeze_edges  [$];
+    bit     freeze_values [$];
+    bit     freeze_pending;
+    bit     freeze_next;
+    longint freeze_from;
+
     longint ignored_inputs [$];
 
     // The request that was accepted into an otherwise idle block and has
@@ -388,10 +428,12 @@
     int     cycle_grants [2];
     longint count_cycle  [$];
     int     count_events [2][$];
+    int     count_raw    [2][$];
     int     count_value  [2][$];
     int     count_clipped  [2];
     int     count_held     [2];
     int     clear_events;
+    int     clear_raw_events;
     int     count_reads;
     int     count_clears;
 
@@ -427,6 +469,7 @@
         count_held[k]    = 0;
       end
       clear_events = -1;
+      clear_raw_events = -1;
       count_reads  = 0;
       count_clears = 0;
       open_cleared = 0;
@@ -494,9 +537,17 @@
       ack_discards_sure        = 0;
       ack_discards_possible    = 0;
       retries_possible         = 0;
+      read_response            = now;
+      counter_events.delete();
+      discard_edges.delete();
+      freeze         = 0;
+      freeze_pending = 0;
+      freeze_edges.delete();
+      freeze_values.delete();
       count_cycle.delete();
       for (int k = 0; k < 2; k++) begin
         count_events[k].delete();
+        count_raw[k].delete();
         count_value[k].delete();
         cycle_grants[k] = 0;
       end
@@ -565,6 +616,14 @@
         clear_counter(address);
         return RESP_OKAY;
       end
+      if (address == COUNTER_CONTROL_ADDRESS) begin
+        if (strobe[0]) begin
+          freeze_pending = 1;
+          freeze_next    = data[0];
+          freeze_from    = now;
+        end
+        return RESP_OKAY;
+      end
       if (kind == REGISTER_RW) begin
         arbiter_config next = current().copy();
         bit [31:0] mask = strobe_mask(strobe);
@@ -613,6 +672,11 @@
     endfunction
 
     function void clear_counter(bit [11:0] address);
+      counter_event_t kept [$];
+      foreach (counter_events[i])
+        if (FEEDBACK_DROPS_ADDRESS + 12'(4 * counter_events[i].counter) != address)
+          kept.push_back(counter_events[i]);
+      counter_events = kept;
       if (address == FEEDBACK_DROPS_ADDRESS)
         feedback_drops_possible = 0;
       if (address == CREDIT_DISCARDS_ADDRESS) begin
@@ -636,6 +700,10 @@
         resp = RESP_SLVERR;
         return 1;
       end
+      if (address == COUNTER_CONTROL_ADDRESS) begin
+        data = {31'h0, freeze};
+        return !freeze_pending;
+      end
       if (kind == REGISTER_RW) begin
         data = current().get_register(address);
         return epoch_settle[epoch_config.size() - 1] != NEVER;
@@ -1020,13 +1088,25 @@
         end else if (dedicated_used[vc] > 0) begin
           dedicated_used[vc]--;
           dedicated_back[vc]++;
-        end else if (pending_total == 0)
-          credit_discards_sure++;
-        else
-          credit_discards_possible++;
+        end else begin
+          counter_event(1, now + DISCARD_RAISE, now + DISCARD_RAISE, pending_total == 0 || !vc_mapped(vc));
+          discard_edges.push_back(now + DISCARD_RAISE);
+          if (discard_edges.size() > 64)
+            void'(discard_edges.pop_front());
+        end
       end
     endfunction
 
+    // No grant can take a credit of a VC that no VC_MAP entry names, so a
+    // return on it is surely discarded.
+    function bit vc_mapped(int vc);
+      foreach (epoch_config[i])
+        for (int entry = 0; entry < 16; entry++)
+          if (epoch_config[i].vc_of(entry / 2, entry % 2 == 1) == vc)
+            return 1;
+      return 0;
+    endfunction
+
     function bit [31:0] vc_used_expected(int vc);
       return {18'h0, 6'(shared_used[vc]), 4'h0, 4'(dedicated_used[vc])};
     endfunction
@@ -1052,12 +1132,8 @@
       end
       too_small = e2e_used[dest] < count || (ordered && ordered_count[dest] < count) ||
                   outstanding[path] < count;
-      if (too_small) begin
-        if (pending_total == 0)
-          ack_discards_sure++;
-        else
-          ack_discards_possible++;
-      end
+      if (too_small)
+        counter_event(2, now, now + STATE_DELAY, pending_total == 0);
 
       amount = outstanding[path] < count ? outstanding[path] : count;
       outstanding[path] -= amount;
@@ -1158,7 +1234,7 @@
       load_events.push_back(load_event);
 
       if (others.size() >= 2) begin
-        feedback_drops_possible++;
+        counter_event(0, now, now + DROP_WINDOW, 0);
         if (message.load < load_low[dest][path])
           load_low[dest][path] = message.load;
         if (message.load > load_high[dest][path])
@@ -1274,7 +1350,8 @@
           void'(bank_acks[b].pop_front());
       lone_check();
 
-      if (!retries_possible) begin
+      settle_counter_events();
+      if (!retries_possible && counting_possible(now - STATE_WINDOW, now + STATE_WINDOW)) begin
         int limit = limit_bound(now - STATE_WINDOW, now, 0, 0, 0);
         for (int s = 0; s < SOURCES; s++)
           for (int i = 0; i < pending[s].size(); i++) begin
@@ -1305,6 +1382,17 @@
         low  = 0;
         high = retries_possible ? COUNTER_MAX : 0;
       end
+      foreach (counter_events[i]) begin
+        bit all;
+        bit any;
+        if (FEEDBACK_DROPS_ADDRESS + 12'(4 * counter_events[i].counter) != address)
+          continue;
+        counted(counter_events[i], read_response - COUNTER_READ_LAG, all, any);
+        if (all && counter_events[i].sure)
+          low++;
+        if (any)
+          high++;
+      end
       if (low > COUNTER_MAX)
         low = COUNTER_MAX;
       if (high > COUNTER_MAX)
@@ -1338,12 +1426,14 @@
       count_cycle.push_back(now);
       for (int k = 0; k < 2; k++) begin
         int prior = count_now(k);
-        if (prior < COUNTER_MAX && prior + cycle_grants[k] > COUNTER_MAX)
+        int events = freeze_at(now, 0) == 1 ? 0 : cycle_grants[k];
+        if (prior < COUNTER_MAX && prior + events > COUNTER_MAX)
           count_clipped[k]++;
-        if (prior == COUNTER_MAX && cycle_grants[k] == 2)
+        if (prior == COUNTER_MAX && events == 2)
           count_held[k]++;
-        count_events[k].push_back(cycle_grants[k]);
-        count_value[k].push_back(saturate(prior + cycle_grants[k]));
+        count_events[k].push_back(events);
+        count_raw[k].push_back(cycle_grants[k]);
+        count_value[k].push_back(saturate(prior + events));
         cycle_grants[k] = 0;
       end
 
@@ -1353,6 +1443,7 @@
         void'(count_cycle.pop_front());
         for (int k = 0; k < 2; k++) begin
           void'(count_events[k].pop_front());
+          void'(count_raw[k].pop_front());
           void'(count_value[k].pop_front());
         end
       end
@@ -1381,12 +1472,15 @@
       int     running [2] = '{0, 0};
       clear_open   = 0;
       clear_events = -1;
+      clear_raw_events = -1;
       count_clears++;
       foreach (count_cycle[i]) begin
         if (count_cycle[i] < first)
           continue;
-        if (count_cycle[i] == first)
-          clear_events = count_events[0][i];
+        if (count_cycle[i] == first) begin
+          clear_events     = count_events[0][i];
+          clear_raw_events = count_raw[0][i];
+        end
         for (int k = 0; k < 2; k++) begin
           running[k] = saturate(running[k] + count_events[k][i]);
           count_value[k][i] = running[k];
@@ -1458,6 +1552,137 @@
     endfunction
 
     // -------------------------------------------------------------------------
+    // Counter control
+    // -------------------------------------------------------------------------
+
+    // FREEZE after the given edge: 0, 1, or 2 where a write not yet answered
+    // may have changed it
+    function int freeze_at(longint after, bit open);
+      int value = 0;
+      if (open && freeze_pending && freeze_next != freeze && after >= freeze_from)
+        return 2;
+      foreach (freeze_edges[i])
+        if (freeze_edges[i] <= after)
+          value = freeze_values[i];
+      return value;
+    endfunction
+
+    // The core makes the access one clk edge before the response. From that
+    // edge on, grants seen in cycle c are counted only if FREEZE is 0 after
+    // edge c, so the entries of that cycle and the next are redone.
+    function void freeze_responded(longint response);
+      longint access = response - 1;
+      if (!freeze_pending)
+        return;
+      freeze_pending = 0;
+      if (freeze_next == freeze)
+        return;
+      freeze = freeze_next;
+      freeze_edges.push_back(access);
+      freeze_values.push_back(freeze);
+      while (freeze_edges.size() > 64) begin
+        void'(freeze_edges.pop_front());
+        void'(freeze_values.pop_front());
+      end
+      foreach (count_cycle[i]) begin
+        if (count_cycle[i] < access)
+          continue;
+        for (int k = 0; k < 2; k++) begin
+          int prior = i > 0 ? count_value[k][i - 1] : 0;
+          count_events[k][i] = freeze ? 0 : count_raw[k][i];
+          count_value[k][i]  = saturate(prior + count_events[k][i]);
+        end
+      end
+    endfunction
+
+    // A write cut by the AXI reset may act at an edge that the ports do not
+    // show, and the counters cannot be checked without that edge, so no test
+    // may cut one.
+    function void freeze_cut();
+      if (freeze_pending)
+        fail("a COUNTER_CONTROL write cut by the AXI reset is not modeled");
+      freeze_pending = 0;
+    endfunction
+
+    // An event raised in the cycle that ends at edge e counts if FREEZE is
+    // 0 after edge e - 1.
+    function void counted(counter_event_t entry, longint limit, output bit all, output bit any);
+      all = 1;
+      any = 0;
+      for (longint raised = entry.first; raised <= entry.last; raised++) begin
+        int value = freeze_at(raised - 1, 1);
+        if (raised > limit) begin
+          all = 0;
+          continue;
+        end
+        if (value != 0)
+          all = 0;
+        if (value != 1)
+          any = 1;
+      end
+    endfunction
+
+    function bit counting_possible(longint first, longint last);
+      counter_event_t entry;
+      bit all;
+      bit any;
+      entry.first = first;
+      entry.last  = last;
+      counted(entry, NEVER, all, any);
+      return any;
+    endfunction
+
+    function void counter_event(int counter, longint first, longint last, bit sure);
+      counter_event_t entry;
+      entry.counter = counter;
+      entry.first   = first;
+      entry.last    = last;
+      entry.sure    = sure;
+      counter_events.push_back(entry);
+      settle_counter_events();
+    endfunction
+
+    // An event is settled once every read still to be checked holds it and
+    // no write to COUNTER_CONTROL waits for its response.
+    function void settle_counter_events();
+      counter_event_t kept [$];
+      foreach (counter_events[i]) begin
+        counter_event_t entry = counter_events[i];
+        bit all;
+        bit any;
+        if (freeze_pending || entry.last > now - COUNTER_SETTLE) begin
+          kept.push_back(entry);
+          continue;
+        end
+        counted(entry, NEVER, all, any);
+        if (!any)
+          continue;
+        case (entry.counter)
+          0: feedback_drops_possible++;
+          1: if (all && entry.sure) credit_discards_sure++; else credit_discards_possible++;
+          default: if (all && entry.sure) ack_discards_sure++; else ack_discards_possible++;
+        endcase
+      end
+      counter_events = kept;
+    endfunction
+
+    // Raw grants seen in the given cycle, for the bench's coverage of edges
+    function int count_raw_at(int k, longint at);
+      foreach (count_cycle[i])
+        if (count_cycle[i] == at)
+          return count_raw[k][i];
+      return -1;
+    endfunction
+
+    function int discards_at(longint raised);
+      int total = 0;
+      foreach (discard_edges[i])
+        if (discard_edges[i] == raised)
+          total++;
+      return total;
+    endfunction
+
+    // -------------------------------------------------------------------------
     // End of run
     // -------------------------------------------------------------------------
 
