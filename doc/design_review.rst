DIGNE-ORR design review
=======================

Before design work began, the plan was held against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second review of the plan followed with six more
cases. Each row gives the failing case, its severity, the fix now in the
specification (or the reason for none), and the bench run or flow run that
covers it. Bench runs are named by their plusargs (see the DIGNE-ORR
verification plan); flow runs are recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - clk_pay stops with three records queued. The clk_smp half discards
       them by moving its pointer back; on restart the clk_pay half still
       holds the old write pointer, reads stale slots and delivers records
       twice. A bridge write that ended with PSLVERR is acted on when
       clk_smp restarts.
     - blocker
     - Each half's crossing reset takes the AND of both raw resets and both
       stop flags, so a stopped half is cleared while stopped and reopens
       only after the peer's heartbeat returns and eight clean edges.
     - Bench runs ``test=stop_pay`` and ``test=stop_smp`` (no record twice or
       in part, FIFO empty after each restart); ``test=bridges`` (write to a
       stopped clk_smp read back unchanged); the FIFO model's fault
       record_fifo_keeps_read_half.
   * - R2
     - Back-to-back reads of clk_ref registers with clk_ref stopping before
       its acknowledge end after about 19 cycles when only a heartbeat
       time-out ends them.
     - major
     - The APB slave ends every bridged access with PSLVERR on the 16th
       cycle from its setup cycle.
     - Bench run ``test=bridges`` (stops at every phase of an access, end
       within 16 cycles; back-to-back accesses to a running clk_ref end
       within 13).
   * - R3
     - rst_smp_n asserts just before the clk_pay edge that loads a record
       into the link's output register, and rec_valid rises on a mix of two
       records. The same for a bridge write into a 32-bit register.
     - major
     - Every hand-over from a crossing reset to a single-domain reset
       registers its strobe under the receiving reset and loads from held
       registers; bridge writes load through a clock gate.
     - Bench run ``test=resets`` (a reset in each cycle of a record
       load and of a bridge write; every record and register whole).
   * - R4
     - The rule that a reset clears both sides of every crossing reaches the
       time counter and the code readers.
     - major
     - The rule covers handshake and FIFO control only. The time count and
       its Gray register are under rst_ref_n alone, the code readers under
       rst_smp_n alone.
     - Bench run ``test=resets`` (rst_smp_n and rst_apb_n pulses leave the
       count running and tracking in lock; rst_ref_n restarts the count and
       records show TIME_VALID = 0 until valid again).
   * - R5
     - A record captured within 270 ns after clk_ref stops carries an old
       time count without a flag.
     - minor
     - In clk_smp the synchronized time count is clk_ref's heartbeat; a stop
       is seen within 6 cycles.
     - Bench run ``test=stop_ref`` (captures right after each stop are
       flagged).
   * - R6
     - With N = 24 a sweep of 1,024 phases takes 43 periods with 8 idle
       correlators in the last, so the rate over the full grid is 0.992.
     - major
     - A window of W phases takes ceil(W/N) periods per bin, idle
       correlators are clock-gated, and the rate is measured over a window
       that is a multiple of N.
     - Bench runs ``test=workload`` (the rate figure) and ``test=acquisition``
       (ceil(W/N) periods for a W that N does not divide).
   * - R7
     - A bypass for back-to-back updates of one grid cell can never fire and
       would be dead code.
     - minor
     - No bypass; a cell is updated at most once per dump, asserted in the
       grid pipeline.
     - The assertion, live in every run that acquires.
   * - R8
     - At 400,000 um2 of cells, 45% over the core outside the macros gives a
       core narrower than the macro row.
     - major
     - Utilization is taken over the placeable core; the outline is derived
       from the first synthesis and the floorplan script checks the macro
       row's spare width.
     - The floorplan run (runs/) and the floorplan check.
   * - R9
     - The turned grid macros' met4 supply bars run parallel to the met5
       straps, so no strap crosses them and their supplies stay open.
     - major
     - Each turned grid gets a macro grid with a met5 strap along every
       supply bar.
     - Placement with the grid: the flow's supply check and the early
       sign-off run; later the grid and IR checks.
   * - R10
     - With both grids turned alike, grid1's pins face the east channel,
       which must carry more nets than it has tracks.
     - major
     - grid1 is mirrored against grid0, so both port-0 faces look into the
       channel between them.
     - Global route with no overflow, with the congestion map in the run
       record.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - clk_ref stops past the time-out. The crossing reset then holds the
       time-count synchronizers at zero, and since they are also clk_ref's
       heartbeat, the stop flag never drops and every later record is
       flagged until rst_smp_n.
     - major
     - The time-count synchronizers are under rst_smp_n alone; only the
       TIME_VALID flag is under the crossing reset.
     - Bench run ``test=stop_ref`` (TIME_VALID returns after each restart
       without a reset).
   * - S2
     - The bridge's write strobe, under rst_smp_n alone, is set on the last
       clk_smp edge before a stop. The access ends with PSLVERR, and the
       first edge of the next pass performs the write, perhaps with another
       access's address or data.
     - major
     - The strobe is cleared by the crossing reset and enables a clock gate
       for each register, so a load is whole or absent, and a strobe cleared
       during a stop loads nothing.
     - Bench run ``test=bridges`` (clk_smp stopped in the cycle after the
       write reaches the domain; the register reads back unchanged).
   * - S3
     - Records waiting for the payload processor are discarded when clk_smp
       stops after a pass, though clk_pay could deliver them.
     - major
     - The clk_pay half delivers every committed record while clk_smp is
       stopped and is cleared when drained or when clk_smp returns. The
       FIFO model found that the write half must close at once, or it
       commits records after the restart that are then discarded unseen.
     - Bench run ``test=stop_smp`` (20 records queued with rec_ready low,
       all delivered after the stop); the FIFO model and its fault
       record_fifo_no_drain.
   * - S4
     - The payload processor takes beat 0 of a record and resets without
       rst_pay_n; after restart the link offers beat 1, and every later
       record is split wrongly.
     - major
     - The interface requires rst_pay_n to be asserted before clk_pay
       restarts after a payload processor reset; the link then starts on a
       record boundary.
     - Bench run ``test=resets`` (rst_pay_n between the two beats, with the
       receiver model reset too).
   * - S5
     - Continuous polling of a clk_ref register while the domain returns
       from reset: each time-out raises the stop flag again, so the domain
       stays unreachable.
     - major
     - A time-out raises the stop flag only if the access's request had
       crossed; an access that finds the crossing closed ends at once and
       leaves the flag alone.
     - Bench run ``test=bridges`` (continuous polling through a reset
       succeeds once the domain is back).
   * - S6
     - A single-domain reset during a second capture flips the snapshot's
       done toggle, so an unfinished snapshot reads as complete, or a
       finished one never does.
     - major
     - Busy and complete are levels from clk_smp, synchronized to clk_apb:
       a start clears complete, rst_smp_n clears both, and reads are refused
       unless complete and not busy.
     - Bench run ``test=snapshot`` (rst_smp_n during a capture after an even
       and an odd number of captures).

