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

![Routed layout](runs/route-001-placed.png)

The picture shows the placed cells of run route-001 (the logic forms an
inverted T under the six SRAMs: snap1 and snap0 west, grid0 and grid1 north,
code and rec east).

## Status

The block is **not signed off**. The figures below come from the runs named
in each row (records in `runs/`), made at commit `f5c1001` or later as the
run record states.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2 samples per clk_smp cycle | 2.0 (`FIGURE samples_per_cycle`; the run still fails other checks) | bench `test=workload` |
| Acquisition rate | 1 phase per correlator per code period and bin | 1.0 over a window of 2N | bench `test=workload` |
| Setup, ss_100C_1v60 with 5% OCV, func | 0 ns | +1.005 ns (clk_smp) | route-001 |
| Hold, ff_n40C_1v95, both modes | 0 ns | +0.084 ns | route-001 |
| Clock skew per domain | 0.6 ns | 0.647 ns spread on clk_smp at ss, early and late derates apart | route-001 |
| Insertion delay | 3.5 ns | 3.404 ns (clk_smp, ss, late derate) | route-001 |
| Recovery and removal | 0 ns at ss and ff | +2.285 ns recovery, +0.089 ns removal | route-001 |
| Static IR drop per rail | 3% | not yet measured (power needs a passing workload run) | |
| Stop-restart simulation | matches the model, 20 stops per domain | stop_smp and stop_apb pass, stop_ref and stop_pay fail | bench |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | route-001 |

Standard cells at synthesis: 29,057 (309,414 um2) with 32 acquisition
correlators, against the planned 37,000; the correlator count is at the end
of its accepted range (runs/place-002.rst). Core 2,105 by 1,170 um at 44.4%
utilization over the placeable core.

Open items stand in `signoff/pending` and `tb/pending` with their figures.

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
