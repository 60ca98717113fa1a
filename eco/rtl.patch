--- a/rtl/digne_orr.sv
+++ b/rtl/digne_orr.sv
@@ -79,6 +79,12 @@
   logic [31:0] sync_word;
   logic [5:0]  sync_len;
   logic        acq_start;
+  logic        acq_start_write;
+  logic        rearm;
+  logic [7:0]  pull_limit;
+  logic [3:0]  resweeps;
+  logic [1:0]  tracking_state;
+  logic        epoch_high;
   logic        stop_cmd;
   logic        capture_cmd;
   logic        snap_start;
@@ -230,6 +236,27 @@
     .slip_count    (slip_count)
   );
 
+  // sweep again when lock does not hold after a hand-off
+  resweep_control u_resweep (
+    .clk            (clk_smp),
+    .rst_n          (rst_smp_sync_n),
+    .pull_limit     (pull_limit),
+    .enable         (rx_enable),
+    .auto_handoff   (auto_handoff),
+    .acq_start_write(acq_start_write),
+    .stop_cmd       (stop_cmd),
+    .acq_done       (acq_done),
+    .acq_detected   (acq_detected),
+    .tracking_state (tracking_state),
+    .dump_valid     (dump_valid),
+    .dump_lock      (dump_lock),
+    .epoch_high     (epoch_high),
+    .rearm          (rearm),
+    .resweeps       (resweeps)
+  );
+
+  assign acq_start = acq_start_write | rearm;
+
   orr_track u_track (
     .clk           (clk_smp),
     .rst_n         (rst_smp_sync_n),
@@ -253,6 +280,7 @@
     .trk_code_ack  (trk_code_ack),
     .trk_code_word (trk_code_word),
     .track_state   (track_state),
+    .tracking_state(tracking_state),
     .dump_valid    (dump_valid),
     .dump_lock     (dump_lock),
     .prompt_i      (prompt_i),
@@ -303,6 +331,7 @@
     .grid0_rdata   (grid0_rdata),
     .grid1_rdata   (grid1_rdata),
     .acq_busy      (acq_busy),
+    .epoch_high    (epoch_high),
     .acq_done      (acq_done),
     .acq_detected  (acq_detected),
     .result_phase  (result_phase),
@@ -433,10 +462,11 @@
     .dll_shift        (dll_shift),
     .carr_gains       (carr_gains),
     .lock_count       (lock_count),
+    .pull_limit       (pull_limit),
     .slip_limit       (slip_limit),
     .sync_word        (sync_word),
     .sync_len         (sync_len),
-    .acq_start        (acq_start),
+    .acq_start        (acq_start_write),
     .stop_cmd         (stop_cmd),
     .capture_cmd      (capture_cmd),
     .snap_start       (snap_start),
@@ -459,6 +489,7 @@
     .fifo_closed      (fifo_closed),
     .fifo_full        (fifo_full),
     .fifo_level       (fifo_level),
+    .resweeps         (resweeps),
     .records_committed(records_committed),
     .records_refused  (records_refused),
     .snap_busy        (snap_busy),
--- a/rtl/orr_acq.sv
+++ b/rtl/orr_acq.sv
@@ -26,6 +26,7 @@
   input  logic [31:0] grid0_rdata,
   input  logic [31:0] grid1_rdata,
   output logic        acq_busy,
+  output logic        epoch_high,
   output logic        acq_done,
   output logic        acq_detected,
   output logic [9:0]  result_phase,
@@ -145,6 +146,7 @@
   end
 
   assign corr_slot = epoch[8:0] - 9'(CORR_DELAY);
+  assign epoch_high = epoch[12];
   assign period_end = (epoch == 13'h1fff);
   assign offset_step = (epoch == 13'(8191 - OFFSET_LEAD));
 
--- a/rtl/orr_apb.sv
+++ b/rtl/orr_apb.sv
@@ -45,6 +45,7 @@
   output logic [3:0]  dll_shift,
   output logic [23:0] carr_gains,
   output logic [7:0]  lock_count,
+  output logic [7:0]  pull_limit,
   output logic [15:0] slip_limit,
   output logic [31:0] sync_word,
   output logic [5:0]  sync_len,
@@ -73,6 +74,7 @@
   input  logic        fifo_closed,
   input  logic        fifo_full,
   input  logic [6:0]  fifo_level,
+  input  logic [3:0]  resweeps,
   input  logic [15:0] records_committed,
   input  logic [15:0] records_refused,
   input  logic        snap_busy,
@@ -315,6 +317,7 @@
     .dll_shift        (dll_shift),
     .carr_gains       (carr_gains),
     .lock_count       (lock_count),
+    .pull_limit       (pull_limit),
     .slip_limit       (slip_limit),
     .sync_word        (sync_word),
     .sync_len         (sync_len),
@@ -341,6 +344,7 @@
     .fifo_closed      (fifo_closed),
     .fifo_full        (fifo_full),
     .fifo_level       (fifo_level),
+    .resweeps         (resweeps),
     .records_committed(records_committed),
     .records_refused  (records_refused),
     .acq_correlators  (acq_correlators)
--- a/rtl/orr_track.sv
+++ b/rtl/orr_track.sv
@@ -20,6 +20,7 @@
   input  logic        trk_code_ack,
   input  logic [31:0] trk_code_word,
   output logic [1:0]  track_state,
+  output logic [1:0]  tracking_state,
   output logic        dump_valid,
   output logic        dump_lock,
   output logic [23:0] prompt_i,
@@ -325,5 +326,6 @@
   end
 
   assign track_state = acq_busy ? 2'd1 : state;
+  assign tracking_state = state;
 
 endmodule
--- a/rtl/resweep_control.sv
+++ b/rtl/resweep_control.sv
@@ -0,0 +1,112 @@
+// Automatic sweep re-arming
+module resweep_control (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic [7:0] pull_limit,
+  input  logic       enable,
+  input  logic       auto_handoff,
+  input  logic       acq_start_write,
+  input  logic       stop_cmd,
+  input  logic       acq_done,
+  input  logic       acq_detected,
+  input  logic [1:0] tracking_state,
+  input  logic       dump_valid,
+  input  logic       dump_lock,
+  input  logic       epoch_high,
+  output logic       rearm,
+  output logic [3:0] resweeps
+);
+
+  logic       epoch_high_q;
+  logic       period_start;
+  logic       tracking;
+  logic       locked;
+  logic [4:0] held_count;
+  logic       held;
+  logic [7:0] pull_count;
+  logic       automatic_q;
+  logic       reached_q;
+  logic       limit_set_q;
+  logic       allowed;
+  logic       rearm_count;
+  logic       rearm_empty;
+
+  // find each period start at the fall of the epoch's top bit
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      epoch_high_q <= 1'b0;
+    end else begin
+      epoch_high_q <= epoch_high;
+    end
+  end
+
+  assign period_start = epoch_high_q & ~epoch_high;
+  assign tracking = (tracking_state == 2'd2) | (tracking_state == 2'd3);
+  assign locked = (tracking_state == 2'd3);
+
+  // count the lock dumps of one lock
+  // The count stops at 16, so its top bit marks a held lock.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_count <= 5'd0;
+    end else if (!locked) begin
+      held_count <= 5'd0;
+    end else if (dump_valid && dump_lock && !held) begin
+      held_count <= held_count + 5'd1;
+    end
+  end
+
+  assign held = held_count[4];
+
+  // count the periods since the hand-off outside a held lock
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pull_count <= 8'd0;
+    end else if (!tracking || held) begin
+      pull_count <= 8'd0;
+    end else if (period_start && tracking && pull_count != 8'hFF) begin
+      pull_count <= pull_count + 8'd1;
+    end
+  end
+
+  // compare with the limit a cycle ahead
+  // The re-arm joins ACQ_START ahead of the sweep's deep start logic, so the
+  // comparison is registered, and PULL_LIMIT counts as it was in the cycle
+  // before.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reached_q <= 1'b0;
+      limit_set_q <= 1'b0;
+    end else begin
+      reached_q <= (pull_count >= pull_limit);
+      limit_set_q <= (pull_limit != 8'd0);
+    end
+  end
+
+  // arm at a period start past the limit, or again after an empty automatic sweep
+  assign allowed = limit_set_q & enable & auto_handoff & ~stop_cmd;
+  assign rearm_count = period_start & tracking & ~held & reached_q;
+  assign rearm_empty = automatic_q & acq_done & ~acq_detected;
+  assign rearm = allowed & (rearm_count | rearm_empty);
+
+  // mark a sweep armed here until its decision
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      automatic_q <= 1'b0;
+    end else begin
+      automatic_q <= ~acq_start_write & (rearm | (automatic_q & ~acq_done & ~stop_cmd & enable));
+    end
+  end
+
+  // count the automatic armings
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      resweeps <= 4'd0;
+    end else if (acq_start_write) begin
+      resweeps <= 4'd0;
+    end else if (rearm && resweeps != 4'hF) begin
+      resweeps <= resweeps + 4'd1;
+    end
+  end
+
+endmodule
--- a/rtl/smp_regs.sv
+++ b/rtl/smp_regs.sv
@@ -27,6 +27,7 @@
   output logic [3:0]  dll_shift,
   output logic [23:0] carr_gains,
   output logic [7:0]  lock_count,
+  output logic [7:0]  pull_limit,
   output logic [15:0] slip_limit,
   output logic [31:0] sync_word,
   output logic [5:0]  sync_len,
@@ -59,6 +60,7 @@
   input  logic [6:0]  fifo_level,
   input  logic [15:0] records_committed,
   input  logic [15:0] records_refused,
+  input  logic [3:0]  resweeps,
   input  logic [5:0]  acq_correlators
 );
 
@@ -92,7 +94,7 @@
   logic        load;
   logic [5:0]  ctrl;
   logic [20:0] window;
-  logic [23:0] lock_ctrl;
+  logic [31:0] lock_ctrl;
   logic [31:0] scratch;
   logic [3:0]  command_toggle;
   logic [3:0]  command_seen_q;
@@ -167,10 +169,10 @@
     .q(carr_gains)
   );
 
-  gated_register #(.WIDTH(24)) u_lock_ctrl (
+  gated_register #(.WIDTH(32)) u_lock_ctrl (
     .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
     .load(load && addr == LOCK_CTRL),
-    .d({wdata[31:16], wdata[7:0]}),
+    .d({wdata[15:8], wdata[31:16], wdata[7:0]}),
     .q(lock_ctrl)
   );
 
@@ -203,6 +205,7 @@
   assign window_len = window[20:10];
   assign lock_count = lock_ctrl[7:0];
   assign slip_limit = lock_ctrl[23:8];
+  assign pull_limit = lock_ctrl[31:24];
 
   // toggle on a command write, pulse for one cycle after it
   gated_register #(.WIDTH(4)) u_command (
@@ -249,7 +252,7 @@
         writable = 1'b1;
       end
       RX_STATUS: begin
-        rdata = {17'd0, fifo_level, ref_stopped, fifo_full, fifo_closed, time_valid, acq_detected, acq_done, track_state};
+        rdata = {12'd0, resweeps, 1'b0, fifo_level, ref_stopped, fifo_full, fifo_closed, time_valid, acq_detected, acq_done, track_state};
       end
       CARR_NOM: begin
         rdata = carr_nom;
@@ -296,7 +299,7 @@
         writable = 1'b1;
       end
       LOCK_CTRL: begin
-        rdata = {slip_limit, 8'd0, lock_count};
+        rdata = {slip_limit, pull_limit, lock_count};
         writable = 1'b1;
       end
       TRACK_CODE: begin
--- a/design.json
+++ b/design.json
@@ -33,6 +33,7 @@
     "rtl/record_link.sv",
     "rtl/ref_regs.sv",
     "rtl/reset_sync.sv",
+    "rtl/resweep_control.sv",
     "rtl/serial_divider.sv",
     "rtl/sincos_table.sv",
     "rtl/smp_regs.sv",
