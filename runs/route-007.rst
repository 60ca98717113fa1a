route-007: release 1.2, the best-detected sweep rule
=====================================================

Acquisition's control now goes on past a detected bin while each next bin is
detected with a larger PEAK (commit 5296c42), and cancels the hand-off when
STOP, ENABLE = 0 or ACQ_START comes in the stopping decision's cycle (commit
7cd1910). The flow ran again from synthesis with release 1.1's floorplan,
SRAM placement, power grid, density boxes and clock tree settings, with 8
threads at every stage.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - route-006 (release 1.1)
     - 5296c42
     - route-007 (7cd1910)
   * - orr_acq
     - 13,047
     - 12,808
     - 13,106
   * - all standard cells
     - 29,431
     - 28,970
     - 29,359

The RTL adds a flag, a 32-bit register for the best bin's offset and a few
gates. Synthesis maps the whole netlist afresh, so the other units moved by
up to 81 cells each with no change of their own, and the one-gate hand-off
fix alone moved the total by 389 cells.

Failure
-------

Each netlist stopped at the flow's route check, one or two tracks over on a
few gcell edges, at a different place for each placement:

.. list-table::
   :header-rows: 1

   * - Netlist and settings
     - Route check
   * - 5296c42, release 1.1's settings
     - 2 edges, the carrier CORDIC by the south edge west of the eased box
   * - same, eased ring closed south-west of the boxes
     - 2 edges, north-west corner of the thinned box
   * - same, PLACE_DENSITY 0.52
     - 1 edge, grid1's south-west corner
   * - same, eased ring closed and PLACE_DENSITY 0.52
     - 1 edge, north edge of the eased box
   * - same, placer routability target 0.95
     - clean (also with PLACE_DENSITY 0.52)
   * - 7cd1910, target 0.95
     - 19 edges, channel between grid0 and grid1
   * - same, target 0.95 with PLACE_DENSITY 0.52
     - 2 edges
   * - same, target 0.95 with the placer's estimate from the global router
     - 19 edges (no change)
   * - 7cd1910, target 0.90 (route-007)
     - clean
   * - 5296c42, target 0.90
     - 2 edges

The placer's routability mode judges congestion by its own estimate, which
knows nothing of the global router's layer derates. It stopped inflating
cells with its busiest 1% at 0.99 to 1.02 of its target, while the route
check still found edges a track over. A lower target makes it spread the
busiest spots further. The last row shows that the route check's margin is
thin and follows the netlist, so a later netlist can need this judged again.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-006
     - route-007
   * - Overflow after the last reroute (tracks)
     - 1, which the detailed router routed
     - 1, which the detailed router routed
   * - Route check (fresh global route)
     - clean
     - clean
   * - func setup slack, clk_smp at ss, flow (ns)
     - +0.819
     - +0.163
   * - worst setup path, flow
     - tracking's prompt restart into its sum
     - carrier CORDIC step into y (second worst in route-006)
   * - hold slack, worst of both modes, flow (ns)
     - +0.088
     - +0.047 (shift, ff)
   * - Detailed router violations
     - 0
     - 0

The worst setup path moved into the carrier loop's CORDIC, whose shift by
the step count into y was already the second worst path of route-006. Its
slack fell with the placement, not with the RTL change, and no path fails,
so no repair was added. Sign-off's figures for this layout are in
release-1.2 and in runs/signoff.csv.
