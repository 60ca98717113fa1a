release-1.8.1: interface corrections, layout route-011
=====================================================

Release 1.8.1 corrects two sentences of the interface that release 1.8
added, each of which gave a cycle the design does not have. rtl/, the
flow, the constraints and the bench are those of release 1.8, so layout
route-011 and its figures stand (runs/release-1.8.rst, runs/route-011.rst).

Corrections
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Interface, Windows
     - Said
     - Says now
   * - Snapshot
     - SNAP_BUSY falls and SNAP_COMPLETE rises at the second clk_smp edge
       after the edge that takes the last pair (edge a + 1027 when every
       pair is valid)
     - at the third clk_smp edge after that edge; edge a + 1027 stands.
       The snapshot run shows it: with clk_smp held high after edge
       a + 1026, STATUS reads 0x10 (SNAP_BUSY) and every read is refused;
       held after a + 1027, it reads 0x20 (SNAP_COMPLETE) and no read is
       refused (``make bench``, snapshot run's log)
   * - Code memory
     - a code write or a snapshot read set up in the first or second
       clk_apb cycle after rst_apb_n waits with apb_pready low until the
       fourth cycle
     - such an access proceeds as if set up in the third cycle, with
       apb_pready low until then. A code write so placed ends in the
       fourth cycle (resets run); apb_slave starts a snapshot read in the
       same cycle, and a snapshot read takes two cycles more than a code
       write, so it ends in the sixth. The bench places no snapshot read
       there (verification plan, Runs)

The model's comment on its level wait says the same; the model's
behaviour is unchanged.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Verdict
   * - ``make bench`` (checkout, before the corrections)
     - ``b592b58``
     - 12 of 12 BENCH PASS, 26.49 s beside nothing else; the snapshot
       run's STATUS after each hold from a + 1022 to a + 1030 quoted above
   * - ``signoff run signoff/digne_orr.toml --only mutants`` (the tool
       row tried again)
     - ``eb5698a``
     - PASS at sign-off's own bars; all 26 of 30, control 17 of 20 with
       survivor 99 (reached_q never reset) not proved equivalent, as at
       release 1.8. ``make mutant-equivalence`` proves both forms of it
       and finds the '>' fault
   * - CI in a clean clone with an empty HOME (``.ci/run``)
     - ``66ec4a7``
     - 6 passed, 0 failed, 497 s

The release commit is ``48c2620``, which adds this record. Runs at it and
at ``66ec4a7``, whose sources are the same but for this record and the
README:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Verdict
   * - ``make signoff THREADS=8`` in a clean clone beside the checkout,
       build/ linked to an empty folder, HOME empty
     - ``66ec4a7``
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults.
       Route-011's and route-008's routed DEFs equal to the checkout's
       byte for byte, route-011's GDS equal but for the timestamps of its
       693 library and structure headers; every project check passed
       (check-clocks, check-scan with 16 chains of 194 to 509 flops,
       check-xprop, check-floorplan and its self-test, bench-stop-restart,
       netlist-stop-restart 16 of 16, check-views at +5.6 ps, units with
       the +pause run); exit 0, 1,480 s.
   * - ``signoff run signoff/digne_orr.toml --release`` (checkout, the
       layout of release 1.8)
     - ``48c2620``
     - SIGNOFF PASS, 31 passed (lock and record among them); not
       applicable: rebuilt, levels, faults. Setup +1.244 ns, hold
       +0.078 ns, power 80.635 mW, 29,693 synthesized cells; mutants 26
       of 30 and 17 of 20, as in release 1.8's record run.

Not done and open
-----------------

Release 1.8's open items stand unchanged (README, Open): the tool row
``control-mutants-18`` (tried again above), the three re-acquisition rows,
the clock insertion moved against route-010, the route check's margin at
+0.04, the spares' area, the KC = 2 trial figures, and the bench's gaps in
the verification plan, which now also lists the snapshot read after
rst_apb_n.
