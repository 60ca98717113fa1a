route-002: east channel kept free, repair on extracted parasitics
=================================================================

Two changes follow route-001. The soft blockage east of grid1 now covers
the whole east channel up to the code column, not only its 60 um beside
grid1, because the channel carries the code and rec SRAMs' port nets and
its cells had packed against them. The floorplan step then grew the outline
to keep the placeable core at 44.6%: the core is 2,144.52 by 1,191.36 um
(die 2,164.76 by 1,213.12 um), with 135.3 um to spare across the SRAM row.
And the routed design is now repaired on the kit's extraction rules (max, at
the slow corner) with 10% of the slew and load limits in hand, which
route-001's 11 slew misses at sign-off called for.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-001
     - route-002
   * - first global routes, overflow (tracks)
     - 11,789
     - 5,547
   * - after repair, overflow (tracks)
     - 97 on 177 edges
     - 10 on 25 edges
   * - detailed-route violations
     - 0
     - 0
   * - sign-off slew misses at ss
     - 11 (worst 0.5554 ns)
     - 0
   * - sign-off setup slack (ns)
     - +1.078
     - +1.110
   * - sign-off hold slack (ns)
     - +0.054
     - +0.041
   * - clk_smp latency at ss (ns)
     - 2.757 to 3.404
     - 2.276 to 2.792
   * - standard-cell area (um2)
     - 433,950
     - 418,036

The remaining overflow sits west of rec's lower half (tightest gcell at
1,393.8 by 262.2 um, 98% of what detailed routing can fill) and has free
tracks on every edge, as the congestion map (``route-002-congestion.png``)
shows: the east channel is cool now, and the warm area is the APB slave
between the code SRAM's write port and the APB pins. The routed repair
found no pin over its limits on the new placement and changed nothing.

Routed timing, extracted, worst by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss
     - +0.971 (clk_smp)
     - +0.300 (removal)
   * - func, ff
     - +4.752 (clk_smp)
     - +0.097 (removal)
   * - shift, ss
     - +7.050 (bounded ports)
     - +0.408 (clk_smp)
   * - shift, ff
     - +10.433 (bounded ports)
     - +0.060 (clk_smp)

Tree latency at ss over every register and SRAM clock pin, early to late
derate: clk_smp 2.276 to 2.792, clk_apb 1.620 to 2.103, clk_ref 1.823 to
2.053, clk_pay 1.200 to 1.434. At ff the widest spread is 0.171 ns.

``signoff run --only slack,electrical`` on this layout passed both (45 and
19 items). The full sign-off run was made on route-001; its layout classes
(drc, lvs, routing, antenna, grid, placement, clocks) have not been run
again on route-002. The global-route overflow of 10 tracks is still open.
