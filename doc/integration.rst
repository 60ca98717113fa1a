DIGNE-ORR integration notes
===========================

``digne_orr`` is a flat hard block with six SRAMs inside. You place it with its
long side south, facing the payload interconnect, and connect its supplies on
its met5 straps. This document gives what you need to place, connect,
constrain and test it. The ports and registers are in the DIGNE-ORR interface
document, and the figures below come from the layout named in the README's
target table.

Outline and pins
----------------

The die is 2,179.48 by 1,221.28 um (2.662 mm2), with a core of 2,159.24 by
1,199.52 um. Keep your own wiring off met1 to met4 over the block. met5
carries only the block's supply straps, which run east and west.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Pins, in order
     - Layer and pitch
   * - south
     - from west to east: smp_data and smp_valid (17) under the west
       SRAM column; apb_paddr, apb_psel, apb_penable, apb_pwrite,
       apb_pwdata, apb_prdata, apb_pready and apb_pslverr (81) in the
       middle; rec_data, rec_valid and rec_ready (66) under the east
       column. Bus bits ascend from west to east
     - met2, 4.6 um
   * - west
     - clk_smp, rst_smp_n, clk_ref, rst_ref_n, test_mode, scan_en and
       scan_in[15:0], low on the edge
     - met3, 4.76 um
   * - east
     - clk_pay, rst_pay_n, clk_apb, rst_apb_n and scan_out[15:0], low on
       the edge
     - met3, 4.76 um

The abstract in the hand-off views holds the exact pin shapes.

Supply
------

The block has one supply pair, VDD and VSS. The SRAMs' vccd1 and vssd1 are
joined to them inside the block. The supply pins are the 93 met5 straps (46
VDD, 47 VSS), 1.6 um wide on a 27.01 um pitch, with two extra pairs along
the turned grid SRAMs. The block's static IR analysis feeds every strap along
its whole length, which is what your grid gives when it crosses or overlays
each strap with met5 or joins it from above. Feeding only the strap ends
would add drop along 1.2 mm of met5 that the block's figure does not include.
On the workload the block takes 80.6 mW at tt_025C_1v80 on route-011,
with the SRAMs at their typical model's power and the 8 mW per SRAM that
sign-off adds for their arrays, and its own drop is at most 0.04%
(0.72 mV). Your grid's drop adds to that. Release 1.3 (route-007) took
93.7 mW; release 1.4 clocks each SRAM port only in the cycles that select
it, which the SRAM Liberty counts as 13.1 mW less. On route-008 the block
took 88.8 mW in the acquisition sweep and 79.2 mW in pull-in and tracking.

Clocks
------

The four clocks are asynchronous, and the block relies on no phase between
them. Drive each port with a clock of its own source. Any clock can stop in
either level at any time and restart without a reset of any domain. Each
crossing then closes and reopens as the DIGNE-ORR interface document gives
under Stopping a clock, whose Stop detection table gives, for every watcher,
the longest pause that is never seen as a stop and the shortest that always
is.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Stop and restart
   * - clk_smp
     - 12.2 ns
     - Stopped between passes. The record link delivers what was committed,
       and APB accesses to clk_smp registers end with PSLVERR.
   * - clk_ref
     - 24.4 ns
     - Runs throughout flight. While it is seen stopped, records carry
       TIME_VALID = 0.
   * - clk_pay
     - 20.0 ns
     - Stopped while the payload processor resets. The FIFO closes and
       reopens empty.
   * - clk_apb
     - 40.0 ns
     - Stopped in safe mode. Tracking and the record link go on.

Each clock has its own tree from its port. Each SRAM port's clock pin sits
behind a clock gate of its own, opened only in the cycles that select the
port (specification, Memories). On route-011 the insertion delay is at most
2.46 ns (clk_smp) and the skew at most 0.38 ns (clk_apb in shift mode), both
at ss_100C_1v60 with SRAM clock pins included, against limits of 3.5 and
0.6 ns.

