place-005: tracking sums registered
===================================

The RTL now registers the tracking correlators' wiped terms ahead of the
accumulators. Synthesis gave 29,057 standard cells (309,414 um2) and 7,123
flops; the outline is 2,105.42 by 1,169.60 um at 44.4% over the placeable
core, with 96.2 um to spare across the SRAM row.

.. list-table::
   :header-rows: 1

   * - Group
     - func WNS (ns)
     - shift WNS (ns)
   * - clk_smp
     - +0.407
     - +17.383
   * - clk_pay
     - +3.530
     - +17.476
   * - clk_ref
     - +8.474
     - +18.852
   * - clk_apb
     - +13.781
     - +15.743
   * - hold (ideal clocks)
     - +0.156
     - +0.277

No endpoint fails at placement in either mode. The floorplan and scan check,
the equivalence of the placed netlist with the RTL and the early sign-off
checks pass. Shift hold after the clock tree (cts-001) is still open.
