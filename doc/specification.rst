DIGNE-ORR specification
=======================

DIGNE-ORR is one ranging receiver of a laser terminal ASIC, hardened flat as
the block ``digne_orr`` in sky130hd. It takes the heterodyne beat from the
converter interface as two 8-bit samples per clk_smp cycle (163.68 MS/s),
acquires and tracks a partner terminal's 1,024-chip code and its carrier,
finds the sync word in the data symbols, and sends 128-bit time-transfer
records to the payload processor. Four asynchronous clock domains meet in
it, and each can be reset or stopped alone. The ports and registers are in
the DIGNE-ORR interface document; this document gives the units, the signal
processing in fixed point, the clocking and resets, the memories and the
floorplan.

Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Sample rate
     - 163.68 MS/s, two samples per clk_smp cycle
   * - Chip rate
     - 10.23 Mchip/s, 16 samples or 8 cycles per chip
   * - Code period
     - 1,024 chips, 8,192 cycles, 100.1 us, one data symbol
   * - Tracking dump
     - every 64 chips (512 cycles) in pull-in, every code period in lock
   * - Acquisition
     - N correlators, one code phase each per code period and Doppler bin
   * - Coherent block
     - 64 chips, so a bin can be up to 80 kHz wide

Units
-----

Every unit runs on clk_smp unless stated, and takes two samples every cycle
with no stall.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Unit
     - Instance
     - Contents
   * - Front end
     - u_frontend
     - Sample registers, carrier NCO, sine and cosine table, complex mixer,
       registered broadcast of the baseband
   * - Tracking
     - u_track
     - Code NCO, code generator, early, prompt and late correlators,
       delay-lock loop, receiver state
   * - Acquisition
     - u_acq
     - Local code epoch, code delay line with N taps, N correlators, shared
       squarer, grid read-modify-write, peak search, bin stepping, hand-off
   * - Carrier loop
     - u_carrier
     - CORDIC arctangent, frequency-assisted PLL, cycle-slip detector,
       carrier word selection
   * - Time transfer
     - u_time
     - Symbol decisions, sync-word detector, record capture and FIFO write
       side (clk_smp); time count (clk_ref); FIFO read side and record link
       (clk_pay)
   * - APB
     - u_apb
     - APB3 slave, clk_apb registers, code memory and snapshot windows, the
       bridges to clk_smp, clk_ref and clk_pay with each domain's registers
   * - Snapshot
     - u_snap
     - Capture of 1,024 sample pairs into snap0 and snap1
   * - Memories
     - code, grid0, grid1, rec, snap0, snap1
     - The six SRAMs, each behind its wrapper

The number of correlators N is the parameter ACQ_CORRELATORS of
``digne_orr``, between 16 and 32. It was set from the first synthesis to bring
the block nearest the planned 37,000 cells: 24 correlators gave 26,666 cells,
so N is 32, the end of the range, and the block's size is the measured one,
29,385 cells after synthesis.

Signal processing
-----------------

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift
(rounding towards minus infinity) and ``<<`` a left shift.

Front end
~~~~~~~~~

The sample registers take x0 = smp_data[7:0] and x1 = smp_data[15:8] as
signed values. A pair with smp_valid low is replaced by zeros.

The carrier NCO holds a 32-bit phase θ. With the carrier word f, the two
samples of a cycle take the phases θ and θ + f, and θ advances by 2f in one
cycle, whether or not the pair is valid. θ and the whole-cycle count are 0
for the pair taken in the first cycle out of reset. The 32-bit update closes in one cycle. Each carry out of the phase
adds one to a 24-bit count of whole NCO cycles, which with the top eight
bits of θ forms the integrated carrier phase of the records.

The table takes k = θn[31:24] and gives c(k) = round(31 cos(2πk/256)) and
s(k) = round(31 sin(2πk/256)), rounding halves away from zero. The mixer
gives, for each sample n,

* I_n = (x_n · c(k_n)) >>> 5
* Q_n = (x_n · (−s(k_n))) >>> 5

