DIGNE-ORR verification
======================

The top-level testbench drives ``digne_orr`` through its ports only and
compares what it sees with a reference model written from the DIGNE-ORR
specification and the DIGNE-ORR interface document. It never looks inside the
design and never overrides a parameter, so it runs unchanged on the RTL and on
the netlists.

Running the bench
-----------------

The bench builds with Verilator (``--binary --timing``) into
``build/bench/``, or into the folder that ``BENCH_DIR`` names, in about two
and a half minutes with four jobs. You run every run with ``make bench``, and
one run with ``make bench-one RUN=stop_pay``. Each run prints its progress,
then a summary line and ``FIGURE cycles N``, the clk_smp cycles it simulated,
and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. ``make
bench`` lists each run's time, cycles and verdict and the total time. Add
``BENCH_SEED=N`` to change the seed of the randomized runs, and
``BENCH_FLAGS`` to pass options to Verilator. A run takes the plusargs
``+test=NAME``, ``+seed=N`` and ``+period_ns=P`` (the clk_smp period), and
``+watchdog_ns=T`` bounds its simulated time (18 ms for strong_beat, 12 ms for
the tracking run, 8 ms for the workload, 6 ms for acquisition and stop_apb and
4 ms for the others). ``make bench-model-breaks`` checks that the re-acquisition
cases catch faults in the model (see Model breaks).

Every run starts with the four resets low from time zero, so that a netlist
that starts from a random state is judged only after its resets have acted.
The clocks run at 12.2, 24.4, 20 and 40 ns.

Reference model
---------------

The model is written from the DIGNE-ORR specification, sections Signal
processing and Time transfer, and follows the clk_smp domain cycle by cycle.
It is in two packages.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Contents
   * - Register file (``orr_model_pkg``)
     - Address decoding by domain, access, reset value and writable bits of
       every register, and the error rules (alignment, unmapped, read-only,
       the partner in use, the snapshot window)
   * - Record delivery (``orr_model_pkg``)
     - Field layout, and a delivery model that matches each delivered record
       with the captures issued, in order, with their sequence number, time
       window, TIME_VALID and LOCK, and that marks captures as possibly lost
       when a reset or a stop allows it
   * - Beat signal (``orr_model_pkg``)
     - The heterodyne beat at the sample port from the true parameters: code
       of one partner at a delay in chips, carrier word with Doppler, data
       symbols per received code period, uniform noise
   * - Receiver (``orr_receiver_pkg``)
     - The carrier NCO with its wrap count, the table and mixer, the carrier
       word and its offset in every state, acquisition (arming, periods,
       bins, correlators, grid, peak search, decision cycle, PERIODS,
       hand-off), the code NCO, the early, prompt and late dumps, the
       delay-lock loop, the CORDIC, the loop filter, the receiver state,
       slips, symbol decisions, the sync word and every record field,
       re-acquisition (held count, pull count, automatic arming and
       RESWEEPS), and the registers RX_STATUS[3:0] and [19:16], ACQ_RESULT,
       ACQ_PEAK, ACQ_MEAN, ACQ_INFO, TRACK_CODE, TRACK_FREQ, PROMPT_I,
       PROMPT_Q, SLIPS and SAMPLES

The model does not cover the FIFO, the link, TIME_VALID after a clk_ref stop
or anything outside clk_smp. TIME_VALID is taken as 1, so the runs that
compare records with the receiver model never stop or reset clk_ref.

Stop-detection model
~~~~~~~~~~~~~~~~~~~~

The bench models the stop detection of the DIGNE-ORR interface document
(section Stop detection) from the clock edges that it drives. For each domain
it counts the rising edges since the reset port rose and derives the heartbeat
from them (low in reset, toggling on edges 16, 24, 32 and so on), and for
clk_ref the time count's Gray code (changing on every edge from edge 10). Each
of the nine watchers of the interface's table has its two-stage synchronizer,
its last seen value and its edge count K. The first stage takes the value from
before a coincident edge, a change is detected two edges later, a watcher
takes the level of its first edge after its reset as its start (the time
count's receiver excepted), and the flag rises on the Kth edge after the last
detection unless that edge detects a change. A bridge counts as closed from
the edge of either half's flag, or while either reset port is low, until the
eighth clk_apb edge after all of them have cleared. A record's TIME_VALID
follows the receiver's flag and needs two detections after the flag has
fallen. A pause is a whole number of the paused clock's half periods, so every
later edge of that clock moves by exactly the pause.

Exact comparison
~~~~~~~~~~~~~~~~

The bench keeps, from each rst_smp_n on, what the sample port shows in every
clk_smp cycle, the time count just before every clk_smp edge, every clk_smp
register write with the cycle from which it acts, and every read of a
register that the model covers with the cycle in which it was taken. A run
calls ``verify_receiver`` at its checkpoints. The model then runs from the
reset over the samples the bench drove, noise included, and each read must
equal the model's register in its strobe cycle, and each delivered record
must equal the model's capture of the same number, field by field.

The bench computes each access's strobe cycle s as the specification gives it
for the RTL: the cycle started by the third clk_smp edge after the clk_apb
edge that ends the setup cycle. It knows every edge it drives, so s is exact.
This fixes the cycle in which CARR_NOM and the bin 0 offset of each
ACQ_START reach the NCO, and with it θ in every cycle, so the model runs once
and no landing is left open. The rule holds only once the acknowledge of the
previous access has fallen, so in the runs that compare with the model the
bench lets four clk_apb cycles pass after each clk_smp access before the
next. The specification allows one more cycle on s in silicon. A netlist with
delays would need the model run for both landings of each write that moves θ
and each read compared in both cycles, which the bench does not do, because it
runs only on the RTL and on netlists without delays.

The bench's own clock counters stand in for the time count (edges of clk_ref
after the eighth edge of its reset synchronizer) and for the local code epoch
(edges of clk_smp likewise).

Tolerances
~~~~~~~~~~

Everything the receiver model covers is compared exactly. The checks below
hold the design against the true signal or against rules that the model does
not cover, and keep a tolerance.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Tolerance
   * - TIME of a command record
     - from 3 counts before the setup of the CAPTURE write to 2 counts after
       its end
   * - CARRIER_PHASE in idle
     - within 4 counts of the time count at the nominal carrier word
   * - CODE_PHASE in lock
     - within one chip of the true code phase at the capture cycle
   * - CODE_PHASE of a sync record
     - 0x001F_E000 to 0x0028_2800, which is 8 to 10 sample steps of
       2^18 + r above chip 0 with \|r\| up to 1024
   * - CARRIER_PHASE from record to record in lock
     - within 0.1875 cycle, modulo half a cycle, of the true carrier over
       the cycles between the two captures, which the model gives exactly
       (not in the tracking run, which moves the carrier on purpose)
   * - TRACK_FREQ one lock period after lock
     - within 20,000 of the signal's offset from CARR_NOM
   * - TIME_VALID while clk_ref is stopped
     - 0 for a CAPTURE write whose setup comes 9 clk_smp cycles or more after
       the last clk_ref edge, free before that
   * - TIME_VALID after clk_ref runs again
     - 1 for captures issued 600 ns after the restart
   * - STATUS read around a closure or reopening
     - judged only where the states after the two clk_apb edges of the
       setup cycle agree, since the interface does not give the edge on
       which a read samples STATUS
   * - TIME_VALID of a record near a clk_ref pause
     - the record may pair its TIME with the flags of the edge before that
       count was seen, since the interface does not give the synchronizer
       stage that a record takes
   * - TRACK_FREQ read within 540 cycles of a hand-off (strong_beat)
     - within 131,072 (5.0 kHz) of the handed-off bin's offset. One carrier
       loop update moves the offset by at most 8 e_p, and no second update
       comes that early, so the read names the bin, the bins being 60 kHz
       apart
   * - TRACK_FREQ at lock (strong_beat)
     - within 131,072 (5.0 kHz) of the signal's offset, which rejects a loop
       that settled 79.9 kHz off

The first capture after rst_smp_n is taken to have sequence number 0. A
capture counts as possibly refused when 65 records are open before it, since
the rec memory and the link's output register hold 65 between them.

Doppler and detection
~~~~~~~~~~~~~~~~~~~~~

The runs that acquire at ±19.9 MHz place five bins 0x0014_0000 (49.95 kHz)
apart around the expected Doppler, with CARR_NOM at a quarter of the sample
rate. Detection tells bins apart only while noise sets MEAN (DIGNE-ORR
specification, section Doppler sweep), so these runs use a signal of amplitude
8 in uniform noise of ±32, with R = 200 in the workload and R = 190 at
-19.9 MHz. With seeds 1 to 3 the centre bin's 16 · PEAK / MEAN lay between
232 and 282 and its lower neighbour's between 148 and 171.

