release-1.1: route-006, signed off
==================================

Release 1.1 is layout route-006 on the RTL of commit ``6b751d2``, with the
SRAMs' typical timing scaled to each corner (commit ``f98c3f6``), the eased
placement boxes around the thinned box west of rec (``f903889``), the bench's
moved-access trials (``142661a``) and the time-count carry testbench
(``aa5e83a``). The release run on this layout ends SIGNOFF PASS.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Command
     - Commit
     - Verdict
   * - ``signoff run signoff/digne_orr.toml --record``
     - f903889
     - SIGNOFF PASS: 29 passed (record not compared, written); 15 min
   * - ``signoff run signoff/digne_orr.toml --release --out build/signoff/release``
     - 755effb
     - SIGNOFF PASS: 30 passed, record included; 15 min
   * - ``make signoff THREADS=6`` from a clean clone
     - 2df3cdd
     - SIGNOFF PASS: 30 passed; check-clocks, check-scan, check-xprop,
       check-floorplan, bench-stop-restart and units passed (units with its
       listed miss); check-views FAILED with 101 failures; 37 min
   * - ``.ci/run`` in a clean clone with an empty HOME
     - 2df3cdd
     - make ci: 6 passed, 0 failed; 7 min
   * - ``make check-views`` and ``make check-views-selftest``, working build
     - 7902bfe
     - PASS, largest difference 5.7 ps; the selftest's bad views caught
   * - ``.ci/run`` in a clean clone with an empty HOME
     - 7902bfe
     - make ci: 6 passed, 0 failed; 6 min
   * - ``make signoff THREADS=8`` from a clean clone
     - 55f16e7
     - SIGNOFF PASS: 30 passed; check-clocks, check-scan, check-xprop,
       check-floorplan, bench-stop-restart, check-views and units passed
       (units with its listed miss); exit 0; 35 min

The last line of the release run::

    SIGNOFF PASS digne_orr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

A first clean-clone ``make signoff``, cloned at ``055811a`` before the
sign-off record was committed, built the same layout (final DEF and
synthesized netlist identical to the working build) and ended SIGNOFF FAIL
on the record check alone: its runs/signoff.csv was still route-005's
(excepted endpoints 3,074 against 3,076). It was stopped during its own
checks and run again from the commit above.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Figure
   * - setup, func (ss / tt / ff)
     - +1.023 / +3.824 / +4.358 ns
   * - setup, shift (ss / tt / ff)
     - +7.685 / +9.767 / +10.595 ns
   * - hold, func (ss / tt / ff)
     - +0.411 / +0.253 / +0.148 ns
   * - hold, shift (ss / tt / ff)
     - +0.471 / +0.211 / +0.073 ns
   * - recovery, removal
     - +6.510 ns (func, ss), +0.136 ns (func, ff)
   * - worst SRAM paths (flow corner timing)
     - setup +2.047 ns at ss (code's read port), hold +0.189 ns at ff
       (snap0's data input)
   * - power, IR drop
     - 93.9 mW on the workload at tt, 0.05% (0.9 mV)
   * - DRC, LVS, antennas, router violations
     - 0, clean, 0, 0
   * - cells after synthesis, cell area, die area
     - 29,431, 431,953 um2, 2,661,755 um2 (goal at most 2,700,000)
   * - coverage
     - 99.8% lines, 99.3% branches
   * - mutants
     - 26 of 30 over all modules (bar 26), 18 of 20 in control logic

SRAM factors
------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Delay early
     - Delay late
     - Setup check late
     - Extra hold uncertainty at SRAM clock pins
   * - tt_025C_1v80
     - 0.90
     - 1.10
     - 1.10
     - 0.006 ns
   * - ss_100C_1v60
     - 0.90
     - 2.14
     - 3.52
     - 0.006 ns
   * - ff_n40C_1v95
     - 0.55
     - 1.10
     - 1.10
     - 0.024 ns

The derivation is in the integration notes (SRAM timing at the corners), and
``scripts/sram_derates.py`` prints it from the kit's Liberty files.

Open
----

``make check-views`` failed on route-006's views in the clean clone, with
101 arcs over its 20 ps bound, all ending at SRAM pins. Two causes were
found. The check's flat and layout sessions read the constraints without
naming the corner, so they took the SRAM factors of every corner at once
(250 ps at tt). Then 26 hold arcs of APB inputs into SRAM pins stayed 56 to
74 ps apart, because a timing model leaves out clock uncertainty and with
it the hold bound at the SRAM clock pins. The models now carry that bound
as an early derate of the SRAMs' hold checks, and the check times the flat
layout in the same form (commit after 31191be). ``make check-views`` then
passed in the working build, largest difference 5.7 ps (apb_prdata[13]
clock to output, ss), and from a clean clone at 55f16e7 as part of
``make signoff``.

Nothing in sign-off. Four mutants survive (5, 10, 28 and 30); the test plan
gives the argument for each. Survivor 28, the TIME_HI copy on a refused
TIME_LO write, is a real fault after 2^32 clk_ref cycles that the sign-off
bench cannot reach; the unit testbench ``time_carry_tb`` catches it. The
APB unit bench's ``+pause`` run stays a listed miss of ``make units``.
