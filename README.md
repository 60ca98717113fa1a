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

The picture is the routed layout of run route-007 (`make pictures` draws it):
the logic forms an inverted T under the six SRAMs, with snap1 and snap0 on the
west, grid0 and grid1 turned on the north, and code and rec on the east.

## Status

Release 1.3 changes no RTL and no layout. It sets the carrier loop's typical
settings for the weakest beat that the block serves, −10 dB per sample
(specification, Carrier loop). At that ratio the settings of release 1.2 left
the carrier offset 610 to 740 Hz rms off when lock began, and 28 to 42% of
hand-offs within ±30 kHz locked too far off or slipped, which the workload
run showed with seed 3. CARR_GAINS = 0x0007_AA8A with LOCK_COUNT = 48 failed
none of 100 hand-offs at each residual from −30 to +30 kHz, and the workload
now passes with seeds 1 to 10. The loop did what the specification says, so
the layout route-007 of release 1.2 stands unchanged and no ECO was needed.

Release 1.3 is layout route-007 with the bench and settings of commit
`0fe96ff`, and it is **signed off**: the full run recorded in
runs/signoff.csv (bench of commit `c0e236e`, recorded as `0fe96ff`) ends
SIGNOFF PASS with 29 checks passed, and the release run
(`signoff run signoff/digne_orr.toml --release` at `0fe96ff`) ends SIGNOFF
PASS with 30. `make signoff` from a clean clone at `0fe96ff` ends SIGNOFF
PASS with 30, and every project check passes (units with its listed miss).
The runs are listed in runs/release-1.3.rst. The layout figures below are
those of route-007 again, from the recorded run, and the clock and view
figures come from `make check-clocks` and `make check-views` on route-007 in
that clean clone.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 2 samples per clk_smp cycle | 2.0 (`FIGURE samples_per_cycle`) | bench `test=workload` |
| Acquisition rate | 1 phase per correlator per code period and bin | 1.0 | bench `test=workload` |
| Doppler range | ±20 MHz residual | acquired, pulled in and locked at +19.9 and −19.9 MHz; sweep of 667 bins, 2.133 s | bench `workload`, `acquisition` |
| Strong beat hands off at the nearest bin | within 30 kHz of the signal | all 9 cases run hand off within 30 kHz, then pull in and lock: 0 kHz with the nearest bin in the middle of 11, ±15, ±29 and ±30 kHz with it first or last, noiseless and at amplitude 48 in noise of ±32 (8 of the 36 offset, place and noise combinations) | bench `test=strong_beat` |
| Choice near the threshold (−10 dB, R 170 to 200) | measured | 91.2% within 30 kHz, the rest one bin off (at most 45.6 kHz); first-detected rule 25 to 39% | `scripts/acq_bin_choice.py` |
| Carrier pull-in | ±30 kHz (bins ≤ 60 kHz apart) | every residual from −30 to +30 kHz (300 cases) within 100 dumps at the typical settings; ±37.5 kHz in the `+sweep` run, no noise | `make units` carrier bench |
| Carrier lock at −10 dB per sample | at most 1% of hand-offs within ±30 kHz lock over 762 Hz off, slip or fail to lock | 0 of 100 hand-offs failed at each of 0, ±10, ±20, ±25 and ±30 kHz (release 1.2 settings: 28 to 42); median lock 0.36 to 0.62 ms | `scripts/carrier_lock.py` |
| Setup, 5% OCV, SRAMs scaled by corner | 0 ns | func +0.438 (ss), +3.833 (tt), +4.356 (ff); shift +7.626, +9.713, +10.564 ns | sign-off on route-007 |
| Hold, every corner | 0 ns | func +0.397 (ss), +0.199 (tt), +0.119 (ff); shift +0.316, +0.120, +0.046 ns | sign-off on route-007 |
| Recovery and removal | 0 ns | recovery +7.067 ns (ss), removal +0.119 ns (ff) | sign-off on route-007 |
| SRAM paths, worst | 0 ns | setup +2.208 ns (ss, out of code), hold +0.216 ns (ff, into snap0) | flow corner timing on route-007 |
| Clock skew per domain, every corner | 0.6 ns | 0.191 ns worst (clk_smp, ss) | `make check-clocks` on route-007 |
| Insertion delay, every corner | 3.5 ns | 2.515 ns worst (clk_smp, ss) | `make check-clocks` on route-007 |
| Hand-off timing models | within 20 ps of flat timing | 6.1 ps worst (apb_prdata[26] clock to output, ss) | `make check-views` on route-007 |
| Die area (goal) | 2,700,000 µm² | 2,661,755 µm² | sign-off on route-007 |
| Global-route overflow | 0 | 0 in the route check | route-007 |
| DRC, LVS, antennas | 0 | 0, clean, 0 | sign-off on route-007 |
| Static IR drop per rail | 3% | 0.05% at 93.7 mW on the workload | sign-off power and ir on route-007 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.3% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (release run: 30) | runs/signoff.csv |