so I and Q lie within ±124 and fit eight bits. The baseband (I0, Q0, I1, Q1)
is registered and broadcast through a registered tree to tracking and to the
acquisition correlators. The front end's latency L_FE from smp_data to the
baseband is 6 cycles. The carrier word f is CARR_NOM plus the offset that the
carrier loop or acquisition applies.

Acquisition
~~~~~~~~~~~

A free-running 13-bit counter E numbers the baseband cycles within the local
code period (0 to 8191). E is 0 in the first clk_smp cycle in which the
domain is out of reset, and counts every cycle after it. The pair sampled at
the port in the cycle numbered u reaches the baseband in cycle u + L_FE. A sweep starts at the next E = 0 after ACQ_START,
with ENABLE at 1, and runs bins b = 0 to B − 1 (B = ACQ_BIN_COUNT). During
bin b the carrier offset is ACQ_BIN_FIRST + b · ACQ_BIN_STEP; it is applied
at the NCO from the first cycle of the bin, so the first L_FE baseband
cycles of the bin still carry the previous offset.

A bin takes P = ceil(W / N) code periods. In period j, correlator k tests the
code phase φ = (START + jN + k) mod 1024 if jN + k < W, and is clock-gated
otherwise. Its replica chip at epoch E is chip ((E >> 3) − φ) mod 1024 of
the partner PARTNER, so phase φ is the received code delayed by φ chips from
the local epoch. Periods follow each other, and bins too, with no idle cycle.

In coherent block m of a period (E from 512m to 512m + 511), correlator k
sums, with the replica chip as ±1,

* I_k = Σ chip · (I0 + I1), Q_k = Σ chip · (Q0 + Q1)

which fit 18 bits. At the end of each block the sums are dumped and the
shared squarer forms P = (I_k >>> 6)² + (Q_k >>> 6)². The grid cell of phase
φ receives P: block 0 writes it and blocks 1 to 15 add to it, so the cell
holds G(φ) = Σ P over the sixteen blocks of the period. Each cell is updated
at most once per dump; the grid pipeline asserts this, so it has no bypass.
Even phases are held in grid0 and odd phases in grid1, at address φ >> 1.

When the last period of a bin ends, the peak search takes, over the W phases
of the bin, PEAK = the largest G, PHASE = its phase (the first in test order
on a tie) and MEAN = floor(Σ G / W). The bin is detected when
16 · PEAK ≥ R · MEAN, with R = ACQ_THRESHOLD.

The sweep stops at the first detected bin, with ACQ_RESULT, ACQ_PEAK and
ACQ_MEAN of that bin and DETECTED = 1. If no bin is detected, they hold the
bin with the largest PEAK (the first on a tie) and DETECTED = 0. ACQ_DONE
then rises, PERIODS gives the code periods of correlation used, and the
state returns to idle, unless the bin was detected and AUTO_HANDOFF is 1. In
that case tracking starts in pull-in at the first baseband cycle t after the
result, with the prompt code phase (E(t) · 2^19 − PHASE · 2^22) mod 2^32 and
the carrier offset of the detected bin.

Tracking
~~~~~~~~

The code NCO holds the prompt code phase p, with the chip index in bits
31:22 and the fraction in bits 21:0. It runs only in pull-in and lock, and
holds its value otherwise. The code rate is 2^18 + r per sample,
so in one cycle sample 0 takes phase p, sample 1 takes p + 2^18 + r, and p
advances by 2 · (2^18 + r). The early and late replicas are half a chip
(2^21) ahead of and behind the prompt. The code generator reads the words of
partner PARTNER from the code memory ahead of use.

Early, prompt and late correlators sum chip · I_n and chip · Q_n over both
samples of every cycle in 24-bit registers. A dump closes each sum before the
first cycle whose sample-0 prompt phase has entered a new 64-chip block
(p[31:28] changed) in pull-in, or a new code period (p[31:28] from 15 to 0)
in lock. The dump starts the next sums from zero in that same cycle.

