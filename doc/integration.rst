DIGNE-ORR integration notes
===========================

``digne_orr`` is a flat hard block with six SRAMs inside. You place it with its
long side south, facing the payload interconnect, and connect its supplies on
the met5 straps. This document lists what you need to connect and constrain
it. The ports and registers are in the DIGNE-ORR interface document.

Views
-----

``make views`` builds the hand-off views from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - Layout, with the SRAM macros' cells merged
   * - LEF
     - Abstract with pins, obstructions on met1 to met4 and the met5 supply
       straps
   * - Liberty
     - One timing view per corner (ss_100C_1v60, tt_025C_1v80,
       ff_n40C_1v95), each written in its own session
   * - Netlist
     - Routed Verilog netlist with scan
   * - SPEF
     - Parasitics at each corner
   * - SDC
     - Constraints for both modes, ``func`` and ``shift``

Clocks
------

Each of clk_smp, clk_ref, clk_pay and clk_apb has its own tree from its port
inside the block, with skew of 0.6 ns or less and insertion delay of 3.5 ns or
less at every corner, SRAM clock pins included. Drive each port with a clock
that has its own source: the four are asynchronous and the block relies on no
phase between them. Any clock can stop in either level, at any time.

In scan shift you drive one 25 MHz test clock into all four clock ports, with
scan_en and test_mode at 1. test_mode holds every internal reset inactive and
deselects every SRAM.

Resets
------

Each domain has its own active-low reset, which you may assert at any time,
with or without its clock, for at least 40 ns. The domain leaves reset on the
eighth edge of its own clock after the release. You do not need to sequence
the resets against each other. When the payload processor resets, assert
rst_pay_n before clk_pay runs again, so that the record link restarts on a
record boundary.

Ports and budgets
-----------------

The south edge holds, from west to east, the sample bus (17 bits), APB (81
bits) and the record link (66 bits), each bus with its bits ascending. Clocks,
resets and test inputs for clk_smp and clk_ref sit low on the west edge, those
for clk_pay and clk_apb low on the east edge, with scan_in on the west and
scan_out on the east.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Clock
     - Budget outside the block
   * - smp_data, smp_valid
     - clk_smp
     - input delay 5.5 ns maximum, 1.0 ns minimum
   * - apb_* inputs and outputs
     - clk_apb
     - 16 ns
   * - rec_data, rec_valid
     - clk_pay
     - output delay 10.0 ns
   * - rec_ready
     - clk_pay
     - input delay 9.0 ns
   * - scan_in, scan_out
     - test clock
     - 16 ns in shift

Budgets count from the mean clock arrival at the block's registers, so the
block's own insertion delay is not part of them. Every input is expected to be
driven like a sky130_fd_sc_hd__buf_4 and every output to see 10 fF.

Power
-----

The block has one supply pair, vccd1 and vssd1, on its met5 straps. Take each
SRAM at 8 mW. The block's static IR drop is held within its share of the 3%
budget; your grid above it adds its own drop.

Scan
----

There are 16 chains, each within one clock domain: 12 on clk_smp, 2 on
clk_apb and one each on clk_pay and clk_ref. scan_in[i] feeds chain i and
scan_out[i] ends it. The SRAMs are not on the chains.
