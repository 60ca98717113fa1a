cts-001: a first clock tree on place-004
========================================

place-004 is place-003 with the flow's own constraints on test_mode
changed. The flow had timed test_mode from the mean arrival of clk_smp, and
a trial of the clock tree stage showed repair chasing a path from test_mode
into u_apb.u_slave.errors_q[15] at -5.2 ns, then -4.0 ns. The reference
pin's latency of about 3.5 ns came on top of the 4.88 ns input delay, and
the bound between clocks leaves latency out, so the path was charged the
tree twice. Timed from the clock's source it still missed by 1.4 ns,
because test_mode reaches that register as data. test_mode holds still in
both modes, where sign-off holds it by case analysis, so the flow now bounds
it by 40 ns only, which leaves its net's drive to repair.

Placement then came out at -0.166 ns on clk_smp with five endpoints failing,
four in the tracking correlators' sums (u_track.u_late.sum_i[23] worst)
and one in the acquisition squarer (u_acq.u_squarer.high_low[10]). A
trial of the clock tree stage with the timing repair after it, outside the
Makefile's targets, gave these at the slow corner on placement parasitics,
with propagated clocks:

.. list-table::
   :header-rows: 1

   * - Group
     - func WNS (ns)
     - shift WNS (ns)
   * - clk_smp
     - +0.684
     - +16.977
   * - clk_pay
     - +3.906
     - +17.902
   * - clk_ref
     - +11.509
     - +20.937
   * - clk_apb
     - +14.531
     - +17.220
   * - hold
     - +0.327
     - -1.468

Setup closes in both modes after repair. Hold fails in shift, where the
four clocks are timed together and paths between domains see the trees'
different latencies. The flow repairs with the functional constraints only,
so these paths are left for a hold repair under the shift constraints after
the tree. The tree stage is not yet a Makefile target.
