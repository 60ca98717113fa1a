# DIGNE-ORR

DIGNE-ORR is one optical crosslink ranging receiver of a laser terminal ASIC,
hardened flat in sky130hd as the block `digne_orr`. It takes the heterodyne
beat as two 8-bit samples per clk_smp cycle (163.68 MS/s), acquires and tracks
a partner terminal's 1,024-chip code and carrier, finds the sync word in the
data symbols, and sends 128-bit time-transfer records to the payload
processor. Four asynchronous clock domains (clk_smp 81.84 MHz, clk_ref
40.92 MHz, clk_pay 50 MHz, clk_apb 25 MHz) meet in it, and each can be reset
or stopped alone. Six SRAMs hold the partner codes, the acquisition search
grid, the record FIFO and a snapshot of the samples.

![Routed layout](doc/layout.png)

The picture is the routed layout of run route-008 (`make pictures` draws it):
the logic forms an inverted T under the six SRAMs, with snap1 and snap0 on the
west, grid0 and grid1 turned on the north, and code and rec on the east.

## Status

Release 1.5 adds re-acquisition: with PULL_LIMIT (LOCK_CTRL[15:8]) above 0,
the receiver sweeps again by itself when lock has not held for PULL_LIMIT
code periods after a hand-off, and again after each automatic sweep that
finds no bin, so a pass goes on ranging while clk_apb is stopped in safe
mode; RESWEEPS (RX_STATUS[19:16]) counts those sweeps. With PULL_LIMIT at 0
the block behaves as release 1.4. It is an ECO of route-008: release 1.4's
RTL, bench, model and flow stay as they are, the changes to the
specification, interface document, RTL, model and bench are patches in
`eco/`, and `make eco-gds` builds layout route-009 from route-008's routed
database. The metal-only form on route-008's 443 spare cells was missed in
three attempts, since the spares are too few and too far apart to drive the
new logic's nets within the constraints' 0.5 ns transition
(runs/route-009.rst). Route-009 therefore keeps every cell of route-008 in
its place and puts the new logic, 247 cells with its repair buffers, in free
sites; die, core, pins and pin order are route-008's (sign-off's frozen
check: 0 cells moved, removed or resized). Its base layers and met1 to met4
change where the new cells sit, via4 and met5 do not.

