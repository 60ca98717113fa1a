power-008: route-008's power against route-007's
=================================================

The same measurement as runs/power-007.rst on route-008 (release 1.4): the
whole workload run from the record run of sign-off (runs/release-1.4.rst),
and the three phases from the window configurations, each with its own
output folder::

    signoff run signoff/windows/acquisition.toml --only power -j 1 --out build/signoff/power008_acquisition
    signoff run signoff/windows/pullin.toml --only power -j 1 --out build/signoff/power008_pullin
    signoff run signoff/windows/tracking.toml --only power -j 1 --out build/signoff/power008_tracking
    scripts/power_breakdown.py build/signoff/W/power/instances.tsv build/flow/final.v [--by kind] [--activity ...]

The bench, the workload and its phases' times are unchanged (the bench is
locked), so the activity is comparable.

By group (mW)
-------------

.. list-table::
   :header-rows: 1

   * - Group
     - Whole run, 007
     - Whole run, 008
     - Acquisition, 007 / 008
     - Pull-in, 007 / 008
     - Tracking, 007 / 008
   * - power_mw
     - 93.735
     - 80.378
     - 101.899 / 88.779
     - 92.596 / 79.213
     - 92.538 / 79.147
   * - macro (SRAMs)
     - 61.201
     - 48.118
     - 61.202 / 48.326
     - 61.201 / 48.086
     - 61.201 / 48.087
   * - sequential
     - 17.069
     - 17.136
     - 22.349 / 22.436
     - 16.307 / 16.371
     - 16.296 / 16.360
   * - clock
     - 10.255
     - 9.717
     - 12.852 / 12.253
     - 9.875 / 9.346
     - 9.875 / 9.345
   * - combinational
     - 5.209
     - 5.408
     - 5.496 / 5.766
     - 5.213 / 5.410
     - 5.166 / 5.354

The block's own share on the whole run fell from 45.735 to 32.378 mW, by
13.36 mW or 29.2%, against the 20% asked (84.6 mW). The SRAM clock edges
went from 13.20 to 0.14 mW: the ports now see an edge only when selected.
The clock group fell by 0.54 mW, since the tree no longer drives the ten
SRAM clock pins in every cycle; the gates' own internal power (10 gates,
0.01 mW) is in it. Sequential and combinational rose by 0.07 and 0.20 mW:
route-008's repair sized and buffered differently (20,400 logic gates
against 19,938), and the 443 spares take 0.05 mW with their ties.

By unit, whole run (mW)
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - route-007
     - route-008
   * - clock trees
     - 10.108
     - 9.555
   * - acquisition: search grid control, peak, squarer, sweep
     - 5.493
     - 5.665
   * - tracking correlators and code NCO
     - 4.692
     - 4.720
   * - carrier NCO, mixer and loop
     - 4.473
     - 4.462
   * - time transfer
     - 3.373
     - 3.374
   * - sample and chip broadcast, delay line
     - 2.231
     - 2.249
   * - 32 acquisition correlators
     - 0.999
     - 1.000
   * - APB, bridges, heartbeats
     - 0.852
     - 0.872
   * - snapshot writer and code port
     - 0.229
     - 0.216
   * - reset synchronizers and trees
     - 0.075
     - 0.075
   * - ties, spares and unconnected cells
     - 0.007
     - 0.055
   * - six SRAMs (clock edges and leakage)
     - 13.201
     - 0.136
   * - total
     - 45.735
     - 32.378

In tracking, where a crosslink pass spends its time, the block's own share
is 31.1 mW against 44.5 mW. Of clk_smp's 6,079 sinks, 2,262 now sit behind
a gate (the 2,256 of route-007 and six SRAM ports), off in every tracking
and pull-in cycle and in 24.3% of acquisition's; all of clk_smp's sink
cycles stopped are 37.2% in tracking and 9.1% in acquisition.

What is left
------------

The candidates of runs/power-007.rst that release 1.4 did not take:

* Acquisition idle in tracking: 5.56 mW of control, peak and squarer logic
  and 2.25 mW of broadcast in the tracking window. Gating it needs a gate
  whose enable covers every register that acquisition loads while idle
  (the epoch counter and the arming path run on), with a unit-bench case
  each; not needed for the target, and not done.
* Enable registers elsewhere: in tracking 3,667 registers are clocked in
  every cycle while their outputs change in under 1% of cycles (11.1 mW
  with their internal power, time transfer 3.1 mW, acquisition 2.8,
  tracking 2.6, carrier loop 1.4). A gate per register bank would take most
  of it; not done.
* The clock trees' 9.6 mW follow the ungated flops; they fall with them.
