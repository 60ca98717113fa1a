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

<img src="doc/layout.png" alt="Route-011" width="480">

Route-011 (`make pictures`): the logic forms an inverted T under the six
SRAMs.

## Status

Release 1.8.2 is release 1.8's design and layout route-011 with the clock
uncertainty at the SRAM clock pins corrected: both modes' constraints gave
those pins a hold value alone, so that setup into the SRAMs was timed with
no setup uncertainty. Every SRAM clock pin that a clock reaches now has both
values, the setup one clk_apb's 1.0 ns, and the placed timing by mode stops
on a pin that lacks either (runs/release-1.8.2.rst). The flow rebuilds
route-011 byte for byte, so every figure below is release 1.8's; setup into
the SRAMs is now timed with the pins' 1.0 ns (worst 5.977 ns at ss, code's
addr1, in the flow's corner timing). At release 1.8.2's commit `6d2472f`
the release run ends SIGNOFF PASS with 31 checks passed, and `make signoff`
from a clean clone at the same commit ends SIGNOFF PASS with 31, rebuilds
route-011 and route-008 and passes every project check; CI passed at
`6d2472f`.

Release 1.8.1 corrected two interface sentences (runs/release-1.8.1.rst).

Release 1.8 is layout route-011 at commit `6133142`, built from the
sources alone. It mends four RTL faults: a STOP, ENABLE = 0 or ACQ_START in
the hand-off cycle now cancels the hand-off, code writes and snapshot reads
in the first two clk_apb cycles after rst_apb_n wait until the clk_smp
levels that judge them have crossed, a bin whose PEAK is 0 is never
detected, and a record or a snapshot becomes visible to the other clock
only after the SRAM's falling-edge write of its last word. Route-011
replaces route-008, route-009 and route-010 in the chip with the same die,
core, pins and pin order (sign-off's frozen check against route-008), SRAM
places and power grid, but its clock insertion moves (integration notes,
Clocks).

Its record run (`signoff run signoff/digne_orr.toml --record` at
`04eb768`, rows `digne_orr` of runs/signoff.csv) ends SIGNOFF PASS with
30 checks passed. Its release run (`--release` at `6133142`) and `make
signoff` from a clean clone at `6133142` both end SIGNOFF PASS with 31; the
clean clone rebuilds route-011 and route-008 (their DEFs byte for byte,
the GDS but for its header timestamps) and passes every project check.
CI passed at `e8cf9e8`. runs/release-1.8.rst lists every run.

| Target | Limit | Route-011 | Run |
|---|---|---|---|
| Power on the workload (goal), estimate | 84.6 mW | 80.6 mW | record run |
| Throughput, acquisition rate | 2 samples a cycle, 1 phase per correlator per period and bin | 2.0, 1.0 | bench `workload` |
| Setup, 5% OCV, estimate | 0 ns | func +1.244 (ss), +3.783 (tt), +4.341 (ff); shift +6.875, +9.291, +10.287 ns | record run |
| Hold, every corner, estimate | 0 ns | func +0.585, +0.277, +0.142; shift +0.403, +0.178, +0.078 ns | record run |
| Recovery, removal | 0 ns | +4.386 ns (ss), +0.137 ns (ff) | record run |
| Clock skew, insertion | 0.6 ns, 3.5 ns | 0.377 ns (clk_apb, shift), 2.458 ns (clk_smp), at ss | `make check-clocks` |
| Hand-off views against flat timing, estimate | 20 ps | 5.6 ps | `make check-views` |
| Die, pins, pin order | route-008's | unchanged | sign-off frozen check |
| DRC, LVS, antennas, IR drop | 0, clean, 0, 3% | 0, clean, 0, 0.04% | record run |
| Route check margin (derate +0.02, +0.04) | 0 edges over at +0 | 1, 29 edges (route-010: 1, 2) | `make route-margin` |
| Scan | every functional flop on a chain | 7,206 of 7,206 on 16 chains | floorplan check, `make check-scan` |
| Spares within reach | every point of the logic area | every kind, 906 cells | floorplan check |
| Re-acquisition, −10 dB per sample | false locks re-armed on time, no true lock re-armed | 613 of 613; 1 of 3,287 re-armed | runs/resweep-trials.rst |
| Re-acquisition, no noise, 100 and 127 LSB, ±45 kHz | false locks re-armed on time | 311, 300 of 600 | runs/resweep-signal.rst |
| Bench time | 40 s | 20.4 s, median of three alone (15 cores, AMD EPYC); 26.2 s in the record run | `make bench` |
| Coverage | 90% (99% this release) | 100% lines, 99.8% branches | record run |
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
  equal at the ports (`control-mutants-18`, a tool row; tried again with
  sign-off 1.6d for release 1.8.1, with the same result).
- Clock insertion moved against route-010 (clk_smp up to 0.44 ns and
  clk_apb up to 0.46 ns earlier at ss, clk_pay up to 0.20 ns later), so the
  chip must be timed again with route-011's views.
- Spares are 8,227 um2, 1.9% of the logic cell area, under the plan's 2.7
  to 3.5%, since the long-reach kinds need few cells.
- The route check's margin at a derate of +0.04 fell to 29 edges over
  (route-010: 2); at +0 and +0.02 it is 0 and 1.
- The re-acquisition figures come from model trials with KC = 2, the
  typical setting until release 1.8; they were not taken again at KC = 3.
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
| 1.8.2 | route-011 | `6d2472f` | setup and hold uncertainty at the SRAM clock pins | runs/release-1.8.2.rst |
| 1.8.1 | route-011 | `48c2620` | two interface sentences corrected | runs/release-1.8.1.rst |
| 1.8 | route-011 | `6133142` | four RTL faults mended, APB unit pause run checked to the interface, documents corrected | runs/release-1.8.rst |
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
