route-001: first routed layout
==============================

The current RTL (307,940 um2 of synthesized cells) was placed as in
place-005, on an outline of 2,121.06 by 1,188.64 um, and taken through the
clock trees, global and detailed routing, filler cells, the GDS and the
views. Every stage ran in under 20 s on 8 threads, and the flow from the
floorplan to the GDS in about 2 minutes.

Clock trees
-----------

Each clock has one tree from its port, the SRAM clock pins among its sinks,
built with a skew bound of 0.3 ns. A first trial without the bound (cts-001)
had clk_apb at 1.40 to 3.23 ns of latency, because the tree spent skew on
timing. The table gives the extracted latency over every register and SRAM
clock pin after routing, early derate at the low end and late at the high
end, so the spread overstates the skew by the 10% between the derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pins
     - Latency, ss (ns)
     - Spread, ss (ns)
     - Latency, ff (ns)
     - Spread, ff (ns)
   * - clk_smp
     - 6,048
     - 2.757 to 3.404
     - 0.647
     - 0.990 to 1.253
     - 0.263
   * - clk_apb
     - 391
     - 1.787 to 2.318
     - 0.531
     - 0.642 to 0.845
     - 0.202
   * - clk_ref
     - 210
     - 1.727 to 1.999
     - 0.272
     - 0.634 to 0.736
     - 0.102
   * - clk_pay
     - 494
     - 1.068 to 1.282
     - 0.215
     - 0.396 to 0.492
     - 0.096

The tree builder reported its own skew as 143 ps on clk_smp and 186 ps on
clk_apb. clk_smp reaches 3.40 ns at the slow corner with the late derate,
0.1 ns under the 3.5 ns bound. The builder kept to the buf_1 family and
warned that this adds 22% to the latency (CTS-0946).

Shift hold
----------

After the functional repair, the shift constraints alone were read in a
session of their own and hold repaired there::

    worst slack min -1.227
    [INFO RSZ-0032] Inserted 209 hold buffers.
    worst slack min 0.100

This closes the open item of cts-001, where repair under the functional
constraints had left shift hold at -1.468 ns between domains.

Global routing
--------------

The first routes overflowed 11,789 tracks and the extra passes took that to
203. After repair_design (138 buffers) and repair_timing (758 hold buffers
on global-route parasitics), 97 tracks stay over the derated capacity::

    [INFO GRT-9010] 177 gcell edges exceed the adjusted capacity by 199 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1393.8, 69.0) (1421.4, 96.6) um: 106% of what detailed routing can fill

Every edge over lies between x = 1,400 and 1,600 um and below y = 320 um,
at the south-west corner of rec and the mouth of the east channel. The
congestion map (``route-001-congestion.png``, OpenROAD's global route of the
same placement and capacities) shows the hot column from the east channel
down to the south edge. A count of the cells in the box 1,450 to 1,600 by
150 to 320 um gives 494 of u_apb and 551 repair and tree buffers, the APB
slave drawn between the code SRAM's write port and the APB pins. The
placed picture (``route-001-placed.png``) shows the cells packed along the
whole east channel beside the 60 um strip that the soft blockage keeps
free. Routability-driven placement changed nothing here (same overflow).

Detailed routing and antennas
-----------------------------

Detailed routing ended with no violation in 18 s. Antenna repair with a 30%
margin on the global routes added 44 diodes, 21 repeaters and 14 load gates,
and 23 diodes after detailed routing; check_antennas then found no net and
no pin over the rules.

Timing
------

Routed timing on the kit's extraction rules (max at ss_100C_1v60, min at
ff_n40C_1v95), propagated clocks, one corner per session:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_smp setup
     - Worst other setup
     - Worst hold
   * - func, ss
     - +1.005
     - +2.285 (recovery)
     - +0.326
   * - func, ff
     - +4.900
     - +8.396
     - +0.089 (removal)
   * - shift, ss
     - +17.405
     - +7.090
     - +0.465
   * - shift, ff
     - +18.170
     - +10.375
     - +0.084

Sign-off
--------

The full sign-off run on this layout passed layout, grid, antenna,
placement, routing, macros, lvs, slack, corners, clocks, sdc, constrained
and exceptions. Of the layout's own classes, electrical failed::

    fail slew/func/ss_100C_1v60: 11 pins over; worst u_apb.u_slave.code_data_q[21]$_DFF_P_/D
         0.5554 ns (at most 0.5), antbuf17062/A 0.5529 ns (at most 0.5)

The 11 pins lie 0.1% to 11% over the 0.5 ns limit. The flow repaired slew on
global-route estimates, which the kit's extraction reads higher, and one of
the pins is on a repeater that antenna repair added after the last
repair_design. The fix that followed (route-002) repairs slew, load and hold
on the routed design at the extraction's rules with 10% of each limit in
hand.

Not settled here: the global-route overflow of 97 tracks, and the bench,
gatesim, coverage, mutants, power and ir classes, which fail or cannot run
because the workload run of the testbench fails on the RTL.
