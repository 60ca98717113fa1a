route-005: the mended RTL, placed by its route estimate
=======================================================

The RTL of commit ``6b751d2`` mends three faults that the exact specification
exposed (the hand-off carrier word, a stop watcher's first heartbeat level and
the record FIFO's commit edge). They add 18 flip-flops and a 32-bit select,
and move the placement.

Failure
-------

The flow stopped at its own route check: the fresh global route of the
result left two gcell edges a track over, side by side::

    violation type: Horizontal congestion
        comment: capacity:13 usage:14 congestion:1
        bbox = (1428.3000, 82.8000) - (1435.2000, 89.7000) on Layer -
    [INFO GRT-9011] Tightest area (1435.2, 82.8) (1462.8, 110.4) um: 101% of
    what detailed routing can fill

Of the 1,052 cells (fill and taps left out) in the 140 by 120 um around that
spot, 564 belonged to the carrier loop and 231 were repair buffers. The spot
lies under the thinned box west of rec's corner, by the south edge between the
APB and record pin rows, where the wiring along that edge meets the carrier
loop's adders and shifters. On route-004's RTL the carrier loop sat there too,
and the route ended clean with nothing to spare.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Change, judged at global route
     - Route check
     - Kept
   * - met1 derated to 65% of its tracks (from 60%)
     - 1 edge over, moved to rec's north side (99% there)
     - no: it trades one spot for another
   * - one site of padding on each side of the carrier loop's cells, at
       detailed placement only
     - 9 edges over (103% at the same spot)
     - no: the legalizer packed the neighbours tighter
   * - routability-driven global placement (GPL_ROUTABILITY_DRIVEN = 1)
     - clean, tightest area 95%
     - yes

The placer's own route estimate uses the stock layer adjustments, since the
flow's are set ahead of global routing only, so it spreads cells where routes
run short without inflating every cell.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-004
     - route-005
   * - Cells after synthesis
     - 29,385
     - 29,542
   * - Placement slack, clk_smp func (ns)
     - +0.374
     - +0.471
   * - Overflow after the last reroute (tracks)
     - 0
     - 1, which the detailed router routed
   * - Route check (fresh global route)
     - clean
     - clean
   * - func setup slack, clk_smp at ss, flow (ns)
     - +0.991
     - +0.905
   * - worst hold slack, flow (ns)
     - +0.092 (shift, ff)
     - +0.060 (shift, ff, clk_smp)
   * - Router violations
     - 0
     - 0

Sign-off's figures for this layout are in runs/signoff.csv and the release
record.
