release-1.6: full-layer revision route-010
==========================================

Release 1.6 is layout route-010 (runs/route-010.rst), built from the sources
alone: re-acquisition folded into the RTL, model and bench with the new held
rule (runs/resweep-trials.rst), every functional flop on a scan chain, and
spares planned by reach. It replaces route-008 and route-009 with the same
die, core, pins and pin order. The layout is that of commit ``b6ab92d``;
commit ``d789500`` adds the record run's figures and raises the bench's
strong_beat watchdog from 16 to 18 ms of simulated time, and is the release
commit. Release 1.5 (route-009) is rebuilt from ``7b1bfb8``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Verdict
   * - ``signoff run signoff/digne_orr.toml --record`` (clone beside the
       checkout, route-010 rebuilt at that commit)
     - ``b6ab92d``
     - SIGNOFF PASS, 30 passed; not applicable: rebuilt, levels, faults,
       record. Rows ``digne_orr`` of runs/signoff.csv.
   * - ``make signoff THREADS=8`` in a clean clone, build/ linked to an
       empty folder
     - ``b6ab92d``
     - route-010 and route-008 (``make previous``) rebuilt byte for byte
       against the checkout's build; every project check passed
       (check-clocks, check-scan, check-xprop, check-floorplan and its
       self-test, bench-stop-restart, netlist-stop-restart, check-views,
       units with its listed ``+pause`` miss). The sign-off run failed on
       its record check alone, since the record rows were not committed
       yet (29 passed; lock not applicable outside the checkout's folder).
   * - ``signoff run signoff/digne_orr.toml --release`` (clone beside the
       checkout, route-010 rebuilt at that commit)
     - ``d789500``
     - SIGNOFF PASS, 31 passed (lock and record among them); not
       applicable: rebuilt, levels, faults.
   * - ``make signoff THREADS=8`` in a clean clone, build/ linked to an
       empty folder, HOME empty
     - ``d789500``
     - SIGNOFF PASS, 30 passed (lock not applicable outside the checkout's
       folder); route-010 and route-008 rebuilt byte for byte against the
       checkout's build; every project check passed, units with its listed
       ``+pause`` miss; exit 0.

CI at ``d789500`` in a clean clone with an empty HOME (``.ci/run``): 6
passed, 0 failed in 881 s (sign-off's function checks with lock not
applicable outside the checkout's folder, placement, equivalence, the
early run, the floorplan check and its self-test).

Timing and power (record run)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-009
     - route-010
   * - setup func ss/tt/ff (ns)
     - +0.782/+4.441/+4.763
     - +1.163/+4.388/+4.718
   * - setup shift ss/tt/ff
     - +7.312/+9.548/+10.460
     - +7.399/+9.547/+10.438
   * - hold func ss/tt/ff
     - +0.539/+0.268/+0.140
     - +0.460/+0.232/+0.142
   * - hold shift ss/tt/ff
     - +0.484/+0.204/+0.099
     - +0.419/+0.164/+0.070
   * - recovery ss, removal ff
     - +6.370, +0.147
     - +5.234, +0.142
   * - power on the workload
     - 80.5 mW
     - 80.9 mW
   * - IR drop
     - 0.04%
     - 0.04%
   * - cell area, placed cells
     - 436,521 µm²
     - 443,141 µm², 40,127
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

The worst setup path at ss runs from the acquisition broadcast's leaf into
correlator 29's sum (+1.163 ns), the family of route-008's worst path. The
worst hold is shift mode at ff, the clk_smp bridge's held write data into
RX_CTRL (+0.070 ns; route-009: into SMP_SCRATCH, +0.099 ns). Func-mode hold
and removal at ss is the time receiver's reset synchronizer into its change
count (+0.460 ns). Sign-off's frozen check against route-008's routed DEF
(pins, pin order, outline) passes.

Clocks
------

Register clock arrival, earliest to latest, from ``make check-clocks`` on
route-010's extracted views (ns; the integration notes give route-009's
beside them):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Move against route-009
   * - clk_smp
     - 2.662 to 2.902
     - 1.476 to 1.582
     - 0.989 to 1.049
     - +0.45 to +0.49 at ss, +0.24 to +0.26 at tt, +0.14 to +0.18 at ff
   * - clk_ref
     - 1.795 to 1.816
     - 0.986 to 1.022
     - 0.664 to 0.698
     - 13 ps or less
   * - clk_pay
     - 1.376 to 1.437
     - 0.755 to 0.798
     - 0.512 to 0.551
     - 17 ps or less
   * - clk_apb
     - 2.022 to 2.110
     - 1.105 to 1.161
     - 0.731 to 0.778
     - +0.14 to +0.16 at ss, +0.08 at tt, +0.05 to +0.06 at ff

