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

The picture is the routed layout of run route-003 (`make pictures` draws it):
the logic forms an inverted T under the six SRAMs, with snap1 and snap0 on the
west, grid0 and grid1 turned on the north, and code and rec on the east.

## Status

The block is **not signed off**. Every figure below comes from the run named
in its row, at commit `ae0f62e` (layout route-003, records in `runs/`), or from
the bench as it stands at that commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2 samples per clk_smp cycle | 2.0 (`FIGURE samples_per_cycle`) | bench `test=workload` |
| Acquisition rate | 1 phase per correlator per code period and bin | 1.0 over a window of 2N | bench `test=workload` |
| Setup at ss_100C_1v60, 5% OCV | 0 ns | +0.991 ns func (clk_smp), +13.654 ns shift | route-003 |
| Hold at ss and ff, both modes | 0 ns | +0.092 ns (shift, ff) | route-003 |
| Recovery and removal at ss and ff | 0 ns | recovery +6.663 ns (ss), removal +0.113 ns (ff) | sign-off on route-003 |
| Clock skew per domain, every corner | 0.6 ns | 0.228 ns worst (clk_apb, ss) | `make check-clocks` on route-003 |
| Insertion delay, every corner | 3.5 ns | 2.516 ns worst (clk_smp, ss) | `make check-clocks` on route-003 |
| Global-route overflow | 0 | 0 | route-003 |
| DRC, LVS, antennas | 0 | 0, clean, 0 | sign-off on route-003 |
| Stop-restart simulation | matches the model, 20 stops per domain | 4 of 4 domains pass | `make bench-stop-restart` |
| Static IR drop per rail | 3% | 0.05% (VSS), 0.04% (VDD) at 92.1 mW on the workload | sign-off power and ir on route-003 |
| Coverage | 90% of lines and branches | 98.9% lines, 98.4% branches | sign-off coverage at `13d4a36` |
| Mutants | 85% of 30, 70% of 20 in control | 60% (18 of 30), 75% (15 of 20) | sign-off mutants at `13d4a36` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: every check but mutants passes or is listed | sign-off runs above; `make signoff` from a clean clone at `ae0f62e` gave SIGNOFF OPEN with 22 checks passing |

Standard cells at synthesis: 29,385 with 32 acquisition correlators, against
the planned 37,000; the correlator count is at the end of its accepted range
(runs/place-002.rst). After the layout there are 39,000 cells (423,466 um2)
on a core of 2,159 by 1,200 um, at 44.7% utilization of the placeable core
at the floorplan and 53% at the end.

What is closed: the specification, the model-checked FIFO and bridge rules,
the RTL (frozen), the bench with all ten runs passing and coverage over its
bar, the flow to GDS and hand-off views, timing in both modes at both corners,
the clock trees, routing with no overflow, DRC, LVS, antennas, power and IR
drop, and the project's own checks (clocks, scan chains, four-state reset,
floorplan and utilization, stop-restart). What is open stands in
`signoff/pending` with its figure: mutants over all modules (60% against 85%). Known weaknesses: a bridged write whose clock resumes
within the stop time-out may take effect just before its access ends with
PSLVERR (the interface states this; the APB unit bench's `+pause` run fails on
it), and the carrier loop's unit bench still fails its closed-loop cases at
-30 kHz and 39 kHz, outside the ±30 kHz pull-in range that the specification
now gives.

## RTL freeze

The RTL is frozen at commit `e840e83`. A later change to `rtl/` needs a
reason from a sign-off report, a review or a failing test, written in its
commit message. From the freeze on, CI also holds the bench to sign-off's
coverage bar (90% of lines and of branches).

## Building and testing

You need the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, Verilator, and the four tools
named in [tools/README.rst](tools/README.rst), which also says which tool runs
each step.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, the flow through placement with its gates, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make bench` | Every testbench run, with its verdict and time |
| `make place` | Synthesis, floorplan and placement, keyed on the inputs' content |
| `make signoff` | The whole flow to GDS, the sign-off command and the project's own checks |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC for hand-off |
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
