power-007: where route-007's power goes
========================================

Release 1.3 (layout route-007) takes 93.7 mW on the workload run
(``test=workload,seed=1``) at tt_025C_1v80. Of that, 48 mW is the 8 mW per
SRAM that the sign-off configuration adds for each of the six memories, so the
block's own share is 45.7 mW. This run splits it by group, by unit and by
phase of the same workload, to find what release 1.4 can recover.

Commands
--------

Each run is sign-off's power check alone on route-007, in a checkout of
release 1.3's commit (``0fe96ff``) with route-007's build, each with its own
output folder::

    signoff run signoff/digne_orr.toml --only power -j 3 --out build/signoff/power007_full
    signoff run signoff/windows/acquisition.toml --only power -j 3 --out build/signoff/power007_acquisition
    signoff run signoff/windows/pullin.toml --only power -j 3 --out build/signoff/power007_pullin
    signoff run signoff/windows/tracking.toml --only power -j 3 --out build/signoff/power007_tracking
    scripts/power_breakdown.py build/signoff/power007_W/power/instances.tsv build/flow/final.v
    scripts/power_breakdown.py build/signoff/power007_W/power/instances.tsv build/flow/final.v \
        --activity build/signoff/power007_W/activity/activity.tcl

The window configurations (signoff/windows/) are the sign-off configuration
with ``[power] from_ns``/``to_ns`` set to the phase's start and end as the
bench's log of the workload run prints them: the acquisition sweep from the
bring-up's end (5,181 ns) to the sweep's result (904,101 ns, 0.90 ms), pull-in
from there to lock (1,474,781 ns, 0.57 ms), and tracking with records from
lock to the end of the run (7,040,411 ns, 5.57 ms, 79% of the run).
scripts/power_breakdown.py gives each cell to a unit: cells that keep a
unit's name by that name, and repair buffers, tree buffers and other unnamed
cells by what they drive (only clock pins: the clock tree; only reset pins:
the reset trees; else the unit of the first named cell downstream).

By group (mW)
-------------

.. list-table::
   :header-rows: 1

   * - Group
     - Whole run
     - Acquisition
     - Pull-in
     - Tracking
   * - power_mw
     - 93.735
     - 101.899
     - 92.596
     - 92.538
   * - macro (SRAMs)
     - 61.201
     - 61.202
     - 61.201
     - 61.201
   * - sequential
     - 17.069
     - 22.349
     - 16.307
     - 16.296
   * - clock
     - 10.255
     - 12.852
     - 9.875
     - 9.875
   * - combinational
     - 5.209
     - 5.496
     - 5.213
     - 5.166
   * - leakage
     - 0.074
     - 0.074
     - 0.074
     - 0.074
   * - internal
     - 35.511
     - 41.311
     - 34.687
     - 34.661
   * - switching
     - 10.150
     - 12.514
     - 9.836
     - 9.803

Internal power (inside the cells, most of it at flop and buffer clock pins)
is 78% of the logic's share. By kind of cell over the whole run: flip-flops
17.07 mW (7,207 cells), SRAM clock edges 13.20, clock buffers and inverters
9.48 (919), logic gates 3.00 (19,938), buffers and delay cells 2.85 (11,245),
clock gates 0.15 (55).