![Route-009's new cells](doc/eco-1.5.png)

The picture shows the area of route-009 that holds the new logic, its 247
cells in green among route-008's (`make eco-picture`).

Release 1.5 is layout route-009 at commit `7b1bfb8` (the layout and sign-off
configuration as at `4b0df7f`). Its recorded sign-off run (`signoff run
signoff/digne_orr_eco.toml --record`, rows `digne_orr_eco` of
runs/signoff.csv) ends SIGNOFF PASS with 30 checks passed, and its release
run SIGNOFF PASS with 31. `make signoff` from a clean clone at `7b1bfb8`
rebuilds route-008 and route-009 byte for byte, ends SIGNOFF PASS with 31
for both configurations, and passes every project check on both layouts;
runs/release-1.5.rst lists the runs.

| Target | Limit | Route-009 (release 1.5) | Route-008 (release 1.4) |
|---|---|---|---|
| Power on the workload (goal) | 84.6 mW | 80.5 mW | 80.4 mW |
| Setup, 5% OCV | 0 ns | func +0.782 (ss), +4.441 (tt), +4.763 (ff); shift +7.312, +9.548, +10.460 ns | func +1.117, +4.440, +4.763; shift +7.690, +9.750, +10.595 ns |
| Hold, every corner | 0 ns | func +0.539, +0.268, +0.140; shift +0.484, +0.204, +0.099 ns | func +0.539, +0.268, +0.140; shift +0.483, +0.221, +0.104 ns |
| Cells of route-008 moved, removed, resized | 0 (frozen placement) | 0, 0, 0; 247 added, 438 nets rerouted | — |
| DRC, LVS, antennas, IR drop | 0, clean, 0, 3% | 0, clean, 0, 0.04% | 0, clean, 0, 0.04% |
| Equivalence with the patched RTL | proved | equiv and rtl pass | — |
| Coverage | 90% | 100% lines, 99.5% branches | 99.8%, 99.3% |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 17 of 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |

The worst setup path of route-009 at ss runs from the tracking state through
the registered re-arm into the sweep's start logic (+0.782 ns). The
patched bench's twelve runs took 70.4 and 70.6 s alone, against the 40 s
limit, and the bench's new cases are listed in the verification plan; the
locked bench's own files pass all twelve runs on the patched RTL and model
(`make eco-compat`). The 29 new flops are on no scan chain (integration
notes, Release 1.5). Open for release 1.5: the metal-only form (above), the
bench time (below), and an alias lock that holds 16 lock dumps, which
clears the pull count so that no automatic sweep follows (integration
notes, Known weaknesses).

Release 1.4 cuts the block's power on the workload from 93.7 to 80.4 mW at
tt_025C_1v80, on layout route-008, which replaces route-007 in the chip
without a change at the top: the same die, core, pins in the same order, SRAM
places and power grid (sign-off's frozen check against route-007's routed
DEF). The block's own share, without the 48 mW that sign-off adds for the six
SRAM arrays, fell from 45.7 to 32.4 mW (29%, against the 20% asked). Of
route-007's 45.7 mW, 13.2 mW were SRAM clock edges: the kit's SRAM Liberty
charges every edge of every port, selected or not, and the ports are selected
in a small fraction of the cycles (runs/power-007.rst). Each SRAM port's
clock now passes a clock gate that its select opens (commit `e47a2d0`), and
those edges take 0.14 mW (runs/power-008.rst). In tracking, where a pass is
spent, the block takes 79.1 mW (92.5 before), in the acquisition sweep 88.8
(101.9). Route-008 also holds 443 spare cells for a metal-only fix
(integration notes, Spare cells).

Release 1.4 is layout route-008 with the RTL and bench of commit `247074e`.
The full sign-off run recorded in runs/signoff.csv ends SIGNOFF PASS with 30
checks passed, the locked bench and model unchanged (`signoff lock` passes).
The release run (`signoff run signoff/digne_orr.toml --release` at `247074e`)
ends SIGNOFF PASS with 31, and `make signoff` from a clean clone at
`247074e` ends SIGNOFF PASS with 31, rebuilds route-008's and route-007's
DEFs byte for byte, and passes every project check (units with its listed
miss). The runs are listed in runs/release-1.4.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power on the workload (goal) | 84.6 mW | 80.4 mW (release 1.3: 93.7 mW) | sign-off power on route-008 |
| Throughput | 2 samples per clk_smp cycle | 2.0 (`FIGURE samples_per_cycle`) | bench `test=workload` |
| Acquisition rate | 1 phase per correlator per code period and bin | 1.0 | bench `test=workload` |
| Doppler range | ±20 MHz residual | acquired, pulled in and locked at +19.9 and −19.9 MHz; sweep of 667 bins, 2.133 s | bench `workload`, `acquisition` |
| Strong beat hands off at the nearest bin | within 30 kHz of the signal | all 9 cases run hand off within 30 kHz, then pull in and lock | bench `test=strong_beat` |
| Carrier lock at −10 dB per sample | at most 1% of hand-offs within ±30 kHz lock over 762 Hz off, slip or fail to lock | 0 of 100 hand-offs failed at each of 0, ±10, ±20, ±25 and ±30 kHz | `scripts/carrier_lock.py` (release 1.3) |
| Setup, 5% OCV, SRAMs scaled by corner | 0 ns | func +1.117 (ss), +4.440 (tt), +4.763 (ff); shift +7.690, +9.750, +10.595 ns | sign-off on route-008 |
| Hold, every corner | 0 ns | func +0.539 (ss), +0.268 (tt), +0.140 (ff); shift +0.483, +0.221, +0.104 ns | sign-off on route-008 |
| Recovery and removal | 0 ns | recovery +6.385 ns (ss), removal +0.127 ns (ff) | sign-off on route-008 |
| SRAM paths, worst | 0 ns | setup +3.321 ns (ss, out of code), hold +0.180 ns (ff, into snap0) | flow corner timing on route-008 |
| SRAM port gates' enables | 0 ns | setup +7.514 ns (ss), hold +0.400 ns (ff) | `make sram-gate-timing` |
| Clock skew per domain, every corner | 0.6 ns | 0.208 ns worst (clk_smp, ss) | `make check-clocks` on route-008 |
| Insertion delay, every corner | 3.5 ns | 2.402 ns worst (clk_smp, ss) | `make check-clocks` on route-008 |
| Hand-off timing models | within 20 ps of flat timing | 6.0 ps worst (scan_out[0] clock to output, ss) | `make check-views` on route-008 |
| Die area (goal) | 2,700,000 µm² | 2,661,755 µm², route-007's | sign-off on route-008 |
| Global-route overflow | 0 | 0 in the route check | route-008 |
| DRC, LVS, antennas | 0 | 0, clean, 0 | sign-off on route-008 |
| Static IR drop per rail | 3% | 0.04% at 80.4 mW on the workload | sign-off power and ir on route-008 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | runs/signoff.csv |

Standard cells at synthesis: 29,407 (route-007: 29,359), with the ten SRAM
port gates. After the layout the cells take 434,299 µm² (420,880) on
route-007's core of 2,159 by 1,200 µm, 443 spare cells among them; wire
length is 1,621,506 µm (1,611,825). The worst setup path at ss is an
acquisition correlator's sum (delay-line tap into correlator 4), +1.117 ns;
route-007's was the carrier loop's, +0.438 ns. The worst hold at ff is the
shift-mode path from the clk_smp bridge's held write data into DLL_GAIN,
+0.104 ns.

What changed, and what moved: the ten gates and their enables in the SRAM
wrappers (the enable also drives each port's csb); a flow that keeps
route-007's outline, adds the spares after global placement, holds the tree
builder to route-007's cell families, brings each clock's mean register
arrival near route-007's with a buffer at the root where that helps, and
places at a density of 0.52 with the placer's routability target at 0.80
(runs/route-008.rst). Insertion delay still moved: at ss clk_smp's registers
are clocked 0.11 to 0.13 ns earlier than on route-007, clk_apb's earliest
0.10 ns later and clk_ref's 0.06 ns later; the integration notes give every
domain and corner, and the chip's timing must take these in. The route
check's margin is thin as it was: with every layer's derate raised by 0.02
of its tracks, route-008 leaves one gcell edge over and route-007 two.

To build release 1.5, run `make eco-gds` (route-009, from route-008's routed
database) and `make eco-signoff` (its sign-off and checks); `make signoff`
builds and signs off both layouts. To build release 1.4 alone, run `make
gds` or `make views`: route-008 is what the release 1.4 sources give. To
rebuild release 1.3, check out commit `0fe96ff` in a clean clone, make
`build/` a link to an empty folder, and run `make signoff`; `make previous`
builds its routed DEF (route-007) beside the current layout, for the frozen
check. Release 1.2 is route-007 at `2ea4c29` (runs/release-1.2.rst), and
release 1.1 route-006 at `755effb` (runs/release-1.1.rst).

What is closed: the specification with its bit-exact signal path, sweep rule
and stop windows, the model-checked FIFO and bridge rules, the RTL, the bench
(12 runs, exact against a cycle model, locked), coverage, the flow to GDS,
timing in both modes at every corner with the SRAMs' typical timing scaled
to each corner, clock trees, routing, DRC, LVS, antennas, power and IR drop,
the hand-off views and their check, the SRAM port gates' unit bench, and the
project's own checks.

Four mutants survive over all modules and three in control logic, and the
testbench document explains each. The new control survivor, rec's port-0
enable with test_mode stuck at 0, shows only in test mode; the unit bench
`sram_gates_tb` fails on it.

Open: the bench's twelve runs took 57.1, 55.3 and 57.0 s in three
`make bench` runs alone on an idle machine, over the bench limit of 40 s
(release 1.3 measured 60.0 s beside two sign-off runs). The bench is
locked, so release 1.4 could not shorten it. The route check's margin is
thin (above). Beyond ±40 kHz, outside the loop's range, the typical
settings lock less often than release 1.2's (97% against 80 to 84% fail at
±45 kHz). The insertion delays that moved over 50 ps (above) are a change
for the chip's timing.

Known weaknesses are listed in the integration notes: a one-bin-off choice
near the detection threshold, side lobes at low thresholds, the carrier
loop's false lock beyond ±40 kHz, its slower lock at the typical settings,
and a bridged write that can take effect before a PSLVERR end after a pause
(5 of 36 pauses in the APB unit bench's `+pause` run, a listed miss of
`make units`).

## RTL freeze

The RTL is frozen at commit `e840e83`. A later change to `rtl/` needs a
reason from a sign-off report, a review or a failing test, written in its
commit message. Three faults found by the exact specification were mended
after the freeze, in commit `6b751d2`, whose message gives each reason.
Release 1.2 changed `rtl/orr_acq.sv` in commits `5296c42` and `7cd1910`,
whose messages give the reasons. Release 1.3 changed no RTL. Release 1.4
changed the three SRAM wrappers and the top in commit `e47a2d0`, whose
message gives the reason from the power measurement of route-007. From
the freeze on, CI also holds the bench to sign-off's coverage bar (90% of
lines and of branches).