After releases 1.1 and 1.2
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A strong beat is detected in every bin within about 100 kHz of it.
       The sweep stopped at the first detected bin in sweep order and could
       hand off a residual of up to about 100 kHz, beyond the carrier
       loop's pull-in of ±37.5 kHz, where the loop can settle 79.9 kHz off.
     - major
     - The sweep goes on while each next bin is detected with a larger
       PEAK than the best detected bin, and hands off the best (release
       1.2, specification section Acquisition).
     - Bench run ``test=strong_beat`` (nearest bin first, in the middle and
       last in the sweep, noiseless and in noise, near the threshold;
       STOP, ENABLE = 0, ACQ_START and a clk_smp stop in the extra bin);
       the acquisition unit testbench's rule cases; the carrier unit
       testbench's residuals from −30 to +30 kHz; the bin-choice
       measurement near the threshold (specification, Doppler sweep).
   * - A2
     - STOP, ENABLE = 0 or ACQ_START in the cycle of the decision that
       stops a sweep still let the hand-off follow, so tracking entered
       pull-in after a STOP, or under the new sweep.
     - minor
     - The decision takes effect and no hand-off follows (release 1.2).
     - Acquisition unit testbench, tests 25 to 27.
   * - A3
     - A hand-off at −10 dB per sample, even on the signal's frequency.
       With the typical gains of release 1.2 (CARR_GAINS = 0x0007_ACAA,
       LOCK_COUNT = 16) the pull-in loop's noisy frequency term left the
       offset 610 to 740 Hz rms off when lock began, and 28 to 42% of
       hand-offs from −30 to +30 kHz locked more than 762 Hz off or
       slipped in their first 100 lock dumps. The workload run with seed 3
       showed it: 1.07 kHz off and three slips.
     - major
     - New typical settings, CARR_GAINS = 0x0007_AA8A and LOCK_COUNT = 48
       (release 1.3, specification section Carrier loop). No RTL change.
       Beyond ±40 kHz the narrower loop fails more often than before (97%
       of hand-offs at ±45 kHz, against 80 to 84%).
     - The lock measurement of 100 hand-offs at each residual from −45 to
       +45 kHz (specification, Carrier loop); the carrier unit testbench's
       noisy pull-in cases; bench runs ``test=workload`` and
       ``test=acquisition`` at the new settings, and the workload with
       seeds 1 to 10.