After each dump the delay-lock loop forms |z| = max(|I|, |Q|) + (min(|I|,
|Q|) >> 1) for early and late, the error e_c = trunc(1024 · (|E| − |L|) /
(|E| + |L|)) (0 when both are 0), and sets r = e_c >>> KC until the next
dump.

The receiver state is idle, acquiring, pull-in or lock. Pull-in becomes lock
after LOCK_COUNT dumps in a row with |e_p| < 2^12 (a sixteenth of a cycle),
and lock dumps start at the next code period. Four lock dumps in a row with
|e_p| ≥ 2^13 return to pull-in. STOP and ENABLE = 0 return to idle.

Carrier loop
~~~~~~~~~~~~

After each prompt dump (I_P, Q_P) a 16-iteration CORDIC gives φ_k =
atan2(Q_P, I_P) in 2^-16 cycles, within ±8 of the exact angle. From it:

* PLL error e_p = ((φ_k + 2^14) mod 2^15) − 2^14, insensitive to the data
  symbol's sign
* FLL error e_f = ((φ_k − φ_(k−1) + 2^14) mod 2^15) − 2^14, or 0 on the
  first dump after hand-off or after a change between pull-in and lock

The filter keeps the frequency integrator w with eight fraction bits. A gain
field G scales by 2^(G − 8), so that the lock dumps, sixteen times longer
than the pull-in dumps, can take loop gains below one. With the fields G1, G2
and GF of the present state (pull-in or lock),

* w ← w + (e_f << GF) + (e_p << G2)
* offset = (w + (e_p << G1)) >>> 8

with w set to the detected bin's offset (shifted left by 8) at hand-off. The
CORDIC takes (I_P, Q_P) as 25-bit values, turns them by half a cycle when I_P
is negative, and normalizes them before its 16 iterations. The new carrier
word CARR_NOM + offset reaches the NCO 23 cycles after the prompt dump leaves
tracking, within the 24 cycles that the filter gains are designed for. In
lock, a dump with |e_p| > SLIP_LIMIT counts a cycle slip in SLIPS (wrapping)
and marks the next record.

Typical gains are G1 = 12, G2 = 10 and GF = 10 in pull-in and G1 = 10,
G2 = 7 and GF = 0 in lock (CARR_GAINS = 0x0007_AAAC), with KC = 2 and
LOCK_COUNT = 16. In a discrete
model of the loop (prompt phasors with the interval's mean phase, data
symbols, noise) they pulled in residuals of up to ±30 kHz within 45 pull-in
dumps and held lock. Residuals near ±40 kHz lie at the edge of the frequency
discriminator's range and pulled in about half the time, so Doppler bins
should be at most 60 kHz apart.

Time transfer
~~~~~~~~~~~~~

The time count is a 48-bit counter in clk_ref that starts at 0 when rst_ref_n
releases and counts every clk_ref cycle. It crosses to clk_smp as a Gray code
through one synchronizer per bit and is converted back to binary there.

In lock, each dump decides one data symbol, 1 when I_P is negative. With
SYNC_ENABLE at 1, the last LEN symbols are compared with SYNC_WORD[LEN−1:0]
(oldest symbol in bit LEN − 1) and with its inverse. A match captures a
record with INVERTED set for the inverse, in the cycle in which the last
symbol's dump leaves tracking, and the detector then needs LEN new symbols
for the next match. That cycle lies four cycles after the first cycle of the
new code period, so the record's CODE_PHASE is chip 0 plus about half a
chip (4 · 2^19 above the period start), and its time count is taken in the
same cycle. The
CAPTURE command captures a record in the cycle its register write reaches
clk_smp.

A record holds, from its capture cycle, the time count as seen in clk_smp,
the prompt code phase p and the integrated carrier phase. TIME_VALID is 1
when the synchronized count has changed within the last 6 cycles, has changed
at least twice since it was last seen stopped, and the clk_ref reset seen in
clk_smp is released.

The FIFO holds 64 records of four words in the rec memory. The write side
writes the four words, then commits the record by advancing its 7-bit record
pointer, which crosses to clk_pay as a Gray code. The read side reads the
four words of a committed record into held registers, and a load strobe
moves them into the link's output register, which sends them as two beats.

