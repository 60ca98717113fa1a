release-1.0: hand-off of route-005, not signed off
==================================================

Release 1.0 is layout route-005 on the RTL of commit ``6b751d2`` with the
bench of commit ``4c35c80``. Sign-off stays open on the mutant check alone,
after three attempts at it, so the release goes on from this layout with that
item listed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Command
     - Commit
     - Verdict
   * - ``signoff run signoff/digne_orr.toml -j 6 --record``
     - b8469f4
     - SIGNOFF OPEN: 28 passed, mutants open; 15 min
   * - ``signoff run signoff/digne_orr.toml -j 6 --release``
     - 06f678a
     - SIGNOFF FAIL: 29 passed (record too), mutants failed as an open item
       may not stand at a release
   * - ``make signoff THREADS=6`` from a clean clone
     - 05ccd90
     - SIGNOFF OPEN: 29 passed, mutants open; check-clocks, check-scan,
       check-xprop, check-floorplan, bench-stop-restart, check-views and
       units passed (units with its listed miss); 30 min
   * - ``.ci/run`` in a clean clone with an empty HOME
     - 05ccd90
     - make ci: 6 passed, 0 failed; 7 min

The last line of the release run::

    SIGNOFF FAIL digne_orr (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Figure
   * - setup, func (ss / tt / ff)
     - +1.077 / +3.868 / +4.395 ns
   * - setup, shift (ss / tt / ff)
     - +7.653 / +9.724 / +10.565 ns
   * - hold, func (ss / tt / ff)
     - +0.357 / +0.192 / +0.113 ns
   * - hold, shift (ss / tt / ff)
     - +0.368 / +0.145 / +0.064 ns
   * - recovery, removal
     - +6.834 ns (func, ss), +0.113 ns (func, ff)
   * - clock skew and latency (sign-off)
     - 0.206 ns, 2.734 ns
   * - power, IR drop
     - 94.0 mW on the workload at tt, 0.05% (0.9 mV)
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
   * - cells after synthesis, cell area, die area
     - 29,542, 428,590 um2, 2,661,755 um2 (goal at most 2,700,000)
   * - coverage
     - 99.8% lines, 99.3% branches
   * - mutants
     - 25 of 30 over all modules (bar 26), 18 of 20 in control logic

Views
-----

``make views`` built, from route-005: the GDS with the SRAMs merged, the
routed netlist with and without supply pins, the abstract LEF with its met5
supply straps, timing models for func and shift at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, SPEF and constraints at each corner, and the
stop-restart summary (4 of 4 domains pass). ``make check-views`` passed: the
largest difference between the models and flat timing was 5.4 ps (scan_in[15]
setup at ss), against a bound of 20 ps. Its first run on these views failed:
the constraints, then written at ss only, put one shift path group 21.2 ps
off the layout at tt; the views now carry constraints for each corner.

Open
----

The mutant check (signoff/pending). Its five survivors and the reason each is
taken to change no output are in the README. The attempts: the exact cycle
model of the clk_smp domain (18 to 24 of 30), the stop-window trials at every
watcher's bounds (25), and the watchers' reset trials with the peer held at
both heartbeat levels, which caught the new settle logic's mutant but leave
the inverted synchronizer stage.