Route-011 moves insertion delays against route-010, whose trees in turn
arrived later than route-008's and route-009's. The port budgets count from
the mean clock arrival at the block's registers, so a chip whose trees were
balanced to an earlier layout must take in the change: against route-010,
clk_smp arrives 0.35 to 0.44 ns earlier at ss_100C_1v60, 0.20 to 0.23 ns at
tt_025C_1v80 and 0.14 ns at ff_n40C_1v95, clk_ref 0.12 to 0.14, 0.08 to
0.09 and 0.06 ns earlier, clk_apb's earliest registers 0.46, 0.24 and
0.15 ns earlier and its latest 0.05 to 0.18 ns earlier, and clk_pay 0.18 to
0.20, 0.09 and 0.05 ns later. The tree builder built each tree afresh on
route-011's placement (runs/route-011.rst). Register clock arrival in ns,
earliest to latest, in functional mode (``make check-clocks``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - route-010
     - route-011
   * - clk_smp
     - ss_100C_1v60
     - 2.662 to 2.902
     - 2.312 to 2.458
   * - clk_smp
     - tt_025C_1v80
     - 1.476 to 1.582
     - 1.278 to 1.353
   * - clk_smp
     - ff_n40C_1v95
     - 0.989 to 1.049
     - 0.854 to 0.911
   * - clk_ref
     - ss_100C_1v60
     - 1.795 to 1.816
     - 1.652 to 1.699
   * - clk_ref
     - tt_025C_1v80
     - 0.986 to 1.022
     - 0.903 to 0.933
   * - clk_ref
     - ff_n40C_1v95
     - 0.664 to 0.698
     - 0.603 to 0.633
   * - clk_pay
     - ss_100C_1v60
     - 1.376 to 1.437
     - 1.579 to 1.621
   * - clk_pay
     - tt_025C_1v80
     - 0.755 to 0.798
     - 0.850 to 0.889
   * - clk_pay
     - ff_n40C_1v95
     - 0.512 to 0.551
     - 0.565 to 0.598
   * - clk_apb
     - ss_100C_1v60
     - 2.022 to 2.110
     - 1.563 to 1.929
   * - clk_apb
     - tt_025C_1v80
     - 1.105 to 1.161
     - 0.867 to 1.078
   * - clk_apb
     - ff_n40C_1v95
     - 0.731 to 0.778
     - 0.583 to 0.730

The hand-off views of route-011 carry these arrivals in their arcs; time the
chip again with them.

Resets
------

Each domain has its own active-low reset, which you may assert at any time,
with or without its clock, for at least 40 ns. The domain leaves reset on the
eighth edge of its own clock after the release, and a port accepts no
transfer before then. You do not need to sequence the resets against each
other, with one exception: when the payload processor resets, assert
rst_pay_n before clk_pay runs again, so that the record link restarts on a
record boundary.

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the block's registers, so the
block's own insertion delay is not part of them. Every input is expected to be
driven like a sky130_fd_sc_hd__buf_4 and every output to see 10 fF.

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

Scan
----

There are 16 chains of muxed scan flip-flops, each within one clock domain.
scan_in[i] feeds chain i and scan_out[i] ends it. The SRAMs and the clock
gates' latches are not on the chains.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Domain
     - Length
   * - 0 to 11
     - clk_smp
     - 508 to 509
   * - 12, 13
     - clk_apb
     - 200, 194
   * - 14
     - clk_pay
     - 496
   * - 15
     - clk_ref
     - 212

To shift, hold test_mode and scan_en at 1 and drive one 25 MHz test clock
into all four clock ports. Hold rst_smp_n, rst_ref_n, rst_pay_n and
rst_apb_n high while you shift and capture, since each reset port clears its
eight synchronizer stages directly, whatever test_mode is, and those stages
are on the chains. test_mode holds every internal reset inactive and
deselects every SRAM, and scan_en opens the clock gates, those of the SRAM
ports too. Shift 509 cycles to load or unload every chain (route-011). Every
one of the 7,206 functional flops is on a chain, the re-acquisition flops
included; the spare flops are not. For a capture cycle, drop scan_en for one
clock with test_mode kept at 1. ``make check-scan`` flushes every chain of
the routed netlist in simulation.

Spare cells
-----------

The block holds about 900 spare cells for metal-only fixes: nine gate kinds
and a buffer on grids that cover the logic area, reset flops on every clock
tree, and beside each register file a spare clock gate with flops of its
own. They are placed after global placement and kept through repair,
routing and fill. Every gate input is tied to its pod's conb_1 (low, resets
and sets high) and every output is open. No spare is on a scan chain.
``scripts/spare_report DEF`` lists them by kind and clock domain, with their
area and whether each is free, used or loose.