The sweep goes on past a detected bin while each next bin is detected with a
larger PEAK (DIGNE-ORR specification, section Acquisition). In both runs the
bin above the centre bin is also near the signal, 30 kHz away in the
workload and 26 kHz at -19.9 MHz, and is detected as well, so the hand-off
goes to whichever of the two has the larger PEAK. Both runs therefore accept
bin 2 or bin 3. With seeds 1 to 3 the workload handed off bins 2, 2 and 3
and the -19.9 MHz sweep bins 3, 3 and 2.

The strong_beat run uses bins 60 kHz apart (ACQ_BIN_STEP = 1,574,402) and
R = 200. A noiseless beat of amplitude 100 gives 16 · PEAK / MEAN of about
336 in the bin on the signal, 284 at 60 kHz, 199 to 202 at 90 kHz and 86 at
120 kHz, so every bin up to about 90 kHz from the signal is detected. A
beat of amplitude 48 in uniform noise of ±32 (5.3 dB per sample) gives
about 320 at 29 to 31 kHz.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Covers
   * - workload
     - A signal 20 kHz above an expected Doppler of +19.9 MHz, swept over
       five bins around it with a window of 2N phases, detected in the
       centre bin and the next and handed off from the one with the larger
       PEAK; pull-in and lock at the typical CARR_GAINS = 0x0007_AA8A
       and LOCK_COUNT = 48 within 12 code periods; TRACK_FREQ within
       20,000 of the signal's offset one code period after lock; sync-word records of both polarities two code
       periods apart and four cycles into the period; CAPTURE records in
       lock with code and carrier phase against the true signal, under
       random back-pressure; SLIPS = 0; rst_apb_n in lock leaving tracking
       and the time count alone; a 16-symbol sync word matched exactly 16
       code periods after the last two-symbol match, then a 32-symbol word
       exactly 32 periods later, each with the INVERTED flag that the data
       pattern gives from the last two-symbol record (the long word reads
       the whole symbol history, over lock dumps that the code rate spaces
       8,190 to 8,193 cycles apart); ACQ_START in lock clearing ACQ_DONE
       and DETECTED with TRACK_CODE held, then STOP. PULL_LIMIT written
       in lock so that the pull count would reach it in the period in which
       lock comes to hold, and no arming. Every
       read of a modelled register and every record against the receiver
       model. Prints ``FIGURE samples_per_cycle`` and
       ``FIGURE acq_phases_per_correlator_period``.
     - R4, R6 (rate), R7 (live)
   * - registers
     - Reset values of every register, STATUS right after rst_apb_n, write
       and read back with masks, every error rule with ERRORS and
       ERROR_ADDR, writes to read-only registers changing nothing, the code
       window protection judged by the RX_CTRL write just before, the
       snapshot window rules, TIME_LO and TIME_HI, SAMPLES after bursts of
       exactly 677 and 1,000 valid pairs, LOCK_CTRL with PULL_LIMIT written
       0xFF, 0x5A and 0x00 and read back whole, and after a second
       rst_apb_n every bridge closed (STATUS = 7, a bridged access ending in
       cycle 2)
     -
   * - bridges
     - Each of clk_smp, clk_ref and clk_pay stopped at every cycle of a write
       and every fourth cycle of a read: the access ends by cycle 16, a
       refused write reads back unchanged after the restart and an accepted
       one whole, a closed crossing ends an access in cycle 2, ERRORS counts
       them. Pauses of 0.6 to 1.5 times the heartbeat time-out early in a
       write: a write that ended without error reads back new, one refused
       after its clock resumed reads back whole (old or new), one refused
       before reads back old, and none changes after its end. 80
       back-to-back accesses to each running domain within 13 cycles;
       continuous polling of each domain leaving reset answers within the
       reopening bound.
       Twelve writes to each domain's scratch register change PADDR, PWRITE
       or PWDATA after the setup cycle, which the APB protocol forbids.
       Nine follow 16 or more idle cycles, more than the 13 in which an
       access set up right after another must end, so the previous
       acknowledge has fallen. They move PWDATA, move PADDR to another
       register of the domain (SYNC_WORD, TIME_LO, DELIVERED) or turn a
       read into a write, in cycle 2, 3 or 4. Each must end without
       PSLVERR, the scratch register must hold the setup-cycle value and
       the other register must read unchanged (TIME_HI for clk_ref). Three
       more follow the previous access directly and move PWDATA in cycle
       2, and the register must hold the cycle 2 value, because the
       acknowledge is still up when the setup cycle ends. That expectation
       assumes that the access ends on the clk_apb edge that sees the
       acknowledge, which the interface does not state. ERRORS must not
       move.
       Last, rst_apb_n with each far clock held and its heartbeat high,
       polled STATUS first and access first up to watcher edge K + 12,
       then restarted so that the next change is detected on edge K + 1:
       STATUS shows the bridge closed and every access to the domain
       ends with PSLVERR in cycle 2 up to edge K + 8, the bridge is open
       from edge K + 9, and ERRORS[31:16] stays 0.
     - R1, R2, S2, S5
   * - resets
     - Each reset alone at 40 ns in mid-traffic with the first access after
       it, the four together in random order and overlap, from a random state
       with clocks stopped, records across rst_ref_n with TIME_VALID = 0,
       rst_pay_n between two beats with the receiver reset, rst_smp_n and
       rst_pay_n swept in 4 to 5 ns steps across a record load, rst_apb_n
       swept in 10 ns steps across a bridge write to each domain (the
       register whole, ERRORS still 0 twenty cycles later) and across 64
       LOCK_CTRL writes, and last each
       reset pulsed with test_mode at 1 (bridges open, registers and the time
       count untouched). Then eight rst_apb_n pulses of 40 to 80 ns with
       ENABLE at 1, each followed by two code writes to the partner in use
       whose first setup cycle is the first clk_apb cycle out of reset:
       both end with PSLVERR and the words read back unchanged, while a
       write to another partner placed the same way ends without error by
       its fourth cycle and takes effect
     - R3, R4, S4
   * - stop_smp, stop_ref, stop_pay, stop_apb
     - Twenty stops and restarts of one clock within 50,000 clk_smp cycles,
       one in five shorter than its time-out, with captures before, during
       and after: no record twice or in part, committed records delivered
       while clk_smp is stopped, both FIFO levels 0 after the restart, the
       time count running on, TIME_VALID = 0 and REF_STOPPED from 9 clk_smp
       cycles after the last clk_ref edge and both back 600 ns after it runs
       again, refused captures while clk_pay is stopped, records flowing
       while clk_apb is stopped. Each stop of clk_smp, clk_ref or clk_pay
       carries a scratch write, read back by the rule of the bridges run.
       stop_pay first fills the FIFO with rec_ready low: exactly 65 records
       committed, the 66th refused, FIFO_LEVEL and PAY_LEVEL 64, and all 65
       delivered. Each stop prints a summary line.
       After the twenty stops, window trials for every watcher of the
       stopped clock: a pause one watcher cycle inside the never-seen
       bound and one inside the always-seen bound, rounded outward to
       the clock's half period, and, where a half period fits between
       the bounds, two pauses there at a heartbeat phase computed from
       the edge counts, one to be seen and one not. The model's flags
       are held to the bounds. STATUS is read back to back through each
       pause and 16 times after it, and a bridged write follows once the
       clock runs again; for clk_apb the write is set up in the cycle
       before a heartbeat change and the pause starts on the change.
       Each read and access is judged against the model: STATUS bit by
       bit where both possible sampling edges agree, an access that
       finds the bridge closed ends with PSLVERR in cycle 2, one in
       progress at the closure ends in the next cycle, and one with the
       bridge open ends without error; ERRORS[15:0] counts the refused
       accesses and ERRORS[31:16] does not move. For pauses of clk_smp
       and clk_pay, three records are held with rec_ready low: a pause
       that a FIFO half sees leaves FIFO_LEVEL and PAY_LEVEL at 0 and
       delivers only the record in the link's output register, one that
       neither half sees keeps all three. stop_ref also sweeps a pause
       of 36.6 ns and one of 73.2 ns across 32 CAPTURE writes, one
       clk_smp cycle a step: each record's TIME_VALID must match the
       model for its TIME, and at least one record must fall where the
       pause decides it. After their own resets: rst_apb_n with the far
       clock held, heartbeat low, restarted so that its next change is
       detected on watcher edge K + 1 (closed to edge K + 8, open from K
       + 9); in stop_apb, rst_smp_n, rst_ref_n and rst_pay_n with
       clk_apb held at either heartbeat level and restarted so that its
       first change is taken on watcher edge K − 1 or K (the far half's
       flag of edge K keeps the bridge closed to the eighth clk_apb edge
       after the detection); in stop_pay, rst_smp_n with clk_pay held
       (FIFO_CLOSED and a refused, counted CAPTURE after the flag of
       edge 21); in stop_ref, rst_smp_n with clk_ref held (REF_STOPPED 1
       and TIME_VALID 0 after the flag of edge 9, both back 600 ns after
       clk_ref returns). stop_apb then runs the re-acquisition cases after
       a clk_smp reset of their own (see Re-acquisition).
     - R1, R5, S1, S3
   * - acquisition
     - A sweep of noise over two bins with W = 1.5N + 1 from phase 97
       (PERIODS = 2 ceil(W/N), nothing detected, back to idle, each period
       starting at the last chip of a code word); a signal in the partial
       last period of a window that starts at 991 and wraps past phase 1023;
       ACQ_START clearing ACQ_DONE and DETECTED; ACQ_START while acquiring; a
       window of six phases over three bins, never detected at R = 255, with
       the best bin so far read after the first bin and the best of three at
       the end; ACQ_START in the last two cycles of a one-bin sweep, after
       the bin's offset step and before its decision, the new sweep running
       whole; STOP and ENABLE = 0 ending a sweep in idle with ACQ_DONE at 0
       past its last period; TRACK_CODE still 0 with no hand-off. Then a
       signal 24 kHz above the centre of five bins around -19.9 MHz: hand-off
       in the centre bin or the next, pull-in and lock at the typical
       settings within 12 code periods, and TRACK_FREQ. The model, run again
       on the same samples with GF = 0 in pull-in, must not lock within
       twice the dumps, so this case needs the frequency term. Every read of
       a modelled register against the receiver model. Then, after a new
       bring-up, one-bin sweeps (W drawn from 32 to 63, R = 200,
       AUTO_HANDOFF 1) over a beat of partner 3 at one phase in the window,
       with STOP, ENABLE = 0 or ACQ_START pulsing in the hand-off cycle h:
       the decision took place (PHASE, detection, PERIODS), the state is
       idle (acquiring after ACQ_START), TRACK_FREQ is 0, and TRACK_CODE
       and PROMPT_I hold their values from before the sweep, also a code
       period later; the sweep armed in h, fed noise alone, ends with
       RX_STATUS 0x14. Last, three-bin sweeps with smp_valid low
       throughout, W = 64 and R = 255, 96 and 170: still acquiring after
       bin 1's decision, then RX_STATUS 0x14, ACQ_RESULT bin 0 at START and
       not detected, PEAK and MEAN 0, PERIODS 3P, TRACK_CODE held.
     - R6
   * - tracking
     - A window of 35 phases from 520, whose hand-off meets a code read of
       the acquisition line, so that tracking sums from h + 8; about 900
       pull-in dumps at LOCK_COUNT = 255, kept in pull-in by a 60 degree
       phase hit every 128 dumps, at an amplitude that gives the CORDIC an
       odd normalizing shift; lock; slips at SLIP_LIMIT = 0, counted in
       SLIPS and carried by CAPTURE records; with the lock gains at zero a
       400 Hz step that returns tracking to pull-in; lock again. Every read
       and record against the receiver model.
     -
   * - snapshot
     - The whole code memory written and read, each partner's protection with
       ENABLE at 1, captures read back against the counting pattern on the
       sample bus, a read right after SNAP_START refused, SNAP_START during a
       capture ignored, rst_smp_n in a capture after an even and after an odd
       number of captures (reads refused, never complete), rst_apb_n during
       a capture. Then, after a new bring-up, clk_smp held high for 3 us
       right after each edge from c to c + 14 of a CAPTURE in cycle c (and
       at c + 200): the record is either counted and delivered whole as the
       model captures it, CARRIER_PHASE included, or neither counted nor
       delivered; and a snapshot with clk_smp held after each edge from
       a + 1022 to a + 1030: STATUS and words 0 and 508 to 511 read while
       stopped are either refused or right, and all are right after the
       restart
     - S6
   * - strong_beat
     - Beats on and between Doppler bins 60 kHz apart, with a window of N
       phases, so that a bin takes one code period. A one-bin sweep; beats
       0, ±15, ±29 and 30 kHz from their nearest bin, noiseless and in
       noise, with that bin first of three, last of three or sixth of
       eleven. Each must hand off within 30 kHz of the signal, stop at the
       bin after the hand-off bin or at the last, pull in and lock. STOP,
       ENABLE = 0, ACQ_START and a clk_smp stop while a sweep goes on after
       its first detected bin. A beat of amplitude 8 in noise of ±32 at
       R = 190. Then three pull-in dumps on which the carrier
       discriminator's last input bit decides the angle (below), and last
       the re-acquisition cases (see Re-acquisition). Every
       sweep against the sweep rule, and every read against the receiver
       model. Prints one ``CASE`` line per case.
     - R6

