release-1.4: power recovery on route-008
=========================================

Release 1.4 is layout route-008 (runs/route-008.rst) with the RTL of commit
``e47a2d0``, which gates each SRAM port's clock with its select, and the
flow of commits ``daa66e5`` and ``8c7bf6c``, which keep route-007's outline,
add 443 spare cells and hold the clock trees near route-007's insertion. The
sign-off bench and the cycle model are unchanged (``signoff lock`` passes),
and so are the constraints' OCV and uncertainties. Release commit:
``247074e``.

Changes and what each saved
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason (figure)
     - Saved on the workload
   * - Ten SRAM port clock gates (``e47a2d0``)
     - The SRAM Liberty charges every clock edge, selected or not: 13.2
       mW of route-007's 45.7 mW (runs/power-007.rst)
     - 13.06 mW of SRAM edges, 0.54 mW of clock trees; 13.36 mW in all
       (93.735 to 80.378 mW)
   * - Spare cells, route-007's outline (``daa66e5``, ``8c7bf6c``)
     - A metal-only fix later; a drop-in layout
     - costs 0.05 mW (spares and ties)
   * - Tree families, latency trim, placement density and target
       (``8c7bf6c``)
     - Insertion near route-007's; the route check clean with the spares
     - none asked; logic power +0.27 mW from route-008's own repair

Goal: power_mw at most 84.6 mW, measured 80.378 mW (goals check of the
record run). The first attempt met it, so no second one was made; the
candidates not taken are listed in runs/power-008.rst.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Command
     - Commit
     - Verdict
   * - ``signoff run signoff/digne_orr.toml --only mutants -j 4`` (own --out)
     - e47a2d0
     - mutants passed: 26 of 30, 17 of 20
   * - ``signoff run signoff/digne_orr.toml --only power,ir,frozen -j 4`` (own --out)
     - 8c7bf6c (layout as route-008)
     - power 80.378 mW, ir and frozen passed
   * - ``signoff run signoff/digne_orr.toml --record -j 10``
     - 8c7bf6c with the 84.6 mW goal (recorded as 247074e)
     - SIGNOFF PASS: 30 passed (record written, not compared); 31 min
       beside the window power runs
   * - ``signoff run signoff/digne_orr.toml --release -j 6 --out build/signoff/release``
     - 247074e
     - SIGNOFF PASS: 31 passed, record compared with runs/signoff.csv;
       43 min beside the clean-clone run and CI
   * - ``make signoff THREADS=8`` from a clean clone
     - 247074e
     - SIGNOFF PASS: 31 passed; make previous rebuilt route-007's routed
       DEF byte for byte, and the flow rebuilt route-008's DEF byte for
       byte; check-clocks (skew 0.208 ns and insertion 2.402 ns worst,
       clk_smp at ss), check-scan, check-xprop, check-floorplan,
       bench-stop-restart, check-views (6.0 ps) and units passed (units
       with its listed miss); exit 0; 99 min beside the release run and CI
   * - ``.ci/run`` in a clean clone with an empty HOME
     - 8c5f107
     - make ci: 6 passed, 0 failed; 16 min beside the release and
       clean-clone runs
   * - ``make bench``, three times alone on an idle machine
     - 247074e (bench binary of e47a2d0's RTL)
     - 12 of 12 BENCH PASS each time; 57.1, 55.3 and 57.0 s
   * - ``make units``
     - e47a2d0
     - every unit bench passes, sram_gates_tb among them; the APB bench's
       ``+pause`` run fails as its listed miss
   * - ``make check-scan``, ``make check-xprop``, ``make bench-stop-restart``
     - 8c7bf6c
     - PASS each: 16 chains flushed; 59 reads and 4 record beats, 0
       unknown; 4 passed

Before and after
----------------

Power in mW, tt_025C_1v80, on the workload run (runs/power-007.rst,
runs/power-008.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-007
     - route-008
   * - power_mw, whole run
     - 93.735
     - 80.378
   * - acquisition / pull-in / tracking windows
     - 101.899 / 92.596 / 92.538
     - 88.779 / 79.213 / 79.147
   * - macro (SRAMs, with 48 mW of allowance)
     - 61.201
     - 48.118
   * - sequential
     - 17.069
     - 17.136
   * - clock
     - 10.255
     - 9.717
   * - combinational
     - 5.209
     - 5.408
   * - leakage
     - 0.074
     - 0.074
   * - internal / switching
     - 35.511 / 10.150
     - 22.197 / 10.108
   * - static IR drop, worst rail
     - 0.05% (0.90 mV, VSS)
     - 0.04% (0.72 mV, VSS)

Timing in ns, sign-off's slack check with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - route-007
     - route-008
   * - setup, func, ss / tt / ff
     - +0.438 / +3.833 / +4.356
     - +1.117 / +4.440 / +4.763
   * - setup, shift, ss / tt / ff
     - +7.626 / +9.713 / +10.564
     - +7.690 / +9.750 / +10.595
   * - hold, func, ss / tt / ff
     - +0.397 / +0.199 / +0.119
     - +0.539 / +0.268 / +0.140
   * - hold, shift, ss / tt / ff
     - +0.316 / +0.120 / +0.046
     - +0.483 / +0.221 / +0.104
   * - recovery (ss), removal (ff)
     - +7.067, +0.119
     - +6.385, +0.127
   * - SRAM paths (flow corner timing): worst setup (ss), hold (ff)
     - +2.208 out of code, +0.216 into snap0
     - +3.321 out of code, +0.180 into snap0
   * - SRAM port gates' enables, setup (ss), hold (ff)
     - none
     - +7.514, +0.400 (shift: held by test_mode, no path)

Worst paths on route-008: setup at ss, delay-line tap 4 into correlator
4's sum_i[17] (route-007: the carrier loop's CORDIC); hold at ff, the
clk_smp bridge's held write data into DLL_GAIN in shift mode (route-007:
the SYNC_LEN bridged write).