Power recovery, release 1.4
---------------------------

The plan to cut the block's own power on the workload by a fifth, with a
drop-in layout and spare cells, was reviewed the same way before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A mutant that holds a new clock gate's enable open, or one in other
       new logic, survives a bench that can no longer change; release 1.3
       scores exactly 26 of 30, so one new survivor fails the mutant bar.
     - major
     - The gate's enable is the expression that also drives the port's
       csb, so a mutant of it changes the memory's access too. The mutant
       check runs after each RTL change; a survivor that no proof replaces
       gets a unit-bench test.
     - Sign-off mutants after the RTL change and in the record run: 26 of
       30 and 17 of 20. The one new survivor, the wrapper's test_mode
       stuck at 0 in rec's port 0 enable, shows only in test mode, and
       ``sram_gates_tb`` fails on it (test mode check).
   * - P2
     - Fewer or weaker tree buffers, or gates high in the tree, move a
       domain's insertion delay; the chip's tree is balanced to
       route-007's, so sample-bus hold and record-link timing at the top
       move by as much while every block check passes.
     - major
     - The tree builder is held to route-007's cell families, and a buffer
       at a clock's root brings its mean register arrival to route-007's
       where that helps (flow/clock_latency.tcl). Moves over 50 ps are
       given in the integration notes.
     - ``make check-clocks`` on route-007 and route-008; the hand-off
       views' interface arcs side by side (runs/release-1.4.rst).
   * - P3
     - The power goal missed after three attempts fails ``goals``, and a
       pending row gives SIGNOFF OPEN, which a release refuses.
     - major
     - Sign-off held power_mw at release 1.3's 93.7 mW until route-008
       measured 80.4 mW; the goal is now 84.6 mW.
     - The record run's goals check.
   * - P4
     - Spare flops fail the floorplan check (a flop without scan, or a
       scan flop in no chain), in CI and in make signoff.
     - minor
     - The check takes spare_* flops by their name alone.
     - ``make check-floorplan`` on route-008; check-floorplan-selftest's
       unchained case, which still fails on a functional flop in no chain.
   * - P5
     - The kit's SRAM Liberty charges every clock edge alike, selected or
       not, so read-enable savings do not show; only a stopped SRAM clock
       does, and a gate at an SRAM clock pin moves its skew and hold (snap0
       hold at ff +0.216 ns on route-007).
     - minor
     - The power table of route-007 gives the SRAMs' share (13.2 mW) and
       this fact; the SRAM port gates follow the rules of new clock gates,
       and the SRAM paths' setup and hold are given before and after.
     - runs/power-007.rst; the flow's corner timing of the SRAM paths on
       both layouts; ``make check-clocks``.
   * - P6
     - A new gate's enable latched while its clock is stopped, or a select
       dropped during a stop, gives a runt pulse or a lost or extra access
       at the SRAM when the clock restarts.
     - major
     - The gate is the kit's latch-based clock gate, whose enable is taken
       while the clock is low; the select comes from the port's own
       domain and is timed into the gate at every corner and mode.
     - ``sram_gates_tb``: clock stopped high and low for odd and even half
       periods with the gate open, a select dropped during a stop, pulse
       widths within 1 ps; bench runs stop_smp, stop_ref, stop_pay,
       stop_apb and resets.

Re-acquisition ECO, release 1.5
-------------------------------