The carrier discriminator's angle depends on its input's last bit for
only about 0.3% of dumps, so a fault in its normalizing shift or rounding
can pass a run by chance. The strong_beat run therefore ends with a
noiseless beat of amplitude 64, which puts the larger prompt sum of every
pull-in dump between 2^14 and 2^15, where the specified normalizing shift
is 9. For each of three dumps
the bench draws beat phases and runs a copy of the receiver model ahead
over the pairs that each phase would give, until the first whole dump after
the change has an angle that a shift of 8 would change. It then drives that
phase, checks that the model's dump is the one foreseen, and reads
TRACK_FREQ, PROMPT_I and PROMPT_Q 30 cycles after the dump has left
tracking. Any other angle moves the frequency integrator and shows in every
later TRACK_FREQ read.

These reads leave out TRACK_CODE and SAMPLES, which change in every cycle.
The bench takes a read's strobe cycle from the clk_smp cycle count at the
clk_apb edge that ends the setup cycle. After a clk_smp stop an odd number
of half periods long, a clk_apb edge can fall on a clk_smp edge, and the
count can then be taken before that edge, which makes the strobe cycle one
early. In an earlier version of this case, with seed 1, a TRACK_CODE read
differed from the model by exactly one cycle's step, which this would
explain. The clock edges of that read were not traced. Other runs have not
shown it, but any read of a register that changes in every cycle, after
such a stop, is exposed to it.

The grid's assertion of one update per cell per dump (R7) is in the RTL and
is live in every run that acquires.

Every sweep that ends with ACQ_DONE is also held to the sweep rule of the
DIGNE-ORR specification (section Acquisition), which the bench applies on
its own to the PEAK, MEAN and detection that the model computes for each
bin. The sweep must have searched exactly the bins up to the one whose
decision stops it, PERIODS must be (s + 1) · P for that bin s, and
ACQ_RESULT, ACQ_PEAK and ACQ_MEAN must show the bin that the rule gives.
This covers the sweeps of the workload, acquisition and tracking runs too.

The cases that follow the acquisition, resets and snapshot runs' own cases
leave out the following.

* Cycle h is not read. A command in cycle h shows as idle, or acquiring,
  only through TRACK_CODE holding its value from before the sweep, which
  one cycle of pull-in would change. That ACQ_DONE and DETECTED stay set
  after a STOP or ENABLE = 0 in cycle h is not checked.
* The hand-off and memory cases run with N = 32 only.
* Only code writes are placed in the first clk_apb cycles after rst_apb_n.
  A snapshot read so placed is not simulated by the bench; that it ends in
  the sixth cycle, two cycles after a code write, comes from reading
  apb_slave, where a snapshot read takes two cycles more than a code write
  from any setup.
* While clk_smp is held, the snapshot reads cover words 0 and 508 to 511
  alone, and the record case checks the records through the receiver
  model without its register reads.
* Two outcomes were reasoned and not simulated: with clk_smp stopped high
  right after the edge that takes a record's last word and the FIFO then
  cleared, that word is still written at the first falling edge after the
  restart, into a slot that is not committed; and a code write to a
  partner not in use whose take edge comes just before clk_apb stops high
  and rst_apb_n asserts still completes, although its access never ended.
* In the APB unit testbench, a bridge target that ignores its stop flags
  passed the +pause run, and a REF_SCRATCH load six clk_ref cycles late
  passed the plain run (the +pause run fails on it).

Strong beats
~~~~~~~~~~~~