Memories
--------

All six are sky130_sram_macros with port 0 read-write and port 1 read-only,
each port with its own clock. Their Liberty is typical only, so they carry a
10% derate. Read data comes after the falling edge and is registered with no
logic in front. An unused port is tied inactive.

.. list-table::
   :header-rows: 1
   :widths: 8 30 18 18 26

   * - Name
     - Macro
     - Port 0
     - Port 1
     - Rule where ports meet
   * - code
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - APB read and write, clk_apb
     - code reads, clk_smp
     - a write to the partner in use is refused
   * - grid0, grid1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - read-modify-write, clk_smp
     - tied off
     - one pipeline owns the port
   * - rec
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - FIFO write, clk_smp
     - FIFO read, clk_pay
     - only committed slots are read
   * - snap0, snap1
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - capture, clk_smp
     - APB read, clk_apb
     - a read during a capture is refused

The code memory and the snapshot have a port on clk_apb so that codes can be
loaded and a snapshot read while clk_smp is stopped between passes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Period
     - Setup uncertainty
     - Source and stops
   * - clk_smp
     - 12.2 ns
     - 0.37 ns
     - converter interface; stopped between passes
   * - clk_ref
     - 24.4 ns
     - 0.5 ns
     - payload frequency unit; runs throughout flight
   * - clk_pay
     - 20.0 ns
     - 0.6 ns
     - payload processor; stopped while it resets
   * - clk_apb
     - 40.0 ns
     - 1.0 ns
     - terminal controller; stopped in safe mode

Hold uncertainty is 50 ps everywhere. No clock is generated or muxed inside
the block. Clock gates (sky130_fd_sc_hd__sdlclkp behind the clock_gate
wrapper, its SCE on scan_en) turn off idle acquisition correlators, the
snapshot writer while idle, and load the registers that the bridges write.

Each reset port drives one eight-stage synchronizer in its domain, whose
output drives a buffered reset tree. Only control state has a reset. Datapath
registers have none and are qualified by valid bits that do. test_mode holds
every synchronizer output inactive.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - From
     - To
     - What
     - Scheme
   * - clk_apb
     - clk_smp, clk_ref, clk_pay
     - bridge request with held address and write data
     - four-phase handshake, data qualified by the synchronized request
   * - clk_smp, clk_ref, clk_pay
     - clk_apb
     - acknowledge with held read data and error
     - four-phase handshake
   * - clk_ref
     - clk_smp
     - time count, 48 bits
     - Gray code, one synchronizer per bit
   * - clk_smp
     - clk_pay
     - FIFO write pointer, 7 bits
     - Gray code; data through the rec memory
   * - clk_pay
     - clk_smp
     - FIFO read pointer, 7 bits
     - Gray code
   * - clk_apb
     - clk_smp
     - code memory contents
     - through the code memory, write-protected while in use
   * - clk_smp
     - clk_apb
     - snapshot contents, SNAP_BUSY and SNAP_COMPLETE levels, ENABLE and
       PARTNER
     - through the snap memories; levels through synchronizers
   * - any
     - any
     - heartbeats, raw resets and stop flags
     - synchronizers; resets and stop flags only into reset synchronizers

Synchronizers have two stages (sync_cell). No scan chain ends on a first
stage.

Every crossing that carries control (the three bridges and the record FIFO)
has two halves. Each half has its own eight-stage crossing-reset
synchronizer, whose asynchronous input is the AND of both raw resets and of
both halves' stop flags. A reset of either domain therefore clears both
halves at once, and a half whose peer is stopped clears both halves, the
stopped one asynchronously. Heartbeats and stop flags are under their own
domain's reset. The code readers are under rst_smp_n alone.

