route-008: release 1.4, SRAM port clock gates and spare cells
==============================================================

Release 1.4 gates each SRAM port's clock with its select (commit e47a2d0,
runs/power-007.rst gives the reason) and adds spare cells for metal-only
fixes. It replaces route-007 in the chip as it stands: the same die, core,
pins in the same order, SRAM places and orientations, and power grid. The
flow ran from synthesis with 8 threads at every stage.

Synthesis
---------

29,407 standard cells (route-007: 29,359) of 311,231 um2; the ten clock gates
and their enables are in the memory wrappers, counted at the top level
(224 cells, 2,167 um2). The core that the cell area gives at the 45%
starting utilization is route-007's, 441 rows of 4,694 sites, which
flow/config.mk now keeps (CORE_ROWS, CORE_SITES) whatever the area.

Spare cells
-----------

flow/spares.tcl adds 443 cells after global placement: 298 gates (30 each of
inv_2, buf_2, nand2_1, nor2_1, and2_1, or2_1, xor2_1, mux2_1, o21ai_1 and 29
a21oi_1) in 30 clusters on a 166.9 um grid over the logic area, 76 flops
(38 dfrtp_1, 38 dfxtp_1) in groups over each domain's flops (clk_smp 62,
clk_pay 6, clk_apb 4, clk_ref 4), and 68 conb_1 ties. They are 1.0% of the
logic cells, 1.2% with the ties. ``scripts/spare_report build/flow/final.def``
finds all 443 in the final layout, every gate and flop free.

Attempts
--------

Each row is one run of the flow from the stage that changed. "Route check"
is the flow's fresh global route with its layer derates, which must leave
no gcell edge over capacity; "latency" is the mean register clock arrival
after the tree at ss with placement parasitics, against route-007's
(clk_smp 2.519, clk_ref 1.880, clk_pay 1.511, clk_apb 1.963 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Settings
     - Route check
     - Latency
   * - SRAM gates, no spares, route-007's settings
     - 1 edge, by the carrier loop 140 um above the APB pins
     - clk_smp +0.3 ns at the final layout
   * - spares; SRAM pins on the port net while the tree is built, then
       the gate in place of the pin's leaf buffer
     - clean
     - every tree 0.5 to 0.9 ns late: the builder took clkbuf alone
   * - spares, SRAM gates in the tree
     - clean
     - clk_smp -0.33 ns, clk_apb +0.10
   * - same, with the latency trim (a buffer at the root)
     - 2 edges, same place
     - clk_smp +0.02
   * - same, density eased over the APB pin row
     - 2 edges, moved east of the box
     - clk_apb +0.34
   * - placer target 0.85
     - clean
     - every tree 0.1 to 0.5 ns late: the builder took buf alone
   * - target 0.85, tree held to the clkbuf and inv families
     - 2 edges, by rec's west edge and over the APB pins
     - clk_apb +0.10, the rest within 0.05
   * - target 0.80, PLACE_DENSITY 0.52 (route-008)
     - clean
     - clk_smp -0.051, clk_ref +0.054 with one root buffer, clk_pay
       -0.036, clk_apb +0.037

The eased box over the APB pins was taken out again. The tree builder picks
its cell family from the netlist when none is named, and its pick changed
with the placement; CTS_ARGS now names route-007's families. Two more
placements with 4 threads, at 0.80 with 0.55 and at 0.85 with 0.52, also
routed clean; the second made clk_smp's tree 0.47 ns late, which the trim
cannot take back (it only adds delay).

Route check margin
------------------

``make route-margin`` routes afresh as the route check does with every
layer's derate raised by 0.02 and by 0.04 of its tracks:

.. list-table::
   :header-rows: 1

   * - Derates raised by
     - route-007
     - route-008
   * - 0 (the route check)
     - 0 edges
     - 0 edges
   * - 0.02
     - 2
     - 1
   * - 0.04
     - 9
     - 3

route-008's margin is a little wider than route-007's but still thin: a
fiftieth of the tracks more per layer leaves an edge over.

Picture
-------

doc/layout.png (``make pictures``) is route-008's routed layout; the logic
keeps route-007's inverted T under the six SRAMs.