A strong beat is detected in every bin within about 90 kHz of it, so these
cases would end at the wrong bin under a rule that stops at the first
detected bin. The run has no reset after bring-up, and the model follows it
from there, taking the samples, writes and reads as the run goes, so each
case is compared cycle by cycle without running the model again from the
start. Each sweep waits for ACQ_DONE with reads of RX_STATUS packed around
every decision cycle (E = 2n + 60), so the last read without ACQ_DONE and
the first with it bracket the decision. The checks of each case are:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Pass condition
   * - Results and PERIODS
     - as the sweep rule gives them (see above), with PHASE on the signal's
       code phase
   * - ACQ_DONE
     - clear in the last read up to the cycle of the stopping bin's
       decision, set in the first read after it
   * - Hand-off
     - pull-in right after ACQ_DONE, TRACK_FREQ on the offset of the bin
       that the rule gives, and the model's tracking sums from h + 7 or
       h + 8
   * - Bin
     - hand-off bin within 30 kHz of the signal (either neighbour at 30 kHz),
       and the sweep stopped at the bin after it or at its last bin
   * - Tracking
     - lock (STATE = 3) within six code periods, and TRACK_FREQ at lock
       within 5 kHz of the signal

The cases ran as follows with seed 1. Offsets are from the signal, and the
lock time is counted from the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 20 12 18

   * - Beat
     - Signal from its nearest bin
     - Bins, nearest
     - Hand-off bin, offset
     - Stopped at
     - Lock, offset at lock
   * - Noiseless, one bin
     - 0
     - 1, bin 0
     - 0, 0
     - bin 0
     - not awaited
   * - Noiseless
     - 0
     - 11, bin 5
     - 5, 0
     - bin 6
     - 11,341 cycles, +0.126 kHz
   * - Noiseless
     - +15 kHz
     - 3, bin 0
     - 0, -15 kHz
     - bin 1
     - 13,773 cycles, +0.061 kHz
   * - Noiseless
     - -15 kHz
     - 3, bin 2
     - 2, +15 kHz
     - bin 2
     - 11,690 cycles, -0.110 kHz
   * - Noiseless
     - +29 kHz
     - 3, bin 0
     - 0, -29 kHz
     - bin 1
     - 14,817 cycles, -0.027 kHz
   * - Noiseless
     - -29 kHz
     - 3, bin 2
     - 2, +29 kHz
     - bin 2
     - 14,465 cycles, +0.102 kHz
   * - Noiseless
     - +30 kHz (midway)
     - 3, bin 0
     - 1, +30 kHz
     - bin 2
     - 14,818 cycles, +0.047 kHz
   * - Amplitude 48, noise ±32
     - +29 kHz
     - 3, bin 0
     - 0, -29 kHz
     - bin 1
     - 14,805 cycles, -0.164 kHz
   * - Amplitude 48, noise ±32
     - -30 kHz (midway)
     - 3, bin 2
     - 1, -30 kHz
     - bin 2
     - 14,811 cycles, +0.063 kHz
   * - Amplitude 8, noise ±32, R = 190
     - +10 kHz
     - 3, bin 1
     - 1, -10 kHz
     - bin 2
     - not awaited

Of the 36 combinations of the six residuals, the three positions and the two
beats, these eight were run. The middle position was run only noiseless at
0 kHz, the first position only at +15, +29 and +30 kHz and the last only at
-15, -29 and -30 kHz, and in noise only +29 kHz (first) and the midway
residual (last). The rest were left out to keep the run near 6.5 s. With
seeds 1 to 3 and noise, the bin 29 kHz from the signal had a PEAK 2.2 to
3.0% above the bin 31 kHz away, and the amplitude 8 beat gave
16 · PEAK / MEAN from 224 to 229 in its bin against R = 190, so both margins
are narrow.

The interruptions use a two-bin sweep with the signal on bin 1, in which
bin 0, 60 kHz off, is detected first and the sweep goes on. A STOP, and in
the next sweep ENABLE = 0, 1,000 cycles into bin 1's period, must leave the
state idle with ACQ_DONE and DETECTED at 0, ACQ_RESULT, ACQ_PEAK and
ACQ_MEAN as bin 0 left them and PERIODS at 1, and 600 cycles past the
decision that bin 1 would have made there must still be no hand-off
(TRACK_FREQ 0 and TRACK_CODE held). Each next sweep must again go on past
bin 0, so it starts with no bin detected. An ACQ_START at the same point
must start a sweep that runs both bins and hands off bin 1. A clk_smp stop
of 3 us at the same point, seen by the clk_apb half of the clk_smp bridge,
must hold the sweep, which then decides and hands off bin 1 in the cycles
it would have used without the stop. Each interruption is tried at that
one point only.

With the release 1.1 rule restored in a copy of ``orr_acq.sv`` (the sweep
stopping at the first detected bin), strong_beat fails with 93 mismatches
and every case but the one-bin sweep fails. In every beat case the design
reports ACQ_DONE while the rule still has the sweep going on, so the check
of the bins searched, the ACQ_DONE bracket and the reads against the model
fail. In the middle and last
positions the hand-off goes to a bin 60, 45, 31 or 30 kHz below the signal,
and twice the loop then settles 80.0 and 79.7 kHz off and fails the
TRACK_FREQ check at lock. The check before each interruption finds the
sweep already ended at bin 0. The workload (54 mismatches) and acquisition
(3 mismatches) runs fail as well.


Sweep rule and carrier pull-in
------------------------------

``make units`` runs every unit testbench, and ``make unit-orr_acq_tb`` runs
one. The acquisition testbench ``orr_acq_tb`` runs ``orr_acq`` with N = 16,
the code port and the three memories, and drives the baseband itself. Each
bin of a sweep gets its own signal amplitude, code phase and noise level, so
you choose which bins are detected and how their PEAK values are ordered.
Two bins can be given the same noise, which gives them the same grid. The
testbench computes each bin's grid, PEAK, PHASE, MEAN and detection from
that baseband, applies the sweep rule of the DIGNE-ORR specification
(section Acquisition), and compares the design with the result in every
cycle from ACQ_START to one bin past the last decision:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Output
     - Expected
   * - ACQ_RESULT, ACQ_PEAK, ACQ_MEAN
     - the values that the rule gives each decision, from the end of its
       decision cycle (E = 2n + 60), unchanged in every other cycle
   * - ACQ_DONE, DETECTED
     - 0 from the end of the ACQ_START cycle, set at the end of the
       decision that stops the sweep
   * - Acquiring state
     - from cycle a + 1 up to the decision that stops the sweep, or up to
       the STOP or ENABLE = 0 cycle
   * - Carrier offset
     - ACQ_BIN_FIRST + b · ACQ_BIN_STEP modulo 2^32, stepped at E = 8190
   * - PERIODS
     - one more at every period end, (s + 1) · P after the decision on
       bin s, and the periods completed after STOP or ENABLE = 0
   * - Hand-off
     - one pulse in cycle h = decision + 1, with the best detected bin's
       code phase and offset, and none without detection or with
       AUTO_HANDOFF = 0
   * - Grid
     - after a sweep ended by a decision, the cells of the last bin
       searched

Each case also names the bin that should stop it and the bin it should
report, and fails if the model's bins give other ones, so a case cannot
pass while it tests another corner. In the table, D is a detected bin, U a
bin that is not detected but has a larger PEAK than the detected ones, and -
noise alone.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Test
     - Bins
     - Covers
   * - 1
     - -, D, - (W = 32, P = 2)
     - The first detected bin does not end the sweep. Release 1.1 expected
       the stop at bin 1, PERIODS = 4 and the grid of bin 1, and this test
       now expects the stop at bin 2 and PERIODS = 6.
   * - 2
     - -, -, - (W = 21 across phase 1023)
     - Nothing detected, with 300 invalid pairs; the largest PEAK is kept.
   * - 3
     - D (one bin)
     - A one-bin sweep with the peak at the last phase of a short period.
   * - 4
     - -, D, D, D, D, - (W = 24, P = 2)
     - PEAK rising over three bins, then falling: stop at bin 4, result
       and hand-off from bin 3, PERIODS = 10.
   * - 5
     - D, D, D
     - Bins 0 and 1 with the same grid: the tie stops the sweep at bin 1
       and keeps bin 0.
   * - 6
     - -, D, U, D
     - A larger PEAK that is not detected stops the sweep; result bin 1.
   * - 7
     - U, U, D, U
     - Before the first detection the larger PEAK takes the results, the
       detected bin takes them with a smaller PEAK, and after it a larger
       undetected PEAK does not.
   * - 8
     - -, -, D, D (W = 20 across phase 1023)
     - The last bin stops the sweep as a new best; PERIODS = B · P = 8.
       Armed at E = 8191.
   * - 9
     - - (one bin)
     - DETECTED = 0, no hand-off.
   * - 10
     - D, D, D, -
     - ACQ_BIN_FIRST = 0xFFE7_F9F9, step 60 kHz: the hand-off offset
       0x0018_05FD has wrapped through 2^32.
   * - 11
     - D, D, D, -
     - ACQ_BIN_FIRST = 7, step −60 kHz: the hand-off offset 0xFFE7_FA05
       has wrapped through 0.
   * - 12
     - -, D, D, -
     - AUTO_HANDOFF = 0: DETECTED = 1 and no hand-off.
   * - 13 to 27
     - -, D, D, D, -
     - Stop at bin 4 with bin 3 when run whole (13). STOP within bin 2
       (14), ENABLE = 0 within bin 3 (16) and ACQ_START within bin 2 (17).
       STOP, ENABLE = 0 and ACQ_START in the cycle before the decision
       that stops the sweep (19 to 21), STOP in the cycle before the
       decision on bin 3 (18). The same three in the cycle of a decision
       that lets the sweep go on (22 to 24) and of the decision that stops
       it (25 to 27).

