--- a/design.json
+++ b/design.json
@@ -73,6 +73,7 @@
       "tb/iseo_bench_steps.sv",
       "tb/iseo_traffic_runs.sv",
       "tb/iseo_reset_runs.sv",
+      "tb/iseo_busy_runs.sv",
       "tb/iseo_dss_tb.sv"
     ],
     "inc": [],
@@ -90,8 +91,8 @@
       "+test=returns,slow_read,round_bytes",
       "+test=stamp_start",
       "+test=power_apb,reset_start +verilator+rand+reset+2 +verilator+seed+4",
-      "+test=abort_beat",
-      "+test=latency,scan_skew"
+      "+test=abort_beat,busy_reads,busy_order",
+      "+test=latency,scan_skew,busy_refresh"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/iseo_apb_agent.sv
+++ b/tb/iseo_apb_agent.sv
@@ -71,6 +71,44 @@
     idle();
   endtask
 
+  // Reads back to back, alternating between two addresses, each setup phase in the cycle after
+  // the last cycle of the read before. The first setup phase is driven at the next falling edge.
+  logic [31:0] burst_data [$];
+  logic [11:0] burst_address [$];
+  realtime     burst_time [$];
+
+  task automatic burst(input logic [11:0] first, input logic [11:0] second, input int count);
+    logic [11:0] address;
+    int          waited;
+    burst_data.delete();
+    burst_address.delete();
+    burst_time.delete();
+    @(negedge apb_clk);
+    for (int n = 0; n < count; n++) begin
+      address = n % 2 == 0 ? first : second;
+      apb_psel = 1'b1;
+      apb_penable = 1'b0;
+      apb_pwrite = 1'b0;
+      apb_paddr = address;
+      @(negedge apb_clk);
+      apb_penable = 1'b1;
+      waited = 0;
+      while (!apb_pready && waited < WAIT_LIMIT) begin
+        @(negedge apb_clk);
+        waited++;
+      end
+      if (!apb_pready) begin
+        fail($sformatf("no apb_pready for read %0d of a burst", n));
+        break;
+      end
+      burst_data.push_back(apb_prdata);
+      burst_address.push_back(address);
+      burst_time.push_back($realtime);
+      @(negedge apb_clk);
+    end
+    idle();
+  endtask
+
   // select and enable held up for a number of cycles whatever pready does, to probe a reset
   task automatic hold(input logic [11:0] address, input int cycles);
     @(negedge apb_clk);
--- a/tb/iseo_apb_monitor.sv
+++ b/tb/iseo_apb_monitor.sv
@@ -24,6 +24,12 @@
   // the tag clear with slack for the synchronizer
   localparam realtime CLEAR_TIME = 260.0;
 
+  // the first refresh after an APB reset, no earlier than four apb_clk cycles after the
+  // synchronized reset ends, which is one cycle after the first edge that samples the pin high
+  localparam realtime FIRST_REFRESH = 50.0;
+
+  localparam realtime NEVER = 1.0e15;
+
   localparam logic [9:0] CTRL = 10'h000;
   localparam logic [9:0] STATUS = 10'h001;
   localparam logic [9:0] MASK_LO = 10'h002;
@@ -57,6 +63,13 @@
   realtime     busy_from = 0;
   int          aborted_value = 0;
   realtime     aborted_from = 0;
+
+  // The reset part of BUSY, 1 from an APB reset until a refresh loads the status fields, 0 after
+  // it and -1 where a core reset may have fallen before or after that refresh. A set part is
+  // surely still set up to hold_min and surely clear from hold_max, unless a reset intervenes.
+  int          hold_value = 1;
+  realtime     hold_min = NEVER;
+  realtime     hold_max = NEVER;
   bit          start_unsure = 0;
   int          starts_lost = 0;
   int          rounds_seen = 0;
@@ -80,26 +93,74 @@
     return $realtime >= from ? value : -1;
   endfunction
 
-  // core reset edges, as the registers will see them
+  // Core reset edges, as the registers will see them. ABORTED follows the round part of BUSY
+  // alone, which stays 0 while the reset part is surely set, since no refresh has loaded the
+  // fields and no START can be accepted then.
   always @(negedge core_rst_n) begin
+    int  round;
+    bit  hold_kept;
     core_pin_low = 1;
     core_fall_time = $realtime;
-    if (known(busy_value, busy_from) == 1) begin
+    hold_kept = hold_value == 1 && $realtime + SYNC <= hold_min;
+    round = hold_kept ? 0 : known(busy_value, busy_from);
+    if (round == 1) begin
       aborted_value = 1;
       aborted_from = $realtime + SYNC;
-    end else if (known(busy_value, busy_from) == -1) begin
+    end else if (round == -1) begin
       aborted_value = -1;
     end
     busy_value = 0;
     busy_from = $realtime + SYNC;
     start_unsure = 0;
+
+    // no refresh loads the fields while the registers see the core in reset
+    if (hold_kept) begin
+      hold_min = NEVER;
+      hold_max = NEVER;
+    end else if (hold_value != 0 && $realtime < hold_max) begin
+      hold_value = -1;
+      hold_max = NEVER;
+    end else begin
+      hold_value = 0;
+    end
   end
 
   always @(posedge core_rst_n) begin
     core_pin_low = 0;
     core_release_time = $realtime;
+    if (hold_value != 0 && !apb_pin_low) begin
+      hold_min = $realtime;
+      hold_max = $realtime + REFRESH;
+    end
   end
 