The plan to add the re-acquisition function (PULL_LIMIT, RESWEEPS) to
route-008 as a metal-only ECO on its spare cells was reviewed the same way
before the work. The specification's Re-acquisition section and the patches
in ``eco/`` hold the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A hand-off 45 kHz off settles at the 79.9 kHz alias; pull-in
       accepts it after 48 good dumps (3 code periods), four bad lock dumps
       return it to pull-in, and so on for the whole pass. A count that
       restarts on every exit from lock peaks near 3 periods, below any
       limit taken from the lock times (up to about 9 periods), so it never
       re-arms.
     - blocker
     - The pull count adds up pull-in and lock periods across locks, and
       clears only once one lock has held for 16 lock dumps. A lock at the
       alias that holds 16 lock dumps still clears it; this is listed in
       the integration notes' known weaknesses.
     - The patched ``stop_apb`` run: a hand-off on the alias locks, loses
       lock and locks again, and PULL_LIMIT 9 re-arms at the tenth period
       start with clk_apb stopped.
   * - E2
     - The locked bench's registers run writes 0xFFFF_FF43 to LOCK_CTRL and
       expects 0xFFFF_0043 from the model's write mask, so with a new field
       the run fails. The bench already has twelve runs, and an extra bench
       does not count at a release, where mutants stand at the bar.
     - major
     - The locked bench's files run unpatched against the patched RTL and
       model, with PULL_LIMIT 0 but for the registers run's write, which
       the patched model's mask now reads back whole. The new cases go
       into patched copies of existing runs.
     - ``make eco-compat`` (twelve runs); the bench, coverage and mutants
       of ``signoff/digne_orr_eco.toml``.
   * - E3
     - ``[frozen] layers`` names the layers kept; listing the changed
       layers there fails the check on exactly those, and via4 and met5
       are never compared.
     - major
     - The metal-only form was missed in three attempts (runs/route-009.rst),
       so route-009 is the placement-keeping form, whose ``[frozen]`` keeps
       placement, pins, pin order and outline and names no layers. The
       masks that changed come from a layer-by-layer comparison of the two
       GDS files.
     - The frozen check of the ECO configuration; ``scripts/gds_layer_diff.py``
       on route-008 and route-009.
   * - E4
     - A bridge write's strobe is cleared asynchronously by the crossing
       reset; new PULL_LIMIT flops on a leaf clock with a per-bit enable
       can load bit 2 and not bit 3 when rst_apb_n asserts at the edge,
       giving L = 4 instead of 12.
     - major
     - The eight PULL_LIMIT flops take LOCK_CTRL's gated clock, one on
       each of eight leaves of its tree, with no enable of their own.
     - The patched ``resets`` run: rst_apb_n swept over a LOCK_CTRL write in
       64 phases, every read back whole or unchanged; ``make
       eco-check-clocks`` for their arrival.
   * - E5
     - Joining the re-arm to ACQ_START inside the sweep's logic changes the
       next state of every register it reaches; copying those cones needs
       more mux2 than the 30 spares and an adder.
     - major
     - The re-arm joins the ACQ_START pulse net through one OR gate ahead of
       its three loads, and only the new registers' cones are mapped
       (``eco/resweep_patch.sv``). The comparison with PULL_LIMIT is
       registered, since the pulse feeds the sweep's deep start logic.
     - Sign-off's equiv and rtl checks of route-009 against the patched
       RTL; its slack check, with the re-arm path in the worst setup path
       at ss.

Full-layer revision, release 1.6
--------------------------------

