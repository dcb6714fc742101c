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