By unit (mW, block's own share)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Whole run
     - Acquisition
     - Pull-in
     - Tracking
   * - clock trees (buffers, inverters)
     - 679
     - 10.108
     - 12.488
     - 9.760
     - 9.760
   * - acquisition: search grid control, peak, squarer, sweep
     - 12,921
     - 5.493
     - 6.188
     - 5.390
     - 5.393
   * - tracking correlators and code NCO
     - 6,013
     - 4.692
     - 4.243
     - 4.758
     - 4.759
   * - carrier NCO, mixer and loop
     - 6,860
     - 4.473
     - 4.431
     - 4.532
     - 4.475
   * - time transfer
     - 3,973
     - 3.373
     - 3.292
     - 3.380
     - 3.385
   * - sample and chip broadcast, delay line
     - 681
     - 2.231
     - 2.246
     - 2.228
     - 2.230
   * - 32 acquisition correlators
     - 2,205
     - 0.999
     - 6.608
     - 0.178
     - 0.178
   * - APB, bridges, heartbeats
     - 4,173
     - 0.852
     - 0.861
     - 0.861
     - 0.850
   * - snapshot writer and code port
     - 492
     - 0.229
     - 0.223
     - 0.230
     - 0.230
   * - reset synchronizers
     - 40
     - 0.075
     - 0.075
     - 0.075
     - 0.075
   * - reset trees
     - 229
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - SRAM rec
     - 
     - 2.541
     - 2.541
     - 2.541
     - 2.541
   * - SRAM grid0, grid1
     - 
     - 2.282 each
     - 2.283 each
     - 2.281 each
     - 2.281 each
   * - SRAM code
     - 
     - 2.062
     - 2.062
     - 2.062
     - 2.062
   * - SRAM snap0, snap1
     - 
     - 2.018 each
     - 2.018 each
     - 2.018 each
     - 2.018 each
   * - total
     - 
     - 45.735
     - 53.899
     - 44.596
     - 44.538

The SRAM rows are the macro group less the 8 mW allowance, per memory. The
kit's SRAM Liberty charges each clk0 and clk1 edge alike, selected or not
(at tt 9.59 pJ for the 32x256 and 13.8 pJ for the 32x512), so each row is the
clock rate of its ports and nothing else: the same 13.2 mW in every phase,
although grid0 and grid1 work only in the acquisition sweep, snap0 and snap1
only during a snapshot and its reads, and the code, rec write and rec read
ports once in hundreds of cycles. Only a stopped SRAM clock lowers the figure.

Clock gating and idle registers
-------------------------------

.. list-table::
   :header-rows: 1

   * - clk_smp, 6,079 sinks
     - Acquisition
     - Pull-in
     - Tracking
   * - sinks behind a clock gate
     - 2,256
     - 2,256
     - 2,256
   * - their cycles with the gate off
     - 24.1%
     - 100%
     - 100%
   * - all clk_smp sink cycles stopped
     - 9.0%
     - 37.1%
     - 37.1%

The 2,256 gated sinks are the 32 correlators' sums and dumps (1,920), the
clk_smp registers of the APB map (267), the bridge target's read data (33)
and the snapshot writer (36). The other 3,823 clk_smp sinks,
the six SRAMs' ten clock pins among them, are clocked in every cycle of every
phase.

In the tracking window 3,667 registers are clocked in every cycle while their
output changes in under 1% of the cycles; they take 11.1 mW with their
internal power: time transfer 1,070 flops (3.06 mW), acquisition's control
834 (2.84), tracking 760 (2.61), carrier loop 412 (1.37), APB 376 (0.57), the
broadcast 139 (0.46). Most are registers with a load enable that synthesis
built as a multiplexer in front of an ungated flop, which costs about 3.3 uW
per flop at 81.84 MHz whether or not it loads.

What the figures point to
-------------------------

1. The SRAM clocks: 13.2 mW, 29% of the block's share, for ports that are
   selected in a small fraction of the cycles. A gate on each port's clock
   that opens only in the cycles that select it recovers nearly all of it
   in tracking.
2. Acquisition idle in tracking: its control, peak and squarer logic (5.39
   mW) and the broadcast (2.23 mW) run on while the sweep is over; about 3.3
   mW of it is ungated enable registers.
3. Enable registers elsewhere (time transfer, tracking, carrier loop): 7 mW
   of flops that hold their value; gating them needs a gate per register
   bank.
4. The clock trees: 10.1 mW, of which the leaf buffers that drive the
   ungated flops are most; they fall with every flop taken behind a gate.
