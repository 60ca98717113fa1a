diff -ruN a/model/orr_model_pkg.sv b/model/orr_model_pkg.sv
--- a/model/orr_model_pkg.sv	2026-12-25 12:18:01.830512430 +0000
+++ b/model/orr_model_pkg.sv	2026-12-25 12:18:10.957037387 +0000
@@ -198,10 +198,7 @@
         info.writable = 1;
         info.mask = 32'h00FF_FFFF;
       end
-      REG_LOCK_CTRL: begin
-        info.writable = 1;
-        info.mask = 32'hFFFF_00FF;
-      end
+      REG_LOCK_CTRL: info.writable = 1;
       REG_TRACK_CODE: info.moving = 1;
       REG_TRACK_FREQ: info.moving = 1;
       REG_PROMPT_I: info.moving = 1;
diff -ruN a/model/orr_receiver_pkg.sv b/model/orr_receiver_pkg.sv
--- a/model/orr_receiver_pkg.sv	2026-12-25 12:18:01.830575498 +0000
+++ b/model/orr_receiver_pkg.sv	2026-12-25 13:52:20.669314401 +0000
@@ -173,12 +173,15 @@
     int code_gain;
     logic [23:0] carrier_gains;
     int lock_count;
+    int pull_limit;
     int slip_limit;
     logic [31:0] sync_word;
     int sync_length;
 
     // command pulses of this cycle
     bit arm_now;
+    bit auto_now;
+    bit start_now;
     bit stop_now;
     bit capture_now;
 
@@ -201,6 +204,7 @@
     // acquisition
     int state;
     bit armed;
+    longint armed_cycle;
     bit sweeping;
     longint period_start;
     int bin;
@@ -227,6 +231,7 @@
 
     // hand-off
     longint handoff_cycle;
+    longint handoffs [$];
     logic [31:0] handoff_offset;
     int handoff_phase;
 
@@ -256,6 +261,17 @@
     int lock_losses;
     longint first_sums;
 
+    // re-acquisition: held count K, pull count C, the automatic flag and RESWEEPS
+    int held_count;
+    int pull_count;
+    int pull_count_before;
+    int pull_limit_before;
+    bit auto_armed;
+    int resweeps;
+    bit lock_dump_left;
+    longint auto_armings [$];
+    longint held_cycles [$];
+
     // updates that take effect at the next edge
     int next_state;
     logic [31:0] next_offset;
@@ -290,10 +306,13 @@
       code_gain = 0;
       carrier_gains = 24'h0;
       lock_count = 1;
+      pull_limit = 0;
       slip_limit = 0;
       sync_word = 32'h0;
       sync_length = 32;
       arm_now = 0;
+      auto_now = 0;
+      start_now = 0;
       stop_now = 0;
       capture_now = 0;
       cycle = 0;
@@ -314,6 +333,7 @@
       samples = 0;
       state = STATE_IDLE;
       armed = 0;
+      armed_cycle = -1;
       sweeping = 0;
       periods_counted = 0;
       line_phase = 0;
@@ -327,6 +347,16 @@
       acq_peak = 32'h0;
       acq_mean = 32'h0;
       handoff_cycle = -10;
+      handoffs.delete();
+      held_count = 0;
+      pull_count = 0;
+      pull_count_before = 0;
+      pull_limit_before = 0;
+      auto_armed = 0;
+      resweeps = 0;
+      lock_dump_left = 0;
+      auto_armings.delete();
+      held_cycles.delete();
       code_phase = 32'h0;
       code_phase_before = 32'h0;
       rate = 0;
@@ -373,6 +403,7 @@
           if (!enable) stop_now = 1;
         end
         REG_RX_CMD: begin
+          if (data[0]) start_now = 1;
           if (data[1]) stop_now = 1;
           else if (data[0] && enable) arm_now = 1;
           if (data[2]) capture_now = 1;
