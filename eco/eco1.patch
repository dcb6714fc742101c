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