Every pin is held to a 0.5 ns transition, so a spare can drive a net only as
long as its reach. The reach is the load at which the kind's slower output
edge reaches 0.5 ns at ss_100C_1v60 from a 0.5 ns input transition, less one
input pin of 0.0044 pF (the median input of the spare kinds), divided by the
0.172 fF per um of met1 that the flow's estimates use. A square grid of pitch
p leaves no point farther than p from a grid point, counted along x plus
along y as the router runs, so a gate's pitch is its reach less 15 um for
the moves of legalisation. The buffer's pitch is half its reach, so that a
repeater always reaches the next buffer along a row or column and still has
wire left for its load. ``make spare-reach`` writes these figures into
``flow/spare_reach.txt`` from the Liberty.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 14 12 22

   * - Kind
     - Load at 0.5 ns (pF)
     - Reach (um)
     - Pitch (um)
     - Grid, pitch (um)
     - Count
     - Worst point (um)
   * - xor2_2
     - 0.0233
     - 109.5
     - 94.5
     - 0, 94.5
     - 99
     - 98.8
   * - a21oi_2
     - 0.0234
     - 110.3
     - 95.3
     - 0, 94.5
     - 99
     - 98.7
   * - o21ai_2
     - 0.0234
     - 110.2
     - 95.2
     - 0, 94.5
     - 99
     - 98.8
   * - nor2_2
     - 0.0258
     - 123.9
     - 108.9
     - 1, 108.9
     - 89
     - 114.2
   * - buf_2
     - 0.0644
     - 348.1
     - 174.1
     - 2, 174.1
     - 43
     - 185.0
   * - nand2_2
     - 0.0585
     - 313.8
     - 298.8
     - 3, 298.8
     - 14
     - 299.9
   * - mux2_2
     - 0.0601
     - 322.8
     - 307.8
     - 3, 298.8
     - 14
     - 294.9
   * - and2_2
     - 0.0606
     - 325.8
     - 310.8
     - 3, 298.8
     - 14
     - 296.2
   * - or2_2
     - 0.0617
     - 332.5
     - 317.5
     - 3, 298.8
     - 14
     - 296.8
   * - inv_2
     - 0.0675
     - 365.8
     - 350.8
     - 4, 350.8
     - 20
     - 312.4

Kinds whose pitches lie within 10% of each other share a grid at the
smallest of them, and stand together as a pod with one tie, since a tie for
each gate would cost more cells than the closer pitch does. The five grids
are offset from one another, so their pods interleave. A grid point that
falls in an SRAM, in a blockage or within 20 um of either moves to the
nearest point of the logic area in its own grid square, which keeps pods
off the SRAM pin rows and out of the mouths of the channels between SRAMs.
The worst point column is the farthest point of the logic area from a spare
of the kind on a trial layout of the flow. The counts follow the
logic area and can change by a few pods from one placement to the next.

``make check-floorplan`` holds the placed layout to the grids. It samples
the logic area (the core less the SRAMs and the soft blockages) every 10 um
and fails if any sample lies farther than a kind's reach from the nearest
spare of that kind, counted along x plus along y. A point between samples
can lie up to 10 um farther than the nearest sample. Each SRAM is wider and
taller than any reach, so a spare within reach never lies behind one.

Spare flops are dfrtp_2 with D tied low and RESET_B tied high. Each domain
has 1% of its flops as spares on its own tree, at least four, in pairs
spread over the domain's flops, and the register files have the gated
groups below. The clock gates are sdlclkp_2, which the flow may resize
(sdlclkp_4 on the trial layout). Flops and clock gates carry no dont_touch,
because the tree builder must hang them on the tree.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 24 30

   * - Domain
     - Flops on the tree
     - Register file
     - Clock gate
     - Gated flops
   * - clk_smp
     - 62
     - smp_regs
     - spare_smp_regs_gate
     - 8, spare_smp_regs_N_dfrtp_2
   * - clk_ref
     - 4
     - ref_regs
     - spare_ref_regs_gate
     - 4, spare_ref_regs_N_dfrtp_2
   * - clk_pay
     - 6
     - pay_regs
     - spare_pay_regs_gate
     - 4, spare_pay_regs_N_dfrtp_2
   * - clk_apb
     - 4
     - apb_regs (u_apb.u_slave)
     - spare_apb_regs_gate
     - 4, spare_apb_regs_N_dfrtp_2

Each spare clock gate stands by the flop nearest the middle of its register
file's flops. Its CLK is on the domain's tree and SCE on scan_en, as every
register's gate is, and GATE is tied low, so that its flops take no clock
edge in functional mode until a fix joins GATE to a load strobe. In shift
mode scan_en opens it, and the clock check measures the gated flops there
with the rest of the domain (``make check-clocks``). On route-011 the skew
with every spare is at most 0.377 ns (clk_apb at ss_100C_1v60) against the
0.6 ns limit.

On route-011 the spares are 906 cells of 8,227 um2, 305 of them ties
(``scripts/spare_report``), 1.9% of the 438,392 um2 of logic cells (taps
and fill left out). Against a trial layout with route-008's spare
plan, the plan cost 8,300 um2 of cells with their repair (1.0 point of
utilization) and 1.2 mW on the flow's own vectorless estimate, measured on
route-010 (runs/route-010.rst). A metal fix uses
them as follows.

