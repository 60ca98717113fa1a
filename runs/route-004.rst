route-004: the routed repair through a tools hook
=================================================

The routed step's repair command moved from the layout script into a hook
under ``tools/``, which the flow's ``POST_DETAIL_ROUTE_TCL`` sources, and the
make include that binds it changed. Synthesis is keyed on that include, so
the whole flow ran again from synthesis on the RTL of route-003, at eight
threads, in 88 s of wall time.

Nothing else changed, and the layout came out the same. The flow's own
reports and sign-off (``--only logic,timing,layout,decks``) give route-003's
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-003
     - route-004
   * - Cells after synthesis
     - 29,385
     - 29,385
   * - Overflow after the last reroute (tracks)
     - 0
     - 0
   * - func setup slack, clk_smp at ss, flow (ns)
     - +0.991
     - +0.991
   * - worst hold slack, flow (ns)
     - +0.092
     - +0.092
   * - setup / hold slack, sign-off (ns)
     - +1.122 / +0.086
     - +1.122 / +0.086
   * - cell area, sign-off (um2)
     - 424,348
     - 424,348
   * - DRC, LVS, antennas
     - clean
     - clean

In that sign-off run, power and ir failed because the workload run then in
the working tree, which was being rewritten, failed on the final netlist.
Those two checks were not judged on this layout; the full sign-off run of the
closing layout judges them.
