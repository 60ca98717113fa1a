Route-011: release 1.8's layout from the sources
=================================================

Route-011 is built from the sources alone with route-010's flow, on the RTL
of release 1.8: the hand-off cancelled by a command in its own cycle, code
writes and snapshot reads held for two clk_apb cycles after rst_apb_n, no
detection of a bin whose PEAK is 0, and the record FIFO's commit and the
snapshot's completion moved behind the SRAMs' falling-edge writes. Die,
core, pin shapes and pin order are route-008's (sign-off's frozen check),
as are the SRAM places, the power grid and the clock plan. Two flow scripts
changed, each for a failure that the first run of the new netlist showed.

Netlist
-------

Synthesis gives 29,693 standard cells (route-010: 29,710) and 7,206 flops,
five more than route-010: two settle stages and a held-access flag in the
APB slave, and two stages that delay the snapshot's completion. The record
FIFO's commit reuses its step count, and the hand-off cancel is two gates.

Placement density
-----------------

On the first run the route check (``flow/route_check.tcl``, a global route
of the placed and repaired database with 30 congestion rounds) left two
gcell edges over capacity, each by one track, both vertical::

  capacity:9 usage:9   (1324.8, 351.9) - (1331.7, 358.8)
  capacity:12 usage:12 (1428.3, 358.8) - (1435.2, 365.7)

Both lie 40 to 50 um north of the thinned box that leaves tracks for the
nets into the band under rec. Cell density in 30 um bins there was 65 to
74%, against 18 to 40% inside the box and 55 to 66% elsewhere under grid1:
the cells kept out of the box had gathered along its north edge, as they
had along its west and south edges before the eased ring was added. The
eased ring (44%) now also covers one channel width north of rec's corner,
from the west box's edge to the channel west of rec
(``flow/macro_plan.tcl``). The route check then found no edge over
capacity. A box 1.5 channel widths tall, tried beside it, left four edges
over, so the one-width box was kept.

Scan chains
-----------

With five more flops the clk_apb domain has 394, and the stitcher's cut
into two bands fell on a reset synchronizer's unit of eight: the chains
came out at 202 and 192 flops, which the floorplan check fails (more than
eight apart). The stitcher (``flow/scan_stitch.tcl``) now puts a unit that
crosses a cut on the side that leaves the band nearer its share, which
gives 200 and 194. Every one of the 7,206 flops is on one of the 16 chains:
12 clk_smp chains of 508 to 509, clk_apb 200 and 194, clk_pay 496, clk_ref
212 (``make check-floorplan``, ``make check-scan``).

Clocks
------

The tree builder built each tree afresh on the new placement. Against
route-010 at ss, clk_smp's registers are clocked 0.35 to 0.44 ns earlier
(2.312 to 2.458 ns), clk_ref's 0.12 to 0.14 ns earlier, clk_pay's 0.18 to
0.20 ns later, and clk_apb's spread widened to 1.563 to 1.929 ns, so that
the worst skew is now clk_apb's, 0.365 ns in functional mode and 0.377 ns
in shift mode (route-010: 0.240 ns, clk_smp), against the limit of 0.6 ns.
The cause of clk_apb's wider spread was not traced. On the first run of
this netlist, before the stitcher's change, clk_smp had come out at 2.633
to 2.823 ns and the worst skew at 0.190 ns, so the trees move by some
tenths of a nanosecond with the scan order alone. The integration notes
give every domain and corner.

Routing and timing
------------------

The route check's margin is 0, 1 and 29 gcell edges over with
every layer's derate raised by 0, 0.02 and 0.04 of its tracks (``make
route-margin``; route-010: 0, 1 and 2). The detailed router left no
violation.

Sign-off's timing on the routed layout (record run, worst slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss
     - +1.244 (clk_smp)
     - +0.585
   * - func, tt
     - +3.783
     - +0.277
   * - func, ff
     - +4.341
     - +0.142
   * - shift, ss
     - +6.875
     - +0.403
   * - shift, ff
     - +10.287
     - +0.078

The worst setup path at ss is again a correlator's sum fed from the
broadcast leaf (+1.244 ns, route-010: +1.163 ns). The hand-off cancel, the
APB slave's wait and the later commit are not among the worst paths.
Recovery is +4.386 ns at ss and removal +0.137 ns at ff. The flow's own
figures were +0.993 ns (setup, func ss) and +0.086 ns (hold, shift ff).

Spares
------

906 spares of 8,227 um2, 305 of them ties (``scripts/spare_report``), all
free, every kind within reach of every point of the logic area (floorplan
check). Route-010 had 904.
