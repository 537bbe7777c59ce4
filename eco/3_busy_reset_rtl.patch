--- a/rtl/iseo_regs.sv
+++ b/rtl/iseo_regs.sv
@@ -40,7 +40,7 @@
   logic start_ack_sync;
   logic status_ack_sync;
 
-  // the core is taken as running until seen in reset, so that a START right after an apb reset is accepted
+  // the core is taken as running until seen in reset
   iseo_sync2 #(
     .RESET_VALUE (1'b1)
   ) u_core_reset_sync (
@@ -204,7 +204,21 @@
   assign last_round        = status_fields[25:18];
   assign ret_errors        = status_fields[41:26];
 
+  // After an apb reset BUSY holds until a refresh loads the status fields, since the core may
+  // still run a round. A capture in a cycle where the core is seen in reset is lost to the
+  // fields' reset, so it must not count.
+  logic status_loaded;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      status_loaded <= 1'b0;
+    end else if (status_capture & ~core_in_reset) begin
+      status_loaded <= 1'b1;
+    end
+  end
+
   // round start
+  logic round_busy;
   logic busy;
   logic clearing;
   logic start_write;
@@ -216,7 +230,8 @@
   logic start_pending;
   logic refresh_after_take;
 
-  assign busy          = start_pending | round_running;
+  assign round_busy    = start_pending | round_running;
+  assign busy          = round_busy | ~status_loaded;
   assign clearing      = core_in_reset | tag_clear_running;
   assign start_write   = register_write & (offset == CTRL) & bus_write_data[0];
   assign start_refused = start_write & (busy | core_in_reset);
@@ -291,7 +306,7 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       aborted <= 1'b0;
-    end else if (core_in_reset & busy) begin
+    end else if (core_in_reset & round_busy) begin
       aborted <= 1'b1;
     end else if (aborted_clear) begin
       aborted <= 1'b0;
