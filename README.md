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

The picture is the routed layout of run route-005 (`make pictures` draws it):
the logic forms an inverted T under the six SRAMs, with snap1 and snap0 on the
west, grid0 and grid1 turned on the north, and code and rec on the east.

## Status

The block is **not signed off**: sign-off ends SIGNOFF OPEN, with every check
passing but the mutant check, which catches 25 of 30 mutants over all modules
against a bar of 26. Release 1.0 goes on from layout route-005 with that item
open. The design and layout figures below come from the full sign-off run
recorded in runs/signoff.csv and the release run on the
same design (runs/release-1.0.rst). That run was made on commit `b8469f4`;
later commits change the hand-off constraints, documents and records only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2 samples per clk_smp cycle | 2.0 (`FIGURE samples_per_cycle`) | bench `test=workload` |
| Acquisition rate | 1 phase per correlator per code period and bin | 1.0 | bench `test=workload` |
| Doppler range | ±20 MHz residual | acquired, pulled in and locked at +19.9 and −19.9 MHz; sweep of 667 bins, 2.133 s | bench `workload`, `acquisition` |
| Carrier pull-in | ±30 kHz (bins ≤ 60 kHz apart) | ±37.5 kHz, every case within 29 dumps, no noise | `make units` carrier bench `+sweep` |
| Setup, 5% OCV, all corners | 0 ns | +1.077 ns func (clk_smp, ss), +7.653 ns shift (ss) | sign-off on route-005 |
| Hold, all corners | 0 ns | +0.064 ns (shift, ff), +0.113 ns func (ff) | sign-off on route-005 |
| Recovery and removal | 0 ns | recovery +6.834 ns (ss), removal +0.113 ns (ff) | sign-off on route-005 |
| Clock skew per domain, every corner | 0.6 ns | 0.218 ns worst (clk_smp, ss) | `make check-clocks` on route-005 |
| Insertion delay, every corner | 3.5 ns | 2.834 ns worst (clk_smp, ss) | `make check-clocks` on route-005 |
| Die area (goal) | 2,700,000 µm² | 2,661,755 µm² | sign-off on route-005 |
| Global-route overflow | 0 | 0 in the route check | route-005 |
| DRC, LVS, antennas | 0 | 0, clean, 0 | sign-off on route-005 |
| Static IR drop per rail | 3% | 0.05% at 94.0 mW on the workload | sign-off power and ir on route-005 |
| Hand-off timing models | within 20 ps of flat timing | 5.4 ps worst (scan_in[15] setup, ss) | `make check-views` on route-005 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | **25 of 30** (open), 18 of 20 | sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (mutants open); `make signoff` from a clean clone at `05ccd90`: 29 passed and every project check passed; release run SIGNOFF FAIL on mutants alone | runs/signoff.csv, runs/release-1.0.rst |

Standard cells at synthesis: 29,542 with 32 acquisition correlators, the end
of the accepted range (runs/place-002.rst). After the layout the cells take
428,590 µm² on a core of 2,159 by 1,200 µm.

What is closed: the specification with its bit-exact signal path and stop
windows, the model-checked FIFO and bridge rules, the RTL, the bench (11
runs, exact against a cycle model), coverage, the flow to GDS, timing in both
modes at every corner, clock trees, routing, DRC, LVS, antennas, power and IR
drop, the hand-off views and their check, and the project's own checks.

What is open, in `signoff/pending`: the mutant check, 25 of 30 against 26.
The five survivors are believed to change no output under any legal input,
and sign-off's proof step did not decide them: a stuck next-word select in the
acquisition delay line (the last word to arrive is the right one), a code-port
register without reset (loaded before first use), a second launch of a
pending bridge request (same address and data, cleared by the acknowledge),
the TIME_HI copy on a refused TIME_LO write (count bits 47:32 are 0 for
104.8 s after reset) and an inverted synchronizer output in the clk_ref
watcher (both sides of its change compare invert). Three attempts were made:
the exact cycle model (18 to 24 of 30), the stop-window trials at each bound
(25), and the watchers' reset trials at both heartbeat levels.

Known weaknesses are listed in the integration notes: detection at high
signal-to-noise ratio, the carrier loop's false lock beyond ±40 kHz, and a
bridged write that can take effect before a PSLVERR end after a pause
(5 of 36 pauses in the APB unit bench's `+pause` run, a listed miss of
`make units`).

## RTL freeze

The RTL is frozen at commit `e840e83`. A later change to `rtl/` needs a
reason from a sign-off report, a review or a failing test, written in its
commit message. Three faults found by the exact specification were mended
after the freeze, in commit `6b751d2`, whose message gives each reason. From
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
| `make model` | The Murphi model of the record FIFO's stop and reset rules (outside CI) |

Timing is flat: the block is one level, so the flat-timing item of a
hierarchy does not apply.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with the signal processing, clocking, memories and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers, records and the outcomes where requests meet
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers each
- [doc/verification.rst](doc/verification.rst): the testbench runs
- [doc/integration.rst](doc/integration.rst): what you need to integrate the block
- [runs/runs.rst](runs/runs.rst): the table of flow runs and their records
