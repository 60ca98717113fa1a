route-003: rec's corner freed, its approach thinned
===================================================

The RTL is that of the commit that holds the code NCO while not tracking
(29,385 cells after synthesis). On it, route-002's flow left 28 tracks of
global-route overflow on 25 gcell edges after the last reroute. route-002's
record gave 10 tracks, which is the router's count before its rerouting
passes, not what was left after them.

Cause
-----

Every overflowed edge lay near rec's south-west corner: on route-002 up to
220 um west of it, and on this RTL all 25 within 70 um of it (tightest area
1,366 by 262 um, 98% of what detailed routing can fill). The band under rec,
300 um high between the SRAM and the south edge, holds about 6,000 cells
(u_time, the APB bridge's pay and ref targets and part of the APB read
logic), and every net into it passes west of that corner. The code and rec
SRAMs' port-0 nets come down the east channel beside rec and turn at the same
corner towards the APB slave's code registers (code_data_q) and the record
writer's address registers (u_time.u_write), which sit there. The 185 nets
through the 23 overflowed edges were these:

.. list-table::
   :header-rows: 1

   * - Nets through the overflowed edges
     - Count
   * - between the band under rec and the logic west of it
     - 82
   * - code's port 0, with their repeaters
     - 43
   * - rec's port 0, with their repeaters
     - 21
   * - clock nets
     - 10
   * - local, within u_time, u_apb or u_code_port
     - 29

Cell density there was no higher than elsewhere (about 55% of the area in
20 um bins, single bins up to 97%), so the overflow came from the through
traffic meeting the local wiring on too few horizontal tracks. Of the 1,850
cells that route-002 placed within 220 um west of the corner, 590 were
repeaters that repair had put on these long nets.

Fix
---

Two 60 um soft blockages keep the corner free: the east channel's last 60 um
beside rec now reach 60 um below rec's lower edge, and the first 60 um under
rec are kept free at the same height. A placement blockage with a density
cap of 40 covers the approach, from 300 um west of the corner to 60 um east
of it and from rec's lower edge down 150 um. It binds global placement only,
which left 22.2% of that box to cells against 54.2% in a box of the same size
to the west. The legalizer takes a partial blockage for a hard one and fails
on the taps under it (DPL-0033), so a hook ahead of detailed placement
removes it. The soft blockages grew the outline to 2,159.24 by 1,199.52 um
of core at 44.7% of the placeable area, with 150.0 um to spare across the
SRAM row.

Each step was judged at global route, on the flow's last incremental route.
The corner strip beside rec alone left 11 tracks on 11 edges, spread 100 to
300 um west of the corner. With the thinned box ending 60 um short of rec,
14 tracks on 12 edges were left at the mouth of the band. With the box
reaching 60 um under rec, 4 tracks were left just west of it, and with the
box 60 um longer to the west, 2 at the corner gcell, which rec half covers.
Keeping the first 60 um under rec free cleared that too. Two further boxes,
one reaching down to the south edge at the same cap and one there at a cap
of 70, moved the overflow to the box's west side (9 and 5 tracks) and were
dropped, as was a placement density of 0.50 (1 track).

Sign-off then failed the port check on scan_out[3], whose chain's last flop
drove the port and its own logic on one net. Global placement buffers no
tied-off port, and the scan outputs are tied off until the chains are
stitched, so the stitching now puts a buffer of its own on each scan output.
With those 16 buffers the flow's last incremental route was one track over
on one edge, at the south edge below the thinned box. met1 is now derated by 40% at
global route, not 45%, and that route ends clean. The detailed router routed
every one of these layouts with no violation.

The grt stage now ends with its own check (``route_check.tcl``), which routes
the database afresh on the flow's layers and capacities and fails on any
edge left over capacity. On route-002's flow for this RTL it failed with
11 places marked (12 edges over by 14 tracks); on route-003 it passes, at
the 45% derate too.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-002 flow
     - route-003
   * - first global routes, overflow (tracks)
     - 5,690 on 2,921 edges
     - 6,882 on 3,981 edges
   * - after the extra passes
     - 27 on 24 edges
     - 2 on 2 edges
   * - after repair and the last reroute
     - 28 on 25 edges
     - 0
   * - fresh route of the result (route_check)
     - 14 on 12 edges
     - 0
   * - detailed-route violations
     - 0
     - 0
   * - antenna violations after routing
     - 0
     - 0
   * - func setup slack, clk_smp at ss (ns)
     - +0.756
     - +0.991
   * - worst hold slack (ns)
     - +0.056
     - +0.092
   * - standard-cell area (um2)
     - \-
     - 424,348