* A gate: cut its inputs from the pod's tie net (``spare_pG_NNN_lo``) and
  connect them to the new drivers, then connect its output to its loads.
  The other gates of the pod keep the tie. A net longer than its driver's
  reach needs a buf_2 repeater for every buf_2 pitch of wire.
* A flop on the tree: its clock pin needs no change. Connect D to the new
  logic, RESET_B to the domain's reset if the flop must reset, and Q to
  its loads.
* A new register field: move the register file's spare clock gate's GATE
  from its tie to the field's load strobe, connect the gated flops' D to
  the write data and RESET_B to the register file's reset, and their Q to
  the read data. All bits then load on one gated edge, as the 17 bridged
  registers do, and no clock tree changes.

A flop taken from the spares is on no scan chain, so its faults, and those
of the logic that only it feeds or reads, are found only by functional
patterns.

Re-acquisition
--------------

With PULL_LIMIT (LOCK_CTRL[15:8]) above 0, ENABLE and AUTO_HANDOFF at 1, the
receiver arms a new sweep by itself when lock has not held for PULL_LIMIT
code periods after a hand-off, and again after each automatic sweep that
detects no bin, so a pass goes on ranging while clk_apb is stopped in safe
mode. RESWEEPS (RX_STATUS[19:16]) counts those armings, up to 15, and an
ACQ_START write clears it. The typical PULL_LIMIT is 64. With PULL_LIMIT at
0 the block behaves as release 1.4, cycle for cycle. The registers are
release 1.5's; the specification's Re-acquisition section gives the rules.

Release 1.6 changes one rule of release 1.5: lock counts as held only after
16 good lock dumps in a row, a good lock dump being one whose phase error
lies within a sixteenth of a cycle. A lock at the carrier loop's 79.9 kHz
alias therefore re-arms like a failed pull-in, where release 1.5's rule
left most such locks unarmed. In model trials at −10 dB per sample every
false lock re-armed 6.41 to 6.51 ms after its hand-off, and of 3,900
hand-offs one true lock was re-armed: a hand-off at +45 kHz whose loop sat
at the alias for 31 periods and found the signal only seven periods before
the re-arm was due (runs/resweep-trials.rst).

Route-010 is built from the sources alone and replaces route-008 and
route-009 with the same die, core, pins and pin order (sign-off's frozen
check against route-008), SRAM places, power grid and clock plan. Its clock
arrivals differ (Clocks above). Every flop of the re-acquisition logic is
on a scan chain (Scan above).

Hand-off views
--------------

``make views`` writes the hand-off views of the current layout (route-008) from the routed
database (``6_final.odb``) and the merged GDS into ``build/flow/handoff``.
Each extraction and each timing model comes from a session with one corner
loaded, because a second corner in the same session gives the fast model the
slow clock-to-output and hides hold misses at your level.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents and how it is made
   * - ``digne_orr.gds``
     - Layout with the three SRAM layouts merged and the pin shapes drawn
       as metal, copied from the flow's final GDS
   * - ``digne_orr.lef``
     - Abstract written by ``write_abstract_lef -bloat_occupied_layers``.
       The 206 signal pins lie on met2 and met3 at the block's edges, and
       met1 to met4 are obstructed over the whole block. The supply pins VDD
       and VSS are the 46 and 47 met5 straps of the grid. The met5
       obstruction that the command writes is taken out, because it covers
       the straps and your grid could then reach them nowhere
   * - ``digne_orr.v``
     - Routed netlist without supply connections, fill or tap cells
   * - ``digne_orr_pg.v``
     - Routed netlist with VDD and VSS ports and every cell's supply pins
       connected, tap cells included and fill left out
   * - ``digne_orr_func_<corner>.sdc``, ``digne_orr_shift_<corner>.sdc``
     - The constraints of each mode as the block was timed at each corner,
       written by ``write_sdc``, with each port budget's reference register
       named as that corner chose it
   * - ``digne_orr_func_<corner>.lib``, ``digne_orr_shift_<corner>.lib``
     - Timing models by mode at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, written by ``write_timing_model`` from the mode's
       constraints less the ``set_driving_cell`` lines and from the corner's
       SPEF
   * - ``digne_orr_<corner>.spef``
     - Parasitics extracted with the kit's max, nom and min rules for ss,
       tt and ff
   * - ``stop_restart.txt``
     - Summary of the bench's four stop-restart runs, from
       ``make bench-stop-restart``, which ``make views`` runs first

