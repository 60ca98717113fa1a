diff -ruN a/tb/digne_orr_tb.sv b/tb/digne_orr_tb.sv
--- a/tb/digne_orr_tb.sv	2026-12-25 12:18:01.828150790 +0000
+++ b/tb/digne_orr_tb.sv	2026-12-25 12:39:15.241408805 +0000
@@ -589,7 +589,8 @@
     void'($value$plusargs("test=%s", test_name));
     case (test_name)
       "tracking": watchdog_ns = 12.0e6;
-      "strong_beat": watchdog_ns = 10.0e6;
+      "strong_beat": watchdog_ns = 16.0e6;
+      "stop_apb": watchdog_ns = 6.0e6;
       "workload": watchdog_ns = 8.0e6;
       "acquisition": watchdog_ns = 6.0e6;
       default: watchdog_ns = 4.0e6;
diff -ruN a/tb/orr_tb_runs.svh b/tb/orr_tb_runs.svh
--- a/tb/orr_tb_runs.svh	2026-12-25 12:18:01.828966580 +0000
+++ b/tb/orr_tb_runs.svh	2026-12-25 14:00:07.254261324 +0000
@@ -594,6 +594,8 @@
     bit ended;
     int order [4];
     int waited;
+    int taken;
+    int trials;
     logic [31:0] errors_held;
 
     bring_up();
@@ -788,6 +790,35 @@
       $display("[%0t] resets: rst_apb_n swept across a write to %s", $realtime, area_name(areas[target]));
     end
 
+    // the same for LOCK_CTRL, whose PULL_LIMIT goes from 5A to A5 or back, every bit of the register changing
+    taken = 0;
+    trials = 0;
+    for (real offset = 0.05; offset < 16.0 * 40.0; offset += 10.0) begin
+      old_value = {16'($urandom), (trials % 2 == 0) ? 8'h5A : 8'hA5, 8'($urandom)};
+      write_ok(REG_LOCK_CTRL, old_value);
+      fork
+        apb.access(1, REG_LOCK_CTRL, ~old_value, data, error, cycles, ended);
+        begin
+          @(negedge clk_apb);
+          #(1.0 + offset);
+          pulse_reset(AREA_APB, 40.0);
+        end
+      join
+      wait_domain_out(AREA_APB);
+      wait_apb(20);
+      expect_register(REG_ERRORS, 32'h0, 32'hFFFF_FFFF);
+      read_when_open(REG_LOCK_CTRL, BRIDGE_REOPEN_CYCLES, data, waited);
+      check(data == old_value || data == ~old_value,
+            $sformatf("LOCK_CTRL %08h (PULL_LIMIT %02h) after rst_apb_n %0.0f ns into a write of %08h over %08h", data,
+                      data[15:8], offset, ~old_value, old_value));
+      if (ended && !error) check(data == ~old_value, "LOCK_CTRL write ended without error before rst_apb_n but did not take effect");
+      taken += (data == ~old_value);
+      trials++;
+      registers.write(REG_LOCK_CTRL, data);
+    end
+    check(taken > 0 && taken < trials, $sformatf("LOCK_CTRL writes cut by rst_apb_n: %0d of %0d took effect", taken, trials));
+    $display("[%0t] resets: rst_apb_n swept across a LOCK_CTRL write, %0d of %0d took effect", $realtime, taken, trials);
+
     // test_mode holds every internal reset inactive, so reset pulses change nothing; this comes last,
     // because the bench's own counts follow the reset ports
     check_drained("before test_mode");
@@ -1055,6 +1086,9 @@
 
     // pauses at the edges of the stop-detection windows, and the watchers after their own resets
     window_tests(area);
+
+    // re-acquisition with clk_apb stopped
+    if (area == AREA_APB) resweep_apb_stopped();
   endtask
 
   // Receiver model against the design
@@ -2146,6 +2180,12 @@
              beat_model.reads_checked - beat_model.read_errors, beat_model.reads_checked, smp_cycle);
     check(delivered.size() == 0 && beat_model.records.size() == 0,
           $sformatf("%0d records delivered, %0d captured by the model", delivered.size(), beat_model.records.size()));
+
+    // re-acquisition: K and C around a held lock, commands in the cycle of an arming, PULL_LIMIT loaded at a period start
+    resweep_strong_beats();
+    follow_model("strong beats");
+    $display("[%0t] strong beats: model agrees on %0d of %0d register reads, cycles 0 to %0d", $realtime,
+             beat_model.reads_checked - beat_model.read_errors, beat_model.reads_checked, smp_cycle);
   endtask
 
   // Snapshot and code memory
@@ -2329,6 +2369,8 @@
 
     logic [31:0] gains;
     logic [31:0] lock_ctrl;
+    longint held_aim;
+    int held_limit;
     logic [31:0] code_held;
     logic [31:0] nominal;
     if (!$value$plusargs("lock_periods=%d", lock_periods)) lock_periods = 8;