An ACQ_START in tests 17, 21, 24 and 26 arms a sweep of bins D, D, - that
are weaker than those of the first sweep. It must stop at bin 2 with bin 1,
and would stop at bin 0 if the new sweep kept the earlier detection. Test 15
runs the same bins after the STOP of test 14.

A STOP, ENABLE = 0 or ACQ_START in the cycle of a decision lets the
decision take effect, and no hand-off follows. In tests 22 to 27 the
testbench expects the results that the rule gives that bin from the end of
the cycle, and no hand-off pulse in the next cycle. After a decision that
lets the sweep go on (22 to 24), ACQ_DONE and DETECTED stay 0. After STOP or
ENABLE = 0 in the cycle of the decision that stops the sweep (25 and 27),
ACQ_DONE and DETECTED are 1. After ACQ_START in that cycle (26), both are 0
and the new sweep runs whole with no bin detected, then hands off from its
own best bin. Bin 4 leaves bin 3 in the results, so in tests 25 and 27 only
ACQ_DONE and DETECTED show that the decision was taken. In test 26 the
decision taken and the decision dropped give the same outputs.

The carrier loop testbench ``orr_carrier_tb`` closes the loop with the
timing of the top level. Its default run pulls in every residual that the
sweep can leave, from −30 to +30 kHz in steps of 2.5 kHz, from start phases
of 1/16, 3/16, 5/16 and 7/16 cycle and with the hand-off 512, 300 and 64
cycles before a block, at the typical CARR_GAINS = 0x0007_AA8A and
LOCK_COUNT = 48, with no noise. A case passes when it reaches lock within
128 pull-in dumps and keeps abs(e_p) below 2^13 in all of its 8 lock dumps.
All 300 cases passed. The slowest took 100 pull-in dumps (at −30 kHz), and
the worst lock abs(e_p) was 417 (at +30 kHz).

Six noisy cases follow at the workload's ratio. Gaussian noise of 66.35
rms per sample on I and on Q, 3.32 times the testbench's signal amplitude
of 20, gives the dumps the signal-to-noise ratio that amplitude 8 in
uniform noise of ±32 at the sample port has after the front end's mixer. Each case draws its
start phase and hand-off point from its own fixed seed. Every dump is
checked exactly against the testbench's model, and a case passes when it
locks within 1,024 pull-in dumps (64 code periods), the offset after its
first lock dump lies within 20,000 units of the signal's, and none of 33
lock dumps flags a slip. The −29.95 kHz case is the residual of the
workload run's hand-off with seed 3.

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 26 22

   * - Residual
     - Seed
     - Pull-in dumps to lock
     - Offset error after lock
     - Slips, worst abs(e_p)
   * - 0 kHz
     - 1
     - 75
     - +3,222 (123 Hz)
     - 0, 1,506
   * - +15 kHz
     - 2
     - 88
     - +10,049 (383 Hz)
     - 0, 4,050
   * - −15 kHz
     - 3
     - 85
     - −1,776 (−68 Hz)
     - 0, 1,851
   * - +30 kHz
     - 4
     - 95
     - +1,430 (55 Hz)
     - 0, 1,025
   * - −30 kHz
     - 5
     - 99
     - −2,611 (−100 Hz)
     - 0, 2,107
   * - −29.95 kHz
     - 6
     - 96
     - +40 (2 Hz)
     - 0, 892

One seed per residual shows that the settings lock, not how often. The
rate comes from the lock measurement in the specification (Carrier loop):
release 1.2's settings fail 2 of these 6 cases and 28 to 42% of the
measurement's seeds. The testbench's signal has no code error, delay-lock
loop error, mixer image or rounding bias.

Each check was seen to fail on a bad input, in a copy of the repository:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Result
   * - Release 1.1 rule, stop at the first detected bin
     - 24 of 27 acquisition tests fail, with ACQ_DONE, DETECTED and the
       hand-off one bin early, PERIODS short and the grid, offset and
       results of the wrong bin. Tests 2, 3 and 9, which detect nothing or
       sweep one bin, pass.
   * - An equal PEAK taken as a new best
     - Test 5 fails.
   * - Hand-off offset of the bin that stops the sweep
     - 13 tests fail on the offset.
   * - Hand-off code phase of the bin that stops the sweep
     - 12 tests fail on the code phase.
   * - Detection kept across ACQ_START
     - 25 tests fail, among them 15, 17, 24 and 26.
   * - Pull-in check run up to +45 kHz (release 1.2's gains)
     - 18 cases fail from 40 kHz on (10, 6 and 2 of 12 locked at 40, 42.5
       and 45 kHz). Each reaches lock and then shows abs(e_p) from 15,757
       to 16,384 in lock.
   * - Noisy cases at release 1.2's settings (``+noisy_gains=07ACAA
       +noisy_lock_count=16``)
     - 2 of 6 fail: 0 kHz locks −735 Hz off and slips once, +30 kHz locks
       764 Hz off (20,035 units).
   * - Noisy cases with LOCK_COUNT = 2,000 (``+noisy_lock_count=2000``)
     - All 6 fail with no lock within 1,024 dumps.
   * - CARR_GAINS = 0x0007_A0AA (GF = 0 in pull-in)
     - All 300 pull-in cases fail.
   * - Release 1.1 hand-off, not cancelled by a STOP, ENABLE = 0 or
       ACQ_START in the cycle of the decision that stops the sweep
     - Tests 25 to 27 fail, each on a hand-off pulse in the cycle after
       the decision. No other test fails.
   * - Decision dropped when a STOP, ENABLE = 0 or ACQ_START comes in its
       cycle
     - Tests 22 to 24 fail on the results and tests 25 and 27 on ACQ_DONE
       and DETECTED. Test 26 passes.

The carrier loop testbench's default run took 39 s on this machine at
release 1.2 and takes 55 s now, most of it in the noiseless pull-in check,
whose cases pull in for about 100 dumps in place of 29. The noisy cases add
about 3 s. Its ``+sweep`` run took 282 s. The acquisition testbench takes 2
to 4 s, and building it about 40 s.

Time count carries
------------------

The time count reaches 2^32 only 104.8 s after rst_ref_n and wraps after
about 79.5 days, so no bench run reaches its upper 16 bits. The unit
testbench ``time_carry_tb`` (run by ``make units``) runs the whole
``digne_orr`` at the specification's clock periods and preloads the count.
It writes the counter and its Gray register 6 ns after a rising clk_ref
edge, away from both clock edges, with the Gray register one count behind
as the design keeps it. The preload names registers inside the design, which
sign-off's bench may not do, so this testbench runs on the RTL only and is
not part of the sign-off bench or its mutant check. The same checks run 300
counts before the carry into bit 32, the carry into bit 47 and the wrap at
2^48.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Pass condition
   * - TIME_LO and TIME_HI pairs
     - 50 pairs, some with TIME_LO across the carry and some with TIME_LO
       before and TIME_HI after it. Each pair must be one count within the
       TIME_LO read's access.
   * - Refused TIME_LO write
     - A TIME_LO write after the carry ends with PSLVERR, and TIME_HI still
       holds the bits of the TIME_LO read before the carry.
   * - CAPTURE records
     - 17 records across each point, each with TIME_VALID = 1 and a TIME
       that follows the previous one modulo 2^48. TIME equals the count just
       before the second clk_smp edge after the clk_apb edge that ends the
       write's setup cycle, less one, and lies from 3 counts before the
       write's setup to 2 counts after its end.

Each of these faults, applied to a copy of the RTL, made the testbench fail:
the TIME_HI copy also on a refused write (the check of that name), bit 32 or
bit 40 of the count seen in clk_smp stuck at 0 (the records), the carry out
of bit 31 lost (pairs and records), and TIME_HI reading the live count
(pairs and the refused write). Not covered: the preload runs at one
clk_ref to clk_smp phase only, the preload's jump reaches clk_smp well before
the first capture, and stuck-at-1 faults of bits 32 to 47 were not run.