## Building and testing

You need the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, Verilator, and the four tools
named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, the flow through placement with its gates, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make units` | Every unit testbench, with the listed misses |
| `make check-views` | The hand-off views read and timed around a stand-in top |
| `make bench` | Every testbench run, with its verdict and time |
| `make place` | Synthesis, floorplan and placement, keyed on the inputs' content |
| `make signoff` | The whole flow to GDS, the views, the sign-off command and the project's own checks |
| `make views` | GDS, LEF, Liberty, netlists, SPEF and SDC by corner for hand-off |
| `make previous` | route-007's routed DEF, built from release 1.3's commit, for the frozen check |
| `make route-margin` | The route check again with every layer's derate raised by 0.02 and 0.04 |
| `make sram-gate-timing` | Setup and hold into the SRAM port gates' enables, by mode and corner |
| `make model` | The Murphi model of the record FIFO's stop and reset rules (outside CI) |
| `make eco-gds` | Release 1.5: the patched sources, the new logic mapped and placed in route-008's free sites, routed, and route-009's GDS |
| `make eco-signoff` | Release 1.5: route-009's views, its sign-off run and the project's checks on it |
| `make eco-bench`, `make eco-compat` | The patched bench on the patched RTL; the locked bench's files on the patched RTL and model |
| `make eco-spares`, `make eco-spares-route` | The metal-only form on route-008's spare cells: the assignment within the 0.5 ns transition, and the one within Liberty's load limits routed and timed |
| `make eco-masks`, `make eco-picture` | The layers that route-009 changes against route-008; doc/eco-1.5.png |

Timing is flat: the block is one level, so the flat-timing item of a
hierarchy does not apply.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with the signal processing, clocking, memories and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers, records and the outcomes where requests meet
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers each
- [doc/verification.rst](doc/verification.rst): the testbench runs
- [doc/integration.rst](doc/integration.rst): what you need to integrate the block
- [runs/runs.rst](runs/runs.rst): the table of flow runs and their records
