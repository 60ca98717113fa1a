# DIGNE-ORR

DIGNE-ORR is one optical crosslink ranging receiver of a laser terminal ASIC,
hardened flat in sky130hd as the block `digne_orr`. It takes the heterodyne
beat as two 8-bit samples per clk_smp cycle (163.68 MS/s), acquires and
tracks a partner terminal's 1,024-chip code and carrier, finds the sync word
in the data symbols, and sends 128-bit time-transfer records to the payload
processor. Four asynchronous clock domains (clk_smp 81.84 MHz, clk_ref
40.92 MHz, clk_pay 50 MHz, clk_apb 25 MHz) meet in it, and each can be reset
or stopped alone. Six SRAMs hold the partner codes, the acquisition search
grid, the record FIFO and a snapshot of the samples. With PULL_LIMIT above 0
the receiver sweeps again by itself when lock does not hold after a
hand-off, so a pass goes on ranging while clk_apb is stopped in safe mode.

<img src="doc/layout.png" alt="Route-010" width="480">

Route-010, routed (`make pictures`): the logic forms an inverted T under the
six SRAMs.

## Status

Release 1.6 is in progress. Its sources have landed: re-acquisition
(PULL_LIMIT in LOCK_CTRL[15:8], RESWEEPS in RX_STATUS[19:16]) is ordinary
RTL, model and bench, and lock counts as held only after 16 good lock dumps
in a row, so a lock at the carrier loop's 79.9 kHz alias re-arms
(runs/resweep-trials.rst). Layout route-010 is built from them with the
flow of route-008 and a new spare plan (runs/route-010.rst): same die,
core, pins and pin order as route-008, every functional flop on a scan
chain, spares on grids whose pitch follows each kind's reach. The project's
layout checks pass on it (clocks, floorplan with the reach test, scan
flush, four-state, views, route margin 0, 1 and 2 edges over), and a
sign-off run of every layout, logic and timing check, function and power
left out, passed. Its clock insertion moves against route-009 (clk_smp up
to 0.49 ns later at ss; integration notes, Clocks). The full sign-off runs
follow; until they land, release 1.5 (route-009 at `7b1bfb8`,
runs/release-1.5.rst) is the signed-off layout.

Open: route-010's sign-off runs; the bench time against the 40 s bar, to be
measured alone; the verification plan's table for the new bench; the
re-acquisition trial miss (signoff/pending, row resweep-true-lock).

## Building and testing

You need the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, Verilator, Yosys, and the four
tools named in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. Make `build/` a link to an empty folder outside the
checkout before the first run.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks, the flow through placement, equivalence, the early sign-off run and the floorplan checks |
| `make signoff` | The flow to GDS, the views, the sign-off command and every project check |
| `make gds`, `make views` | The layout; its GDS, LEF, Liberty, netlists, SPEF and SDC by corner |
| `make bench`, `make units` | The testbench's twelve runs with their times and cycles; the unit testbenches |
| `make bench-model-breaks` | The bench against the model broken at each re-acquisition rule |
| `make netlist-stop-restart` | The stop-restart sweep on the routed netlist |
| `make previous` | Route-008's routed DEF from release 1.4's commit, for the frozen check |
| `make route-margin` | The route check with every layer's derate raised by 0.02 and 0.04 |
| `python3 scripts/resweep_trials.py` | The re-acquisition model trials (runs/resweep-trials.txt) |

## Releases

An older release is rebuilt from its own commit in a clean clone with
`build/` linked to an empty folder: `make signoff` there builds its layout
and signs it off.

| Release | Layout | Commit | What changed | Record |
|---|---|---|---|---|
| 1.5 | route-009 | `7b1bfb8` | re-acquisition as a placement-keeping ECO of route-008 | runs/release-1.5.rst |
| 1.4 | route-008 | `247074e` | SRAM port clock gates, power 93.7 to 80.4 mW | runs/release-1.4.rst |
| 1.3 | route-007 | `0fe96ff` | typical carrier settings for −10 dB per sample | runs/release-1.3.rst |
| 1.2 | route-007 | `2ea4c29` | the sweep hands off the best detected bin | runs/release-1.2.rst |
| 1.1 | route-006 | `755effb` | first signed-off layout | runs/release-1.1.rst |

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with the signal processing, clocking, memories and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers, records and the outcomes where requests meet
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan and what covers each
- [doc/verification.rst](doc/verification.rst): the testbench runs
- [doc/integration.rst](doc/integration.rst): what you need to integrate the block
- [runs/runs.rst](runs/runs.rst): the flow runs and their records
