Runs
====

Each row is one run of the flow at full size. Slack is the functional mode's
clk_smp at ss_100C_1v60 with 5% derates and the SDC's uncertainty; before the
clock tree it is taken with ideal clocks, and so is hold. After routing,
slack comes from the kit's extraction rules, and hold is the worst over both
modes at both corners. Overflow is the global router's, in tracks over the
derated capacity, and DRC the detailed router's count. Area is the
standard-cell area of the layout (taps and fill left out). A dash marks a
figure that the stage reached does not give yet.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 10 10 10 8 14

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - place-001
     - detailed placement
     - +0.337
     - 0.000
     - +0.180
     - \-
     - \-
     - 369,501
   * - place-002
     - detailed placement
     - -0.016
     - -0.016
     - +0.177
     - \-
     - \-
     - 401,215
   * - place-003
     - detailed placement
     - -0.018
     - -0.018
     - +0.180
     - \-
     - \-
     - 401,215
   * - place-004
     - detailed placement
     - -0.166
     - -0.345
     - +0.167
     - \-
     - \-
     - 401,521
   * - cts-001
     - clock tree, repaired (trial)
     - +0.684
     - 0.000
     - +0.327 (shift -1.468)
     - \-
     - \-
     - \-
   * - place-005
     - detailed placement
     - +0.407
     - 0.000
     - +0.156
     - \-
     - \-
     - 404,004
   * - route-001
     - GDS, full sign-off
     - +1.005
     - 0.000
     - +0.084
     - 97
     - 0
     - 433,950
   * - route-002
     - GDS, slack and electrical
     - +0.971
     - 0.000
     - +0.060
     - 28 (10 before the last reroute)
     - 0
     - 418,036
   * - route-003
     - GDS, full sign-off
     - +0.991
     - 0.000
     - +0.092
     - 0
     - 0
     - 424,348
   * - route-004
     - GDS, sign-off less function
     - +0.991
     - 0.000
     - +0.092
     - 0
     - 0
     - 424,348
   * - route-005
     - GDS, full sign-off
     - +0.905
     - 0.000
     - +0.060
     - 1
     - 0
     - see release-1.0
   * - route-006
     - GDS, full sign-off
     - +0.819
     - 0.000
     - +0.088
     - 1 (routed by the detailed router)
     - 0
     - see release-1.1
   * - route-007
     - GDS, full sign-off
     - +0.163
     - 0.000
     - +0.047
     - 1 (routed by the detailed router)
     - 0
     - see release-1.2 and release-1.3
   * - route-008
     - GDS, full sign-off
     - +0.989
     - 0.000
     - +0.111
     - 1 (routed by the detailed router)
     - 0
     - see route-008 and release-1.4
   * - route-009 metal-only (attempt 1)
     - GDS, route-008's spares alone, no repair
     - -8.565
     - -1057.985
     - -1.793
     - 3 (routed by the detailed router)
     - 0
     - see route-009
   * - route-009
     - GDS, full sign-off (ECO of route-008)
     - +0.630
     - 0.000
     - +0.113
     - 1 (routed by the detailed router)
     - 0
     - 436,521
   * - route-010
     - GDS, full sign-off (from the sources, new spares)
     - +1.030
     - 0.000
     - +0.100
     - 0 (route check; 0, 1 and 2 edges at derates +0, +0.02, +0.04)
     - 0
     - 443,142
   * - route-011, first netlist run
     - global route (release 1.8's RTL, route-010's flow; slack and hold at placement)
     - +0.453
     - 0.000
     - +0.161
     - 2 edges over (route check), north of the thinned box
     - \-
     - \-
   * - route-011
     - GDS, full sign-off (from the sources, eased box north of rec's corner, scan bands cut to the nearer side)
     - +0.993
     - 0.000
     - +0.086
     - 0 (route check; 0, 1 and 29 edges at derates +0, +0.02, +0.04)
     - 0
     - 438,392
   * - route-011, SRAM clock pins with their own clocks' setup values
     - global route (release 1.8.2's first constraints, synthesis 30,437 cells; slack and hold at placement)
     - +0.633
     - 0.000
     - +0.166
     - 3 edges over (route check), south-east of snap0 and under grid1
     - \-
     - \-
   * - route-011, SRAM clock pins at 1.0 ns in the flow too
     - global route (synthesis 29,693 cells again; slack and hold at placement)
     - +0.284
     - 0.000
     - +0.128
     - 1 edge over (route check), in the channel between grid0 and grid1
     - \-
     - \-
   * - route-011, release 1.8.2
     - GDS (flow constraints give each SRAM clock pin its own clocks' value); DEF, netlist and GDS as route-011's
     - +0.993
     - 0.000
     - +0.086
     - 0 (route check)
     - 0
     - 438,392
