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

Route-010 (`make pictures`): the logic forms an inverted T under the six
SRAMs.

## Status

Release 1.6 is layout route-010 at commit `d789500`, a full-layer revision
built from the sources alone. It replaces route-008 and route-009 in the
chip with the same die, core, pins and pin order (sign-off's frozen check
against route-008), SRAM places and power grid, but its clock insertion
moves (integration notes, Clocks). Re-acquisition is ordinary RTL, model
and bench, lock counts as held only after 16 good lock dumps in a row,
every functional flop is on a scan chain, and the spares follow a plan
that a metal-only fix can use.

Its record run (`signoff run signoff/digne_orr.toml --record` at
`b6ab92d`, rows `digne_orr` of runs/signoff.csv) ends SIGNOFF PASS with 30
checks passed. Its release run (`--release` at `d789500`) ends SIGNOFF PASS with 31, and
`make signoff` from a clean clone at `d789500` ends SIGNOFF PASS with 30,
rebuilds route-010 and route-008 byte for byte and passes every project
check. CI passed at `d789500`. runs/release-1.6.rst lists every run.

Release 1.7, a metal-only fix of the re-arm on route-010's spares, was not
made, since no rule on the size of the prompt sums met the model trials'
bars (runs/release-1.7.rst). Route-010 stays the layout.

| Target | Limit | Route-010 | Run |
|---|---|---|---|
| Power on the workload (goal), estimate | 84.6 mW | 80.9 mW | record run |
| Throughput, acquisition rate | 2 samples a cycle, 1 phase per correlator per period and bin | 2.0, 1.0 | bench `workload` |
| Setup, 5% OCV, estimate | 0 ns | func +1.163 (ss), +4.388 (tt), +4.718 (ff); shift +7.399, +9.547, +10.438 ns | record run |
| Hold, every corner, estimate | 0 ns | func +0.460, +0.232, +0.142; shift +0.419, +0.164, +0.070 ns | record run |
| Recovery, removal | 0 ns | +5.234 ns (ss), +0.142 ns (ff) | record run |
| Clock skew, insertion | 0.6 ns, 3.5 ns | 0.240 ns, 2.902 ns (clk_smp, ss) | `make check-clocks` |
| Hand-off views against flat timing, estimate | 20 ps | 6.4 ps | `make check-views` |
| Die, pins, pin order | route-008's | unchanged | sign-off frozen check |
| DRC, LVS, antennas, IR drop | 0, clean, 0, 3% | 0, clean, 0, 0.04% | record run |
| Route check margin (derate +0.02, +0.04) | 0 edges over at +0 | 1, 2 edges (route-008: 1, 3) | `make route-margin` |
| Scan | every functional flop on a chain | 7,201 of 7,201 on 16 chains | floorplan check, `make check-scan` |
| Spares within reach | every point of the logic area | every kind, 904 cells | floorplan check |
| Re-acquisition, −10 dB per sample | false locks re-armed on time, no true lock re-armed | 613 of 613; 1 of 3,287 re-armed | runs/resweep-trials.rst |
| Re-acquisition, no noise, 100 and 127 LSB, ±45 kHz | false locks re-armed on time | 311, 300 of 600 | runs/resweep-signal.rst |
| Bench time | 40 s | 29.3 s, median of three alone (15 cores, AMD EPYC) | `make bench` |
| Coverage | 90% (99% this release) | 100% lines, 99.5% branches | record run |
| Mutants | 26 of 30, 18 of 20 this release | 26 of 30, 17 of 20 | record run |
| Stop-restart, routed netlist | every run matches the model | 16 of 16 | `make netlist-stop-restart` |

The rows marked as estimates rest, through the SRAMs, on the kit's typical-
only SRAM model scaled to the corners by factors taken from standard cells,
which were not measured on the SRAMs (integration notes, SRAM timing at the
corners).

## Open

- The re-acquisition trials re-armed one true lock in 3,900 hand-offs: a
  hand-off at +45 kHz that found the signal seven periods before the re-arm
  was due. The fix tried for release 1.7 saves it but fails without noise
  (signoff/pending, `resweep-true-lock`).
- Without noise, about half of the alias locks at ±45 kHz hold and are not
  re-armed, and a loop set 4 to 6 kHz off at lock holds 4.995 kHz from the
  signal (`resweep-strong-alias`, `resweep-half-cycle`).
- Control mutants are 17 of 20 against the bar of 18: sign-off counts
  `reached_q` without its reset, which `make mutant-equivalence` proves
  equal at the ports (`control-mutants-18`, a tool row).
- Clock insertion moved against route-009 (clk_smp up to 0.49 ns later at
  ss), so the chip must be timed again with route-010's views.
- Spares are 2.4% of the logic cells, under the plan's 2.7 to 3.5%, since
  the long-reach kinds need few cells.
- Sign-off's own bench build reads 44 to 56 s beside other runs (29.3 s
  alone).
- Known weaknesses are in the integration notes, and what the bench leaves
  out in the verification plan.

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
| `python3 scripts/resweep_trials.py` | The re-acquisition model trials (runs/resweep-trials.rst, runs/resweep-signal.rst) |

## Releases

An older release is rebuilt from its own commit in a clean clone with
`build/` linked to an empty folder: `make signoff` there builds its layout
and signs it off.

| Release | Layout | Commit | What changed | Record |
|---|---|---|---|---|
| 1.7 | none (route-010) | `6226da4` | re-arm fix tried in model trials, not made | runs/release-1.7.rst |
| 1.6 | route-010 | `d789500` | re-acquisition in the sources, new held rule, every flop on a chain, new spares | runs/release-1.6.rst |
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
