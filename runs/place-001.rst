place-001: first placement at full size
=======================================

The RTL had 24 acquisition correlators. Synthesis gave 26,666 standard cells
(283,094 um2), of which 6,484 are flops, and the six SRAMs (1,357,049 um2).
Counted at their scan twins' size the cells take 323,662 um2, and the outline
was derived from that.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - u_acq
     - 10,534
     - 113,690
   * - u_track
     - 4,727
     - 45,291
   * - u_carrier
     - 3,865
     - 30,614
   * - u_time
     - 3,105
     - 38,985
   * - u_apb
     - 2,639
     - 33,771
   * - u_frontend
     - 1,440
     - 16,497
   * - u_snap, u_code_port, top level
     - 356
     - 4,245

Outline
-------

At 45% over the placeable core the outline came to 2,071.38 by 1,150.56 um.
The first try printed a spare width of 2.1 um and failed, because the script
took both 60 um channels east of grid1 off the spare; a pipe in the Makefile
hid that exit code, so the floorplan went on with the outline of an earlier
trial until the recipe was mended. With the spare counted past one channel,
the row leaves 62.1 um, just over the 60 um margin, and the band under the
west column is 157.6 um high::

    floorplan: placeable core              715316 um2
    floorplan: utilization                   45.2 %
    floorplan: spare width                   62.1 um

Turned SRAM supplies
--------------------

With the grids turned, the core's met5 straps run along their met4 bars and
never cross them, and the grid checker found both grids' supplies cut off
(PSM-0069 on VSS). A macro grid with its own met5 straps did not help: its
straps end at the SRAM's edge and were removed as floating. The straps along
the bars are now core straps that run the width of the core, one set of a
ground and a power strap for each pair of bars, and the regular met5 straps
step 13.505 um so that 50 steps separate the two pairs and none comes within
spacing of them. Both supply nets then passed the connectivity check.

Result
------

Every clock met at placement, with clk_smp the closest (+0.337 ns); the
scan shift mode met by over 14 ns. The flow's gates passed: legal placement,
no unconstrained endpoint, every bound between clocks timing some path, six
SRAMs fixed and supplied. The placed netlist proved equivalent to the RTL
with scan_en at 0, and ``signoff run --early`` ended PARTIAL with lock,
placement, constrained, sdc and exceptions passing. Its sdc check had first
failed because the functional SDC gave the scan ports delays and the shift
SDC gave the functional ports delays, which the limits give only in the other
mode; each mode now bounds those ports like asynchronous ones.