The plan for route-010, a new layout from the sources with re-acquisition
folded in, was reviewed before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A bar that counts every ±45 kHz hand-off as an alias fails a
       correct rule, since some of them truly lock. "Re-armed within 64
       periods" cannot be met, since C reaches 64 at the 64th period start
       and the arming comes at the 65th. One miss in 100 bounds a rate only
       at 4.7%.
     - major
     - Each trial is judged by its outcome with fixed seeds: a false lock
       (over 2.5 kHz off) must arm at the first period start after C
       reaches PULL_LIMIT, a true lock (in lock within 762 Hz) must not
       arm, and trials between are reported. 300 hand-offs at each of 0,
       ±10, ±20, ±25, ±30, ±37.5 and ±45 kHz bound the rate at 1% with 95%
       confidence.
     - ``scripts/resweep_trials.py``, output in runs/resweep-trials.txt;
       runs/resweep-trials.rst compares the held rules tried.
   * - V2
     - Folding re-acquisition into the sources changes the bench and model
       that release 1.5's lock held, and RTL landed without the bench
       leaves PULL_LIMIT at 0 in every run, so the resweep_control mutants
       survive.
     - major
     - The lock holds the limits alone. RTL, model and bench land in one
       commit, and the bench's changes come from a writer who wrote no RTL.
     - CI (lock, bench, coverage, mutants) and the record run.
   * - V3
     - The same bench reads 33 s or 70 s by host, so the 40 s bar can be
       met or missed with no change. The alias case of release 1.5
       (PULL_LIMIT 9) cannot tell the new held rule from the old, since K
       needs 17 periods to reach 16.
     - major
     - The bar is the median of three ``make bench`` runs alone on a named
       machine, each run printing its simulated cycles; each run's budget
       comes from a profile with the new cases counted. The new alias case
       runs at least 19 periods.
     - ``make bench`` three times (verification plan); the new alias case.
   * - V4
     - Drive-2 nor2, a21oi, o21ai and xor2 reach 0.5 ns at 0.023 to
       0.026 pF, about 100 to 115 um. Kept at 1.5% of cells, the spares
       again form about 30 clusters 167 um apart, and route-008's failure
       repeats on the kinds that the release 1.5 logic used most.
     - major
     - Each kind's pitch comes from its reach and its count from the pitch
       over the logic area, so every point of the logic area lies within
       each kind's reach; the die is unchanged.
     - The floorplan check's reach test on route-010, and its self-test on
       a layout with spares taken out.
   * - V5
     - Every bridged register loads through its own clock gate. A spare
       flop on an ungated leaf can take a register bit only through an
       enable, which brings back E4's partial load under rst_apb_n, and
       moving its clock pin to a gated leaf touched two trees in release
       1.5.
     - minor
     - Beside each register file a spare clock gate (SCE on scan_en,
       enable tied low) drives a few spare flops; other spare flops sit on
       their domain's tree near its control logic.
     - ``make check-clocks`` on route-010 (spare gated branches within the
       domain's skew); the integration notes' spare table.

Metal-only ECO, release 1.7
---------------------------

The plan for route-011, a signal term for the re-arm read from the CORDIC's
normalizing shift s and mapped on route-010's spares, was reviewed before
the work. The model trials that the fixes call for decided against the
change, and no ECO was made.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A pull-in dump, and the first lock dump after pull-in, turn only
       part of a cycle at the alias and keep about 2/pi of their sum, so a
       strong beat at ±45 kHz would be withheld from its re-arm. A 2^15
       threshold fails from an amplitude of about 104, and amplitude 4
       gives a true lock of only 31,744.
     - major
     - Only a lock dump that follows a lock dump is read. Trial sets at
       −10 dB per sample, at a lower amplitude (6 LSB, also −10 dB)
       and without noise at 100 and 127 LSB with ±45 kHz hand-offs.
     - The resweep-signal run record. Full lock dumps at the alias reached
       60,847 at amplitude 100 and 77,004 at 127 (about 600 times the
       amplitude, not 217), above a true lock's at amplitude 8 (down to
       21,062), so no threshold holds over the range. Without noise half
       of the alias locks held under release 1.6's own rule.
   * - W2
     - A comparator on the 24-bit dumps takes about 24 gates and 14 tapped
       flops, more than route-010's spares hold within reach, and six
       levels before the sweep's start logic.
     - major
     - Read s from the CORDIC (s <= 8 is 2^15 or more), a decode of a few
       gates into reached_q's input, registered. Map and time it on
       route-010 before the choice is final.
     - Not mapped, since no rule met the trial bars. Marking a full lock
       dump needs one flop more (the kind of the dump before the last),
       which only a spare flop on the clk_smp tree could give.
   * - W3
     - The CORDIC keeps the angle modulo half a cycle, so the loop can
       rest 4.995 kHz (or 14.99 kHz) from the signal with K at 16, lock
       shown and no record made. The trial seeds never reach it.
     - major
     - A stated limit of the specification for both rules, measured by
       forced trials and listed.
     - Forced trials in the resweep-signal run record (the loop set 3 to
       7 kHz off at the first lock, and fades of 3 to 6 ms once lock has
       held); signoff/pending ``resweep-half-cycle``.
   * - W4
     - A true lock reached within a few periods of the due start has no
       full lock dump yet and is still re-armed.
     - minor
     - Reported as a class of its own, with no lower threshold for other
       dumps.
     - Trials with PULL_LIMIT 4 to 8 in the resweep-signal run record.