@@ -2391,6 +2433,7 @@
     end
     wait_lock("workload", 12, lock_cycle);
     $display("[%0t] workload: lock %0d cycles after ACQ_DONE", $realtime, lock_cycle - done_cycle);
+    resweep_hold_aim(model, lock_ctrl, held_aim, held_limit);
 
     // TRACK_FREQ once a lock dump has updated it, the last pull-in update carrying 16 e_p
     wait_smp(CYCLES_PER_PERIOD + 100);
@@ -2574,4 +2617,618 @@
     $display("[%0t] workload: ACQ_START in lock and STOP left TRACK_CODE at %08h", $realtime, code_held);
     wait_drained(40000.0);
     verify_receiver("workload", model);
+
+    // expect the hold in the period before C would have reached PULL_LIMIT, and no arming
+    check(model.held_cycles.size() == 1 && model.held_cycles[0] > held_aim - CYCLES_PER_PERIOD &&
+          model.held_cycles[0] <= held_aim && model.auto_armings.size() == 0,
+          $sformatf("workload: lock held from cycle %0d, PULL_LIMIT %0d aimed at cycle %0d, %0d automatic armings",
+                    model.held_cycles.size() > 0 ? model.held_cycles[0] : -1, held_limit, held_aim,
+                    model.auto_armings.size()));
+    $display("[%0t] CASE workload: lock held from cycle %0d, %0d cycles before the period start at which C would reach PULL_LIMIT %0d",
+             $realtime, model.held_cycles.size() > 0 ? model.held_cycles[0] : -1,
+             held_aim - (model.held_cycles.size() > 0 ? model.held_cycles[0] : 0), held_limit);
+  endtask
+
+  // Re-acquisition
+
+  // the 79.9 kHz alias, half a carrier cycle per pull-in dump
+  localparam logic [31:0] ALIAS_OFFSET = 32'h0020_0000;
+
+  function automatic logic [31:0] lock_control(input int limit);
+    return 32'h2000_0010 | (32'(limit & 255) << 8);
+  endfunction
+
+  function automatic logic [31:0] rx_control(input bit enable, input bit handoff);
+    return 32'(enable) | (32'(BEAT_PARTNER) << 4) | (32'(handoff) << 8) | (32'(handoff) << 9);
+  endfunction
+
+  // the k-th period start after a cycle, k counted from 1
+  function automatic longint start_after(input longint cycle, input int k);
+    return (cycle / CYCLES_PER_PERIOD + longint'(k)) * CYCLES_PER_PERIOD;
+  endfunction
+
+  // period starts in the cycles from..to - 1
+  function automatic int starts_between(input longint from, input longint to);
+    return int'((to - 1) / CYCLES_PER_PERIOD - (from - 1) / CYCLES_PER_PERIOD);
+  endfunction
+
+  task automatic wait_cycle(input longint cycle);
+    while (smp_cycle < cycle) begin
+      @(posedge clk_smp);
+      #1;
+    end
+  endtask
+
+  // the cycle in which the model's next lock dump leaves tracking, from its code phase and rate
+  function automatic longint next_lock_dump(input receiver_model model);
+    longint step;
+    foreach (model.dumps[i]) if (model.dumps[i].kind == STATE_LOCK) return model.dumps[i].leaves;
+    step = 2 * ((longint'(1) << 18) + longint'(model.rate));
+    return model.cycle + ((longint'(1) << 32) - longint'(model.code_phase) + step - 1) / step + 4;
+  endfunction
+
+  // the first period start at which K has reached a value, the model being in lock with K below it
+  function automatic longint held_count_start(input receiver_model model, input int count);
+    longint leaves;
+    leaves = next_lock_dump(model) + longint'(count - model.held_count - 1) * CYCLES_PER_PERIOD;
+    return ((leaves + CYCLES_PER_PERIOD) / CYCLES_PER_PERIOD) * CYCLES_PER_PERIOD;
+  endfunction
+
+  // C at a later period start, counting every period start up to it
+  function automatic int pull_count_at(input receiver_model model, input longint start);
+    return model.pull_count + starts_between(model.cycle, start);
+  endfunction
+
+  // A write acts in cycle pulse when the clk_apb edge that ends its setup falls in cycle pulse - 4. Edge times are taken
+  // from each clock's last rise, so neither clock may stop between this and the write.
+  function automatic real setup_edge_for(input longint pulse);
+    real cycle_ns;
+    real period_ns;
+    real rise_ns;
+    cycle_ns = last_rise_ns[int'(AREA_SMP)] + real'(pulse - 4 - smp_cycle) * 2.0 * smp_half_ns;
+    period_ns = 2.0 * apb_half_ns;
+    rise_ns = last_rise_ns[int'(AREA_APB)] + period_ns * $ceil((cycle_ns + 1.0 - last_rise_ns[int'(AREA_APB)]) / period_ns);
+    if (rise_ns > cycle_ns + 2.0 * smp_half_ns - 1.0 || rise_ns - 59.0 <= $realtime) return -1.0;
+    return rise_ns;
+  endfunction
+
+  // the first period start, from the k-th after a cycle on, that a write can hit
+  task automatic reachable_start(input longint after, input int first, output int k);
+    @(posedge clk_smp);
+    #1;
+    for (k = first; k < first + 64; k++) if (setup_edge_for(start_after(after, k)) > 0.0) return;
+    k = -1;
+  endtask
+
+  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input longint pulse, output bit placed);
+    real rise_ns;
+    settle_smp_bridge(address);
+    @(posedge clk_smp);
+    #1;
+    rise_ns = setup_edge_for(pulse);
+    placed = (rise_ns > 0.0);
+    check(placed, $sformatf("no clk_apb edge puts a write to %03h in cycle %0d", address, pulse));
+    if (!placed) return;
+    #(rise_ns - 59.0 - $realtime);
+    write_ok(address, data);
+    check(apb.strobe_cycle + 1 == pulse, $sformatf("write of %08h to %03h acted in cycle %0d, aimed at %0d", data, address,
+                                                  apb.strobe_cycle + 1, pulse));
+  endtask
+
+  // drive invalid pairs, so that the baseband is zero in the cycles from..to - 1
+  task automatic zero_baseband(input longint from, input longint to);
+    wait_cycle(from - FRONT_END_LATENCY - 2);
+    valid_mode = 1;
+    wait_cycle(to - FRONT_END_LATENCY - 2);
+    valid_mode = 0;
+  endtask
+
+  // TRACK_CODE holds from the cycle after an arming, so it pins the arming to its cycle
+  task automatic resweep_status(input string where, output logic [31:0] status);
+    logic [31:0] code;
+    read_context = where;
+    read_ok(REG_RX_STATUS, status);
+    read_ok(REG_TRACK_CODE, code);
+    read_context = "";
+    follow_model(where);
+    $display("[%0t] %s: RX_STATUS %08h (STATE %0d, RESWEEPS %0d) TRACK_CODE %08h, K %0d, C %0d", $realtime, where, status,
+             status[1:0], status[19:16], code, beat_model.held_count, beat_model.pull_count);
+  endtask
+
+  // One process waits for the decisions of these cases, so that beat_decision is compiled only once more.
+  longint resweep_next;
+  bit resweep_busy = 0;
+  string resweep_where;
+  longint resweep_sweep_start;
+  logic [31:0] resweep_bin;
+  longint resweep_handoff;
+
+  initial forever begin
+    int handoff_bin;
+    int stop_bin;
+    longint decision_cycle;
+    wait (resweep_busy);
+    beat_decision(resweep_where, resweep_sweep_start, 1, resweep_bin, handoff_bin, stop_bin, decision_cycle);
+    check(handoff_bin == 0 && stop_bin == 0,
+          $sformatf("%s: hand-off bin %0d, stopped at bin %0d of a one-bin sweep", resweep_where, handoff_bin, stop_bin));
+    resweep_handoff = decision_cycle + 1;
+    resweep_busy = 0;
+  end
+
+  task automatic resweep_decision(input string where, input longint sweep_start, input logic [31:0] bin, output longint handoff);
+    resweep_where = where;
+    resweep_sweep_start = sweep_start;
+    resweep_bin = bin;
+    resweep_busy = 1;
+    wait (!resweep_busy);
+    handoff = resweep_handoff;
+  endtask
+
+  // A held lock is lost over four faded lock dumps and regained. The hold cleared C, so C counts again from the loss,
+  // pull-in and lock periods alike, until K is 16 once more. PULL_LIMIT is written, during the count, with the value that
+  // C has at the period start by which the new lock has made 15 lock dumps, and the receiver must arm exactly there.
+  task automatic resweep_held_lock();
+    string where;
+    logic [31:0] status;
+    longint sweep_start;
+    longint handoff;
+    longint boundary;
+    longint aim;
+    int limit;
+    int armings;
+    int holds;
+    int losses;
+    int errors_before;
+
+    where = "held lock lost and regained";
+    errors_before = errors;
+    write_ok(REG_LOCK_CTRL, lock_control(255));
+    set_beat(100, 0, beat_centre);
+    beat_sweep(1, beat_centre, sweep_start);
+    resweep_decision(where, sweep_start, beat_centre, handoff);
+    armings = beat_model.auto_armings.size();
+    holds = beat_model.held_cycles.size();
+
+    // wait for the hold
+    for (int i = 0; i < 24 && beat_model.held_cycles.size() == holds; i++) begin
+      wait_smp(CYCLES_PER_PERIOD);
+      resweep_status(where, status);
+    end
+    check(beat_model.held_cycles.size() == holds + 1,
+          $sformatf("%s: lock not held within 24 periods of the hand-off in cycle %0d", where, handoff));
+    $display("[%0t] %s: lock held from cycle %0d, %0d periods after the hand-off", $realtime, where,
+             beat_model.held_cycles[$], (beat_model.held_cycles[$] - handoff) / CYCLES_PER_PERIOD);
+
+    // Zero four whole lock dumps. The fade overlaps its neighbours by 100 cycles, which leaves the dump before it good
+    // and falls in pull-in after it.
+    losses = beat_model.lock_losses;
+    boundary = next_lock_dump(beat_model) - 4;
+    if (boundary - smp_cycle < 200) boundary += CYCLES_PER_PERIOD;
+    zero_baseband(boundary - 100, boundary + 4 * CYCLES_PER_PERIOD + 100);
+    wait_cycle(boundary + 4 * CYCLES_PER_PERIOD + 200);
+    resweep_status(where, status);
+    check(beat_model.state == STATE_PULL_IN && beat_model.lock_losses == losses + 1 && status[1:0] == 2'd2,
+          $sformatf("%s: STATE %0d after four faded lock dumps, the model in %0d after %0d losses", where, status[1:0],
+                    beat_model.state, beat_model.lock_losses - losses));
+
+    // relock, then aim PULL_LIMIT at the period start by which K is 15
+    for (int i = 0; i < 24 && beat_model.held_count == 0; i++) begin
+      wait_smp(CYCLES_PER_PERIOD / 4);
+      follow_model(where);
+    end
+    check(beat_model.held_count > 0 && beat_model.held_count < 15,
+          $sformatf("%s: K %0d six periods after the loss", where, beat_model.held_count));
+    aim = held_count_start(beat_model, 15);
+    limit = pull_count_at(beat_model, aim);
+    write_ok(REG_LOCK_CTRL, lock_control(limit));
+    $display("[%0t] %s: relock with K %0d and C %0d in cycle %0d, PULL_LIMIT %0d aimed at cycle %0d", $realtime, where,
+             beat_model.held_count, beat_model.pull_count, beat_model.cycle, limit, aim);
+
+    // stop clk_smp during the count
+    wait_smp(CYCLES_PER_PERIOD);
+    set_stop(AREA_SMP, 1);
+    #(3000.0);
+    set_stop(AREA_SMP, 0);
+    wait_bridges_open(BRIDGE_REOPEN_CYCLES + 20);
+
+    // expect the arming there, one lock dump short of a hold
+    wait_cycle(aim + 200);
+    resweep_status(where, status);
+    check(beat_model.auto_armings.size() == armings + 1 && beat_model.auto_armings[$] == aim &&
+          beat_model.held_cycles.size() == holds + 1,
+          $sformatf("%s: %0d armings, the last in cycle %0d, aimed at %0d, %0d holds", where,
+                    beat_model.auto_armings.size() - armings, beat_model.auto_armings.size() > 0 ? beat_model.auto_armings[$] : -1,
+                    aim, beat_model.held_cycles.size() - holds));
+    check(status[1:0] == 2'd1 && status[19:16] == 4'd1,
+          $sformatf("%s: RX_STATUS %08h after the arming, expected acquiring with RESWEEPS 1", where, status));
+    $display("[%0t] CASE %s: C from the loss reached %0d at cycle %0d with K at 15, armed there: %s", $realtime, where,
+             limit, aim, errors == errors_before ? "pass" : "FAIL");
+
+    // hand off from the automatic sweep
+    resweep_decision({where, ", automatic sweep"}, aim + CYCLES_PER_PERIOD, beat_centre, resweep_next);
+  endtask
+
+  // STOP in the cycle of an arming prevents it, as AUTO_HANDOFF = 0 does one period start earlier. STOP ends tracking,
+  // which clears C, and idle must never arm, even with PULL_LIMIT at 1.
+  task automatic resweep_stop_cycle(input longint handoff);
+    string where;
+    logic [31:0] status;
+    longint aim;
+    int k;
+    int armings;
+    int errors_before;
+    bit placed;
+
+    where = "STOP in the arming cycle";
+    errors_before = errors;
+    armings = beat_model.auto_armings.size();
+    reachable_start(handoff, 3, k);
+    check(k > 0, $sformatf("%s: no period start reachable", where));
+    aim = start_after(handoff, k);
+    write_ok(REG_LOCK_CTRL, lock_control(k - 2));
+    write_ok(REG_RX_CTRL, rx_control(1, 0));
+    wait_cycle(start_after(handoff, k - 1) + 200);
+    resweep_status({where, ", AUTO_HANDOFF = 0"}, status);
+    check(status[1:0] >= 2'd2 && beat_model.auto_armings.size() == armings,
+          $sformatf("%s: RX_STATUS %08h with AUTO_HANDOFF = 0 past a period start with C %0d over PULL_LIMIT %0d", where,
+                    status, beat_model.pull_count, k - 2));
+    write_ok(REG_RX_CTRL, rx_control(1, 1));
+    write_at(REG_RX_CMD, CMD_STOP, aim, placed);
+    wait_cycle(aim + 200);
+    resweep_status(where, status);
+    check(status[1:0] == 2'd0 && status[19:16] == 4'd1 && beat_model.auto_armings.size() == armings,
+          $sformatf("%s: RX_STATUS %08h, %0d armings after STOP in cycle %0d", where, status,
+                    beat_model.auto_armings.size() - armings, aim));
+
+    // lower PULL_LIMIT to 1 while idle
+    write_ok(REG_LOCK_CTRL, lock_control(1));
+    wait_cycle(aim + CYCLES_PER_PERIOD + 200);
+    resweep_status({where, ", idle"}, status);
+    check(status[1:0] == 2'd0 && beat_model.auto_armings.size() == armings,
+          $sformatf("%s: RX_STATUS %08h a period start after STOP, C %0d", where, status, beat_model.pull_count));
+    $display("[%0t] CASE %s: no arming at cycle %0d, none held back by AUTO_HANDOFF = 0, none from idle: %s", $realtime,
+             where, aim, errors == errors_before ? "pass" : "FAIL");
+  endtask
+
+  // ACQ_START in the cycle of an arming arms the sweep as a write, so RESWEEPS stays cleared, and the sweep, which finds
+  // no bin, ends idle without an arming after its decision
+  task automatic resweep_start_cycle();
+    string where;
+    logic [31:0] status;
+    longint sweep_start;
+    longint handoff;
+    longint aim;
+    int k;
+    int armings;
+    int errors_before;
+    bit placed;
+
+    where = "ACQ_START in the arming cycle";
+    errors_before = errors;
+    set_beat(100, 0, beat_centre);
+    beat_sweep(1, beat_centre, sweep_start);
+    resweep_status({where, ", ACQ_START"}, status);
+    check(status[19:16] == 4'd0 && status[3:0] == 4'b0001,
+          $sformatf("%s: RX_STATUS %08h after ACQ_START, expected acquiring with RESWEEPS cleared", where, status));
+    resweep_decision(where, sweep_start, beat_centre, handoff);
+    armings = beat_model.auto_armings.size();
+    reachable_start(handoff, 2, k);
+    check(k > 0, $sformatf("%s: no period start reachable", where));
+    aim = start_after(handoff, k);
+    write_ok(REG_LOCK_CTRL, lock_control(k - 1));
+
+    // remove the beat just before the arming
+    wait_cycle(aim - 1000);
+    signal.enabled = 0;
+    noise = 8;
+    write_at(REG_RX_CMD, CMD_ACQ_START, aim, placed);
+    wait_cycle(aim + 200);
+    resweep_status(where, status);
+    check(status[1:0] == 2'd1 && status[19:16] == 4'd0 && beat_model.auto_armings.size() == armings,
+          $sformatf("%s: RX_STATUS %08h, %0d automatic armings", where, status, beat_model.auto_armings.size() - armings));
+
+    // expect idle after the decision
+    wait_cycle(aim + 2 * CYCLES_PER_PERIOD + 2 * correlators + 60 + 300);
+    resweep_status({where, ", after the decision"}, status);
+    check(status[3:0] == 4'b0100 && status[19:16] == 4'd0 && beat_model.auto_armings.size() == armings,
+          $sformatf("%s: RX_STATUS %08h after a sweep armed by the write found no bin", where, status));
+    $display("[%0t] CASE %s: armed as a write at cycle %0d, RESWEEPS %0d, idle after no bin: %s", $realtime, where, aim,
+             status[19:16], errors == errors_before ? "pass" : "FAIL");
+  endtask
+
+  // ENABLE = 0 in the cycle of an arming prevents it
+  task automatic resweep_enable_cycle();
+    string where;
+    logic [31:0] status;
+    longint sweep_start;
+    longint handoff;
+    longint aim;
+    int k;
+    int armings;
+    int errors_before;
+    bit placed;
+
+    where = "ENABLE = 0 in the arming cycle";
+    errors_before = errors;
+    set_beat(100, 0, beat_centre);
+    beat_sweep(1, beat_centre, sweep_start);
+    resweep_decision(where, sweep_start, beat_centre, handoff);
+    armings = beat_model.auto_armings.size();
+    reachable_start(handoff, 2, k);
+    check(k > 0, $sformatf("%s: no period start reachable", where));
+    aim = start_after(handoff, k);
+    write_ok(REG_LOCK_CTRL, lock_control(k - 1));
+    write_at(REG_RX_CTRL, rx_control(0, 1), aim, placed);
+    wait_cycle(aim + 200);
+    resweep_status(where, status);
+    check(status[1:0] == 2'd0 && beat_model.auto_armings.size() == armings,
+          $sformatf("%s: RX_STATUS %08h, %0d automatic armings", where, status, beat_model.auto_armings.size() - armings));
+    $display("[%0t] CASE %s: no arming at cycle %0d: %s", $realtime, where, aim, errors == errors_before ? "pass" : "FAIL");
+  endtask
+
+  // PULL_LIMIT and C are compared as they were in the cycle before, so a LOCK_CTRL write whose load starts a period
+  // counts from the period start after it. PULL_LIMIT falls from 255 to 1 at such an edge, below C, and the receiver
+  // must not arm there but at the next period start.
+  task automatic resweep_limit_at_start();
+    string where;
+    logic [31:0] status;
+    longint sweep_start;
+    longint handoff;
+    longint aim;
+    int k;
+    int armings;
+    int errors_before;
+    bit placed;
+
+    where = "PULL_LIMIT lowered at a period start";
+    errors_before = errors;
+    write_ok(REG_LOCK_CTRL, lock_control(255));
+    set_beat(100, 0, beat_centre);
+    beat_sweep(1, beat_centre, sweep_start);
+    resweep_decision(where, sweep_start, beat_centre, handoff);
+    armings = beat_model.auto_armings.size();
+
+    // load PULL_LIMIT 1 at the edge of a period start, with C at 2 or more, well before the hold
+    reachable_start(handoff, 3, k);
+    check(k >= 3 && k <= 10, $sformatf("%s: the first reachable period start is number %0d after the hand-off", where, k));
+    aim = start_after(handoff, k);
+    write_at(REG_LOCK_CTRL, lock_control(1), aim, placed);
+
+    // expect tracking to go on through that period start
+    wait_cycle(aim + 200);
+    resweep_status(where, status);
+    check(status[1:0] >= 2'd2 && status[19:16] == 4'd0 && beat_model.auto_armings.size() == armings,
+          $sformatf("%s: RX_STATUS %08h after PULL_LIMIT 1, below C %0d, loaded at the edge of cycle %0d, %0d armings",
+                    where, status, k - 1, aim, beat_model.auto_armings.size() - armings));
+
+    // expect the arming at the next one
+    wait_cycle(aim + CYCLES_PER_PERIOD + 200);
+    resweep_status({where, ", next period start"}, status);
+    check(status[1:0] == 2'd1 && status[19:16] == 4'd1 && beat_model.auto_armings.size() == armings + 1 &&
+          beat_model.auto_armings[$] == aim + CYCLES_PER_PERIOD,
+          $sformatf("%s: RX_STATUS %08h, %0d armings, the last in cycle %0d, expected cycle %0d", where, status,
+                    beat_model.auto_armings.size() - armings,
+                    beat_model.auto_armings.size() > 0 ? beat_model.auto_armings[$] : -1, aim + CYCLES_PER_PERIOD));
+    write_ok(REG_RX_CMD, CMD_STOP);
+    follow_model(where);
+    $display("[%0t] CASE %s: PULL_LIMIT 1, below C %0d, loaded at cycle %0d, no arming there, armed at cycle %0d: %s",
+             $realtime, where, k - 1, aim, aim + CYCLES_PER_PERIOD, errors == errors_before ? "pass" : "FAIL");
+  endtask
+
+  task automatic resweep_strong_beats();
+    resweep_held_lock();
+    resweep_stop_cycle(resweep_next);
+    resweep_start_cycle();
+    resweep_enable_cycle();
+    resweep_limit_at_start();
+    write_ok(REG_LOCK_CTRL, lock_control(0));
+    follow_model("re-acquisition");
+    check(beat_model.auto_armings.size() == 2, $sformatf("%0d automatic armings in the strong-beat cases, expected 2",
+                                                         beat_model.auto_armings.size()));
+  endtask
+
+  // In the workload's lock, carry the sweep's model on to the present and aim PULL_LIMIT at the period start by which K
+  // has reached 16. C would reach PULL_LIMIT in the period in which lock comes to hold, and no arming may follow.
+  task automatic resweep_hold_aim(input receiver_model model, input logic [31:0] lock_ctrl, output longint aim,
+                                  output int limit);
+    for (int i = model.pairs.size(); i < port_log.size(); i++) model.pairs.push_back(port_log[i]);
+    for (int i = model.time_seen.size(); i < time_log.size(); i++) model.time_seen.push_back(time_log[i]);
+    for (int i = model.writes.size(); i < smp_writes.size(); i++) model.writes.push_back(smp_writes[i]);
+    for (int i = model.reads.size(); i < smp_reads.size(); i++) model.reads.push_back(smp_reads[i]);
+    model.run_until(smp_cycle);
+    check(model.read_errors == 0, $sformatf("workload lock: %0d register reads differ from the model", model.read_errors));
+    check(model.state == STATE_LOCK && model.held_count < 15,
+          $sformatf("workload lock: the model in state %0d with K %0d", model.state, model.held_count));
+    aim = held_count_start(model, 16);
+    limit = pull_count_at(model, aim);
+    write_ok(REG_LOCK_CTRL, (lock_ctrl & 32'hFFFF_00FF) | (32'(limit & 255) << 8));
+    $display("[%0t] workload: K %0d and C %0d in cycle %0d, PULL_LIMIT %0d aimed at cycle %0d", $realtime, model.held_count,
+             model.pull_count, model.cycle, limit, aim);
+  endtask
+
+  // The beat's phase decides whether a lock on the alias is lost within a few lock dumps. Copies of the model run ahead
+  // on noiseless pairs until a phase gives a lock, its loss and a new lock before the arming, and no hold.
+  localparam int ALIAS_DRAWS = 48;
+
+  task automatic alias_phase(input string where, input longint arming, output bit found);
+    receiver_model base;
+    receiver_model trial;
+    signal_t candidate;
+    longint now;
+    bit relocked;
+    int draws;
+    follow_model(where);
+    now = smp_cycle;
+    base = new beat_model;
+    base.pairs = beat_model.pairs[beat_model.pairs.size() - 16:$];
+    base.pairs_first = beat_model.pairs_first + beat_model.pairs.size() - 16;
+    base.time_seen.delete();
+    base.reads.delete();
+    base.read_index = 0;
+    base.records.delete();
+    base.errors_text.delete();
+    found = 0;
+    for (draws = 0; draws < ALIAS_DRAWS && !found; draws++) begin
+      candidate = signal;
+      candidate.phase_offset = $urandom();
+      trial = new base;
+      relocked = 0;
+      for (longint cycle = now + 1; cycle <= arming + 1; cycle++) begin
+        trial.pairs.push_back(noiseless_pair(candidate, cycle));
+        trial.step();
+        if (trial.lock_losses > 0 && trial.state == STATE_LOCK) relocked = 1;
+      end
+      found = relocked && trial.held_cycles.size() == 0 && trial.auto_armings.size() == 1 && trial.auto_armings[0] == arming;
+    end
+    check(found, $sformatf("%s: no beat phase in %0d draws makes the alias lose lock and lock again", where, draws));
+    if (found) signal.phase_offset = candidate.phase_offset;
+    $display("[%0t] %s: beat phase %08h after %0d draws", $realtime, where, signal.phase_offset, draws);
+  endtask
+
+  // A hand-off on the 79.9 kHz alias with clk_apb stopped. Pull-in accepts it, and at the typical gains the lock that
+  // follows is lost and regained, so with PULL_LIMIT = 9 the receiver arms again at the tenth period start. The beat
+  // then fades, each automatic sweep that finds no bin arms the next, and once the beat returns on the bin it is handed
+  // off and locks, and sync records flow. clk_apb then returns to find three automatic armings, and rst_smp_n with
+  // clk_smp stopped clears them.
+  task automatic resweep_apb_stopped();
+    string where;
+    string seen;
+    string expected;
+    logic [31:0] status;
+    logic [31:0] alias_bin;
+    longint sweep_start;
+    longint handoff;
+    longint arming;
+    longint second_handoff;
+    longint wait_limit;
+    int first_record;
+    int compared;
+    int locked;
+    int wanted;
+    int errors_before;
+    bit found;
+
+    where = "re-acquisition with clk_apb stopped";
+    errors_before = errors;
+    $display("[%0t] %s", $realtime, where);
+
+    // start a clk_smp run of its own, every access at a known strobe cycle
+    pulse_reset(AREA_SMP, 40.0);
+    wait_domain_out(AREA_SMP);
+    wait_bridges_open(BRIDGE_REOPEN_CYCLES + 20);
+    wait_fifo_open(80);
+    exact_timing = 1;
+    carrier_check = 0;
+    ready_mode = 0;
+    source_mode = 0;
+    valid_mode = 0;
+    link.have_last = 0;
+    beat_model = new(correlators, codes);
+    beat_model.pairs_first = port_log_first;
+    beat_read_errors = 0;
+    load_codes(BEAT_PARTNER, BEAT_PARTNER);
+    write_ok(REG_CARR_NOM, BEAT_NOMINAL);
+    write_ok(REG_DLL_GAIN, 32'd2);
+    write_ok(REG_CARR_GAINS, 32'h0007_AA8A);
+    write_ok(REG_LOCK_CTRL, lock_control(9));
+    write_ok(REG_SYNC_WORD, 32'b01);
+    write_ok(REG_SYNC_LEN, 32'd2);
+    beat_centre = carrier_word(5.1e6);
+    beat_threshold = 200;
+    alias_bin = beat_centre + ALIAS_OFFSET;
+    set_beat(100, 0, beat_centre);
+    first_record = delivered.size();
+    beat_sweep(1, alias_bin, sweep_start);
+    handoff = sweep_start + CYCLES_PER_PERIOD + 2 * correlators + 61;
+    arming = start_after(handoff, 10);
+    @(posedge clk_smp);
+    #1;
+    alias_phase(where, arming, found);
+    wait_apb(4);
+    set_stop(AREA_APB, 1);
+
+    // expect the hand-off on the alias
+    wait_cycle(handoff + 100);
+    follow_model(where);
+    check(beat_model.handoffs.size() == 1 && beat_model.handoffs[0] == handoff,
+          $sformatf("%s: %0d hand-offs, expected one in cycle %0d", where, beat_model.handoffs.size(), handoff));
+
+    // expect lock, its loss, a new lock and the arming at the tenth period start
+    wait_cycle(arming + 100);
+    follow_model(where);
+    check(beat_model.auto_armings.size() == 1 && beat_model.auto_armings[0] == arming,
+          $sformatf("%s: %0d armings, the first in cycle %0d, expected cycle %0d", where, beat_model.auto_armings.size(),
+                    beat_model.auto_armings.size() > 0 ? beat_model.auto_armings[0] : -1, arming));
+    check(beat_model.lock_losses >= 1 && beat_model.held_cycles.size() == 0,
+          $sformatf("%s: %0d losses of lock and %0d holds on the alias", where, beat_model.lock_losses,
+                    beat_model.held_cycles.size()));
+    $display("[%0t] %s: the alias lost lock %0d times in %0d dumps, armed in cycle %0d", $realtime, where,
+             beat_model.lock_losses, beat_model.dumps_judged, arming);
+
+    // fade for two sweeps, each arming the next in the cycle after its decision
+    signal.enabled = 0;
+    noise = 8;
+    wait_cycle(arming + 4 * CYCLES_PER_PERIOD + 500);
+    set_beat(100, 0, alias_bin);
+    signal_changes.push_back(smp_cycle);
+    second_handoff = arming + 6 * CYCLES_PER_PERIOD + 2 * correlators + 61;
+    wait_cycle(second_handoff + 100);
+    follow_model(where);
+    check(beat_model.auto_armings.size() == 3 &&
+          beat_model.auto_armings[1] == arming + 2 * CYCLES_PER_PERIOD + 2 * correlators + 61 &&
+          beat_model.auto_armings[2] == arming + 4 * CYCLES_PER_PERIOD + 2 * correlators + 61,
+          $sformatf("%s: %0d armings while the beat was gone, expected two, each in the cycle after a decision", where,
+                    beat_model.auto_armings.size() - 1));
+    check(beat_model.handoffs.size() == 2 && beat_model.handoffs[1] == second_handoff,
+          $sformatf("%s: hand-off after the beat returned in cycle %0d, expected %0d", where, beat_model.handoffs[$],
+                    second_handoff));
+
+    // compare the records, a sync record after the second hand-off among them, still without clk_apb
+    wanted = -1;
+    wait_limit = second_handoff + 6 * CYCLES_PER_PERIOD;
+    while ((wanted < 0 || delivered.size() <= first_record + wanted) && smp_cycle < wait_limit) begin
+      wait_smp(CYCLES_PER_PERIOD / 8);
+      follow_model(where);
+      for (int i = 0; i < beat_model.records.size() && wanted < 0; i++) if (beat_model.records[i].cycle > second_handoff) wanted = i;
+    end
+    check(wanted >= 0 && delivered.size() > first_record + wanted,
+          $sformatf("%s: no sync record after the second hand-off delivered by cycle %0d", where, wait_limit));
+    compared = 0;
+    locked = 0;
+    for (int i = first_record; i < delivered.size(); i++) begin
+      locked += delivered[i].lock;
+      seen = record_text(delivered[i]);
+      expected = (compared < beat_model.records.size()) ? record_text(beat_model.records[compared].record) : "none";
+      check(seen == expected, $sformatf("%s: record %s, model %s", where, seen, expected));
+      compared++;
+    end
+    check(stop_apb && compared > 0, $sformatf("%s: %0d records compared before clk_apb returned", where, compared));
+    $display("[%0t] %s: %0d records delivered and matched with clk_apb stopped, %0d of them in lock", $realtime, where,
+             compared, locked);
+
+    // restart clk_apb
+    set_stop(AREA_APB, 0);
+    wait_bridges_open(60);
+    resweep_status(where, status);
+    check(status[19:16] == 4'd3 && status[1:0] == 2'd3,
+          $sformatf("%s: RX_STATUS %08h once clk_apb returned, expected lock and RESWEEPS 3", where, status));
+    write_ok(REG_RX_CMD, CMD_STOP);
+    follow_model(where);
+    $display("[%0t] CASE %s: three automatic armings, hand-off and lock, %0d records: %s", $realtime, where, compared,
+             errors == errors_before ? "pass" : "FAIL");
+
+    // reset clk_smp with its clock stopped
+    errors_before = errors;
+    set_stop(AREA_SMP, 1);
+    #(200.0);
+    pulse_reset(AREA_SMP, 40.0);
+    #(200.0);
+    set_stop(AREA_SMP, 0);
+    wait_domain_out(AREA_SMP);
+    wait_bridges_open(BRIDGE_REOPEN_CYCLES + 20);
+    read_ok(REG_RX_STATUS, status);
+    check(status[19:16] == 4'd0 && status[3:0] == 4'd0,
+          $sformatf("RX_STATUS %08h after rst_smp_n with clk_smp stopped, RESWEEPS was 3", status));
+    $display("[%0t] CASE rst_smp_n with clk_smp stopped: RX_STATUS %08h: %s", $realtime, status,
+             errors == errors_before ? "pass" : "FAIL");
   endtask