+  // the reset part of BUSY as it stands now
+  function int hold_expected();
+    if (hold_value == 0) begin
+      return 0;
+    end
+    if (apb_pin_low || core_pin_low) begin
+      return hold_value;
+    end
+    if ($realtime >= hold_max) begin
+      hold_value = 0;
+      return 0;
+    end
+    return hold_value == 1 && $realtime <= hold_min ? 1 : -1;
+  endfunction
+
+  // BUSY from its reset part and its round part
+  function int busy_expected();
+    int hold;
+    int round;
+    hold = hold_expected();
+    round = known(busy_value, busy_from);
+    if (hold == 1 || round == 1) begin
+      return 1;
+    end
+    return hold == 0 ? round : -1;
+  endfunction
+
   function int clearing_expected();
     if (core_pin_low) begin
       return $realtime - core_fall_time >= REFRESH ? 1 : -1;
@@ -145,8 +206,8 @@
   task automatic apb_reset_acts();
     // A START write cut off by the reset may still have been taken one or two cycles before the
     // reset reached the registers. It is started in the model and settled by the first refresh.
-    if (start_open && !core_pin_low && core_reset_seen() != 1 && known(busy_value, busy_from) != 1 &&
-        !iseo_dss_tb.board.model.running && !iseo_dss_tb.board.model.pending) begin
+    if (start_open && !core_pin_low && core_reset_seen() != 1 && busy_expected() != 1 &&
+        !iseo_dss_tb.board.model.running) begin
       iseo_dss_tb.board.start_accepted({mask_hi, mask_lo}, {full_hi, full_lo});
     end
     start_open = 0;
@@ -159,17 +220,22 @@
     if (iseo_dss_tb.board.model.running && !iseo_dss_tb.board.round_requested) begin
       start_unsure = 1;
     end
-    if (iseo_dss_tb.board.model.pending) begin
-      start_unsure = 1;
-    end
+    hold_value = 1;
+    hold_min = NEVER;
+    hold_max = NEVER;
   endtask
 
+  // the round part as the first refresh will show it, and the reset part until then
   task automatic apb_reset_ends();
     apb_release_time = $realtime;
     aborted_value = 0;
     aborted_from = $realtime;
     busy_value = start_unsure ? -1 : int'(iseo_dss_tb.board.model.running);
     busy_from = $realtime + REFRESH;
+    if (!core_pin_low) begin
+      hold_min = $realtime + FIRST_REFRESH;
+      hold_max = (core_release_time > $realtime ? core_release_time : $realtime) + REFRESH;
+    end
   endtask
 
   // a START write
@@ -178,10 +244,7 @@
     int busy;
     int accept;
     seen_reset = core_reset_seen();
-    busy = known(busy_value, busy_from);
-    if (!after_apb_refresh() && iseo_dss_tb.board.model.running) begin
-      busy = -1;
-    end
+    busy = busy_expected();
     accept = -1;
     if (seen_reset == 1 || busy == 1) begin
       accept = 0;
@@ -195,8 +258,16 @@
     if (apb_pslverr) begin
       return;
     end
+    hold_value = 0;
     busy_value = 1;
     busy_from = $realtime;
+
+    // a refresh has shown no round, so a START cut off by an APB reset was lost
+    if (start_unsure) begin
+      start_unsure = 0;
+      starts_lost++;
+      iseo_dss_tb.board.start_cancelled();
+    end
     if (core_pin_low) begin
       aborted_value = 1;
       aborted_from = core_fall_time + SYNC > $realtime ? core_fall_time + SYNC : $realtime;
@@ -211,11 +282,10 @@
     int busy;
     int clearing;
     int aborted;
-    busy = known(busy_value, busy_from);
+    busy = busy_expected();
     clearing = clearing_expected();
     aborted = known(aborted_value, aborted_from);
     if (!after_apb_refresh()) begin
-      busy = -1;
       clearing = -1;
     end
     if (apb_prdata[31:3] != 0) begin
@@ -230,7 +300,10 @@
     if (aborted != -1 && apb_prdata[2] != aborted[0]) begin
       fail($sformatf("STATUS.ABORTED reads %0d, expected %0d", apb_prdata[2], aborted));
     end
-    if (start_unsure && after_apb_refresh()) begin
+    if (!apb_prdata[0]) begin
+      hold_value = 0;
+    end
+    if (start_unsure && after_apb_refresh() && hold_expected() == 0) begin
       start_unsure = 0;
       if (!apb_prdata[0]) begin
         starts_lost++;
--- a/tb/iseo_bench_steps.sv
+++ b/tb/iseo_bench_steps.sv
@@ -211,6 +211,7 @@
       end
     join
     wait_clear();
+    wait_not_busy();
   endtask
 
   // an access on every port in the first cycle after a core reset ends