@@ -390,6 +421,7 @@
         REG_CARR_GAINS: carrier_gains = data[23:0];
         REG_LOCK_CTRL: begin
           lock_count = (data[7:0] == 8'd0) ? 1 : int'(data[7:0]);
+          pull_limit = int'(data[15:8]);
           slip_limit = int'(data[31:16]);
         end
         REG_SYNC_WORD: sync_word = data;
@@ -422,6 +454,7 @@
     function void arm_sweep();
       stop_receiver();
       armed = 1;
+      armed_cycle = cycle;
       acq_done = 0;
       acq_detected = 0;
       bin_found = 0;
@@ -542,11 +575,11 @@
       end
     endfunction
 
-    // sequence periods and bins on the local code epoch
+    // sequence periods and bins on the local code epoch; a sweep armed in a cycle with E = 0 starts a period later
     function void sequence_acquisition();
       int epoch;
       epoch = int'(cycle % CYCLES_PER_PERIOD);
-      if (epoch == 0 && armed && !sweeping && bin_results.size() == 0) begin
+      if (epoch == 0 && armed && armed_cycle < cycle && !sweeping && bin_results.size() == 0) begin
         sweeping = 1;
         bin = 0;
         start_period(1);
@@ -594,6 +627,7 @@
       lock_dumps = -1;
       dumps.delete();
       pending.delete();
+      handoffs.push_back(cycle - 1);
 
       // the first code read waits a cycle behind the acquisition line's read
       if (((epoch - 8 * line_phase - 4) & 255) == 0) sums_from = cycle + 7;
@@ -789,6 +823,57 @@
       end
     endfunction
 
+    // Re-acquisition
+
+    // An automatic arming in this cycle. PULL_LIMIT and C are taken as they were in the cycle before, so a LOCK_CTRL
+    // write that loads at the edge starting a period counts only from the next period start.
+    function bit resweep_due();
+      bit allowed;
+      bit period_start;
+      bit tracking;
+      allowed = pull_limit_before > 0 && enable && auto_handoff && !stop_now;
+      period_start = (cycle % CYCLES_PER_PERIOD == 0) && cycle != 0;
+      tracking = (state == STATE_PULL_IN || state == STATE_LOCK);
+      if (!allowed) return 0;
+      if (period_start && tracking && held_count < 16 && pull_count_before >= pull_limit_before) return 1;
+      return auto_armed && acq_done && !acq_detected;
+    endfunction
+
+    // K, C, the automatic flag and RESWEEPS as the edge at the end of this cycle loads them
+    function void resweep_counts();
+      bit held;
+      bit tracking;
+      held = (held_count == 16);
+      tracking = (state == STATE_PULL_IN || state == STATE_LOCK);
+
+      // keep this cycle's PULL_LIMIT and C for the next cycle's arming
+      pull_count_before = pull_count;
+      pull_limit_before = pull_limit;
+
+      // count lock dumps up to the hold
+      if (state != STATE_LOCK) held_count = 0;
+      else if (lock_dump_left && held_count < 16) begin
+        held_count++;
+        if (held_count == 16) held_cycles.push_back(cycle + 1);
+      end
+
+      // clear C after every idle or held cycle, the one before a hand-off included, else count period starts
+      if (held || !tracking) pull_count = 0;
+      else if ((cycle % CYCLES_PER_PERIOD == 0) && cycle != 0 && pull_count < 255) pull_count++;
+
+      // update the automatic flag and RESWEEPS
+      if (start_now) begin
+        auto_armed = 0;
+        resweeps = 0;
+      end else if (auto_now) begin
+        auto_armed = 1;
+        if (resweeps < 15) resweeps++;
+        auto_armings.push_back(cycle);
+      end else if (acq_done || stop_now || !enable) begin
+        auto_armed = 0;
+      end
+    endfunction
+
     // Records
 
     function void capture(bit command, bit inverted);
@@ -819,7 +904,7 @@
 
     function logic [31:0] register_value(logic [11:0] address);
       case (address)
-        REG_RX_STATUS: return {28'h0, acq_detected, acq_done, 2'(state)};
+        REG_RX_STATUS: return {12'h0, 4'(resweeps), 12'h0, acq_detected, acq_done, 2'(state)};
         REG_ACQ_RESULT: return acq_result;
         REG_ACQ_PEAK: return acq_peak;
         REG_ACQ_MEAN: return acq_mean;
@@ -840,7 +925,7 @@
     endfunction
 
     static function logic [31:0] register_mask(logic [11:0] address);
-      if (address == REG_RX_STATUS) return 32'h0000_000F;
+      if (address == REG_RX_STATUS) return 32'h000F_000F;
       return 32'hFFFF_FFFF;
     endfunction
 
@@ -918,7 +1003,9 @@
 
       // discriminator work, dumps leaving tracking, then command captures, all within the cycle
       run_due(0);
+      lock_dump_left = 0;
       while (dumps.size() > 0 && dumps[0].leaves == cycle) begin
+        if (dumps[0].kind == STATE_LOCK) lock_dump_left = 1;
         dump_leaves(dumps[0]);
         void'(dumps.pop_front());
       end
@@ -926,15 +1013,18 @@
       capture_now = 0;
       check_reads();
 
-      // end of the cycle: decisions and commands
+      // end of the cycle: the automatic arming, then decisions and commands
+      auto_now = resweep_due();
+      resweep_counts();
       run_due(1);
       if (stop_now) stop_receiver();
-      if (arm_now) arm_sweep();
+      if (arm_now || auto_now) arm_sweep();
       if (cycle % CYCLES_PER_PERIOD == CYCLES_PER_PERIOD - 1) begin
         if (sweeping) periods_counted++;
         else if (armed && bin_results.size() == 0) periods_counted = 0;
       end
       stop_now = 0;
+      start_now = 0;
 
       // acquisition and tracking on this cycle's baseband
       slot = int'((cycle - FRONT_END_LATENCY) & 7);