A heartbeat is a flip-flop that toggles every eight cycles of its domain. The
watching half synchronizes it and raises its stop flag when it has not
changed for the time-out below, and drops the flag at the next change.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Watcher
     - Watched
     - Time-out
     - Basis
   * - clk_apb
     - clk_smp
     - 8 cycles
     - 8 watched cycles are 2.4 cycles, plus the synchronizer
   * - clk_apb
     - clk_ref, clk_pay
     - 10 cycles
     - 8 watched cycles are up to 4.9 cycles
   * - clk_smp
     - clk_apb
     - 40 cycles
     - 8 watched cycles are 26.2 cycles
   * - clk_smp
     - clk_pay
     - 20 cycles
     - 8 watched cycles are 13.1 cycles
   * - clk_smp
     - clk_ref
     - 6 cycles
     - the synchronized time count changes every 2 cycles
   * - clk_ref
     - clk_apb
     - 20 cycles
     - 8 watched cycles are 13.1 cycles
   * - clk_pay
     - clk_apb
     - 24 cycles
     - 8 watched cycles are 16 cycles
   * - clk_pay
     - clk_smp
     - 10 cycles
     - 8 watched cycles are 4.9 cycles

The time count is one-way data. Its Gray register and counter are under
rst_ref_n alone and keep running whatever the other domains do. Its
synchronizers in clk_smp are under rst_smp_n alone, so that the synchronized
count can serve as clk_ref's heartbeat and resume by itself. Only the
TIME_VALID flag is under the crossing reset (rst_ref_n and rst_smp_n through
a synchronizer in clk_smp), and it is also cleared while the count is seen
stopped.

Hand-over between resets
~~~~~~~~~~~~~~~~~~~~~~~~

Where logic under a crossing reset hands over to logic under one domain's
reset, the load is whole or absent:

* A bridge write into a domain register is a strobe that the crossing reset
  clears asynchronously. The strobe enables a clock gate for the register's
  flip-flops, so the gate's latch decides the load for all bits at once, and
  a strobe cleared during a stop loads nothing.
* The load of the link's output register and of rec_valid is registered in a
  flip-flop under rst_pay_n and takes its data from held registers that have
  no reset. The output register is under rst_pay_n alone, so a record whose
  first beat has been taken is always finished.
* The acknowledge of a bridge toward clk_apb is registered under rst_apb_n.

The record FIFO closes when clk_pay is seen stopped or in reset: the clk_smp
half discards what clk_pay has not taken and refuses new records. When
clk_smp is seen stopped, the clk_pay half raises its stop flag at once, which
clears the clk_smp half and keeps it closed, but the clk_pay half itself is
cleared only when it has delivered every record whose commit it had seen, or
when clk_smp's heartbeat returns, whichever comes first. The two halves
therefore have different crossing-reset inputs: the clk_smp half's is the AND
of both raw resets and both stop flags, the clk_pay half's the AND of both
raw resets, the clk_smp half's stop flag, and the clk_pay half's stop flag
only once it has drained or seen clk_smp return. The clk_pay half's stop flag
drops after its half is cleared and clk_smp's heartbeat is seen, and both
halves reopen empty. A record captured after clk_smp restarts and before the
FIFO reopens is refused and counted, never lost unseen. The time-out of 10
clk_pay cycles outlasts the write pointer's synchronizers, so the clk_pay
half has seen the last commit before it decides that it has drained.

This behaviour was model-checked before the FIFO's RTL was written, with the
Murphi model ``model/murphi/record_fifo.m`` (``make model``). The model has two
slots, two-bit record pointers and five records. It abstracts each Gray
pointer synchronizer as a copy taken at any later step, lets either clock
stop and restart and either reset assert and release at any step, and checks
that a half reopens empty, that no pointer arrives that its receiver cannot
expect, that no slot is read before it is committed, that records reach the
link in order and never twice, and that no record committed before a clk_smp
stop is discarded while clk_pay can deliver it. Two deliberate faults are run
against it and must fail: clearing only the stopped half (the first plan's
fault) and clearing the clk_pay half without draining. The model leaves out
the link's output register timing beyond its two beats, the sequence
numbers' width and the clk_apb bridge.

