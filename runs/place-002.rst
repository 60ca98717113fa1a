place-002: 32 correlators
=========================

The RTL moved to 32 acquisition correlators, which took synthesis to 28,957
standard cells (307,899 um2) and 7,053 flops. The outline grew to 2,100.82 by
1,166.88 um at 44.4% by the synthesis area and 45.0% by the floorplan's own
cells, and the spare width across the SRAM row to 91.6 um.

The floorplan check first failed four north keep-outs at 28.8 um. The check
had taken the core's top from the last row's origin, not its top, and read
every north face 2.72 um short; the SRAMs stand 31.56 um from the edge. With
the row height counted the check passed, and the bad case still fails.

.. list-table::
   :header-rows: 1

   * - Clock (func)
     - place-001
     - place-002
   * - clk_smp
     - +0.337
     - -0.016
   * - clk_pay
     - +2.440
     - +3.338
   * - clk_ref
     - +8.489
     - +8.955
   * - clk_apb
     - +14.603
     - +14.410

One endpoint fails at placement, in the tracking correlators::

    u_track.s2_chips[1] -> u_track.u_early.sum_q[22]   11.38 ns against 11.36 ns

The path runs from the chip register through the chip product into six full
adders in series and a carry tree into the accumulator, about 10.7 ns of
logic where a stage should hold about 8. The early, prompt and late sums and
the correlators' sum_q and sum_i follow within 0.35 ns. A register between the
chip products and the accumulator, in the RTL, would clear it; the clock tree
and routing will take more than the 0.016 ns that is missing now.

Not checked at this stage: the clock tree, hold with real clocks, global
routing and congestion, and the SRAM pin slews.

place-003 repeats this run with conb_1 padded by a site on each side ahead
of detailed placement. The failing endpoint stays the same, at -0.018 ns, and
the cell area is unchanged.