Skew is at most 0.240 ns (clk_smp at ss) and insertion at most 2.902 ns,
against 0.6 and 3.5 ns. The hand-off views agree with flat timing within
6.4 ps (``make check-views``; APB outputs at ss, apb_prdata[28]).

Function
--------

* Bench: twelve runs pass. ``make bench`` took 29.07, 29.40 and 29.25 s
  (median 29.25 s) alone on this machine (15 cores, AMD EPYC, load average
  0.0 before the runs), after a build of 118 s; the bench writer's three
  runs beside a load of about 2 took 30.58, 31.09 and 30.86 s. Release
  1.5's bench took 71.0 s on the same host. Sign-off's own build of the
  bench took 49 s for the twelve runs in the record run, 53 s in CI and
  56 s in the clean clone's, beside other runs. Each run prints ``FIGURE
  cycles``: from 8,546 (registers, 0.08 s) to 1,229,157 (strong_beat,
  10.45 s). The build fell from 1,729 s to about 120 to 150 s. The profile
  and budgets are in the verification plan.
* Mutants 26 of 30 (2 more proved equivalent) and 17 of 20 in control
  logic: the release bar of 18 of 20 is missed by one, survivor 100
  (resweep_control's reached_q never reset), which sign-off did not prove
  equivalent. ``make mutant-equivalence`` proves both forms of it equal to
  the RTL at the ports (property-directed reachability, from any start
  after one reset cycle) and finds a real fault of the same register, so
  no test can catch it; the pending row is a tool row. Other survivors: 5,
  11, 28, 30, 93 and 96.
* Coverage 100% of lines (1,258) and 99.5% of branches (605 of 608).
* Gate simulation 24 of 24. Model breaks: ``make bench-model-breaks``
  catches all ten (nine of release 1.5 and the new held rule's).
* Stop-restart on route-010's routed netlist (``make
  netlist-stop-restart``): the four stop runs from three random starts and
  from all ones, 16 of 16 passed. On route-009's netlist the same target
  passed 16 of 16; release 1.5's netlist runs had failed at record 0
  because Verilator made the kit's flip-flop UDPs blocking.
* Re-acquisition trials: 613 of 613 false locks re-armed on time, 1 of
  3,287 true locks re-armed (signoff/pending, resweep-true-lock).

Spares
------

904 spare cells, 8,199 µm², all free (``scripts/spare_report``): by kind
xor2_2, a21oi_2 and o21ai_2 97 each, nor2_2 89, buf_2 43, inv_2 20, nand2_2,
and2_2, or2_2 and mux2_2 14 each, 307 ties; flops on the trees clk_smp 62,
clk_pay 6, clk_apb 4, clk_ref 4; gated groups smp_regs 8, ref_regs 4,
pay_regs 4, apb_regs 4, each behind its own clock gate. The reach test of
the floorplan check passes for every kind.

Open
----

* The re-acquisition trial bar, missed by one true lock (pending row).
* The control mutant bar, 17 of 20 against 18, with survivor 100 proved
  equivalent by the project's own check (pending tool row).
* Clock insertion moved by up to 0.49 ns (clk_smp at ss); the chip must be
  timed again with route-010's views.
* Spares come to 2.4% of the logic cells, under the plan's 2.7 to 3.5%,
  because the long-reach kinds (nand2_2, and2_2, or2_2, mux2_2, inv_2) need
  few cells; every kind covers the logic area.