--- /dev/null
+++ b/tb/iseo_busy_runs.sv
@@ -0,0 +1,489 @@
+module iseo_busy_runs;
+  import iseo_dss_model::*;
+
+  localparam int HIGH = 0;
+
+  localparam int DATA_ZERO = 0;
+
+  localparam logic [11:0] STATUS = 12'h004;
+  localparam logic [11:0] ROUND_INFO = 12'h018;
+
+  // the registers see a core reset edge within four apb_clk cycles, and a read answered a cycle
+  // later shows it
+  localparam realtime SEEN = 50.0;
+
+  // a status refresh every 24 apb_clk cycles plus its crossing and the read that shows it
+  localparam realtime REFRESH = 300.0;
+
+  // STATUS as BUSY and CLEARING: set while the core is seen in reset, set before the first refresh,
+  // refreshed during the tag clear and refreshed after it
+  localparam int IN_RESET = 0;
+  localparam int BEFORE_REFRESH = 1;
+  localparam int IN_CLEAR = 2;
+  localparam int REFRESHED = 3;
+
+  // reads that fell before the first refresh, and STATUS states over several bursts
+  int reads_before = 0;
+  int seen [4];
+
+  function automatic void fail(input string message);
+    iseo_dss_tb.steps.fail(message);
+  endfunction
+
+  function automatic int status_state(input logic [31:0] value);
+    case (value[1:0])
+      2'b11:   return IN_RESET;
+      2'b01:   return BEFORE_REFRESH;
+      2'b10:   return IN_CLEAR;
+      default: return REFRESHED;
+    endcase
+  endfunction
+
+  function automatic string read_text(input int n);
+    return $sformatf("read %0d at %0.1f ns (%03h = %08h)", n, iseo_dss_tb.apb.burst_time[n],
+                     iseo_dss_tb.apb.burst_address[n], iseo_dss_tb.apb.burst_data[n]);
+  endfunction
+
+  // APB reset of four cycles, released 0.1 ns before a falling edge, so that the next transfer has
+  // its setup phase in the first cycle after the pin rises
+  task automatic apb_release_first(output realtime release_time);
+    iseo_dss_tb.resets.apb_first_cycle();
+    release_time = $realtime;
+  endtask
+
+  // a round of the given functions that runs for about a microsecond, taken by the core
+  task automatic long_round(input logic [63:0] functions);
+    bit accepted;
+    iseo_dss_tb.steps.start(functions, functions, accepted);
+    if (!accepted) begin
+      fail("START refused with BUSY = 0");
+    end
+    iseo_dss_tb.steps.wait_requests(iseo_dss_tb.board.requests_total + 40, 4000);
+    if (!iseo_dss_tb.board.model.running) begin
+      fail("bench fault: the round ended before the resets");
+    end
+  endtask
+
+  // back on an idle core after the resets, with ABORTED cleared
+  task automatic settle();
+    logic [31:0] value;
+    iseo_dss_tb.steps.wait_clear();
+    iseo_dss_tb.steps.wait_not_busy();
+    iseo_dss_tb.steps.write(STATUS, 32'h4);
+    iseo_dss_tb.steps.read(STATUS, value);
+  endtask
+
+  // STATUS in every read of a burst that starts the given number of cycles after an APB reset
+  // ends, with the core idle: BUSY reads 1 up to the first refresh and 0 after it
+  task automatic idle_burst(input int offset);
+    int      first_clear;
+    realtime release_time;
+    apb_release_first(release_time);
+    iseo_dss_tb.steps.apb_cycles(offset);
+    iseo_dss_tb.apb.burst(STATUS, STATUS, 12);
+    first_clear = -1;
+    foreach (iseo_dss_tb.apb.burst_data[n]) begin
+      if (iseo_dss_tb.apb.burst_data[n][31:1] != 0) begin
+        fail($sformatf("idle core after an APB reset: %0s, CLEARING or ABORTED set", read_text(n)));
+      end
+      if (!iseo_dss_tb.apb.burst_data[n][0] && first_clear < 0) begin
+        first_clear = n;
+      end
+      if (iseo_dss_tb.apb.burst_data[n][0] && first_clear >= 0) begin
+        fail($sformatf("idle core after an APB reset: BUSY set again in %0s after it cleared in read %0d",
+                       read_text(n), first_clear));
+      end
+    end
+    if (first_clear == 0 && offset == 0) begin
+      fail($sformatf("BUSY reads 0 in the first transfer after an APB reset, %0s", read_text(0)));
+    end else if (first_clear < 0) begin
+      fail($sformatf("BUSY still 1 %0.1f ns after an APB reset with the core idle",
+                     iseo_dss_tb.apb.burst_time[11] - release_time));
+    end else if (iseo_dss_tb.apb.burst_time[first_clear] - release_time > REFRESH) begin
+      fail($sformatf("BUSY cleared %0.1f ns after an APB reset", iseo_dss_tb.apb.burst_time[first_clear] - release_time));
+    end
+    reads_before += first_clear;
+  endtask
+
+  // STATUS and ROUND_INFO in turn: BUSY clears with the refresh that loads ROUND_INFO, so neither
+  // read may show the state before the refresh once the other has shown the state after it
+  task automatic paired_burst(input int offset, input logic [11:0] first, input logic [31:0] info);
+    bit      refreshed;
+    bit      stale;
+    int      first_after;
+    realtime release_time;
+    apb_release_first(release_time);
+    iseo_dss_tb.steps.apb_cycles(offset);
+    iseo_dss_tb.apb.burst(first, first == STATUS ? ROUND_INFO : STATUS, 8);
+    refreshed = 0;
+    first_after = -1;
+    foreach (iseo_dss_tb.apb.burst_data[n]) begin
+      if (iseo_dss_tb.apb.burst_address[n] == STATUS) begin
+        stale = iseo_dss_tb.apb.burst_data[n][0];
+      end else begin
+        if (iseo_dss_tb.apb.burst_data[n] != 0 && iseo_dss_tb.apb.burst_data[n] != info) begin
+          fail($sformatf("%0s, expected 0 or %08h", read_text(n), info));
+        end
+        stale = iseo_dss_tb.apb.burst_data[n] == 0;
+      end
+      if (stale && refreshed) begin
+        fail($sformatf("%0s shows the state before the first refresh, which read %0d already showed",
+                       read_text(n), first_after));
+      end
+      if (!stale && !refreshed) begin
+        refreshed = 1;
+        first_after = n;
+      end
+    end
+    if (first_after < 0) begin
+      fail("BUSY and ROUND_INFO show no refresh after an APB reset");
+    end
+    reads_before += first_after;
+  endtask
+
+  // Reads from the APB reset on, against the resets' pin times. BUSY reads 1 up to the first
+  // refresh and 0 from then on, CLEARING clears at most once after that refresh, and ABORTED stays
+  // 0. While the registers see the core in reset, and only then, BUSY and CLEARING both read 1.
+  // With busy_through_reset set no read before the core reset ends shows a refresh.
+  task automatic check_burst(input string name, input realtime core_fall, input realtime core_rise,
+                             input realtime apb_rise, input bit busy_through_reset, input bit first_cycle);
+    int      state;
+    int      order;
+    int      previous;
+    int      count [4];
+    realtime seen_from;
+    realtime answered;
+    seen_from = (core_fall > apb_rise ? core_fall : apb_rise) + SEEN;
+    previous = 0;
+    foreach (count[i]) count[i] = 0;
+    foreach (iseo_dss_tb.apb.burst_data[n]) begin
+      answered = iseo_dss_tb.apb.burst_time[n];
+      state = status_state(iseo_dss_tb.apb.burst_data[n]);
+      order = state <= BEFORE_REFRESH ? 0 : state - 1;
+      count[state]++;
+      seen[state]++;
+      if (iseo_dss_tb.apb.burst_data[n][31:2] != 0) begin
+        fail($sformatf("%0s: %0s, ABORTED set after the APB reset", name, read_text(n)));
+      end
+      if (order < previous) begin
+        fail($sformatf("%0s: %0s, %0s after the first refresh", name, read_text(n),
+                       order == 0 ? "BUSY set again" : "CLEARING set again"));
+      end
+      if (answered >= seen_from && answered < core_rise && state != IN_RESET) begin
+        fail($sformatf("%0s: %0s while the registers see the core in reset, expected BUSY and CLEARING 1", name,
+                       read_text(n)));
+      end
+      if (answered >= core_rise + SEEN && state == IN_RESET) begin
+        fail($sformatf("%0s: %0s, BUSY and CLEARING 1 after the core reset ended", name, read_text(n)));
+      end
+      if (busy_through_reset && answered < core_rise && order > 0) begin
+        fail($sformatf("%0s: %0s, BUSY cleared before the core reset ended", name, read_text(n)));
+      end
+      if (answered > (core_rise > apb_rise ? core_rise : apb_rise) + REFRESH && order == 0) begin
+        fail($sformatf("%0s: %0s, BUSY still set long after both resets", name, read_text(n)));
+      end
+      if (first_cycle && n == 0 && order > 0) begin
+        fail($sformatf("%0s: %0s, BUSY 0 in the first transfer after the APB reset", name, read_text(n)));
+      end
+      previous = order > previous ? order : previous;
+    end
+    if (previous == 0) begin
+      fail($sformatf("%0s: no refresh shown after the resets", name));
+    end
+    $display("%t NOTE %0s: %0d reads with the core seen in reset, %0d before the first refresh, %0d in the tag clear, %0d after it",
+             $realtime, name, count[IN_RESET], count[BEFORE_REFRESH], count[IN_CLEAR], count[REFRESHED]);
+  endtask
+
+  // The core reset ends a cycle before the APB reset, so the first refresh falls in the tag clear
+  // and shows CLEARING as it clears BUSY. The reads start the given number of cycles after the APB
+  // reset ends.
+  task automatic clear_burst(input int offset);
+    realtime core_rise;
+    realtime release_time;
+    @(posedge iseo_dss_tb.apb_clk);
+    #4.9;
+    iseo_dss_tb.apb_rst_n = 1'b0;
+    iseo_dss_tb.core_rst_n = 1'b0;
+    #40.0;
+    iseo_dss_tb.core_rst_n = 1'b1;
+    core_rise = $realtime;
+    #10.0;
+    iseo_dss_tb.apb_rst_n = 1'b1;
+    release_time = $realtime;
+    iseo_dss_tb.resets.registers_reset();
+    iseo_dss_tb.steps.apb_cycles(offset);
+    iseo_dss_tb.apb.burst(STATUS, STATUS, 10);
+    check_burst($sformatf("tag clear after both resets, reads from cycle %0d", offset), core_rise - 40.0, core_rise,
+                release_time, 0, offset == 0);
+    settle();
+  endtask
+
+  // reads until a given time after the later reset edge
+  function automatic int reads_until(input realtime last);
+    return int'((last - $realtime) / 40.0) + 2;
+  endfunction
+
+  // BUSY in every read after an APB reset, the reads starting in each of the four cycles that a
+  // transfer takes, with the core idle, in the tag clear and with a round running
+  task automatic busy_reads();
+    int          target;
+    int          before_end;
+    realtime     release_time;
+    logic [31:0] info;
+
+    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 20, DATA_ZERO);
+    iseo_dss_tb.steps.power_up(50.0, 50.0);
+    iseo_dss_tb.steps.round(64'h3, '0, 20000);
+    info = {8'h00, 8'(iseo_dss_tb.board.info_round), 16'(iseo_dss_tb.board.info_lines)};
+
+    // idle core, STATUS alone and in turn with ROUND_INFO
+    reads_before = 0;
+    for (int offset = 0; offset < 4; offset++) begin
+      idle_burst(offset);
+      paired_burst(offset, STATUS, info);
+      paired_burst(offset, ROUND_INFO, info);
+    end
+    $display("%t NOTE idle core: %0d reads in 12 bursts before the first refresh after an APB reset", $realtime,
+             reads_before);
+    if (reads_before == 0) begin
+      fail("bench fault: no read fell before the first refresh after an APB reset");
+    end
+
+    // tag clear
+    foreach (seen[i]) seen[i] = 0;
+    for (int offset = 0; offset < 4; offset++) begin
+      clear_burst(offset);
+    end
+    $display("%t NOTE tag clear after both resets: %0d reads before the first refresh, %0d in the clear after it, %0d after the clear",
+             $realtime, seen[BEFORE_REFRESH], seen[IN_CLEAR], seen[REFRESHED]);
+    if (seen[BEFORE_REFRESH] == 0 || seen[IN_CLEAR] == 0) begin
+      fail("bench fault: the reads in the tag clear did not span the first refresh");
+    end
+
+    // a round running through the APB reset keeps BUSY at 1 until a refresh shows it over
+    target = iseo_dss_tb.board.rounds_ended + 1;
+    long_round(64'h30);
+    apb_release_first(release_time);
+    iseo_dss_tb.apb.burst(STATUS, STATUS, 40);
+    if (iseo_dss_tb.board.rounds_ended != target) begin
+      fail("bench fault: the round did not end during the reads");
+    end else begin
+      before_end = 0;
+      foreach (iseo_dss_tb.apb.burst_data[n]) begin
+        if (iseo_dss_tb.apb.burst_time[n] < iseo_dss_tb.board.info_time) begin
+          before_end++;
+          if (!iseo_dss_tb.apb.burst_data[n][0]) begin
+            fail($sformatf("round running after an APB reset: %0s, BUSY 0 before the round ended", read_text(n)));
+          end
+        end else if (iseo_dss_tb.apb.burst_time[n] > iseo_dss_tb.board.info_time + REFRESH &&
+                     iseo_dss_tb.apb.burst_data[n][0]) begin
+          fail($sformatf("round running after an APB reset: %0s, BUSY 1 long after the round ended", read_text(n)));
+        end
+      end
+      if (before_end < 4) begin
+        fail("bench fault: the round ended too soon after the APB reset");
+      end
+      $display("%t NOTE round running after an APB reset: %0d reads before its end", $realtime, before_end);
+    end
+    iseo_dss_tb.steps.wait_not_busy();
+    iseo_dss_tb.steps.round(64'h1, '0, 20000);
+  endtask
+
+  // the two resets in both orders and overlapping, with a round running each time
+  task automatic busy_order();
+    realtime     core_fall;
+    realtime     core_rise;
+    realtime     apb_rise;
+    logic [31:0] value;
+
+    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 20, DATA_ZERO);
+    iseo_dss_tb.steps.power_up(50.0, 50.0);
+
+    // APB reset, then a core reset in the first cycle after it
+    long_round(64'h30);
+    apb_release_first(apb_rise);
+    #0.2;
+    iseo_dss_tb.core_rst_n = 1'b0;
+    core_fall = $realtime;
+    fork
+      begin
+        #300.0;
+        iseo_dss_tb.core_rst_n = 1'b1;
+      end
+    join_none
+    core_rise = core_fall + 300.0;
+    iseo_dss_tb.apb.burst(STATUS, STATUS, reads_until(core_rise + REFRESH));
+    check_burst("APB reset, then core reset", core_fall, core_rise, apb_rise, 1, 1);
+    settle();
+
+    // core reset, then an APB reset in the tag clear: the core reset sets ABORTED, the APB reset
+    // clears it, and the first refresh after it shows the clear
+    long_round(64'hc0);
+    @(posedge iseo_dss_tb.apb_clk);
+    #4.9;
+    iseo_dss_tb.core_rst_n = 1'b0;
+    core_fall = $realtime;
+    #40.0;
+    iseo_dss_tb.core_rst_n = 1'b1;
+    core_rise = $realtime;
+    iseo_dss_tb.steps.read(STATUS, value);
+    if (value[2:0] != 3'b100 && value[2:0] != 3'b110) begin
+      fail($sformatf("STATUS reads %08h after a core reset cut a round, expected ABORTED and BUSY 0", value));
+    end
+    @(posedge iseo_dss_tb.apb_clk);
+    #4.9;
+    iseo_dss_tb.apb_rst_n = 1'b0;
+    #40.0;
+    iseo_dss_tb.apb_rst_n = 1'b1;
+    apb_rise = $realtime;
+    iseo_dss_tb.resets.registers_reset();
+    iseo_dss_tb.apb.burst(STATUS, STATUS, 12);
+    check_burst("core reset, then APB reset", core_fall, core_rise, apb_rise, 0, 1);
+    settle();
+
+    // overlapping, the APB reset released first
+    long_round(64'h300);
+    @(posedge iseo_dss_tb.apb_clk);
+    #4.9;
+    iseo_dss_tb.apb_rst_n = 1'b0;
+    #10.3;
+    iseo_dss_tb.core_rst_n = 1'b0;
+    core_fall = $realtime;
+    #29.7;
+    iseo_dss_tb.apb_rst_n = 1'b1;
+    apb_rise = $realtime;
+    iseo_dss_tb.resets.registers_reset();
+    fork
+      begin
+        #200.0;
+        iseo_dss_tb.core_rst_n = 1'b1;
+      end
+    join_none
+    core_rise = apb_rise + 200.0;
+    iseo_dss_tb.apb.burst(STATUS, STATUS, reads_until(core_rise + REFRESH));
+    check_burst("overlapping resets, APB released first", core_fall, core_rise, apb_rise, 1, 1);
+    settle();
+
+    // overlapping, the core reset released first
+    long_round(64'hc00);
+    @(posedge iseo_dss_tb.apb_clk);
+    #4.9;
+    iseo_dss_tb.apb_rst_n = 1'b0;
+    #20.3;
+    iseo_dss_tb.core_rst_n = 1'b0;
+    core_fall = $realtime;
+    #40.0;
+    iseo_dss_tb.core_rst_n = 1'b1;
+    core_rise = $realtime;
+    #39.7;
+    iseo_dss_tb.apb_rst_n = 1'b1;
+    apb_rise = $realtime;
+    iseo_dss_tb.resets.registers_reset();
+    iseo_dss_tb.apb.burst(STATUS, STATUS, 12);
+    check_burst("overlapping resets, core released first", core_fall, core_rise, apb_rise, 0, 1);
+    settle();
+
+    // overlapping, the core reset first in and last out: ABORTED is set and the APB reset clears it
+    long_round(64'h3000);
+    @(posedge iseo_dss_tb.apb_clk);
+    #4.9;
+    iseo_dss_tb.core_rst_n = 1'b0;
+    core_fall = $realtime;
+    #50.0;
+    iseo_dss_tb.apb_rst_n = 1'b0;
+    #40.0;
+    iseo_dss_tb.apb_rst_n = 1'b1;
+    apb_rise = $realtime;
+    iseo_dss_tb.resets.registers_reset();
+    fork
+      begin
+        #200.0;
+        iseo_dss_tb.core_rst_n = 1'b1;
+      end
+    join_none
+    core_rise = apb_rise + 200.0;
+    iseo_dss_tb.apb.burst(STATUS, STATUS, reads_until(core_rise + REFRESH));
+    check_burst("overlapping resets, core reset first in and last out", core_fall, core_rise, apb_rise, 1, 1);
+    settle();
+
+    iseo_dss_tb.steps.round(64'h1, '0, 20000);
+  endtask
+
+  // A core reset falls in each core_clk cycle from the end of an APB reset through its first status
+  // refresh, with a round running. A refresh loaded before the registers see the core reset shows
+  // the round, so the reset clears BUSY and sets ABORTED. One that they see first keeps BUSY at 1
+  // and ABORTED at 0 until the core reset ends. BUSY 0 with ABORTED 0 means that a capture voided by
+  // the core reset cleared BUSY.
+  task automatic busy_refresh();
+    localparam int KEPT = 0;
+    localparam int LOADED = 1;
+    int          outcome;
+    int          count [2];
+    int          loaded_run;
+    int          step;
+    realtime     apb_rise;
+    realtime     fall;
+    logic [31:0] value;
+
+    iseo_dss_tb.steps.environment(HIGH, HIGH, 10, 20, DATA_ZERO);
+    iseo_dss_tb.steps.power_up(50.0, 50.0);
+
+    count[KEPT] = 0;
+    count[LOADED] = 0;
+    loaded_run = 0;
+    for (step = 0; step < 200 && loaded_run < 24; step++) begin
+      long_round(64'h3 << (2 * (step % 8)));
+      apb_release_first(apb_rise);
+      fall = apb_rise + 0.05 + step * iseo_dss_tb.core_period;
+      if (iseo_dss_tb.resets.near_apb_edge(fall) || iseo_dss_tb.resets.near_apb_edge(fall + 150.0)) begin
+        fall += 0.2;
+      end
+      #(fall - $realtime);
+      iseo_dss_tb.core_rst_n = 1'b0;
+      fork
+        begin
+          #150.0;
+          iseo_dss_tb.core_rst_n = 1'b1;
+        end
+      join_none
+
+      // one read while the registers see the core in reset
+      #(SEEN);
+      iseo_dss_tb.steps.read(STATUS, value);
+      if (iseo_dss_tb.core_rst_n) begin
+        fail("bench fault: the read during the core reset ended after it");
+      end
+      if (value == 32'h3) begin
+        outcome = KEPT;
+      end else if (value == 32'h6) begin
+        outcome = LOADED;
+      end else begin
+        fail($sformatf("core reset %0.2f ns after the APB reset ended: STATUS reads %08h in the reset, expected BUSY and CLEARING (no refresh before it) or ABORTED and CLEARING (a refresh that showed the round)",
+                       fall - apb_rise, value));
+        outcome = KEPT;
+      end
+      count[outcome]++;
+      loaded_run = outcome == LOADED ? loaded_run + 1 : 0;
+
+      // BUSY clears after the core reset, and ABORTED keeps what the reset gave it
+      while (!iseo_dss_tb.core_rst_n) begin
+        @(negedge iseo_dss_tb.core_clk);
+      end
+      iseo_dss_tb.steps.wait_clear();
+      iseo_dss_tb.steps.wait_not_busy();
+      iseo_dss_tb.steps.read(STATUS, value);
+      if (value[2] != (outcome == LOADED)) begin
+        fail($sformatf("core reset %0.2f ns after the APB reset ended: ABORTED reads %0d after the reset, %0d in it",
+                       fall - apb_rise, value[2], outcome == LOADED));
+      end
+      iseo_dss_tb.steps.write(STATUS, 32'h4);
+    end
+    $display("%t NOTE %0d core resets over the first refresh after an APB reset: %0d before it, %0d after it", $realtime,
+             step, count[KEPT], count[LOADED]);
+    if (count[KEPT] == 0 || loaded_run < 24) begin
+      fail("bench fault: the core resets did not span the first refresh");
+    end
+    iseo_dss_tb.steps.round(64'h1, '0, 20000);
+  endtask
+
+endmodule
--- a/tb/iseo_dss_model.sv
+++ b/tb/iseo_dss_model.sv
@@ -257,10 +257,6 @@
     int           round_lines;
     int           round_bytes;
 
-    bit           pending;
-    logic [63:0]  pending_mask;
-    logic [63:0]  pending_full;
-
     // functions whose first round since the core reset is still to come, and those that the
     // running round took from it
     logic [63:0]  full_pending;
@@ -297,9 +293,6 @@
       round_number = 0;
       round_lines = 0;
       round_bytes = 0;
-      pending = 0;
-      pending_mask = '0;
-      pending_full = '0;
       full_pending = '1;
       full_taken = '0;
     endfunction
@@ -316,13 +309,11 @@
       return !either[address] && stamp[address] == value;
     endfunction
 
-    // a START that the core will take, at once or when the running round has ended
-    function void round_start(logic [63:0] new_mask, logic [63:0] new_full);
+    // A START that the core takes at once. BUSY reads 1 while a round runs, after an APB reset
+    // too, so a START accepted then is a fault and starts nothing.
+    function string round_start(logic [63:0] new_mask, logic [63:0] new_full);
       if (running) begin
-        pending = 1;
-        pending_mask = new_mask;
-        pending_full = new_full;
-        return;
+        return $sformatf("START accepted while round %0d runs", round_number);
       end
       running = 1;
       mask = new_mask;
@@ -338,15 +329,12 @@
         end
       end
       clear_round_marks();
+      return "";
     endfunction
 
     // the latest START never reached the core, so nothing was requested in it
     function void round_cancel();
       int f;
-      if (pending) begin
-        pending = 0;
-        return;
-      end
       if (!running) begin
         return;
       end
@@ -460,10 +448,6 @@
         end
       end
       running = 0;
-      if (pending) begin
-        pending = 0;
-        round_start(pending_mask, pending_full);
-      end
     endfunction
 
   endclass
--- a/tb/iseo_dss_tb.sv
+++ b/tb/iseo_dss_tb.sv
@@ -164,6 +164,8 @@
 
   iseo_reset_runs resets ();
 
+  iseo_busy_runs busy ();
+
   // clocks
 
   initial begin
@@ -271,6 +273,9 @@
       "slow_read":   traffic.slow_read();
       "scan_skew":   traffic.scan_skew();
       "round_bytes": traffic.round_bytes();
+      "busy_reads":  busy.busy_reads();
+      "busy_order":  busy.busy_order();
+      "busy_refresh": busy.busy_refresh();
       default: begin
         $display("BENCH ERROR no run named %0s", name);
         steps.errors++;
--- a/tb/iseo_reset_runs.sv
+++ b/tb/iseo_reset_runs.sv
@@ -268,17 +268,21 @@
     iseo_dss_tb.steps.wait_not_busy();
     iseo_dss_tb.steps.read(ROUND_INFO, value);
 
-    // start soon after an APB reset, taken by the core when the running round ends
+    // a START soon after an APB reset is refused while the round runs on, and one written once
+    // BUSY reads 0 is taken
     target = iseo_dss_tb.board.rounds_ended + 1;
     iseo_dss_tb.steps.start(64'hff, 64'hff, accepted);
     iseo_dss_tb.steps.wait_requests(iseo_dss_tb.board.requests_total + 300, 4000);
     iseo_dss_tb.apb_reset(40.0);
     registers_reset();
     iseo_dss_tb.steps.start(64'h100, 64'h100, accepted);
-    $display("%t NOTE START %0s right after the APB reset", $realtime, accepted ? "accepted" : "refused");
-    iseo_dss_tb.steps.wait_rounds(target + int'(accepted), 40000);
+    if (accepted) begin
+      iseo_dss_tb.steps.fail("START right after the APB reset accepted while a round runs");
+    end
+    iseo_dss_tb.steps.wait_rounds(target, 40000);
     iseo_dss_tb.steps.wait_not_busy();
     iseo_dss_tb.steps.read(ROUND_INFO, value);
+    iseo_dss_tb.steps.round(64'h100, 64'h100, 20000);
 
     // APB reset while idle
     iseo_dss_tb.apb_reset(40.0);
@@ -332,6 +336,7 @@
       iseo_dss_tb.steps.wait_clear();
       iseo_dss_tb.steps.read(STATUS, value);
       iseo_dss_tb.steps.core_cycles(300);
+      iseo_dss_tb.steps.wait_not_busy();
     end
 
     // at random points of traffic
@@ -357,6 +362,7 @@
         end
         iseo_dss_tb.steps.wait_clear();
         clear_aborted();
+        iseo_dss_tb.steps.wait_not_busy();
       end
     end
   endtask
@@ -531,19 +537,40 @@
     iseo_dss_tb.steps.read(ROUND_INFO, value);
     iseo_dss_tb.steps.read(MASK_LO, value);
 
-    // a START while a round runs, taken when it ends
+    // a START in the first cycle with the core idle is refused, and one once BUSY reads 0 is taken
+    iseo_dss_tb.steps.wait_not_busy();
+    apb_first_cycle();
+    iseo_dss_tb.steps.start('0, '0, accepted);
+    if (accepted) begin
+      iseo_dss_tb.steps.fail("START in the first cycle after the APB reset accepted with the core idle");
+    end
+    iseo_dss_tb.steps.wait_not_busy();
+    iseo_dss_tb.steps.round(64'h4, '0, 20000);
+
+    // A START in the first cycle while a round runs is refused, and that round ends alone. BUSY
+    // holds until a refresh shows it over.
     iseo_dss_tb.steps.environment(HIGH, RANDOM, 20, 60, DATA_MIXED);
     target = iseo_dss_tb.board.rounds_ended + 1;
     iseo_dss_tb.steps.start(64'hff, 64'hff, accepted);
     iseo_dss_tb.steps.wait_requests(iseo_dss_tb.board.requests_total + 200, 4000);
     apb_first_cycle();
     iseo_dss_tb.steps.start('0, '0, accepted);
-    if (!accepted) begin
-      iseo_dss_tb.steps.fail("START in the first cycle after the APB reset refused while BUSY reads 0");
+    if (accepted) begin
+      iseo_dss_tb.steps.fail("START in the first cycle after the APB reset accepted while a round runs");
+    end
+    iseo_dss_tb.steps.apb_cycles(32);
+    iseo_dss_tb.steps.read(STATUS, value);
+    if (iseo_dss_tb.board.model.running && !value[0]) begin
+      iseo_dss_tb.steps.fail("BUSY reads 0 after an APB reset while the round runs");
     end
-    iseo_dss_tb.steps.wait_rounds(target + int'(accepted), 40000);
+    iseo_dss_tb.steps.wait_rounds(target, 40000);
     iseo_dss_tb.steps.wait_not_busy();
     iseo_dss_tb.steps.read(ROUND_INFO, value);
+    iseo_dss_tb.steps.core_cycles(300);
+    if (iseo_dss_tb.board.rounds_ended != target || iseo_dss_tb.board.model.running || iseo_dss_tb.rdreq_valid) begin
+      iseo_dss_tb.steps.fail("a round followed the one that ran through the APB reset");
+    end
+    iseo_dss_tb.steps.round(64'h8, '0, 20000);
   endtask
 
   // Runs from a random start state, each reset at its minimum length while the other domain is
@@ -569,6 +596,7 @@
     for (int offset = 0; offset < 8; offset++) begin
       iseo_dss_tb.steps.read(12'(offset << 2), value);
     end
+    iseo_dss_tb.steps.wait_not_busy();
     iseo_dss_tb.steps.round(64'h3, '0, 20000);
     iseo_dss_tb.steps.round(64'h3, '0, 20000);
   endtask
@@ -600,6 +628,7 @@
     for (int offset = 0; offset < 8; offset++) begin
       iseo_dss_tb.steps.read(12'(offset << 2), value);
     end
+    iseo_dss_tb.steps.wait_not_busy();
     iseo_dss_tb.steps.round(64'h3, '0, 20000);
     iseo_dss_tb.steps.round(64'h3, '0, 20000);
   endtask
@@ -819,6 +848,7 @@
       quiet_after_clear(60);
       iseo_dss_tb.steps.apb_cycles(8);
       iseo_dss_tb.steps.read(STATUS, value);
+      iseo_dss_tb.steps.wait_not_busy();
       delay++;
     end while (!(phase == TAKEN && after_request >= REFRESH_BOUND) && delay < 200);
     $display("%t NOTE %0d resets of both domains over the START handshake: %0d cut off, %0d in transfer, %0d taken by the core",
--- a/tb/iseo_scoreboard.sv
+++ b/tb/iseo_scoreboard.sv
@@ -170,7 +170,11 @@
 
   // called by the register monitor when a START is accepted
   function void start_accepted(logic [63:0] mask, logic [63:0] full);
-    model.round_start(mask, full);
+    string problem;
+    problem = model.round_start(mask, full);
+    if (problem != "") begin
+      fail(problem);
+    end
     note_round_start();
   endfunction
 
--- a/tb/iseo_traffic_runs.sv
+++ b/tb/iseo_traffic_runs.sv
@@ -233,7 +233,8 @@
       repeat ($urandom_range(4, 1)) begin
         poke();
       end
-      iseo_dss_tb.steps.wait_rounds(target, 80000);
+      // a round of every line under pulsed ready patterns takes up to about 130,000 cycles
+      iseo_dss_tb.steps.wait_rounds(target, 160000);
       iseo_dss_tb.steps.wait_not_busy();
       iseo_dss_tb.steps.core_cycles($urandom_range(300));
     end
@@ -1296,26 +1297,23 @@
     iseo_dss_tb.steps.round(64'hf, '0, 20000);
     last_round_case("incompressible lines of four functions", 24, 72);
 
-    // A START in the first cycle after an APB reset is accepted while a round runs, and the core
-    // takes it as that round ends. The reset clears MASK, so the second round selects nothing.
+    // A START in the first cycle after an APB reset is refused while a round runs, so that round
+    // ends alone, and the next one follows once BUSY reads 0. The reset clears MASK, so the next
+    // round selects nothing.
     target = iseo_dss_tb.board.rounds_ended + 1;
     iseo_dss_tb.steps.start(64'hf, 64'hf, accepted);
     iseo_dss_tb.steps.wait_requests(iseo_dss_tb.board.requests_total + 200, 4000);
     iseo_dss_tb.resets.apb_first_cycle();
     iseo_dss_tb.steps.start('0, '0, accepted);
-    if (!accepted) begin
-      iseo_dss_tb.steps.fail("byte count: START in the first cycle after the APB reset refused while a round runs");
+    if (accepted) begin
+      iseo_dss_tb.steps.fail("byte count: START in the first cycle after the APB reset accepted while a round runs");
     end
-    iseo_dss_tb.steps.wait_rounds(target + 1, 40000);
+    iseo_dss_tb.steps.wait_rounds(target, 40000);
     iseo_dss_tb.steps.wait_not_busy();
+    last_round_case("round running through an APB reset", 1024, 72);
+    iseo_dss_tb.steps.round('0, '0, 20000);
     gap = iseo_dss_tb.board.info_cycle - iseo_dss_tb.board.previous_info_cycle;
-    byte_case("first of two rounds back to back", iseo_dss_tb.board.previous_info_round, iseo_dss_tb.board.previous_info_lines,
-              iseo_dss_tb.board.previous_info_bytes, 1024, 72);
-    last_round_case($sformatf("second of two rounds back to back, ending %0d cycles after the first", gap), 0, 8);
-    if (gap > 296) begin
-      iseo_dss_tb.steps.fail($sformatf("bench fault: the second round ended %0d cycles after the first, more than a scan and the pipeline",
-                                       gap));
-    end
+    last_round_case($sformatf("next round, ending %0d cycles after it", gap), 0, 8);
 
     // a core reset after some line records of the round have left
     target = iseo_dss_tb.board.rounds_ended + 1;
