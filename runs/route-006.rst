route-006: SRAM timing scaled to each corner
============================================

The constraints now scale the SRAMs' typical timing to each corner (late
delay 2.14 and setup check 3.52 at ss, early delay 0.55 and 0.024 ns more
hold uncertainty at ff, as the integration notes derive). The constraints
are inputs of synthesis and of every later stage, so the flow ran again from
synthesis on the same RTL.

Before the layout was rebuilt, route-005 was timed with the new constraints.
Every path into and out of each SRAM kind still passed at both corners. The
worst setup path out of an SRAM lost 0.36 ns at ss (code's read port into
the code-port register, +2.529 to +2.167 ns), and the worst hold path into
one lost 24 ps at ff (+0.199 to +0.175 ns, snap0's data input). No repair
was needed for them.

Failure
-------

With the worst of both corners' factors, synthesis mapped 29,431 cells, 111
fewer than for route-005. The rebuilt layout stopped at the flow's route
check, with one gcell edge a track over::

    violation type: Horizontal congestion
        comment: capacity:12 usage:13 congestion:1
        bbox = (1317.9000, 179.4000) - (1324.8000, 186.3000) on Layer -

The spot lies on the west edge of the thinned box west of rec's corner,
whose density cap of 40% keeps cells out of it. route-005 had once failed
the same way on that box's south edge (1428, 82 um). Cells kept out of the
box gather along its edges, so the density jumps from 40% to the full 55%
right where the traffic into the band under rec passes.

Fix
---

Two boxes capped at 44%, one west of the thinned box (three channel widths
wide) and one under it down to the core's edge, step the density down to the
box. Judged at global route, caps of 47% and 44% both passed the route check
(tightest area 100% and 99%); 44% was kept for its margin.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-005
     - route-006
   * - Cells after synthesis
     - 29,542
     - 29,431
   * - Overflow after the last reroute (tracks)
     - 1, which the detailed router routed
     - 1, which the detailed router routed
   * - Route check (fresh global route)
     - clean, tightest 95%
     - clean, tightest 99%
   * - func setup slack, clk_smp at ss, flow (ns)
     - +0.905
     - +0.819
   * - worst hold slack, flow (ns)
     - +0.060 (shift, ff)
     - +0.088 (shift, ff, clk_smp)
   * - worst SRAM setup slack at ss, flow (ns)
     - +2.167 (with the new factors)
     - +2.047 (code's read port)
   * - worst SRAM hold slack at ff, flow (ns)
     - +0.175 (with the new factors)
     - +0.189 (snap0's data input)
   * - Router violations, antennas
     - 0, 0
     - 0, 0

Sign-off's figures for this layout are in runs/signoff.csv and the release
record.
