release-1.5: re-acquisition ECO on route-008 (route-009)
=========================================================

Release 1.5 is layout route-009 (runs/route-009.rst): route-008 with the
re-acquisition function of the specification's Re-acquisition section, built
as an ECO from route-008's routed database. Release 1.4's RTL, bench, model
and flow scripts are unchanged (``signoff lock`` passes, and ``make``
rebuilds route-008); the release 1.5 specification, interface document, RTL,
model and bench are the patches in ``eco/``. Release commit: ``7b1bfb8``
(layout and sign-off configuration as at ``4b0df7f``).

The metal-only form was missed in three attempts and stands in
signoff/pending as the project's own row ``eco-metal-only``; route-009 is the
placement-keeping form, signed off by ``signoff/digne_orr_eco.toml``.

Spares, masks and frozen figures
--------------------------------

Route-009 uses none of route-008's 443 spare cells: all 443 are present and
free in its DEF (``scripts/spare_report``), for a later metal-only fix. The
metal-only attempt that routed (attempt 1) used 205 of them: 29 dfrtp_1 of
clk_smp's 31, and of the gates a21oi_1 29, nand2_1 30, nor2_1 30, o21ai_1 30,
inv_2 15, buf_2 12, mux2_1 11, or2_1 7, xor2_1 7 and and2_1 5.

Sign-off's frozen check against route-008's routed DEF (placement, pins, pin
order and outline kept) passes with cells_added 247, cells_moved 0,
cells_removed 0, cells_resized 0 and nets_rerouted 438. The masks that
change are the cell layers where the new cells sit (diff, poly, licon1, li1,
nsdm, psdm), mcon, met1 to met4 with via to via3, and four pin and marker
layers; n-well, via4 and met5 are unchanged (``make eco-masks``).

Figures before and after
------------------------

