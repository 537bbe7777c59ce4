--- a/rtl/iseo_compressor.sv
+++ b/rtl/iseo_compressor.sv
@@ -281,9 +281,23 @@
   assign payload = {256'd0, low_data} | ({256'd0, high_data} << {low_length, 3'b000});
   assign length  = 7'd8 + {1'b0, low_length} + {1'b0, high_length};
 
+  // bytes of the round's line records, summed as each one enters the record register,
+  // which every line record of a round passes before its end-of-round record
+  logic [20:0] round_bytes;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      round_bytes <= '0;
+    end else if (join_load & octet_end) begin
+      round_bytes <= '0;
+    end else if (join_load) begin
+      round_bytes <= round_bytes + {14'd0, length};
+    end
+  end
+
   always_comb begin
     if (octet_end) begin
-      header = {23'd0, round_error, round_number, round_lines, 14'd0, 2'd2};
+      header = {2'd0, round_bytes, round_error, round_number, round_lines, 14'd0, 2'd2};
     end else begin
       header = {line_codes, octet_address, 2'd1};
     end