Use the ``func`` models in functional mode and the ``shift`` models in scan
shift. The driving cell is left out of the models because
``write_timing_model`` would count it into every arc, and your own drivers
then twice.

Note the following when you time the block at your level:

* The kit gives the SRAMs a typical model (TT, 1.8 V, 25 C) only. The
  constraints scale it to each corner as SRAM timing at the corners
  describes, and each model's header gives the factors of its corner.
* A timing model leaves out clock uncertainty, and with it the setup
  uncertainty and the hold bound that the constraints set at the SRAM clock
  pins. The models carry the hold bound instead as an early derate of the
  SRAMs' own hold checks (0.893 at tt and ss, 0.571 at ff), which gives the
  same hold requirement.
* The setup and hold arcs already include the block's on-chip-variation
  derate (1.05 late, 0.95 early). The clock-to-output arcs include none, so
  you must apply ``set_timing_derate -cell_delay`` at your level, as the
  block's own constraints do. Without it, the outputs come out 5% too fast
  late and 5% too slow early.
* Each corner has its own constraints, because the register nearest the
  mean clock arrival, to which the port budgets count, differs by corner.
  Timed at tt with the ss file, one path group's worst slack moved by
  21.2 ps on route-005.


SRAM timing at the corners
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit gives the SRAMs a typical model only (TT, 1.8 V, 25 C), while the
block is timed for setup at ss_100C_1v60 and for hold at every corner. The
constraints therefore scale the SRAMs' arcs by factors taken from the kit's
own standard cells, which ``scripts/sram_derates.py`` prints from the kit's
Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Corner
     - Delay, early
     - Delay, late
     - Setup check, late
     - Hold uncertainty at the SRAM clock pins
   * - tt_025C_1v80
     - 0.90
     - 1.10
     - 1.10
     - 0.056 ns (0.05 + 0.006)
   * - ss_100C_1v60
     - 0.90
     - 2.14
     - 3.52
     - 0.056 ns (0.05 + 0.006)
   * - ff_n40C_1v95
     - 0.55
     - 1.10
     - 1.10
     - 0.074 ns (0.05 + 0.024)

The factors come from these points:

* Delays. The clock-to-output arcs of dfxtp_1 and the A-to-output arcs of
  buf_2, nand2_1 and inv_2 were compared at the middle of the typical 7 by
  7 table (input slew 0.122 ns, load 12.6 fF for buf_2), with the other
  corner's table interpolated at the same slew and load. At ss they slow by
  1.32 to 1.94 and at ff they speed up to 0.58 to 0.82. The flip-flop's
  clock-to-output over the nine central points of its table reaches 2.03 at
  ss and 0.62 at ff. The worst of these, with sign-off's 5% on top, gives
  2.14 late at ss and 0.55 early at ff. The other side of each corner keeps
  the 10% of a typical-only model.
* Setup checks. The flip-flop's setup time grows by 3.35 (rise) and 2.93
  (fall) from tt to ss. The larger, with 5%, scales the SRAMs' 0.103 ns
  setup to 0.36 ns at ss.
* Hold checks. The SRAMs' hold time is -0.056 ns on every pin. The
  flip-flop's hold time moves towards zero from tt to ff by a factor of
  0.615 (rise), so with 5% the SRAMs' hold could be -0.033 ns there, which
  the constraints add as 0.024 ns of hold uncertainty at the SRAM clock
  pins. An early check derate below 1 would give the same, but sign-off's
  constraint check reads any early check derate below 1 as a relief, since
  it takes check values to be positive.