Clocks (``make check-clocks``, register clock arrival at ss, earliest to
latest, in ns; every corner is in the integration notes):

.. list-table::
   :header-rows: 1

   * - Clock
     - route-007
     - route-008
     - Skew, route-008 (worst corner)
   * - clk_smp
     - 2.324 to 2.515
     - 2.195 to 2.402
     - 0.208
   * - clk_ref
     - 1.733 to 1.777
     - 1.796 to 1.818
     - 0.026
   * - clk_pay
     - 1.378 to 1.456
     - 1.392 to 1.454
     - 0.062
   * - clk_apb
     - 1.772 to 1.912
     - 1.876 to 1.950
     - 0.073

Moves over 50 ps: clk_smp at ss, 0.11 to 0.13 ns earlier; clk_apb's
earliest at ss 0.10 ns later; clk_ref's earliest at ss 0.06 ns later. At tt
and ff every figure moved by 50 ps or less. Insertion at most 2.402 ns and
skew at most 0.208 ns at every corner, against 3.5 and 0.6.

Hand-off interface arcs, worst port of each group, model values in ns
(``scripts/view_arcs_diff.py`` on the two layouts' ``make check-views``
tables):

.. list-table::
   :header-rows: 1

   * - Interface, arc
     - ss 007 / 008
     - tt 007 / 008
     - ff 007 / 008
   * - sample bus, setup
     - -1.189 / -0.919
     - -0.713 / -0.645
     - -0.450 / -0.175
   * - sample bus, hold
     - 1.599 / 1.578
     - 0.803 / 0.869
     - 0.565 / 0.659
   * - rec_ready, setup
     - 5.958 / 5.677
     - 2.800 / 2.749
     - 1.665 / 1.650
   * - rec_ready, hold
     - 0.519 / 0.337
     - 0.365 / 0.224
     - 0.273 / 0.175
   * - record outputs, clock to output late
     - 2.589 / 2.527
     - 1.397 / 1.362
     - 0.926 / 0.856
   * - record outputs, clock to output early
     - 2.123 / 2.174
     - 1.180 / 1.305
     - 0.803 / 0.779
   * - APB inputs, setup
     - 6.944 / 6.824
     - 3.336 / 3.332
     - 1.949 / 2.044
   * - APB inputs, hold
     - 0.631 / 0.962
     - 0.482 / 0.197
     - 0.350 / 0.264
   * - APB outputs, clock to output late
     - 5.920 / 6.032
     - 3.118 / 3.590
     - 1.965 / 2.027
   * - APB outputs, clock to output early
     - 3.431 / 3.425
     - 1.918 / 1.813
     - 1.237 / 1.173

Every arc lies well inside its port budget (integration notes, Ports and
budgets), but a chip timed with route-007's views must be timed again with
route-008's: the sample bus needs up to 0.28 ns more setup at ss and ff.
route-008's views are within 6.0 ps of flat timing (``make check-views``).

Layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-007
     - route-008
   * - standard cells at synthesis
     - 29,359
     - 29,407
   * - cells placed (no taps or fill)
     - 
     - 39,283, of them 443 spares
   * - cell area
     - 420,880 um2
     - 434,299 um2
   * - utilisation of the placeable core
     - 
     - 69.9%
   * - wire length
     - 1,611,825 um
     - 1,621,506 um
   * - route check (derates raised by 0 / 0.02 / 0.04)
     - 0 / 2 / 9 edges over
     - 0 / 1 / 3 edges over
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

Frozen check against route-007's routed DEF: pins, pin order and outline,
0 changes each (passed). Its figures count what a full re-layout changes:
5,582 cells added, 5,736 removed, 24,294 resized, 33,669 moved, 44,918
nets rerouted. The six SRAMs keep their places and orientations (the
floorplan check and the macro plan, which the kept core fixes).

Mutants
-------

26 of 30 over all modules (2 more proved equivalent) and 17 of 20 in
control logic. The four survivors over all modules are release 1.3's. In
control logic, release 1.3's two remain and a new one, rec's port-0 enable
with test_mode stuck at 0, which changes the memory's pins only in test
mode; ``sram_gates_tb`` fails on it (test-mode check).

Open
----

* Bench time: 57.1, 55.3 and 57.0 s alone on an idle machine, over the 40 s
  limit; the locked bench is release 1.3's.
* Insertion delay moved over 50 ps at ss in clk_smp (-0.11 to -0.13 ns), and
  at clk_apb's and clk_ref's earliest registers: a change for the chip's
  timing, given in the integration notes.
* The route check's margin is thin (one edge over at derates raised by
  0.02).
