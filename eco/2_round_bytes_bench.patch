--- a/design.json
+++ b/design.json
@@ -87,7 +87,7 @@
       "+test=masks,wrap",
       "+test=power_core,core_reset,apb_reset,reset_traffic +verilator+rand+reset+2 +verilator+seed+3",
       "+test=reset_min,reset_first +verilator+rand+reset+2 +verilator+seed+5",
-      "+test=returns,slow_read",
+      "+test=returns,slow_read,round_bytes",
       "+test=stamp_start",
       "+test=power_apb,reset_start +verilator+rand+reset+2 +verilator+seed+4",
       "+test=abort_beat",
--- a/tb/iseo_dss_model.sv
+++ b/tb/iseo_dss_model.sv
@@ -101,13 +101,14 @@
     endcase
   endfunction
 
-  function automatic logic [63:0] end_header(int lines, int round, bit error);
+  function automatic logic [63:0] end_header(int lines, int round, bit error, int bytes);
     logic [63:0] header;
     header = '0;
     header[1:0] = 2'(RECORD_END);
     header[31:16] = 16'(lines);
     header[39:32] = 8'(round);
     header[40] = error;
+    header[61:41] = 21'(bytes);
     return header;
   endfunction
 
@@ -254,6 +255,7 @@
     logic [63:0]  full;
     int           round_number;
     int           round_lines;
+    int           round_bytes;
 
     bit           pending;
     logic [63:0]  pending_mask;
@@ -294,6 +296,7 @@
       full = '0;
       round_number = 0;
       round_lines = 0;
+      round_bytes = 0;
       pending = 0;
       pending_mask = '0;
       pending_full = '0;
@@ -328,6 +331,7 @@
       full_pending = full_pending & ~new_mask;
       round_number++;
       round_lines = 0;
+      round_bytes = 0;
       for (int f = 0; f < FUNCTIONS; f++) begin
         if (mask[f]) begin
           generation[f]++;
@@ -415,6 +419,11 @@
       return "";
     endfunction
 
+    // a line of the running round returned, so its record counts toward the round's bytes
+    function void line_returned(logic [13:0] address, logic [511:0] data);
+      round_bytes += record_length(line_header(address, data));
+    endfunction
+
     // settles the round's stamps and returns the first few lost lines
     function void round_end(ref string lost[$]);
       int           f;
--- a/tb/iseo_dss_tb.sv
+++ b/tb/iseo_dss_tb.sv
@@ -237,6 +237,10 @@
     $display("%t run %0s: %0d rounds (%0d flagged), %0d requests, %0d returns, %0d beats, %0d updates, %0d register accesses, peak of %0d reads outstanding",
              $realtime, test, board.rounds_ended, board.rounds_flagged, board.requests_total, board.returns_total,
              board.beats_total, board.updates_total, registers.accesses, board.outstanding_peak);
+    if (board.bytes_peak >= 0) begin
+      $display("%t NOTE largest byte count in an end-of-round record: %0d bytes, round %0d with %0d line records",
+               $realtime, board.bytes_peak, board.bytes_peak_round, board.bytes_peak_lines);
+    end
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -266,6 +270,7 @@
       "latency":     traffic.latency();
       "slow_read":   traffic.slow_read();
       "scan_skew":   traffic.scan_skew();
+      "round_bytes": traffic.round_bytes();
       default: begin
         $display("BENCH ERROR no run named %0s", name);
         steps.errors++;
--- a/tb/iseo_scoreboard.sv
+++ b/tb/iseo_scoreboard.sv
@@ -78,10 +78,19 @@
   bit          info_valid = 0;
   int          info_lines = 0;
   int          info_round = 0;
+  int          info_bytes = 0;
   bit          previous_info_valid = 0;
   int          previous_info_lines = 0;
   int          previous_info_round = 0;
+  int          previous_info_bytes = 0;
   realtime     info_time = 0;
+  longint      info_cycle = 0;
+  longint      previous_info_cycle = 0;
+
+  // largest byte count of an end-of-round record in the run
+  int          bytes_peak = -1;
+  int          bytes_peak_lines = 0;
+  int          bytes_peak_round = 0;
 
   // dropped returns since the core reset, a range because some fall where the clear ends
   int          ret_errors_low = 0;
@@ -229,6 +238,7 @@
     if (outstanding[rdret_tag]) begin
       expected_address.push_back(outstanding_address[rdret_tag]);
       expected_data.push_back(rdret_data);
+      model.line_returned(outstanding_address[rdret_tag], rdret_data);
       outstanding[rdret_tag] = 0;
       outstanding_count--;
       last_genuine = cycle;
@@ -395,15 +405,17 @@
     string lost[$];
     int    lines;
     int    round;
+    int    bytes;
     int    expected;
     bit    flag;
     lines = int'(record.header[31:16]);
     round = int'(record.header[39:32]);
     flag = record.header[40];
+    bytes = int'(record.header[61:41]);
     if (!record.last) begin
       fail("end-of-round record is not the last record of a tlast beat");
     end
-    if (record.header[15:2] != 0 || record.header[63:41] != 0) begin
+    if (record.header[15:2] != 0 || record.header[63:62] != 0) begin
       fail($sformatf("end-of-round record %016h has nonzero reserved bits", record.header));
     end
     if (!model.running) begin
@@ -417,6 +429,15 @@
     if (round != (model.round_number & 255)) begin
       fail($sformatf("end-of-round record carries round %0d, expected %0d", round, model.round_number & 255));
     end
+    if (bytes != model.round_bytes) begin
+      fail($sformatf("end-of-round record of round %0d counts %0d bytes, expected %0d for its %0d line records",
+                     model.round_number, bytes, model.round_bytes, model.round_lines));
+    end
+    if (bytes > bytes_peak) begin
+      bytes_peak = bytes;
+      bytes_peak_lines = lines;
+      bytes_peak_round = round;
+    end
     expected = expected_flag();
     if (expected == 1 && flag) begin
       rounds_flagged++;