* Setup uncertainty at the same pins. OpenSTA takes an uncertainty set on
  a pin in place of its clock's, for setup and hold alike, so each SRAM
  clock pin that a clock reaches also carries a setup uncertainty: 1.0 ns,
  the largest of the mode's clocks, in both modes. Sign-off's constraint
  check reads a pin's value as one for every clock, so the pins of clk_smp
  and clk_pay take clk_apb's value too, and setup into those SRAM ports is
  timed with 0.63 and 0.4 ns more uncertainty than their own clocks give
  (the worst, code's addr1 from clk_smp, has 5.977 ns of slack at ss on
  route-011 in the flow's corner timing). The layout flow's own constraints
  (``flow/digne_orr.sdc``) give each pin its own clock's value instead.
  grid0's and grid1's second ports, whose clock pins are tied off, carry no
  uncertainty. The placed timing by mode (``flow/mode_timing.tcl``, in
  ``make place``) stops where a pin with an uncertainty of its own lacks a
  setup or a hold value, or has less than a clock that reaches it.

The standard cells are a fair bound for the SRAMs because an SRAM's access
outside the bit-cell array runs through the same 1.8 V devices of the kit
(clock buffers, decoders, word-line drivers, sense-amplifier enables and
output drivers), whose delay follows the same drive current across process,
voltage and temperature. The kit's older characterization of a 32x256 SRAM
covers process and voltage around TT, 1.8 V and 25 C: 1.10 at SS, 0.90 at FF
and 1.06 for 0.1 V less supply, which together stay well under the standard
cells' 1.94 at ss. Its 100 C point (13.2 times typical) is not physical and
is not used. The standard cells themselves change by less than 8% from 25 to
100 C at 1.8 V, so most of their ss ratio is process and voltage.

The SRAM factors apply in every session that loads one corner (sign-off's,
the flow's corner timing, the views and ``make check-clocks``). A session
with both corners loaded, as in synthesis, clock-tree repair and routing
repair, takes the worst of both.

Worst paths through each SRAM kind on route-005, functional mode, from the
flow's corner timing (``sram:`` lines of the final timing reports):

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - SRAM, path
     - Corner
     - Setup, 10%
     - Setup, by corner
     - Hold, 10%
     - Hold, by corner
   * - 32x256 (code, rec), out
     - ss
     - 2.529
     - 2.167
     - 6.886
     - 6.886
   * - 32x256, in
     - ss
     - 6.659
     - 6.400
     - 0.675
     - 0.669
   * - 32x256, in
     - ff
     - 10.050
     - 10.040
     - 0.249
     - 0.225
   * - 8x1024 (snap0, snap1), in
     - ff
     - 10.833
     - 10.823
     - 0.199
     - 0.175
   * - 32x512 (grid0, grid1), out
     - ss
     - 3.791
     - 3.373
     - 6.465
     - 6.465
   * - 32x512, in
     - ff
     - 10.946
     - 10.935
     - 0.275
     - 0.252

No path through an SRAM failed with the factors by corner, so no repair was
needed for them. On route-008, whose SRAM clock pins sit behind the port
gates, the worst SRAM setup slack is +3.321 ns at ss (code's read port into
the code-port register) and the worst SRAM hold slack +0.180 ns at ff
(snap0's write address); route-007 had +2.208 and +0.216 ns. On route-006,
built with these constraints, they were +2.047 ns and +0.189 ns (snap0's
data input). These route-005 figures were taken with the early check
derate of the first version of these constraints (hold -0.032 ns at ff), which
times the SRAM hold checks as the hold uncertainty now does.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views as your integration would and fails on
any view that is missing, cannot be read or does not match the layout:

* The abstract is compared with the layout's DEF: size, one pin for each
  netlist port with a shape at the edge, and VDD and VSS on exactly the met5
  straps of the grid, with no met5 obstruction over them.
* A stand-in top instantiates the block, places it with 78.2 um of margin
  east and west and 40.8 um north and south, and routes every port to a top
  pin. In route-005 all 206 pins routed with no violation. The router put
  antenna jumpers on 8 of these short nets, so expect antenna repair on nets
  into the block.
* The GDS must have ``digne_orr`` as its top cell, span the die, hold the
  three SRAMs and label every port.
* The netlists, the SPEF and the constraints are timed together at each
  corner and compared with the routed database, which is extracted in the
  same session. With each corner's constraints the worst slack of every
  path group agrees within 0.1 ps.
* Each timing model is timed in the stand-in top with the top's clocks on
  the block's clock ports, and compared, port by port, with flat timing of
  the routed database on the corner's SPEF.

For the model comparison both sides see a 0.1 ns transition on every input,
10 fF on every output, no port delay and no clock uncertainty. An arc is read
from the worst slack of the port against its clock: setup and the late
clock-to-output are the capture edge less the slack, hold is the negative
slack less the edge, and the early clock-to-output is the slack plus the
edge. The check fails when an expected arc is missing on either side, or when
the model and flat timing differ by more than 20 ps. That bound is a fifth of
the 0.1 ns hold margin that the block's repair keeps, and over three times
the largest difference seen.

The table gives, for each port group at ss_100C_1v60 and ff_n40C_1v95, the
port with the largest difference, in ns, and the difference (model less flat)
in ps. The groups are the sample bus (17 ports), rec_ready, rec_data and
rec_valid (65), the APB inputs (47) and outputs (34) in functional mode, and
scan_in and scan_out (16 each) in shift. Reset and test-control arcs are not
compared. The figures are from route-005; ``build/checks/views/compare.txt``
lists every port, tt_025C_1v80 included.

=============== ====== ====================== ============== ======== ======== ==========
Port group      Corner Arc                    Port           Flat     Model    Difference
=============== ====== ====================== ============== ======== ======== ==========
sample bus      ss     setup                  smp_data[2]    -1.3036  -1.3035  0.1
sample bus      ss     hold                   smp_data[3]    2.1230   2.1229   -0.1
record ready    ss     setup                  rec_ready      5.7693   5.7693   0.0
record ready    ss     hold                   rec_ready      -0.0643  -0.0643  0.0
record outputs  ss     clock to output, late  rec_data[19]   2.2083   2.2104   2.1
record outputs  ss     clock to output, early rec_data[30]   2.3388   2.3363   -2.5
APB inputs      ss     setup                  apb_psel       6.2808   6.2794   -1.4
APB inputs      ss     hold                   apb_paddr[1]   0.6932   0.6934   0.2
APB outputs     ss     clock to output, late  apb_prdata[2]  6.1829   6.1872   4.3
APB outputs     ss     clock to output, early apb_prdata[15] 3.5949   3.5917   -3.2
scan inputs     ss     setup                  scan_in[15]    1.6490   1.6436   -5.4
scan inputs     ss     hold                   scan_in[0]     2.0169   2.0168   -0.1
scan outputs    ss     clock to output, late  scan_out[9]    4.5578   4.5611   3.3
scan outputs    ss     clock to output, early scan_out[2]    3.3047   3.3020   -2.7
sample bus      ff     setup                  smp_valid      -0.3332  -0.3331  0.1
sample bus      ff     hold                   smp_data[3]    0.8393   0.8392   -0.1
record ready    ff     setup                  rec_ready      1.6386   1.6388   0.2
record ready    ff     hold                   rec_ready      0.0191   0.0190   -0.1
record outputs  ff     clock to output, late  rec_data[56]   0.7927   0.7933   0.6
record outputs  ff     clock to output, early rec_data[21]   0.7109   0.7099   -1.0
APB inputs      ff     setup                  apb_psel       1.8430   1.8423   -0.7
APB inputs      ff     hold                   apb_pwdata[23] 0.2752   0.2749   -0.3
APB outputs     ff     clock to output, late  apb_pready     1.1330   1.1341   1.1
APB outputs     ff     clock to output, early apb_prdata[23] 1.2641   1.2627   -1.4
scan inputs     ff     setup                  scan_in[15]    0.4782   0.4753   -2.9
scan inputs     ff     hold                   scan_in[15]    -0.2780  -0.2770  1.0
scan outputs    ff     clock to output, late  scan_out[5]    1.8273   1.8260   -1.3
scan outputs    ff     clock to output, early scan_out[1]    1.2064   1.2050   -1.4
=============== ====== ====================== ============== ======== ======== ==========

The largest difference is 5.4 ps, on the setup arc of scan_in[15] at ss,
where the model is optimistic. The clock-to-output arcs of the models are
pessimistic at both ends by up to 4.3 ps (apb_prdata[2], late, at ss). Every
input arc of the sample bus, rec_ready and APB matches within 1.4 ps. On
route-003, where the largest difference was 5.8 ps, inputs with their
transition on an index point of the models' tables stayed within 0.8 ps of
the table, and the late clock-to-output differences grew to 7.9 ps with no
output load, so table interpolation is not their main cause. They were not
traced further.

Before the top applied the derate, the same comparison at ss found every
clock-to-output arc about 5% optimistic: the late arc of apb_prdata[14] was
319 ps short and the early arc of apb_prdata[23] 217 ps long. That is how the
missing derate of the output arcs was found.

``make check-views-selftest`` runs the check on a copy of the views with
three faults placed by ``tests/cases/bad_views/break_views``: the hold arc of
scan_in[3] taken out of the ff shift model, the late clock-to-output of
rec_valid made 50 ps slower in the ss functional model, and the met5
obstruction put back into the abstract. The check reports exactly these four
failures (the obstruction covers both VDD and VSS) and exits 1, and the
selftest passes on that verdict.

Known weaknesses
----------------

* Near the detection threshold, noise can give the bin next to the
  signal's nearest bin the larger peak. In the bin-choice measurement
  (specification, Doppler sweep) 6 to 9% of sweeps at about −10 dB per
  sample handed off one bin off, at most 45.6 kHz from the signal, and 0.6
  to 1.2% beyond the loop's measured pull-in of 37.5 kHz. At the typical
  carrier settings 6 to 7% of hand-offs at ±37.5 kHz fail to lock or hold
  lock (specification, Carrier loop). Start the sweep again if lock is not
  reached or not held.
* With R below about 50, a strong beat's side lobe about 230 kHz away can
  be detected and stop the sweep there. Keep R at 96 or more.
* The sweep now runs one bin past the best detected bin, so a strong beat
  takes two to three bins more than in release 1.1, and the code phase
  handed off can be up to 2P code periods old, 0.22 chips per km/s of
  range rate at W = 1,024.
* The carrier loop pulls in residuals up to ±37.5 kHz in the unit
  testbench's noiseless sweep. Beyond about ±40 kHz it can settle 79.9 kHz
  off, which the pull-in count accepts and the first lock dump rejects, so
  keep bins at most 60 kHz apart. At ±45 kHz and −10 dB per sample the
  typical settings of release 1.3 fail in 97% of hand-offs, against 80 to
  84% with those of release 1.2, whose wider loop crossed back by noise
  more often.
* The typical carrier settings (CARR_GAINS = 0x0007_AA8A, LOCK_COUNT = 48)
  are chosen for −10 dB per sample and reach lock 0.36 to 0.62 ms after a
  hand-off (median), about 3.4 times later than the release 1.2 setting.
  For a beat known to be +5 dB per sample or stronger, CARR_GAINS =
  0x0007_ACAA with LOCK_COUNT = 16 locks sooner (specification, Carrier
  loop). Between the two, use the typical setting.
* A bridged write whose domain clock pauses for about the stop time-out and
  then resumes can take effect just before its access ends with PSLVERR
  (5 of 36 pause lengths in the APB unit bench's ``+pause`` run). Read such
  a register back.
* In silicon, a bridged register write and a CAPTURE land in clk_smp one
  cycle later than in the RTL when the synchronizer's first stage misses an
  edge, and a record's TIME can read one count lower.
* The kit gives the SRAMs a typical model only. The constraints and the
  timing views scale it to each corner by factors taken from the kit's
  standard cells (SRAM timing at the corners), which bound the SRAMs but
  were not measured on them. The views' clock-to-output arcs carry no
  on-chip-variation derate (see Hand-off views).
* The constraints and the hand-off SDC give every SRAM clock pin that a
  clock reaches clk_apb's setup uncertainty, 1.0 ns, so setup into the
  clk_smp and clk_pay SRAM ports is timed 0.63 and 0.4 ns tighter than
  those clocks ask (SRAM timing at the corners). The layout was built with
  each pin's own clock's value and meets both.
* The SRAM power in the figures is the kit's Liberty's: a charge per clock
  edge and 8 mW per SRAM for the arrays. Release 1.4's saving is that of
  the clock edges the gates stop; what the arrays take per access is not
  modelled, so the real saving may differ.
* Route-011's clock insertion differs from route-010's by up to 0.46 ns
  (clk_apb at ss; see Clocks), and route-010's from route-009's by up to
  0.49 ns. A chip timed with an earlier layout's views must be timed again
  with route-011's.
* Re-acquisition re-armed one true lock in 3,900 model trials: a hand-off
  at +45 kHz that sat at the 79.9 kHz alias and found the signal only seven
  periods before the re-arm was due. Any rule that re-arms every false lock
  at that period start does the same, unless seven lock dumps could tell a
  true lock (runs/resweep-trials.rst). A hand-off that far off is rare
  (0.6 to 1.2% of sweeps near the detection threshold hand off more than
  37.5 kHz away), and the sweep that follows finds the signal again. A
  metal-only fix that reads the size of the prompt sums was tried in model
  trials and not made (runs/resweep-signal.rst).
* With a strong beat and little noise, a lock at the 79.9 kHz alias can
  hold, and the receiver then stays there without sweeping again: at
  ±45 kHz and no noise about half the hand-offs at 100 and 127 LSB did so
  in model trials. RX_STATUS then shows lock although the loop sits
  79.9 kHz from the signal, and only an ACQ_START write starts a new
  sweep.
* The loop can also hold lock 4.995 kHz from the signal, where the carrier
  turns half a cycle per lock dump (specification, Re-acquisition). Every
  second symbol decision is then inverted, and no automatic sweep
  follows. Model trials reached it with the loop set 4 to
  6 kHz off at lock; fades of 3 to 6 ms once lock had held did not leave a
  loop there (runs/resweep-signal.rst).
* Sign-off's mutant check counts mutant 28 (27 in release 1.4's draw; the
  TIME_HI copy on a refused TIME_LO write) as a survivor, because its bench cannot reach a time count
  above 2^32 within its 40 s. The unit testbench ``time_carry_tb`` of
  ``make units`` catches it.
