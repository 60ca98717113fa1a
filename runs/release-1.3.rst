release-1.3: route-007 at the new carrier settings
===================================================

Release 1.3 is layout route-007, unchanged, with new typical carrier loop
settings and the bench that runs them. At −10 dB per sample the pull-in
loop's noisy frequency term left the offset 610 to 740 Hz rms from the
signal when lock began, and 28 to 42% of hand-offs from −30 to +30 kHz
locked more than 762 Hz off or slipped (runs/carrier-lock.rst). The workload
run with seed 3 had shown it. CARR_GAINS = 0x0007_AA8A with LOCK_COUNT = 48
failed none of 100 hand-offs at each residual (specification, Carrier loop).
The loop did what the specification says, so the RTL is unchanged and no
ECO was needed: the netlist, layout, timing, views and power grid are
route-007's.

Changes: the specification's typical settings and the cause (commit
``dd63086``), the lock measurement (``6dbdd6a``), the workload and the
−19.9 MHz acquisition case at the new settings (``d20edc8``), the carrier
unit testbench at the new settings with six noisy pull-in cases
(``1e2b0a8``), and the strong_beat run's rounding case (``c0e236e``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Command
     - Commit
     - Verdict
   * - ``signoff run signoff/digne_orr.toml --record -j 10``
     - d20edc8
     - SIGNOFF FAIL: 28 passed, mutants failed (25 of 30, bar 26; 18 of
       20 in control)
   * - ``signoff run signoff/digne_orr.toml --record -j 10``
     - c0e236e (record committed as 0fe96ff)
     - SIGNOFF PASS: 29 passed (record written, not compared); 32 min
       beside other jobs
   * - ``signoff run signoff/digne_orr.toml --release -j 6 --out build/signoff/release``
     - 0fe96ff
     - SIGNOFF PASS: 30 passed, record included; 39 min beside other jobs
   * - ``make signoff THREADS=8`` from a clean clone
     - 0fe96ff
     - SIGNOFF PASS: 30 passed; check-clocks (skew 0.191 ns and insertion
       2.515 ns worst, clk_smp at ss), check-scan, check-xprop,
       check-floorplan, bench-stop-restart, check-views (6.1 ps) and units
       passed (units with its listed miss); exit 0; 75 min beside other jobs
   * - ``.ci/run`` in a clean clone with an empty HOME
     - 0743b99
     - make ci: 6 passed, 0 failed; 12 min beside other jobs
   * - ``make bench``, working build, beside release 1.2's bench
     - c0e236e
     - 12 of 12 BENCH PASS, 60.0 s against 55.9 s for release 1.2's bench
       (47.3 s against 51.1 s at d20edc8, before the rounding case)
   * - ``make units``
     - 1e2b0a8
     - every unit bench passes, the APB bench's ``+pause`` run fails as
       its listed miss; the carrier bench's default run takes 55 s (39 s
       before)

The last line of the release run::

    SIGNOFF PASS digne_orr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The first record run failed on the mutant check alone. Survivor 15, the
CORDIC's normalizing shift with its bit 0 stuck at 0, had been caught by
the workload at release 1.2. The shift is 9 for a pull-in sum between 2^14
and 2^15, and a shift of 8 changes the angle for only about 0.3% of such
dumps, so that catch was chance, and the new settings moved the workload's
dumps. The strong_beat run now ends with three dumps whose angle turns on
that bit, found by running a copy of the model ahead for each beat phase
drawn, and fails on the mutant.

Figures
-------

The layout is release 1.2's, and every timing, layout and deck figure of
the recorded run equals release 1.2's (runs/release-1.2.rst): setup func
+0.438 / +3.833 / +4.356 ns and shift +7.626 / +9.713 / +10.564 ns (ss /
tt / ff), hold with removal func +0.397 / +0.199 / +0.119 ns and shift
+0.316 / +0.120 / +0.046 ns, recovery +7.067 ns (ss), DRC, LVS and
antennas 0, clean and 0. The worst functional setup path at ss is still
acquisition's broadcast tree into correlator 31's sum, and the worst hold
the bridged SYNC_LEN write at ff in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.2
     - Release 1.3
   * - power on the workload (tt), IR drop
     - 93.8 mW, 0.05% (0.90 mV on VSS)
     - 93.7 mW, 0.05% (0.90 mV on VSS)
   * - coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8% (1,218 of 1,220), 99.3% (586 of 590)
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - carrier lock at −10 dB, failed of 100 at each residual from −30 to
       +30 kHz
     - 28 to 42
     - 0
   * - median lock after a hand-off, 0 to ±30 kHz
     - 0.13 to 0.18 ms
     - 0.36 to 0.62 ms
   * - workload seeds passing, of 1 to 10
     - 1 to 3 run, seed 3 failed
     - 10 of 10

Survivors are those of release 1.2: 5, 10, 28 and 30 over all modules, 93
and 109 in control logic, with the arguments in the test plan.

Open
----

- The bench's time grew by about 4 s over release 1.2's, and stays over its
  40 s limit.
- At ±45 kHz, beyond the loop's range, 97% of hand-offs fail against 80 to
  84% before, and at ±37.5 kHz 6 to 7% against 42 to 45%.
- The bench's strobe cycle for a read can be one early after a clk_smp stop
  of an odd number of half periods (test plan, strong_beat).
- The route check's margin stays thin (runs/route-007.rst).
