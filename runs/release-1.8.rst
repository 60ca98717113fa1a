release-1.8: four RTL faults mended, layout route-011
=====================================================

Release 1.8 mends four faults of release 1.6's RTL, each found by
simulation against the interface and the specification with legal input,
and builds layout route-011 from the sources (runs/route-011.rst). It also
restores the APB unit testbench's pause run to the interface's rule and
corrects the documents. Route-011 replaces route-008, route-009 and
route-010 with the same die, core, pins and pin order. The layout is that
of commit ``04eb768``; commit ``6532911`` adds the records, and commit
``6133142``, whose only other change is a tighter bench bound on the code
writes after rst_apb_n, is the release commit. No ECO was made, so no ECO script is left behind;
release 1.5's ECO of route-008 is rebuilt from ``7b1bfb8``.

Faults and their cases
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Mend
     - Case, on the RTL before the mend
   * - A STOP, ENABLE = 0 or ACQ_START in the hand-off cycle h was
       overridden by the hand-off, which tracking, the carrier selection
       and the carrier filter took first
     - orr_acq cancels the registered hand-off in cycle h with the command
       pulses and ENABLE; an assertion holds that the re-arm, left out of
       that term, cannot fire in cycle h; the model drops the hand-off and
       its offset
     - acquisition run, 13 mismatches (STATE 2 after a STOP in cycle h,
       TRACK_CODE moving, RX_STATUS 0x16 after a sweep over noise)
   * - A code write to the partner in use was accepted in the first clk_apb
       cycles after rst_apb_n, judged by synchronizer copies that read 0
     - apb_slave holds a code write or snapshot read set up in the first
       two cycles with apb_pready low until the copies have been taken
       (at most two wait states)
     - resets run, 16 mismatches (8 of 8 trials' writes accepted and the
       word changed)
   * - A bin with PEAK 0 met 16 · PEAK ≥ R · MEAN and was detected and
       handed off
     - detection also needs PEAK above 0 (acq_peak, model, specification)
     - acquisition run, 18 mismatches (RX_STATUS 0x1E after a sweep with
       smp_valid low)
   * - A record counted and a snapshot complete before the SRAM's
       falling-edge write of the last word, seen by the other clock when
       clk_smp stopped high
     - record FIFO commit one edge later (edge c + 8), SNAP_COMPLETE two
       edges after the last pair is registered
     - snapshot run, 3 mismatches (a record delivered with the previous
       CARRIER_PHASE, snapshot words of the previous capture)

On the present RTL the bench's twelve runs pass (20.42 s, median of three
``make bench`` runs alone). The cases first stood as four runs of their
own; sign-off's bench allows twelve runs at most, and the record run's
design check failed on sixteen, so they now follow the acquisition, resets
and snapshot runs' own cases after a new bring-up. ``make units`` passes,
``make bench-model-breaks`` catches all ten model breaks, and ``make
mutant-equivalence`` proves the reached_q survivor equal to the RTL again.

The APB unit testbench's +pause run now checks the interface's rule for
bridged writes (a write that ended with PSLVERR may have taken effect only
if clk_ref ran again before the end, and nothing changes after the end)
and is off the list of misses: it passes, with 24 of 36 paused writes
ending with PSLVERR, 16 of them after clk_ref ran again and 5 of those
taking effect. It was seen to fail on a lost write, a late load and a
stopped read-back.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Verdict
   * - ``signoff run signoff/digne_orr.toml --record`` (first netlist
       run, route-011 before the stitcher's change, 16 bench runs)
     - ``1a137ec``
     - SIGNOFF FAIL, 29 passed: the design check failed on 16 bench runs
       (at most 12). The project checks on that layout failed the
       floorplan check on clk_apb chains of 202 and 192 flops.
   * - ``signoff run signoff/digne_orr.toml --record`` (checkout)
     - ``04eb768``
     - SIGNOFF PASS, 30 passed; not applicable: rebuilt, levels, faults,
       record. Rows ``digne_orr`` of runs/signoff.csv.
   * - ``signoff run signoff/digne_orr.toml --release`` (checkout, the
       layout of ``04eb768``, whose flow inputs are unchanged at the
       release commit)
     - ``6532911``
     - SIGNOFF PASS, 31 passed (lock and record among them); not
       applicable: rebuilt, levels, faults.
   * - ``make signoff THREADS=8`` in a clean clone beside the checkout,
       build/ linked to an empty folder, HOME empty
     - ``6532911``
     - SIGNOFF PASS, 31 passed; route-011's and route-008's routed DEFs
       equal to the checkout's byte for byte, route-011's GDS equal but
       for the timestamps of its 693 library and structure headers; every
       project check passed (check-clocks, check-scan, check-xprop,
       check-floorplan and its self-test, bench-stop-restart,
       netlist-stop-restart 16 of 16, check-views at 5.6 ps, units with
       the +pause run); exit 0, 23 minutes.

At the release commit ``6133142`` both were run again:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Verdict
   * - ``signoff run signoff/digne_orr.toml --release`` (checkout)
     - ``6133142``
     - SIGNOFF PASS, 31 passed; mutants 26 of 30 and 17 of 20, as in the
       record run.
   * - ``make signoff THREADS=8`` in a clean clone beside the checkout,
       build/ linked to an empty folder, HOME empty
     - ``6133142``
     - SIGNOFF PASS, 31 passed; the same DEFs byte for byte and the same
       GDS but for its header timestamps; every project check passed
       (netlist-stop-restart 16 of 16, check-views 5.6 ps, units with the
       +pause run); exit 0, 1,443 s.

CI in a clean clone with an empty HOME (``.ci/run``): at ``e1ef3b8``, 6
passed, 0 failed; at ``e8cf9e8``, which adds the bench's bound on the code
writes after rst_apb_n, 6 passed, 0 failed in 461 s (sign-off's function
checks with mutants and coverage, placement, equivalence, the early run,
the floorplan check and its self-test).


Timing and power (record run)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-010
     - route-011
   * - setup func ss/tt/ff (ns)
     - +1.163/+4.388/+4.718
     - +1.244/+3.783/+4.341
   * - setup shift ss/tt/ff
     - +7.399/+9.547/+10.438
     - +6.875/+9.291/+10.287
   * - hold func ss/tt/ff
     - +0.460/+0.232/+0.142
     - +0.585/+0.277/+0.142
   * - hold shift ss/tt/ff
     - +0.419/+0.164/+0.070
     - +0.403/+0.178/+0.078
   * - recovery ss, removal ff
     - +5.234, +0.142
     - +4.386, +0.137
   * - power on the workload
     - 80.9 mW
     - 80.6 mW
   * - IR drop
     - 0.04%
     - 0.04%
   * - clock skew, insertion (ss)
     - 0.240, 2.902 ns (clk_smp)
     - 0.377 (clk_apb, shift), 2.458 ns (clk_smp)
   * - hand-off views against flat timing
     - 6.4 ps
     - 5.6 ps
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100% (1,269), 99.8% (609 of 610)
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The sign-off bench itself took 26.2 s of simulation in the record run,
beside the other checks.

Not done and open
-----------------

* The control mutants stay at 17 of 20 against the bar of 18 of this
  release: the draw numbers reached_q's survivor 99 now (100 before), and
  sign-off still does not prove it (tool row ``control-mutants-18``).
* The typical KC is now 3, but the carrier-loop and re-acquisition
  figures of the specification and the README come from trials with
  KC = 2 and were not taken again.
* Clock insertion moved against route-010 (integration notes, Clocks).
* The cases' gaps are listed in the verification plan (Runs).
