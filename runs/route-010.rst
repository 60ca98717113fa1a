Route-010: the full-layer revision with re-acquisition and the new spares
=========================================================================

Route-010 is built from the sources alone with the flow of route-008: the
re-acquisition logic is ordinary RTL (``rtl/resweep_control.sv`` inside the
sweep control), every functional flop takes its scan twin and one of the 16
chains, and the spare cells follow a new plan. Die, core, pin shapes and pin
order are route-008's (sign-off's frozen check against route-008's routed
DEF, which ``make previous`` builds from release 1.4's commit), as are the
SRAM places, the power grid and the clock plan.

Netlist
-------

Synthesis gives 29,710 standard cells (release 1.5's patched RTL 29,746,
route-008 29,407) and 7,201 flops, the 29 re-acquisition flops among them:
PULL_LIMIT's eight in LOCK_CTRL (``u_apb.u_smp_regs.u_lock_ctrl.value_q[8]``
to ``[15]``) and 21 in ``u_acq.u_resweep``. After the layout every one of
the 7,201 is a scan flop on a chain: 12 clk_smp chains of 508 to 509 flops,
two clk_apb chains of 195 and 196, one clk_pay chain of 496 and one clk_ref
chain of 212 (the floorplan check, which now takes no list of flops without
scan, and ``make check-scan``, which flushes every chain of the routed
netlist).

Spares
------

Route-008's 443 spares were drive-1 gates and unclocked flops in 30
clusters 167 um apart, which reach only about 50 um of wire within the
constraints' 0.5 ns transition (runs/route-009.rst). Route-010's plan takes
each kind's drive-2 form and sets its pitch from its reach at ss
(``flow/spare_reach.txt``, written by ``make spare-reach`` from the Liberty):
94.5 um for xor2_2, a21oi_2 and o21ai_2 (reach 109.5 to 110.3 um), 108.9 um
for nor2_2 (123.9 um), 174.1 um for buf_2, half its reach so that one
repeats to the next, and 298.8 to 350.8 um for nand2_2, and2_2, or2_2,
mux2_2 and inv_2. Spare flops (dfrtp) sit on each domain's tree, two in
each of 31 groups for clk_smp, 3 for clk_pay and 2 each for clk_apb and
clk_ref, and beside each of the four register files a spare clock gate
(sdlclkp, SCE on scan_en, GATE tied low) drives four flops, eight for
smp_regs. In all 904 spares take 8,199 µm² (``scripts/spare_report``), 2.4%
of the logic cells. The floorplan check samples the logic area every 10 um
and finds every point within each kind's reach; its self-test removes every
second column of nor2_2 spares and sees that kind alone fail.

Their cost, measured on trial layouts of the same RTL (a snapshot taken
before the last RTL edit, 6 threads, the flow's own figures):

.. list-table::
   :header-rows: 1

   * -
     - route-008's spare plan
     - new plan, enable tied low
     - new plan, enable tied high
   * - spares, area
     - 447, 3,744 µm²
     - 912, 8,394 µm²
     - 912, 8,394 µm²
   * - logic cells, area
     - 40,596, 429,919 µm²
     - 41,438, 438,233 µm²
     - 41,023, 435,939 µm²
   * - utilization
     - 54.1%
     - 55.1%
     - 54.8%
   * - setup at ss
     - +0.752 ns
     - +0.970 ns
     - +0.988 ns
   * - power, the flow's vectorless estimate
     - 74.8 mW
     - 76.0 mW
     - 76.3 mW
   * - route check, derates +0, +0.02, +0.04
     - 2, 2, 14 edges over
     - 0, 1, 32
     - 60, 57, 50

The first plan tied the spare gates' enable high, since the clock check
failed the gated spare flops as sinks without a clock in functional mode.
Tied low as planned, they take no clock edge until a fix joins the enable
to a register's strobe, and scan enable opens the gate: the clock check now
takes a spare flop without a clock in one mode when it is a sink in the
other, so these flops are judged in shift mode (the 20 of them arrive
within their domains' spread there).

Routing
-------

With the enable tied high, one placement left 60 gcell edges over capacity
in the channel between grid0 and grid1 and at its mouth; with it tied low
the same plan routed with none. The route check's margin on route-010 is 0,
1 and 2 edges over with every layer's derate raised by 0, 0.02 and 0.04 of
its tracks (``make route-margin``), against route-008's 0, 1 and 3. The
detailed router left no violation.

Clocks
------

The tree builder made every clk_smp register 0.45 to 0.49 ns later than on
route-009 at ss (2.662 to 2.902 ns) and clk_apb's 0.14 to 0.16 ns later. Its
log shows clk_smp's tree at 11 levels (route-008: 9) and clk_ref's at 9 (7).
A placement without any spare flop still gave clk_smp 10 levels and a mean
arrival 0.31 ns later than route-008's at the tree step, so the spare flops
account for about 0.26 ns of the move and the new placement for the rest.
Two trials of the tree step on the same placement came out later still:
a sink cluster of 30 (clk_smp 2.735 to 3.158 ns at the tree step) and 250 um
between the tree's buffers (3.126 to 3.868 ns, 20 levels). The tree was
kept; insertion stays within 3.5 ns and skew within 0.6 ns at every corner
(0.240 ns worst, clk_smp at ss), and the integration notes give every
domain and corner for the chip's timing.

Timing
------

The flow's timing on the routed layout with extracted parasitics (worst
slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss
     - +1.030 (clk_smp)
     - +0.484 (recovery and removal)
   * - func, ff
     - +4.764 (clk_smp)
     - +0.147
   * - shift, ss
     - +7.357
     - +0.410
   * - shift, ff
     - +10.447
     - +0.100

The worst setup path at ss is a correlator's sum fed from the broadcast
leaf (+1.030 ns), the family of route-008's worst path; the re-arm's path
into the sweep's start logic is not among the worst. Sign-off's figures,
power and the views' check are in runs/release-1.6.rst.