SRAM port clock gates
---------------------

Release 1.4 puts a clock gate in front of each of the ten used SRAM ports
(specification, Memories). The locked sign-off bench runs them in all twelve
runs, the stop and reset runs included, and passes unchanged. The unit
testbench ``sram_gates_tb`` (run by ``make units``, 0.1 s) builds one copy
of each memory wrapper, clocked as the top clocks them (81.84, 25 and 50 MHz,
each with its own phase and stop control), and watches the macros' clock and
select pins.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - Pass condition
   * - Idle, busy, idle
     - For each of the ten ports: no macro clock edge in 40 deselected
       cycles while address and data move; then 8 writes and 8 reads with
       gaps (reads only on the read ports), one macro edge per selected
       cycle and read data equal to a reference array; then 40 more idle
       cycles with no edge and the read data held. No other port sees an
       edge meanwhile.
   * - Clock stop with the gate open
     - Select held high, the port's clock stopped low and high, for 4 and
       for 7 half periods, with a write or a read caught by the stop: no
       runt or extra pulse at the macro, and the access right after the
       restart. A select dropped during a stop: the first edge after it
       does not reach the macro, and memory and read data hold.
   * - Every edge
     - Throughout, each macro clock rise falls on a source clock rise, and
       each high pulse is the source's high phase within 1 ps.
   * - Test mode
     - With test_mode high and scan_en low no edge reaches a macro; with
       scan_en high every source edge does (163 of 163 on a clk_smp
       port), the memories are never selected, and their contents hold.

Each check failed on a broken copy of the wrappers outside the repository:
the enable tied to 1 (idle edges, read data not held), the gate replaced by
an AND (runt pulses), its rise delayed by 2 ps (pulse width), the enable
taken by a falling-edge flop in place of the latch (the dropped select),
the enable without test_mode (test mode; this is the control mutant that
sign-off's mutant check left as a survivor, see below), scan_en not wired to
SCE, and csb without test_mode. Not covered: the gate model has no delay, so
the pulse checks test function, not the cell's timing, which sign-off's
gating checks judge at every corner.

Results
-------

The table gives every run on the RTL of commit 7cd1910 with seed 1, with the
Verilator time of each from ``make bench`` on this machine, 23.6 s
together. The eleven runs of the bench before the strong_beat run took
16.6 s on the same RTL, the acquisition run then failing on its bin 2
expectation and stopping at its 4 ms watchdog.

With the 32-symbol sync word (commit bf228fa) the workload run matches the
16-symbol word 15 code periods after setting it and the 32-symbol word 32
periods later, both with INVERTED 0, and the model agrees on 984 reads and
42 records. Measured again later with ``make bench``, the workload took
13.7 s and the twelve runs 56 s together, over the bench limit of 40 s. The
strong_beat run, unchanged, took 13.9 s then against 6.5 s in the table, and
tracking 12.1 s against 5.8 s, so the host ran about twice as slow, but no
measurement of this bench shows the limit met, and it stays open.

workload, acquisition, tracking, registers and strong_beat also passed with
seed 2 on that RTL, and all but the workload with seed 3. With seed 3 the
workload handed off bin 3, 30 kHz from the signal, and locked with
TRACK_FREQ 0x1F28_3708, 1.07 kHz from the signal's offset and beyond the
20,000 allowed, then counted 3 slips, with the model agreeing on every read.
The lock measurement (specification, Carrier loop) showed that the typical
settings of release 1.2 failed so in 28 to 42% of hand-offs at that ratio.

At the typical settings of release 1.3 (CARR_GAINS = 0x0007_AA8A,
LOCK_COUNT = 48, commit d20edc8) the workload passes with every seed from
1 to 10. It hands off bin 2 with seeds 1, 2, 5, 6 and 8 to 10 and bin 3
with seeds 3, 4 and 7, and TRACK_FREQ one code period after lock lies from
−9,618 (seed 3) to +8,307 (seed 9) units from the signal's offset, with
SLIPS 0. The acquisition run passes with seeds 1 to 10, locking after 88 to
142 pull-in dumps and never without the frequency term. With
``+carrier_gains=0007ACAA +lock_ctrl=20000010`` the workload with seed 3
fails again on TRACK_FREQ 0x1F28_3708 and SLIPS 3. The twelve runs took
51.1 s in ``make bench`` against 47.3 s for the bench of release 1.2, the
two run side by side on this machine. The workload took 1.0 s longer and
the acquisition run 1.4 s, since pull-in lasts about four code periods
longer in each. With the strong_beat run's rounding case (commit c0e236e),
which took 223 draws of the model copy with seed 1, the two benches took
60.0 s and 55.9 s side by side beside two sign-off runs, strong_beat 15.3 s
against 13.7 s. The bench is therefore about 4 s further over its 40 s
limit than release 1.2's.

Release 1.4 leaves the bench and the model as release 1.3's (they are
locked). On the RTL with the SRAM port gates (commit e47a2d0) the twelve
runs pass, and three ``make bench`` runs alone on an idle machine took
57.1, 55.3 and 57.0 s, over the 40 s limit.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Time
     - Result
   * - workload
     - 3.0 s
     - Passes. The sweep detects bins 2 and 3 and stops at bin 3, handing
       off bin 2 at phase 353 (PEAK 42,421, MEAN 2,776, PERIODS 8); lock
       13,978 cycles after ACQ_DONE, TRACK_FREQ 0x1F27_CAB2 for an offset
       of 0x1F27_C9F3; 4 sync records and 36 command records. The model
       agrees on 984 reads and 41 records
   * - registers
     - 0.2 s
     - Passes
   * - bridges
     - 0.9 s
     - Passes
   * - resets
     - 1.1 s
     - Passes
   * - stop_smp, stop_ref, stop_pay
     - 0.2 to 0.6 s each
     - Pass
   * - stop_apb
     - 0.3 s
     - Passes
   * - acquisition
     - 4.6 s
     - Passes. The -19.9 MHz sweep runs all five bins and hands off bin 3
       at phase 611 (PERIODS 10); lock after 29 pull-in dumps, none within
       the run without the frequency term. The model agrees on 2,241 reads
   * - tracking
     - 5.8 s
     - Passes. 934 dumps judged after the hand-off, one loss of lock; the
       model agrees on 512 reads and 7 records
   * - snapshot
     - 0.3 s
     - Passes
   * - strong_beat
     - 6.5 s
     - Passes, every case as in Strong beats. The model agrees on 851 reads
       over 549,282 cycles

The workload prints ``FIGURE samples_per_cycle 2.0000`` and
``FIGURE acq_phases_per_correlator_period 1.0000`` (N = 32, W = 64, four
bins of two periods each).

Sign-off's function checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The coverage and mutant checks below are those of the full sign-off run
recorded in runs/signoff.csv (release 1.4: the locked bench of release 1.3
on the RTL of commit e47a2d0, recorded as commit 247074e, layout
route-008).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Result
     - Left
   * - Line coverage
     - 99.8% (1,218 of 1,220)
     - early and late dumps both zero
   * - Branch coverage
     - 99.3% (586 of 590)
     - the same, snapshot pairs with smp_valid low, 32 symbols without a
       sync match
   * - Mutants over all modules
     - 26 of 30 caught
     - at the bar of 26, see below
   * - Mutants in control logic
     - 17 of 20 caught
     - above the bar of 14

Every survivor that changes the receiver's signal path is now caught, among
them the CORDIC's normalizing shift, the delay-lock loop's magnitude sum, a
mixer product, an acquisition correlator's Q term, the MEAN sum, the FLL's
first-dump flag, a drained correlator mask, a late-correlator close and a
SAMPLES bit.

The second launch of a pending request in bridge_initiator survived until
the bridges run moved PADDR, PWRITE and PWDATA after the setup cycle: the
moved values reach the domain only if the held ones are taken again.

Release 1.2's RTL drew a new survivor, the sync detector's ``history_q[14]``
inverted at its output. The inverted hold path toggles that bit in every
cycle between lock dumps, so the fault shows only after a dump that comes an
odd number of cycles after the one before. The workload's 16-symbol match
followed an even spacing and passed. The workload now also matches a
32-symbol word, which reads the history over 17 spacings of 8,190 to 8,193
cycles, and fails on this mutant with no record on the 32-symbol word. Its
INVERTED check is relative to the last two-symbol record, so a fault that
inverted the flag on every record would still pass it.

Release 1.3's carrier settings moved the workload's dumps, and the first
full run on that bench (commit d20edc8) ended with 25 of 30: the CORDIC's
normalizing shift with its bit 0 stuck at 0, caught before by the
workload, passed every run. That shift is 9 for a pull-in sum between 2^14
and 2^15, and 8 changes the angle for only about 0.3% of such dumps, so the
workload had caught it by chance. The strong_beat run's last case (above)
now drives three dumps on which that bit decides the angle, and the run
fails on this mutant. Four survivors remain.