The APB slave counts each bridged access from its setup cycle and ends it
with PSLVERR on the 16th cycle whatever the heartbeat shows. A time-out
raises the bridge's stop flag only if the access's request had crossed; an
access that finds the crossing closed ends at once and leaves the flag alone.
A running domain answers within 13 cycles at worst, so a time-out means the
domain is stopped, and the raised flag clears the far half, so a late
request is never acted on.

The bridge's rules were model-checked with the Murphi model
``model/murphi/bridge.m`` (``make model``): one clk_apb half, one far half,
four writes, the far clock stopping and restarting and either reset
asserting at any step, and the 16-cycle limit firing at any step of an open
access. It checks that no write is acted on after its access has ended, that
an access that ends without error has had exactly one write, and that no
acknowledge or request arrives that its receiver cannot expect. The clear of
the far half is taken as part of the step that raises the stop flag, since
the flag clears it asynchronously and the access ends only a cycle later. Two
deliberate faults fail it: a write strobe under the domain's reset alone,
and a limit that ends the access without closing the crossing. The model
leaves out reads, the heartbeat's timing and the read data path. It does not
cover a write acted on in the cycles just before its access ends with
PSLVERR, which the interface allows when the clock resumes within the
time-out.

Modes
~~~~~

In ``func`` the four clocks are asynchronous and every crossing is bounded by
a maximum delay with no hold check. In ``shift`` the integrator drives one
25 MHz test clock into all four clock ports, and the four clocks are timed
together at 40 ns with 1.0 ns of setup uncertainty. scan_en and test_mode
are 0 in func and 1 in shift.

Test
----

Every flip-flop is scanned. There are 16 chains, each within one domain: 12
on clk_smp, 2 on clk_apb and one each on clk_pay and clk_ref, balanced within
a domain. Flip-flops are swapped for scan flip-flops after the floorplan and
stitched by location after the first global placement. scan_en has a buffer
tree. scan_in and scan_out are declared in the RTL, with scan_out low there.

Floorplan
---------

The outline is a rectangle of about 1.8 to 1, long side south. Utilization
is standard-cell area over the placeable core, which is the core less the
macros, their strips to the core edge and the channels between macros, and
starts at 45%. The six macros take 1.357 mm2.

The macros stand on three sides, so that the logic forms one region shaped
like an inverted T that reaches the south edge under every interface:

* West column: snap1 above snap0, in R0. snap0's write port faces the
  south-west band, where the sample bus enters and the front end sits.
* North centre: grid0 and grid1 side by side, turned 90 degrees and mirrored
  against each other, so that both port-0 pin faces look into the channel
  between them. Their met4 supply bars then run east to west, so each gets a
  macro grid with a met5 strap along every supply bar.
* East column: code above rec, rec mirrored so that its read port faces the
  south-east band, where the record link leaves.
* Every macro keeps at least 30 um to the core edge on a face with used pins
  and 60 um to its neighbour. Channels carry soft blockages.

The logic is placed by data flow: the front end and the snapshot writer in
the south-west, the correlators and tracking in the centre above the sample
and APB pins, the carrier loop and the APB slave beside them, and time
transfer, the FIFO and the link in the south-east. Signals route on met1 to
met4. The power grid has met1 rails, met4 straps upright and met5 straps
across; the block's supply pins are its met5 straps. Each SRAM is taken at
8 mW for IR analysis, and the static drop must stay within 3% on each rail.

Each clock gets its own tree from its port, with skew of 0.6 ns or less and
insertion delay of 3.5 ns or less at every corner, SRAM clock pins included.
The sizes of the outline are derived from the first synthesis in the flow's
floorplan script, and recorded with the run that made them.

Timing budget
-------------

A clk_smp stage carries at most about 8 ns of logic at ss after placement:
the period of 12.2 ns loses 0.37 ns of uncertainty, up to 0.6 ns of skew and
5% of derate (0.6 ns), and the flip-flops' clock-to-output and setup take
about 1 ns with the wire load. A full adder or a mux4 costs about 1.2 ns at
ss, so multipliers take two stages. The carrier NCO's 32-bit update is the
one recurrence that must close in one cycle; the carrier loop's 24 cycles
from dump to carrier word hold the 16 CORDIC iterations and the filter.
