release-1.8.2: SRAM clock pin uncertainty, layout route-011
===========================================================

Release 1.8.2 corrects the clock uncertainty that both modes' constraints
set at the SRAM clock pins. rtl/, the bench and the layout are release
1.8's: the flow rebuilds route-011 byte for byte from these sources, so its
figures stand (runs/release-1.8.rst, runs/route-011.rst). What changes is
the constraints, the hand-off SDC and setup into the SRAMs.

The fault
---------

Both modes gave every SRAM clock pin a pin-level clock uncertainty with
``-hold`` alone, which breaks the kit's rules on constraints (rule names
``digne_orr:sdc:uncertainty/func`` and ``digne_orr:sdc:uncertainty/shift``,
each naming ``code.u_macro/clk0``, ``code.u_macro/clk1``,
``grid0.u_macro/clk0`` and nine more pins). Sign-off's own constraint check
does not look for it. OpenSTA takes a pin's uncertainty in place of its
clock's for setup and hold alike, so every setup check into an SRAM was
timed with no setup uncertainty. On route-011 in OpenROAD, with parasitics
left out, code's ``addr1[0]`` read 8.385 ns of slack with the old
constraints and 8.015 ns with clk_smp's 0.37 ns.

The mend
--------

* Each mode keeps a table of its clocks' setup uncertainty and sets the
  clocks from it. Every SRAM clock pin that a clock reaches gets both a
  setup value, the table's largest (1.0 ns in both modes), and the hold
  value with the SRAM bound (0.056 ns at tt and ss, 0.074 ns at ff). The
  tied-off second ports of grid0 and grid1 get neither, as no check is
  made there.
* One value serves all the pins because sign-off's constraint check reads
  a pin's value as one for every clock. With each pin given its own
  clock's value it failed ``uncertainty/func`` (clk_apb, clk_pay and
  clk_ref read 0.37 ns against 1.0, 0.6 and 0.5 ns). So setup into the
  clk_smp and clk_pay SRAM ports is timed with 0.63 and 0.4 ns more
  uncertainty than their clocks give. The worst of them, code's addr1
  from clk_smp, has 5.977 ns of slack at ss in the flow's corner timing
  (6.607 ns with clk_smp's own value). The integration notes list this
  as a known weakness.
* The layout flow's constraints give each SRAM clock pin the largest value
  of the clocks that reach it. With the modes' 1.0 ns at every pin, the
  first timing-driven repair of global placement changed, and the route
  check found one gcell edge a track over in the channel between grid0
  and grid1.
* Synthesis sets each clock's setup value again after reading the SDC.
  The synthesis tool reads a pin's uncertainty for every clock and had
  raised every clock to 1.0 ns, which grew the netlist from 29,693 to
  30,437 cells and left three gcell edges over in the route check
  (tools/README.rst).
* The timing models take both values off the pins, since a model carries
  no clock uncertainty. The hold bound stays in them as the early derate
  of the SRAMs' hold checks, as before.
* The placed timing by mode (``flow/mode_timing.tcl``, part of ``make
  place`` and so of CI) now writes each mode's constraints out. It stops
  where a pin with its own uncertainty lacks a setup or a hold value, or
  has less than a clock that reaches it. It stopped on the previous
  functional constraints (``code.u_macro/clk0`` has no ``-setup`` value)
  and on these constraints with the pins' setup value lowered by 0.01 ns.
  With these constraints both modes pass, with 10 pins each. The kit's
  rules themselves were not run here; this check stands in for the two
  named above.

Neither rule is left as a miss, so none goes to the known issues as such.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Verdict
   * - ``make gds THREADS=8`` with each pin at its own clock's value, before
       the synthesis change (runs/runs.rst)
     - (uncommitted)
     - 30,437 synthesized cells; route check 3 edges over, stage failed
   * - ``make gds THREADS=8`` with the modes' 1.0 ns in the flow as well
     - (uncommitted)
     - 29,693 cells; placement differs from route-011; route check 1 edge
       over, stage failed
   * - ``signoff run signoff/digne_orr.toml --only sdc``, each pin at its
       own clock's value
     - ``0369d71``
     - FAIL, uncertainty/func as quoted above
   * - the same, one value at every pin
     - (working tree, the code of ``ea7868c``)
     - PASS, 23 of 23 items
   * - ``make gds THREADS=8``
     - ``1d3c967``
     - floorplan, placed, global-routed and final DEF and the final
       netlist equal to route-011's from ``2ea08bb`` byte for byte, GDS
       equal but for its header timestamps
   * - ``make signoff THREADS=8`` (checkout)
     - ``1d3c967``
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults.
       Setup +1.244 ns, hold +0.078 ns, 80.635 mW, 29,693 cells, as in
       release 1.8's record run. Every project check passed
       (netlist-stop-restart 16 of 16, check-views +5.6 ps).

The release commit is ``6d2472f``, which adds this record. Runs at it:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Commit
     - Verdict
   * - ``make signoff THREADS=8`` in a clean clone beside the checkout,
       build/ linked to an empty folder, HOME empty
     - ``6d2472f``
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults.
       Route-011's and route-008's routed DEFs and route-011's final
       netlist equal to the checkout's byte for byte, route-011's GDS
       equal but for the timestamps of its 693 library and structure
       headers; every project check passed (netlist-stop-restart 16 of
       16, check-views +5.6 ps, units with the +pause run); exit 0,
       1,388 s.
   * - ``signoff run signoff/digne_orr.toml --release`` (checkout)
     - ``6d2472f``
     - SIGNOFF PASS, 31 passed (lock, sdc with 23 of 23 items, and record
       among them); not applicable: rebuilt, levels, faults. Setup
       +1.244 ns, hold +0.078 ns, power 80.635 mW, 29,693 synthesized
       cells; mutants 26 of 30 and 17 of 20, lines 100%, branches 99.8%,
       as in release 1.8's record run.
   * - CI in a clean clone with an empty HOME (``.ci/run``)
     - ``6d2472f``
     - 6 passed, 0 failed, 390 s; the placed timing by mode reported 10
       SRAM clock pins with both values in each mode

Not done and open
-----------------

Release 1.8's open items stand unchanged (README, Open). The tool row
``control-mutants-18`` was run again inside the release run, with the same
17 of 20. The kit's own rules on constraints were not run here.
