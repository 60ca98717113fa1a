--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -547,13 +547,92 @@
 A hand-off more than 37.5 kHz from the signal, which near the threshold
 came in 0.6 to 1.2% of sweeps, can leave the carrier loop outside its
 pull-in. If the receiver does not reach lock, or returns to pull-in soon
-after reaching it, start the sweep again.
+after reaching it, the sweep must start again. With PULL_LIMIT at 0 that is
+left to software. With PULL_LIMIT above 0 the receiver does it by itself
+(Re-acquisition below), so that ranging goes on while clk_apb is stopped.
 
 The rule searches the bins from the first detected bin to the one after
 the best, so a sweep in which a strong beat is detected takes two to
 three bins more than the first-detected rule would (P periods each, 3.2 ms
 at W = 1,024).
 
+Re-acquisition
+~~~~~~~~~~~~~~
+
+With PULL_LIMIT (LOCK_CTRL[15:8]) above 0, ENABLE at 1 and AUTO_HANDOFF at 1,
+the receiver arms a new sweep by itself when tracking has not held lock for
+PULL_LIMIT code periods after a hand-off, and arms it again after an
+automatic sweep that detects no bin. With PULL_LIMIT at 0 the block behaves
+exactly as without this function. No record, time count, bridge or FIFO
+rule changes.
+
+The terms below are those of the clk_smp cycle t, with registers as they
+are in that cycle and a value loaded at edge t + 1 holding from cycle t + 1.
+A period start is a cycle with E = 0 other than cycle 0. The tracking state
+is pull-in or lock as RX_STATUS shows it, and is idle while a sweep is armed
+or runs.
+
+Two internal counts decide the re-arm:
+
+* The held count K (0 to 16) counts lock dumps. It loads 0 at every edge
+  that ends a cycle whose state is not lock. In lock, it adds one for each
+  lock dump that leaves tracking (cycle d), up to 16. Lock has held in the
+  cycles in which K is 16, so after 16 lock dumps in a row of the same lock.
+* The pull count C (0 to 255) counts the period starts since the hand-off
+  that were not part of a held lock. It loads 0 at every edge that ends a
+  cycle whose state is idle, so at edge h + 1 of a hand-off, and at every
+  edge that ends a cycle in which lock has held. Otherwise it adds one, up
+  to 255, at the edge that ends a period start whose state is pull-in or
+  lock.
+
+Pull-in periods therefore add up across locks that end before they have
+held, as when the loop flaps between pull-in and lock at the alias 79.9 kHz
+from the signal (Carrier loop). C also counts the periods of such a lock.
+
+PULL_LIMIT and C are compared one cycle ahead: in cycle t they count as
+they were in cycle t − 1. An automatic arming is allowed in cycle t when
+PULL_LIMIT was above 0 in cycle t − 1, ENABLE and AUTO_HANDOFF are 1, and
+STOP does not pulse. The receiver arms in cycle t, exactly as an ACQ_START
+pulse in cycle t would (a = t), when the arming is allowed and either
+
+* t is a period start, the state is pull-in or lock, lock has not held and
+  C ≥ PULL_LIMIT in cycle t − 1 (E = 8191), or
+* the last sweep was armed automatically, and ACQ_DONE is 1 and DETECTED is
+  0, which holds first in the cycle after the decision that stopped that
+  sweep with no bin detected.
+
+A sweep counts as armed automatically from the edge after its arming cycle
+until the edge after the first cycle in which ACQ_DONE is 1, ACQ_START or
+STOP pulses, or ENABLE is 0. So an automatic sweep that detects no bin is
+armed again once, in the cycle after its decision, and that repeats while
+the signal is gone. A sweep armed by an ACQ_START write that detects no bin
+ends idle as before. An ACQ_START write in the same cycle as an automatic
+arming arms the sweep as a write.
+
+C reaches PULL_LIMIT at the edge that ends the PULL_LIMIT-th counted period
+start, and the arming comes at the next period start, so between
+PULL_LIMIT and PULL_LIMIT + 1 code periods after a hand-off that never held
+lock. PULL_LIMIT counts only at period starts and after empty automatic
+sweeps, so a LOCK_CTRL write takes effect from the next period start and
+leaves C as it is. A write that loads at the edge that starts a period
+(s + 1 = t) counts from the period start after it. A STOP,
+ENABLE = 0 or ACQ_START ends tracking, and C and K with it, and a clk_smp
+stop holds both counts with the rest of the domain.
+
+RESWEEPS (RX_STATUS[19:16]) counts the automatic armings, up to 15. It loads
+0 at the edge that ends an ACQ_START write's pulse, and at rst_smp_n, and an
+automatic arming never clears it. RX_STATUS reads it like the other fields.
+
+The typical PULL_LIMIT is 64. At −10 dB per sample every hand-off within
+±30 kHz locked within 0.87 ms, nine periods, and lock must then hold for 16
+lock dumps, so C reaches about 26 in a good pass. 64 leaves more than twice
+that. After a hand-off that fails, the receiver arms again 6.4 to 6.5 ms
+later, and the new sweep starts at the next period start, 0.1 ms after
+that. A full sweep of 667 bins takes 2.133 s, so a failed hand-off adds
+about 0.3% to the time to lock. A fade that drops lock for longer than
+PULL_LIMIT periods also starts a new sweep, and while no bin is detected the
+receiver sweeps again and again until the signal returns.
+
 Time transfer
 ~~~~~~~~~~~~~
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -638,7 +638,8 @@
      - [1:0] STATE (0 idle, 1 acquiring, 2 pull-in, 3 lock); [2] ACQ_DONE;
        [3] ACQ_DETECTED; [4] TIME_VALID; [5] FIFO_CLOSED; [6] FIFO_FULL;
        [7] REF_STOPPED; [14:8] FIFO_LEVEL (records committed and not yet
-       taken by the clk_pay side)
+       taken by the clk_pay side); [19:16] RESWEEPS (sweeps armed by the
+       receiver itself, up to 15, cleared by ACQ_START)
    * - 0x08C
      - CARR_NOM
      - RW
@@ -707,7 +708,9 @@
      - LOCK_CTRL
      - RW
      - 0
-     - [7:0] LOCK_COUNT (0 means 1); [31:16] SLIP_LIMIT in 2^-16 cycles
+     - [7:0] LOCK_COUNT (0 means 1); [15:8] PULL_LIMIT, code periods
+       without a held lock before the receiver sweeps again (0 never);
+       [31:16] SLIP_LIMIT in 2^-16 cycles
    * - 0x0C0
      - TRACK_CODE
      - R
@@ -890,6 +893,13 @@
        been detected the best detected bin. The new sweep starts with no
        bin detected. Change ACQ_WINDOW, the ACQ_BIN registers and
        ACQ_THRESHOLD only between sweeps.
+   * - Automatic arming (PULL_LIMIT above 0) against ACQ_START, STOP or
+       ENABLE = 0
+     - An ACQ_START write in the same cycle arms the sweep as a write and
+       clears RESWEEPS. STOP or ENABLE = 0 in that cycle, or before it,
+       prevents the arming, and no later automatic arming follows until a
+       new hand-off. The specification's Re-acquisition section gives the
+       cycles.
    * - STOP or ENABLE = 0 during a sweep
      - The sweep ends with ACQ_DONE and DETECTED at 0, no hand-off, and the
        state returns to idle, also while the sweep goes on after a detected
