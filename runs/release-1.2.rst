release-1.2: route-007, the best-detected sweep rule
====================================================

Release 1.2 is layout route-007 on the RTL of commit ``7cd1910``. It changes
acquisition's control only: the Doppler sweep goes on past a detected bin
while each next bin is detected with a larger PEAK, and hands off the best
detected bin (commit ``5296c42``, 30 lines added and 8 removed in
``rtl/orr_acq.sv``). A STOP, ENABLE = 0 or ACQ_START in the stopping
decision's cycle cancels the hand-off (commit ``7cd1910``, one line). The
flow ran again from synthesis on release 1.1's floorplan, SRAM placement,
power grid, density boxes and clock tree settings. The only layout setting
changed is the placer's routability target, 0.90 in place of the default,
because the route check failed without it (route-007). The sign-off bench
gained the strong_beat run (commit ``4c5fc0d``) and a 32-symbol sync word in
the workload run (commit ``bf228fa``), which catches a sync detector mutant
that this draw turned up.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Command
     - Commit
     - Verdict
   * - ``signoff run signoff/digne_orr.toml --record -j 12``
     - c8f1c13
     - SIGNOFF FAIL: 28 passed, mutants failed (25 of 30, bar 26; 18 of
       20 in control)
   * - ``signoff run signoff/digne_orr.toml --record -j 10``
     - bf228fa (record committed as 2ea4c29)
     - SIGNOFF PASS: 29 passed (record written, not compared); 28 min beside
       other jobs
   * - ``signoff run signoff/digne_orr.toml --release -j 6 --out build/signoff/release``
     - 2ea4c29
     - SIGNOFF PASS: 30 passed, record included; 37 min beside other jobs
   * - ``.ci/run`` in a clean clone with an empty HOME
     - 2ea4c29
     - make ci: 6 passed, 0 failed; 16 min beside other jobs
   * - ``make signoff THREADS=8`` from a clean clone
     - 2ea4c29
     - SIGNOFF PASS: 30 passed; check-clocks, check-scan, check-xprop,
       check-floorplan, bench-stop-restart, check-views (6.1 ps) and units
       passed (units with its listed miss); exit 0; 91 min beside other jobs
   * - ``make bench``, working build
     - bf228fa
     - 12 of 12 BENCH PASS, 56 s together

The last line of the release run::

    SIGNOFF PASS digne_orr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

An earlier full run with ``--record`` on the bench of commit ``c8f1c13``
ended SIGNOFF FAIL on the mutant check alone, 25 of 30 caught against the
bar of 26: survivor 6, the sync detector's ``history_q[14]`` inverted at its
output, passed every run. The inverted hold path toggles that bit in every
cycle between lock dumps, so it shows only after a dump an odd number of
cycles from the one before, and the workload's 16-symbol match fell after an
even spacing. The 32-symbol word reads the history over 17 spacings, and the
workload now fails on that mutant (commit ``bf228fa``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.1 (route-006)
     - Release 1.2 (route-007)
   * - setup, func (ss / tt / ff)
     - +1.023 / +3.824 / +4.358 ns
     - +0.438 / +3.833 / +4.356 ns
   * - setup, shift (ss / tt / ff)
     - +7.685 / +9.767 / +10.595 ns
     - +7.626 / +9.713 / +10.564 ns
   * - hold, removal and output hold, func (ss / tt / ff)
     - +0.411 / +0.253 / +0.148 ns
     - +0.397 / +0.199 / +0.119 ns
   * - hold, func, flop and SRAM checks only (ss / tt / ff)
     - not kept
     - +0.599 / +0.246 / +0.130 ns
   * - hold, shift (ss / tt / ff)
     - +0.471 / +0.211 / +0.073 ns
     - +0.316 / +0.120 / +0.046 ns
   * - recovery, removal
     - +6.510 ns (func, ss), +0.136 ns (func, ff)
     - +7.067 ns (func, ss), +0.119 ns (func, ff)
   * - worst SRAM paths (flow corner timing)
     - setup +2.047 ns at ss, hold +0.189 ns at ff
     - setup +2.208 ns at ss (code's read port), hold +0.216 ns at ff
       (snap0's address)
   * - power, IR drop
     - 93.9 mW, 0.05%
     - 93.8 mW on the workload at tt, 0.05% (0.90 mV on VSS)
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - cells after synthesis (acquisition's unit)
     - 29,431 (13,047)
     - 29,359 (13,106)
   * - cell area, die area
     - 431,953 um2, 2,661,755 um2
     - 420,880 um2, 2,661,755 um2
   * - coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8% (1,218 of 1,220), 99.3% (586 of 590)
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Sign-off's worst functional setup path at ss runs from acquisition's
baseband broadcast tree into correlator 31's sum (+0.438 ns). At tt and ff
the worst is code's read port into the code port's word register. Release
1.1's sign-off paths were not kept, so the move is judged on the flow's
corner timing: its worst path moved from tracking's prompt restart into the
carrier CORDIC's step into y, which was second worst before (route-007).
The worst hold in both modes is at ff, in shift mode, a bridged SYNC_LEN
write into its register (+0.046 ns).

Mutants
-------

Survivors over all modules: 5 (acq_delay_line's next word loaded on every
acknowledge), 10 (acq_data_q in orr_code_port without its reset), 28 (the
TIME_HI load on a refused TIME_LO write) and 30 (the inverted second
synchronizer stage in the clk_apb watcher of clk_ref). In control logic: 93
(good_dumps bit 6 on STOP) and 109 (judged_last cleared when a sweep is
armed). The test plan gives the argument for each. Survivor 109 reads a
register that the new rule also uses to end the sweep after its last bin.
Every bin's offset step writes it before that bin's decision, as before, so
the argument stands under the new rule.

Open
----

The bench's twelve runs took 56 s together in ``make bench`` on the bench of
commit ``bf228fa`` (workload 13.7 s, strong_beat 13.9 s, tracking 12.1 s),
over the bench limit of 40 s. The host ran the unchanged strong_beat and
tracking runs about twice as slow as the test plan's 6.5 s and 5.8 s, but no
measurement shows the limit met. Sign-off's bench check counted
75 s in the recorded run, which ran beside other jobs on the machine, and
notes that over 40 s its gate-level and mutant checks take longer. The
route check's margin is thin: the netlist of commit 5296c42 left two gcell
edges a track over at the same target (route-007). The workload run with
seed 3 stays a listed miss (a 30 kHz hand-off at -10 dB that locks 1.07 kHz
off), as do the APB unit bench's ``+pause`` run and the other weaknesses in
the integration notes.
