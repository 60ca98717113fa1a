Route-009: the re-acquisition ECO on route-008
==============================================

Route-009 is route-008 with the release 1.5 re-acquisition logic
(specification, Re-acquisition): PULL_LIMIT in LOCK_CTRL, the pull and held
counts, the automatic arming joined to the ACQ_START pulse, and RESWEEPS in
RX_STATUS. The release 1.4 sources and flow are unchanged, so ``make``
still builds route-008 byte for byte; ``make eco-gds`` patches a copy of the
sources (``eco/*.patch``) and builds route-009 from route-008's routed
database. The metal-only form asked for first, on route-008's spare cells
alone, was missed in three attempts, so route-009 is the second form: every
cell of route-008 stays where it is, and the new logic takes free sites.

The new logic
-------------

``eco/resweep_patch.sv`` is the new logic alone: the eight PULL_LIMIT flops,
``resweep_control`` from the patched RTL, the OR gate that joins the re-arm
to the ACQ_START pulse, and the OR terms that add PULL_LIMIT and RESWEEPS to
the read data of LOCK_CTRL and RX_STATUS. Its ports are nets of route-008,
named in ``eco/resweep_taps.txt``: the register outputs it reads (tracking
state, lock dumps, the epoch's top bit, ACQ_DONE, DETECTED, ENABLE,
AUTO_HANDOFF, the bridge's held address and write data), the ACQ_START and
STOP pulse nets, and the D pins of the bridge's read-data flops 8 to 19,
which move onto the new OR gates. The ACQ_START pulse net keeps its driver,
and its three loads (two in the sweep sequencer, one in tracking) move onto
the OR gate's output. Synthesis of the patched RTL as a whole is only the
reference of the equivalence checks.

The first form of the patch compared the pull count with PULL_LIMIT in the
arming cycle. Placed and routed, the re-arm then reached the sweep's start
logic at 9.6 ns into the 12.2 ns period, through 8.3 ns of route-008's own
logic behind the ACQ_START pulse, and setup failed by 4.2 ns at ss. The
comparison is now registered, and PULL_LIMIT counts as it was one cycle
before (specification, Re-acquisition); the re-arm then arrives at 5.1 ns.

Metal-only attempts
-------------------

The spare cells are one of each of ten gate kinds in 30 clusters 167 um
apart, and 31 dfrtp_1 of clk_smp spread over the logic area. The new logic
needs 29 reset flops, so it takes nearly every clk_smp spare flop from x =
310 to 2,116 um, and its gates must follow them. The constraints hold every
pin to a 0.5 ns transition: at ss a nor2_1, a21oi_1, o21ai_1 or xor2_1 meets
that only up to 0.011 to 0.014 pF (about 50 um of wire), a buf_2 or inv_2
up to 0.06 pF.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Attempt
     - What was tried
     - Result
   * - 1
     - ``make eco-spares-route``: the logic mapped on the spare kinds
       (181 cells), assigned to spares by annealing with each net held to
       its driver's Liberty load limit, spare buffers added as repeaters
       where a net stayed over (205 spares used: 29 dfrtp_1, 12 buf_2 as
       repeaters), then the flow's routing steps with every repair left
       out, since a repair adds cells
     - Routed with no violation, but at ss 259 setup endpoints fail (worst
       −8.565 ns), clk_smp's register arrivals spread from 2.107 to
       4.044 ns (route-008: 2.085 to 2.522), shift hold fails by up to
       1.793 ns, and 613 pins break the 0.5 ns transition and 20 their load
       limit. Routing only the changed nets, beside route-008's wires, left
       31,841 violations on met1 and met2 at the spare clusters.
   * - 2
     - ``make eco-spares``: the same assignment with each net held to the
       load at which its driver reaches the constraints' 0.5 ns at ss (from
       a 0.3 ns input transition)
     - 127 nets over their limit at the first assignment; repeaters from
       every buffer-capable spare ran out at the 82nd
   * - 3
     - As 2, with the most favourable input transition of the tables
       (0.1 ns)
     - 131 nets over; repeaters ran out at the 79th

The spares are too few and too far apart for a patch of this size: the
logic's 200 nets would need well over a hundred repeaters, against 30
buf_2 and 30 inv_2, and no assignment keeps the counters' flops near their
gates. The cells involved are all of it (the 29 flops and the pull count's
comparison above all); no subset of the function fits.

The placement-keeping form
--------------------------

``make eco-route`` maps the logic for clk_smp's period with the design's
own cell set (``make eco-logic``: 130 cells, 29 of them dfrtp_1), places
each cell near its taps (``scripts/eco_assign --free``) and hands the
database to the flow:

#. ``flow/eco_route.tcl`` joins the cells and nets, removes the filler
   cells, legalizes the new cells in free sites with every cell of route-008
   locked (largest move 20 um), drops the wires of every net whose pins
   changed, and holds route-008's cells locked and dont_touch for the steps
   that follow. Each PULL_LIMIT flop sits beside its own leaf of LOCK_CTRL's
   gated clock tree, and each other new flop on a clk_smp leaf that feeds
   only flops, at most two new flops to a leaf.
#. ``flow/eco_shift_hold.tcl`` repairs hold under the shift constraints, as
   the base flow does after the tree (5 hold buffers).
#. The flow's global routing with its repairs (73 buffers for transition
   and load, 2 for setup, and 6 cells of the logic rebuilt as 18),
   detailed routing with the routed repair (14 buffers for transition and
   load, 12 for hold), and filler cells. The antenna repair at global routing is left
   out: its diodes beside the SRAMs failed the placement check, and the
   detailed router leaves no antenna violation.
#. ``flow/eco_restore.tcl`` unlocks route-008's cells and gives back their
   dont_touch.

The first trial attached each new flop to the nearest net named as a clock
leaf. Some of those nets feed clock gates, not flops, and the flops there
came 0.26 ns early; another put four flops on one inv_1 leaf of LOCK_CTRL's
tree, 0.25 ns late, and clk_smp's spread reached 0.88 ns against the 0.6 ns
limit. Leaves that feed only flops, and one PULL_LIMIT flop per gated leaf,
brought it back to route-008's.

Route-009 against route-008 (the DEFs compared by cell; sign-off's frozen
check passes with placement, pins, pin order and outline kept):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-008
     - route-009
   * - Cells of route-008 moved, removed or resized
     - 
     - 0, 0, 0
   * - New cells (besides filler cells)
     - 
     - 247: 124 of the mapped logic and 18 that the setup repair rebuilt
       from 6 more of its 130, 88 buffers for transition and load, 17 hold
       buffers (5 in the shift step, 12 in the routed repair)
   * - Filler cells
     - 
     - 438 taken out, 254 put back, 91 of the same names resized
   * - Nets routed anew
     - 
     - 173 (the changed nets alone)
   * - Detailed-routing violations
     - 0
     - 0
   * - clk_smp register arrival, ss (own timing)
     - 2.085 to 2.522 ns
     - 2.086 to 2.533 ns
   * - Setup clk_smp, ss, functional (own timing)
     - 
     - +0.630 ns
   * - Hold, ff, shift (own timing)
     - +0.104 ns
     - +0.113 ns

Masks
-----

``make eco-masks`` compares the two GDS files layer by layer
(``scripts/gds_layer_diff.py``). Of their 52 layers, 19 differ: the cell
layers where the new cells sit (diff 65/20, poly 66/20, licon1 66/44, li1
67/20, the implants nsdm 94/20 and psdm 95/20, the cell outlines 236/0),
the routing of the changed nets (mcon 67/44, met1 68/20, via 68/44, met2
69/20, via2 69/44, met3 70/20, via3 70/44, met4 71/20) and four pin and
marker layers (64/16, 67/16, 68/16, 122/16). N-well (64/20), via4 (71/44)
and met5 (72/20) are unchanged.

The worst setup path of route-009 at ss runs from DETECTED through the
empty-sweep re-arm into the sweep's start logic (the delay line's code
index), +0.630 ns in the flow's own timing. Sign-off's figures are in
runs/release-1.5.rst.