Standard cells at synthesis: 29,359 with 32 acquisition correlators (release
1.1: 29,431); acquisition's unit has 13,106 (13,047). After the layout the
cells take 420,880 µm² on a core of 2,159 by 1,200 µm. The worst setup path
moved from tracking's prompt correlator into the carrier loop's CORDIC, which
was already second worst (runs/route-007.rst).

Release 1.2 is the same layout route-007 with the settings and bench of
commit `2ea4c29`, signed off with SIGNOFF PASS (runs/release-1.2.rst), and
release 1.1 is layout route-006 at commit `755effb` (runs/release-1.1.rst).
To rebuild either, check its commit out in a clean clone, make `build/` a
link to an empty folder, and run `make signoff`.

What is closed: the specification with its bit-exact signal path, sweep rule
and stop windows, the model-checked FIFO and bridge rules, the RTL, the bench
(12 runs, exact against a cycle model), coverage, the flow to GDS, timing in
both modes at every corner with the SRAMs' typical timing scaled to each
corner, clock trees, routing, DRC, LVS, antennas, power and IR drop, the
hand-off views and their check, and the project's own checks.

Four mutants survive over all modules and two in control logic, and the
testbench document explains each. Three of the first four change no output
at any clock ratio or time, and one (the TIME_HI copy on a refused TIME_LO
write) shows only once the time count passes 2^32, which the sign-off bench
cannot reach. The unit testbench `time_carry_tb` preloads the count and
catches it.

Open: the bench's twelve runs took 60.0 s in `make bench` against 55.9 s
for release 1.2's bench, run side by side beside two sign-off runs, over the
bench limit of 40 s and about 4 s further over it than before. The new
settings lengthen pull-in in the workload and acquisition runs, and the
strong_beat run's new case, which catches the CORDIC shift mutant, runs a
copy of the model ahead for each beat phase it draws. The route check's
margin at the placer's routability target is thin (runs/route-007.rst).
Beyond ±40 kHz, outside the loop's range, the new settings lock less often
than release 1.2's (97% against 80 to 84% fail at ±45 kHz).

Known weaknesses are listed in the integration notes: a one-bin-off choice
near the detection threshold, side lobes at low thresholds, the carrier
loop's false lock beyond ±40 kHz, its slower lock at the typical settings,
and a bridged write that can take effect
before a PSLVERR end after a pause (5 of 36 pauses in the APB unit bench's
`+pause` run, a listed miss of `make units`).

## RTL freeze

The RTL is frozen at commit `e840e83`. A later change to `rtl/` needs a
reason from a sign-off report, a review or a failing test, written in its
commit message. Three faults found by the exact specification were mended
after the freeze, in commit `6b751d2`, whose message gives each reason.
Release 1.2 changed `rtl/orr_acq.sv` in commits `5296c42` and `7cd1910`,
whose messages give the reasons. Release 1.3 changed no RTL. From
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