* In acq_delay_line the next word is loaded on every acknowledge, not only
  on the next word's. After a fetch at epoch 8191 the below, first and next
  words are acknowledged at epochs 2, 3 and 4, two cycles after each
  request, because acquisition is served at once. The next word is used only
  on a shift, and shifts come at epochs 3 mod 8. At epoch 3 the load takes
  precedence, and the next shift, at epoch 11, comes after the right word
  arrived. The epoch counter runs freely in clk_smp and the fetch, the
  acknowledges and the shifts all count from it, so this holds for every
  period of every sweep, whatever the other clocks do. The acquisition
  run's noise sweep starts both its periods at a phase of 1 mod 32, where
  the next word is needed at once, and agrees with the model exactly.
* acq_data_q in orr_code_port without its reset is loaded from a register
  that the reset clears, on every clk_smp edge. The reset synchronizer holds
  the reset for at least two edges after rst_smp_n rises, so the register
  is 0 whenever the reset ends. Before its first edge in reset it may still
  read 1, and the delay line then takes the memory's output as its word
  below, which the next fetch overwrites before its load.
* The TIME_HI load on a refused TIME_LO write is a real fault once count
  bits 47:32 are not 0, from 2^32 clk_ref cycles (104.8 s) after rst_ref_n.
  The sign-off bench cannot reach that count within its 40 s and may not
  preload it. The unit testbench ``time_carry_tb`` preloads the count and
  fails on this fault (see Time count carries), so it is tested, but
  outside the sign-off mutant check.
* The inverted second synchronizer stage of the clk_apb half that watches
  clk_ref changes no output. The watcher uses the synchronizer's output
  only in its comparison with its own copy of it from the cycle before,
  and both invert together. They could differ only in the first cycle
  after reset, which the settle count masks with the first three edges.
  This holds at any clock ratio and for all time.

The stop-window trials catch the clk_apb heartbeat's inverted toggle rule
(a 220 ns clk_apb pause, inside the always-seen bound, left the clk_smp
bridge reading open) and a stuck settle bit of the clk_pay bridge's watcher
(the rst_pay_n trial with clk_apb held high).

Release 1.4's SRAM port gates drew one new control mutant that survives:
in rec's wrapper, test_mode stuck at 0 in the port-0 enable (select and not
test_mode). It changes the memory's clock and csb only while test_mode is
high, which no sign-off run drives, since test mode is for the scan flush.
The unit testbench ``sram_gates_tb`` fails on this fault in every wrapper
(see SRAM port clock gates). Over all modules the draw left release 1.3's
four survivors, and two more mutants were proved to change no output.

In control logic, good_dumps losing bit 6 on STOP changes nothing, because
only a hand-off leaves idle and it clears the count. judged_last cleared by
ACQ_START changes nothing either: every bin's offset step writes it before
that bin's decision, and an ACQ_START between the two drops the decision, as
the acquisition run's restart at E = 8190 of a sweep's last period shows. The
best-detected rule reads judged_last in the same decision to end the sweep
after its last bin, so the argument holds for the extra bins too.

On the present bench and RTL, sign-off's bench, coverage and mutant checks
(run alone with four jobs) pass: 100% of lines (1,258 of 1,258), 99.5% of
branches (605 of 608: the two snapshot branches and the 32 symbols without
a sync match above), 26 of 30 mutants over all modules (2 more proved
equivalent) and 17 of 20 in control logic, against release 1.5's 18 of 20.
The survivors over all modules are the four above. In control logic they
are good_dumps' bit 6 and rec's test_mode above, and one new one:
``reached_q`` in resweep_control without its reset. That flop loads
C >= PULL_LIMIT at every edge, and both are 0 in reset, so without its reset
it reads 1 where the design's reads 0 only while rst_smp_n is low and in the
first cycle after, when tracking is idle and no arming can be made. No test can catch it; the
proof did not decide within its time, so the draw counts it as a survivor.

Re-acquisition
--------------

With PULL_LIMIT above 0 the receiver sweeps again by itself (DIGNE-ORR
specification, section Re-acquisition). The model follows the held count K,
the pull count C, the automatic flag and RESWEEPS cycle by cycle. K takes a
lock dump at edge d + 22, once its e_p has been judged, and counts it as good
when abs(e_p) < 2^12, the bound of a good pull-in dump, as the RTL does. A
sweep armed in a cycle with E = 0 starts a period later. Every case of
release 1.4's runs keeps PULL_LIMIT at 0, where the receiver behaves as
release 1.4's, so those cases check what they checked then. The re-acquisition
cases run in five of the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Cases
   * - registers
     - PULL_LIMIT written 0xFF, 0x5A and 0x00 and read back.
   * - resets
     - rst_apb_n swept over a LOCK_CTRL write in 64 phases 10 ns apart,
       PULL_LIMIT going 0x5A to 0xA5 and back: every read after gives the
       whole old or the whole new register (53 writes took effect, 11 did
       not).
   * - workload
     - PULL_LIMIT 21 written during the lock so that C would reach it in
       the period in which lock comes to hold; no arming.
   * - strong_beat
     - Noiseless one-bin sweeps of 32 phases. A held lock lost by four
       faded lock dumps and regained; once the new lock counts, one faded
       lock dump (e_p = -14585) loads K with 0 and the lock stays; PULL_LIMIT
       written during the count with C of the period start at which K is
       back at 15, and the arming exactly there, across a 3 us clk_smp stop.
       AUTO_HANDOFF = 0, then STOP, then ENABLE = 0 in the arming cycle, each
       with no arming; an ACQ_START write in the arming cycle arming as a
       write and clearing RESWEEPS; an ACQ_START sweep with no bin ending
       idle; PULL_LIMIT lowered from 255 to 1 by a write that loads at the
       edge that starts a period, with C at 6: no arming at that period
       start, arming at the next.
   * - stop_apb
     - After rst_smp_n, a hand-off on the 79.9 kHz alias with clk_apb
       stopped: the loop locks, loses lock and locks again, and PULL_LIMIT 9
       arms at the tenth period start; the beat fades and two automatic
       sweeps with no bin each arm again in the cycle after their decision;
       the beat returns, is handed off and locks, and the sync records match
       the model while clk_apb is still stopped; clk_apb restarts and
       RESWEEPS reads 3. Then a hand-off 45 kHz from the signal, which the
       loop carries to the alias and locks: with PULL_LIMIT 21 the lock lasts
       18 lock dumps in a row, K never holds, and the receiver arms at the
       22nd period start after the hand-off. Last, rst_smp_n with clk_smp
       stopped clears RESWEEPS.

Two cases need a beat phase or a cycle that only the model can give, and
run copies of it ahead on the noiseless beat. The first stop_apb case draws
beat phases until the alias lock is lost and regained before the arming;
the alias lock that lasts draws them until the lock runs from its start to
the arming with at least 16 lock dumps in a row and no 16 good ones, judged
from the copy's e_p rather than from its K. The strong_beat case takes the
period start at which K is 15 again from a copy, because the loop rings
for a few dumps after the faded one. In both new cases release 1.5's rule,
which counted every lock dump, would have held the lock, cleared C and not
armed.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Case
     - Run
     - Result with seed 1
   * - One bad lock dump
     - strong_beat
     - After the faded dump K 0 and C 7 in cycle 800,368, lock kept;
       PULL_LIMIT 27 aimed at cycle 966,656, armed there with K at 15
   * - Alias lock of 16 lock dumps
     - stop_apb
     - Lock 81.2 kHz below the signal through 18 reads, 18 lock dumps in a
       row, K at most 2 in the reads, armed at cycle 368,640, one beat
       phase drawn

Release 1.5's cases
~~~~~~~~~~~~~~~~~~~

Each of release 1.5's cases keeps its run and checks what it did then, with
the held count's new timing and rule.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Release 1.5 case
     - Run now
     - Change
   * - PULL_LIMIT written and read back
     - registers
     - none
   * - rst_apb_n swept over a LOCK_CTRL write
     - resets
     - none
   * - PULL_LIMIT 21 in the workload's lock, no arming
     - workload
     - the aim takes K at edge d + 22
   * - Held lock lost by four faded lock dumps and regained, arming at the
       model's cycle across a clk_smp stop
     - strong_beat
     - K loads 0 at the first faded dump, so C counts from there; the
       aim now includes the one bad lock dump above and comes from a copy
       of the model
   * - AUTO_HANDOFF = 0, STOP, ENABLE = 0 and ACQ_START in the arming
       cycle; an ACQ_START sweep with no bin ending idle
     - strong_beat
     - none
   * - PULL_LIMIT lowered at a period start
     - strong_beat
     - none
   * - Alias hand-off with clk_apb stopped, fading sweeps, records,
       RESWEEPS 3, rst_smp_n with clk_smp stopped
     - stop_apb
     - the beat phase is drawn on the new rule, for the loss and relock;
       a hold on the alias is now rare
   * - Release 1.4's twelve runs
     - the same runs
     - none; PULL_LIMIT stays 0 in each of their cases