@@ -436,10 +457,14 @@
     previous_info_valid = info_valid;
     previous_info_lines = info_lines;
     previous_info_round = info_round;
+    previous_info_bytes = info_bytes;
+    previous_info_cycle = info_cycle;
     info_valid = 1;
     info_lines = lines;
     info_round = round;
+    info_bytes = bytes;
     info_time = $realtime;
+    info_cycle = cycle;
     model.round_end(lost);
     foreach (lost[i]) begin
       fail(lost[i]);
--- a/tb/iseo_traffic_runs.sv
+++ b/tb/iseo_traffic_runs.sv
@@ -1252,5 +1252,91 @@
     end
   endtask
 
+  // a byte count case, as the end-of-round record of its round gave it
+  function automatic void byte_case(input string name, input int round, input int lines, input int bytes,
+                                    input int expected_lines, input int record_bytes);
+    $display("%t NOTE byte count, %0s: round %0d, %0d line records, %0d bytes", $realtime, name, round, lines, bytes);
+    if (lines != expected_lines || bytes != expected_lines * record_bytes) begin
+      iseo_dss_tb.steps.fail($sformatf("byte count, %0s: %0d line records and %0d bytes, expected %0d records of %0d bytes",
+                                       name, lines, bytes, expected_lines, record_bytes));
+    end
+  endfunction
+
+  function automatic void last_round_case(input string name, input int expected_lines, input int record_bytes);
+    byte_case(name, iseo_dss_tb.board.info_round, iseo_dss_tb.board.info_lines, iseo_dss_tb.board.info_bytes,
+              expected_lines, record_bytes);
+  endfunction
+
+  // Bytes of line records in the end-of-round record, a named case a round. Each function's
+  // first round after a core reset sends all 256 of its lines.
+  task automatic round_bytes();
+    bit     accepted;
+    int     target;
+    int     waited;
+    int     sent_before;
+    longint gap;
+
+    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 20, DATA_ZERO);
+    iseo_dss_tb.steps.power_up(50.0, 50.0);
+
+    iseo_dss_tb.steps.round(64'hf, 64'hf, 20000);
+    last_round_case("all-zero lines", 1024, 8);
+
+    iseo_dss_tb.steps.round(64'hf, '0, 20000);
+    last_round_case("no line record", 0, 8);
+
+    // six written lines in each of functions 0 to 3
+    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 20, DATA_RAW);
+    for (int f = 0; f < 4; f++) begin
+      for (int k = 0; k < 6; k++) begin
+        iseo_dss_tb.updates.send((f << 8) | ((41 * k + 7 * f) % 256));
+      end
+    end
+    iseo_dss_tb.steps.wait_directed();
+    iseo_dss_tb.steps.round(64'hf, '0, 20000);
+    last_round_case("incompressible lines of four functions", 24, 72);
+
+    // A START in the first cycle after an APB reset is accepted while a round runs, and the core
+    // takes it as that round ends. The reset clears MASK, so the second round selects nothing.
+    target = iseo_dss_tb.board.rounds_ended + 1;
+    iseo_dss_tb.steps.start(64'hf, 64'hf, accepted);
+    iseo_dss_tb.steps.wait_requests(iseo_dss_tb.board.requests_total + 200, 4000);
+    iseo_dss_tb.resets.apb_first_cycle();
+    iseo_dss_tb.steps.start('0, '0, accepted);
+    if (!accepted) begin
+      iseo_dss_tb.steps.fail("byte count: START in the first cycle after the APB reset refused while a round runs");
+    end
+    iseo_dss_tb.steps.wait_rounds(target + 1, 40000);
+    iseo_dss_tb.steps.wait_not_busy();
+    gap = iseo_dss_tb.board.info_cycle - iseo_dss_tb.board.previous_info_cycle;
+    byte_case("first of two rounds back to back", iseo_dss_tb.board.previous_info_round, iseo_dss_tb.board.previous_info_lines,
+              iseo_dss_tb.board.previous_info_bytes, 1024, 72);
+    last_round_case($sformatf("second of two rounds back to back, ending %0d cycles after the first", gap), 0, 8);
+    if (gap > 296) begin
+      iseo_dss_tb.steps.fail($sformatf("bench fault: the second round ended %0d cycles after the first, more than a scan and the pipeline",
+                                       gap));
+    end
+
+    // a core reset after some line records of the round have left
+    target = iseo_dss_tb.board.rounds_ended + 1;
+    iseo_dss_tb.steps.start(64'hf0, 64'hf0, accepted);
+    waited = 0;
+    while (iseo_dss_tb.board.round_records < 40 && waited < 4000) begin
+      @(negedge iseo_dss_tb.core_clk);
+      waited++;
+    end
+    sent_before = iseo_dss_tb.board.round_records;
+    iseo_dss_tb.core_reset(40.0);
+    iseo_dss_tb.steps.wait_clear();
+    iseo_dss_tb.resets.clear_aborted();
+    if (sent_before < 40 || iseo_dss_tb.board.rounds_ended >= target) begin
+      iseo_dss_tb.steps.fail($sformatf("bench fault: the core reset fell after %0d line records of the round", sent_before));
+    end
+    iseo_dss_tb.steps.round(64'h1, '0, 20000);
+    last_round_case($sformatf("first round after a core reset that cut a round after %0d line records", sent_before), 256, 72);
+
+    iseo_dss_tb.steps.round('1, '1, 80000);
+    last_round_case("every line incompressible, the largest count", 16384, 72);
+  endtask
 
 endmodule