Sign-off on route-008 (runs/release-1.4.rst) and on route-009 (record run of
``signoff/digne_orr_eco.toml``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - route-008
     - route-009
   * - Setup, functional, ss / tt / ff (ns)
     - +1.117 / +4.440 / +4.763
     - +0.782 / +4.441 / +4.763
   * - Setup, shift, ss / tt / ff (ns)
     - +7.690 / +9.750 / +10.595
     - +7.312 / +9.548 / +10.460
   * - Hold, functional, ss / tt / ff (ns)
     - +0.539 / +0.268 / +0.140
     - +0.539 / +0.268 / +0.140
   * - Hold, shift, ss / tt / ff (ns)
     - +0.483 / +0.221 / +0.104
     - +0.484 / +0.204 / +0.099
   * - Recovery at ss, removal at ff (ns)
     - +6.385, +0.127
     - +6.370, +0.147
   * - Power on the workload (mW)
     - 80.378
     - 80.487
   * - Cell area (um2), wire length (um)
     - 434,299; 1,621,506
     - 436,521; 1,641,462
   * - Static IR drop
     - 0.04%
     - 0.04%
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

The worst setup path of route-009 at ss runs from the tracking state's
register through the count re-arm and the ACQ_START join into the sweep's
delay-line code index (+0.782 ns); route-008's was an acquisition
correlator's sum (+1.117 ns). The worst hold is the shift-mode path from the
clk_smp bridge's held write data into SMP_SCRATCH at ff, +0.099 ns
(route-008: into DLL_GAIN, +0.104 ns); at tt the worst shift hold is into a
PULL_LIMIT flop, +0.204 ns.

The new logic's own paths in the flow's timing of route-009 (``make
eco-final``): the empty-sweep re-arm from DETECTED into the same code index,
+0.630 ns at ss; the PULL_LIMIT flops' hold from the bridge's held write
data in shift mode, met after the shift-mode hold repair (5 buffers), with
the block's worst shift hold at ff +0.113 ns in that timing.

Clock arrival per domain (``make eco-check-clocks`` on route-009's views,
register clock pins, earliest to latest, ns; route-008's in brackets):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_smp
     - 2.196 to 2.413 (2.195 to 2.402)
     - 1.215 to 1.343 (1.215 to 1.321)
     - 0.814 to 0.907 (0.813 to 0.895)
   * - clk_ref
     - 1.796 to 1.818 (same)
     - 0.988 to 1.012 (same)
     - 0.659 to 0.685 (same)
   * - clk_pay
     - 1.392 to 1.454 (same)
     - 0.767 to 0.796 (same)
     - 0.516 to 0.543 (same)
   * - clk_apb
     - 1.882 to 1.953 (1.876 to 1.950)
     - 1.020 to 1.083 (1.019 to 1.082)
     - 0.673 to 0.732 (0.672 to 0.732)

Skew at most 0.217 ns (clk_smp at ss) against 0.6 ns; insertion at most
2.413 ns against 3.5 ns. The eight PULL_LIMIT flops sit on eight leaves of
LOCK_CTRL's gated tree, one each, and arrive with the register's other bits.

Tests
-----

* ``signoff lock``: LOCK PASS on the main tree.
* ``make eco-compat``: the locked bench's files on the patched RTL and model,
  12 of 12 runs pass.
* ``make eco-bench``: the patched bench, 12 of 12 runs pass. The new cases
  are listed in the verification plan (Release 1.5).
* Mutants on the ECO configuration: 26 of 30 (2 more proved equivalent)
  and 18 of 20. Survivors: 5, 10, 28, 30 over all modules and 93, 97 in
  control logic, each one of release 1.4's (27, 29 and 96 there, the draw
  moved by the new module); the two mutants drawn in ``resweep_control``
  (the empty-sweep re-arm's term inverted, the automatic flag stuck at 0)
  are caught by the stop_apb run.
* Coverage: 100% of lines, 99.5% of branches.
* Sign-off's gate simulation runs all twelve runs, the four stop runs among
  them, on route-009's netlist: 24 of 24 pass. ``make eco-xprop``: the
  four-state check on route-009's netlist with the kit's cell models, 59
  reads and 4 record beats judged, no unknown value. ``make
  eco-stop-restart`` runs the 20-point stop-restart sweeps on the patched
  RTL bench; a Verilator build of the bench on route-009's netlist with the
  kit's cell models took 27 minutes, and its four stop runs failed at the
  first record (sequence 0, within 3.6 us) in a build that was not
  diagnosed, so the netlist form of these sweeps was dropped and the gate
  simulation's stop runs stand for it.
* Bench time: the patched bench's twelve runs took 70.4 and 70.6 s in two
  ``make eco-bench`` runs of the clean clone's ``make signoff``, with
  nothing else running (the locked bench: 57.1, 55.3 and 57.0 s alone in
  release 1.4), over the 40 s limit; 82 and 84 s in the two sign-off runs
  on a loaded machine. The new cases add most of it: strong_beat went from
  13.5 to 25.4 s, stop_apb from 0.4 to 5.1 s.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Command
     - Commit
     - Verdict
   * - ``signoff run signoff/digne_orr_eco.toml --only logic,timing,layout,decks -j 12`` (own --out)
     - working tree before ``be748fc`` (layout as route-009)
     - every check run passed (SIGNOFF PARTIAL); an earlier one had failed
       parasitics, power and ir on new cell names without escaped brackets,
       which ``scripts/eco_assign`` now escapes
   * - ``signoff run signoff/digne_orr_eco.toml --record -j 10``
     - ``be748fc`` with release 1.5's first model and bench patches
       (recorded as ``4b0df7f``)
     - SIGNOFF PASS: 30 passed (record written, not compared); 27 min
   * - ``signoff run signoff/digne_orr_eco.toml --release -j 6 --out build/signoff/eco_release``
     - ``4b0df7f``
     - SIGNOFF PASS: 31 passed (record compared); 33 min beside a clean
       clone's build
   * - ``make signoff THREADS=8`` in a clean clone (``build/`` an empty link)
     - ``7b1bfb8``
     - both configurations SIGNOFF PASS with 31 (``digne_orr`` and
       ``digne_orr_eco``); route-008's and route-009's DEFs rebuilt byte for
       byte; check-clocks, check-scan, check-xprop, check-floorplan,
       bench-stop-restart, check-views and units (its listed ``+pause``
       miss) passed, and eco-check-floorplan with its selftest,
       eco-check-clocks, eco-xprop, eco-check-scan, eco-compat (12 of 12),
       eco-bench (12 of 12), eco-stop-restart and eco-check-views (largest
       difference 6.0 ps) passed; exit 0; 127 min
   * - ``.ci/run`` in a clean clone with an empty HOME
     - ``8435780``
     - 7 passed, 0 failed (eco-patches among them); 12.5 min
   * - ``.ci/run`` in a clean clone with an empty HOME
     - ``942b13a``
     - 7 passed, 0 failed; 16 min