Model breaks
~~~~~~~~~~~~

``make bench-model-breaks`` applies each sed script in
``tests/cases/model_breaks`` to a copy of the model, builds the bench on
that copy and runs the run that the script's ``# run:`` line names, which
must fail. It first runs each named run on the model as it is, which must
pass, and it fails a script that changes nothing. It takes about 25 minutes,
most of it for the ten builds.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault
     - Run
     - First mismatch
   * - Held count at 15
     - strong_beat
     - one bad lock dump: the model's copy finds no period start with K
       at 15 and C above 0
   * - Pull count not cleared by a held lock
     - strong_beat
     - one bad lock dump: 2 reads differ
   * - PULL_LIMIT compared in every cycle
     - strong_beat
     - one bad lock dump: 1 read differs
   * - Empty sweep's re-arm not marked automatic
     - stop_apb
     - 1 arming while the beat was gone, expected two
   * - STOP not blocking the arming
     - strong_beat
     - STOP in the arming cycle: 1 read differs
   * - STOP clearing RESWEEPS
     - strong_beat
     - STOP in the arming cycle: 1 read differs
   * - Automatic arming winning over an ACQ_START write
     - strong_beat
     - ACQ_START in the arming cycle: 1 read differs
   * - Count not cleared when idle
     - strong_beat
     - ACQ_START in the arming cycle: 1 read differs
   * - PULL_LIMIT taken from the arming cycle
     - strong_beat
     - PULL_LIMIT lowered at a period start: 2 reads differ
   * - Every lock dump counted (release 1.5's rule)
     - stop_apb
     - alias lock of 16 lock dumps, after the arming: 2 reads differ

The target was seen to fail on two scripts of its own: one whose pattern
matches no line (it changes nothing) and one that rewords a comment, whose
run then passes.

Not covered
~~~~~~~~~~~

* Two rules are seen by no case: C taken from the cycle before the period
  start, and C cleared in every idle cycle rather than at the hand-off
  alone. A model broken at either passes every run. At the ports they
  differ only when a hand-off or a held lock's end falls in the last cycle
  of a period, which the hand-off's timing (2n + 62 cycles into a period)
  and K's (16 at about E = 26) do not allow; that reasoning is not proved.
* The "lock has not held" term of the arming rule matters only when K
  reaches 16 in the cycle just before a period start, which no run reaches,
  so a mutant that drops it can survive.
* A pull-in dump judged after the change to lock cannot occur: pull-in
  dumps are 512 cycles apart and the state changes 22 cycles after the dump
  that decides it, so no such dump is ever in flight. The rule that such a
  dump leaves K as it is is modelled but not exercised.
* e_p at exactly ±2^12 in a lock dump is not driven, so the bound's edge
  (abs(e_p) < 2^12) is checked by the model alone.
* RESWEEPS saturating at 15 (about 30 more code periods), rst_smp_n with
  clk_smp running during the count, STOP or ENABLE = 0 in the cycle after an
  empty sweep's decision, and whether an ACQ_START written with ENABLE = 0
  clears RESWEEPS (the model takes it that it does).
* The held count at 15 is caught by the case's own foresight, not by a read
  that differs.

Bench time
----------

Sign-off runs the twelve runs again for every mutant and gate-level start,
so together they must stay under 40 s. On this machine (15 cores, AMD EPYC,
each run single-threaded) release 1.5's bench took 70.4 and 70.6 s alone,
and 71.0 s in a new measurement beside release 1.6's, which took 30.6,
31.1 and 30.9 s. Release 1.8's bench, with the fault cases in three of its
runs, takes 20.42, 20.15 and 20.96 s (median 20.42 s) in three ``make
bench`` runs alone (15 cores, AMD EPYC, load average under 1). That host
was not the one of release 1.6's figures, so the two are not compared.

A minimal top that only runs the design with its four clocks and no bench
takes 4.4 us per clk_smp cycle. Release 1.5's bench took 22 to 28 us per
cycle in every run, whatever the run did, so the bench, not the design or the
model, set its time. perf gave per run 50 to 59% in design evaluation, 21
to 24% in the scheduler's coroutine handling, 9 to 12% in bench code and
1 to 4% in the receiver model. Two causes made up most of it:

* Nine idle server processes each waited on ``wait (condition)``.
  Verilator 5 resumes such a wait in every scheduler pass to test its
  condition again, about a hundred coroutine resumptions per clk_smp cycle.
  The servers now hand over by named events, which wake only when
  triggered.
* Any delay of computed length (``#(expression)``), one ``#0``, and the
  ``+period_ns`` plusarg's write to the clk_smp half period, each made
  Verilator move the design's clocked logic from its NBA region into its
  active region, since such a delay might be zero. A computed delay is now
  taken as steps of fixed length (``wait_ns``), clk_smp at its nominal
  period toggles after a fixed delay, and the trace of clk_apb rises is
  taken in the edge counter's own process.

Smaller cuts: one event per server kind, no pending ``wait`` anywhere, the
final cycles of ``wait_cycle`` alone taking the extra time slot, a class
method for the model's follower, and the sample source dividing by shifts.
The model's work per cycle needed no change. Every run's output is the same
as before these cuts, apart from the time of one print in the resets run
and the order of events that fall in the same time slot in the bridges, stop
and resets runs, whose random draws then differ; each run passes.

The bench now takes 8.3 to 10.0 us per cycle: perf gives 58 to 65% in
design evaluation (which includes the triggers of the design's gated
clocks), 20 to 22% in the scheduler, 3 to 6% in bench code and 1 to 7% in
the model. The budget of each run is its cycles at 10 us per cycle, rounded
up; the model's copies add to stop_apb's.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 14 14 12

   * - Run
     - clk_smp cycles
     - Release 1.5 cycles
     - Release 1.5 time
     - Time now
     - Budget
   * - workload
     - 577,248
     - 577,224
     - 12.8 s
     - 5.0 s
     - 6.0 s
   * - registers
     - 8,546
     - 8,522
     - 0.3 s
     - 0.1 s
     - 0.2 s
   * - bridges
     - 60,271
     - 59,985
     - 1.7 s
     - 0.6 s
     - 0.8 s
   * - resets
     - 116,310
     - 115,891
     - 2.6 s
     - 1.0 s
     - 1.3 s
   * - stop_smp
     - 14,467
     - 14,443
     - 0.4 s
     - 0.2 s
     - 0.3 s
   * - stop_ref
     - 17,592
     - 17,564
     - 0.4 s
     - 0.2 s
     - 0.3 s
   * - stop_pay
     - 27,457
     - 27,695
     - 0.8 s
     - 0.3 s
     - 0.4 s
   * - stop_apb
     - 383,567
     - 184,415
     - 5.0 s
     - 3.6 s
     - 4.5 s
   * - acquisition
     - 372,516
     - 372,492
     - 8.7 s
     - 3.7 s
     - 4.5 s
   * - tracking
     - 547,425
     - 547,401
     - 12.0 s
     - 4.8 s
     - 6.0 s
   * - snapshot
     - 24,294
     - 24,262
     - 0.6 s
     - 0.4 s
     - 0.4 s
   * - strong_beat
     - 1,229,157
     - 1,155,406
     - 25.7 s
     - 11.2 s
     - 13.0 s
   * - Total
     - 3,378,850
     - 3,105,300
     - 71.0 s
     - 30.9 s
     - 37.7 s

Cycles are the clk_smp rises that a run simulates, as its ``FIGURE
cycles`` line gives them; release 1.5's count (from its summary line) leaves
out the rises in reset. The new cases add 199,000 cycles to stop_apb and
74,000 to strong_beat. Sign-off builds the bench with its own options; in
its run with four jobs the twelve runs took 44 s together.

Building the bench took 29 minutes (1,729 s). Verilator inlines every task
into the process that calls it, and one process called all twelve runs, so
one coroutine of 10.8 MB of C++ was compiled alone at -Os for 26 minutes,
the other files taking seconds. Each run now has a process of its own, the
strong-beat cases run from one loop and the model's follower is a class
method, so that the largest file is 3.7 MB, and the bench builds in 130 to
150 s with four jobs. The build options are the same as before.