The first routes overflow more than before, because the cells moved out of
the approach raise the density elsewhere, and the extra passes clear all of
it. The flow's last global route and the check end::

    [WARNING GRT-1279] This global route stored no congestion markers.
    route_check: no gcell edge over capacity

The congestion map (``route-003-congestion.png``, OpenROAD's global route of
the same placement and capacities) shows no hot spot at rec's corner, where
``route-002-congestion.png`` shows the warm area.

Timing
------

Routed timing on the kit's extraction rules, one corner per session, worst
slack by group (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_smp
     - clk_pay
     - clk_ref
     - clk_apb
     - Bounded paths
     - Worst hold
   * - func, ss
     - +0.991
     - +3.113
     - +10.706
     - +12.687
     - +3.470
     - +0.377 (asynchronous)
   * - func, ff
     - +4.293
     - +8.160
     - +19.838
     - +16.950
     - +9.514
     - +0.117 (asynchronous)
   * - shift, ss
     - +15.364
     - +17.286
     - +18.708
     - +13.654
     - +6.806
     - +0.475 (clk_smp)
   * - shift, ff
     - +17.563
     - +18.214
     - +21.620
     - +16.950
     - +10.323
     - +0.092 (clk_smp)

Tree latency at ss over every register and SRAM clock pin, early to late
derate: clk_smp 2.231 to 2.642, clk_apb 1.639 to 2.050, clk_ref 1.525 to
1.712, clk_pay 1.540 to 1.752 ns.

Sign-off
--------

The full sign-off run on this layout, before the routed slew repair below,
ended FAIL with 20 checks passing. Of the layout's own classes, drc (0
violations), lvs, routing (0 router violations, 1,657,062 um of wire),
antenna, placement, grid, macros, clocks, slack (45 items, setup +1.119 ns,
hold +0.087 ns), corners and parasitics passed. electrical failed on one
net::

    fail slew/func/ss_100C_1v60: 2 pins over; worst
         u_acq.g_correlator[6].u_correlator.u_gate.u_cell/GATE 0.5154 ns (at most 0.5),
         u_acq._10538_/X 0.5154 ns (at most 0.5)

An or2_0 drives that clock gate's GATE pin over 93 um. The flow's extraction
read 0.4308 ns there, inside the 10% that the routed repair keeps in hand,
and the router trims that margin to 8% where many pins would qualify. The
routed repair now works to a slew of 0.41 ns, which sized the gate up to
or2_1 (0.249 ns). The worst slew left at the flow's extraction is 0.436 ns.
``signoff run --only slack,electrical`` on the repaired layout passed both
(45 and 19 items, setup +1.122 ns, hold +0.086 ns).

bench, gatesim and rtl failed on their open rows alone: the registers and
resets runs and the RTL register check now pass, and their rows were taken
off the open list. The workload run still fails (6 mismatches, TRACK_FREQ
008001c5 against an offset of 00806000 at 982,861 ns), on the RTL and on
both netlists, and so coverage, mutants, power, ir and the two bench goals
stay open. The run was made with ``--record``, and runs/signoff.csv holds
its twelve figures.

The layout classes of the repaired layout (drc, lvs, routing, antenna) were
not run again here. The sign-off target's run from a clean clone covers them.

From a clean clone
------------------

``make signoff THREADS=8`` in a fresh clone of the repository, with its own
build folder, rebuilt everything from the committed files and took 1,936 s
(32 min): about 2 minutes from synthesis to the hand-off views, 17 for the
sign-off run (drc alone 15) and the rest for the project's own checks, most
of it the bench build. Its final.def is byte for byte the one built here.
The sign-off run ended::

    SIGNOFF OPEN digne_orr (not signed off): 22 passed; open: bench, coverage,
    mutants, gatesim, power, ir, goals; not applicable: lock, frozen, rebuilt,
    levels, faults

electrical, slack, drc, lvs, routing, antenna and record passed there on the
repaired layout, and every open class is the failing workload run and what
depends on it. lock had nothing to compare in a clone. check-clocks,
check-scan (760 shift cycles), check-xprop, check-floorplan and
bench-stop-restart each passed, and the target ended with
``bench_stop_restart: PASS`` and exit code 0.
