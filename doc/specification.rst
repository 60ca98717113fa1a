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
29,542 cells after synthesis of the present RTL.

Signal processing
-----------------

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift
(rounding towards minus infinity) and ``<<`` a left shift. A register of a
given width wraps modulo its size. Where a sum is said to fit, it never
reaches that limit.

Cycles
~~~~~~

The clk_smp cycles are numbered from the edge at which the reset
synchronizer of rst_smp_n releases, which is edge 0 (the eighth clean edge
after rst_smp_n rises). Edge n starts cycle n, and a register loaded at edge
n holds its new value in cycle n. The epoch E = n mod 8192 numbers the cycles
within the local code period, so E is 0 in the first cycle out of reset. A
pair is taken at edge u when it is on smp_data and smp_valid just before
edge u. The first pair that can be valid is taken at edge 1.

A bridged register access acts in clk_smp in its strobe cycle s, which starts
at the third clk_smp edge after the clk_apb edge at which the bridge's
request rises. The request rises at the end of the access's setup cycle, or
later while the acknowledge of the previous access is still high. A read
returns the registers as they are in cycle s, so SAMPLES reads the valid
pairs taken at edges 1 to s − 1. A write loads its register at
edge s + 1, and a command bit written as 1 pulses in cycle s + 1. In the RTL
this count is exact. In silicon the first synchronizer stage can take the
request one edge later, so allow one cycle of uncertainty on s.

Front end
~~~~~~~~~

The sample registers take x0 = smp_data[7:0] and x1 = smp_data[15:8] as
signed values. A pair with smp_valid low is replaced by zeros. The pair taken
at edge u is the baseband of cycle u + 6, so the front end's latency L_FE is
6 cycles.

The carrier NCO holds a 32-bit phase θ and a 24-bit count C of its wraps. The
pair taken at edge u is mixed with the carrier word f of cycle u − 1, the
cycle in which the pair is on the port:

* sample 0 takes the phase θ_u and sample 1 the phase (θ_u + f) mod 2^32
* θ_(u+1) = (θ_u + 2f) mod 2^32, whether or not the pair is valid
* C_(u+1) = C_u + 1 when θ_u + (2f mod 2^32) ≥ 2^32, else C_u, modulo 2^24
* θ_u and C_u are 0 for the pairs taken at edges 0 and 1

C counts the carries of an unsigned sum. For a word below 2^31 it counts
whole NCO cycles, and a word of 2^31 or more (a negative frequency) adds one
to it in most cycles. The baseband of cycle t carries θ and C of its pair,
which the records take as the integrated carrier phase.

The table takes k = θn[31:24], θn being the phase of sample n, and gives
c(k) = round(31 cos(2πk/256)) and s(k) = round(31 sin(2πk/256)). No entry
lies at a half. The mixer gives, for each sample n,

* I_n = (x_n · c(k_n)) >>> 5
* Q_n = (x_n · (−s(k_n))) >>> 5

so I and Q lie within ±124 and fit eight bits. The baseband (I0, Q0, I1, Q1)
is registered and broadcast through a registered tree to tracking and to the
acquisition correlators.

Carrier word
~~~~~~~~~~~~

The carrier word register loads CARR_NOM + O at every edge, with CARR_NOM and
the offset O as they are in the cycle before. O is the acquisition offset
while a sweep is armed or runs, 0 while tracking is idle, and the carrier
loop's offset in pull-in and lock. TRACK_FREQ shows O and changes with the
word. A word that the register holds from cycle c first mixes the pair taken
at edge c + 1, which is the baseband of cycle c + 7.

.. list-table::
   :header-rows: 1
   :widths: 46 28 26

   * - Event
     - New word from cycle
     - First baseband cycle
   * - CARR_NOM write, strobe cycle s
     - s + 2
     - s + 9
   * - ACQ_START pulse in cycle a, offset of bin 0
     - a + 2
     - a + 9
   * - Next bin, offset stepped in the cycle with E = 8189
     - E = 8191
     - E = 6 of the bin
   * - Hand-off in cycle h
     - h + 1, CARR_NOM plus the bin's offset
     - h + 8
   * - Carrier loop update, dump leaving tracking in cycle d
     - d + 23
     - d + 30
   * - STOP pulse, first cycle with ENABLE = 0, or the decision that
       stops a sweep without hand-off, in cycle x
     - x + 2, CARR_NOM alone
     - x + 9

A register write's strobe cycle carries the uncertainty given
above, so in silicon the first baseband cycle of a new CARR_NOM, and of
bin 0, is known to one cycle.

Acquisition
~~~~~~~~~~~

ACQ_START with ENABLE at 1 arms a sweep in the cycle a of its pulse. The
sweep's first period starts in the first cycle after a with E = 0, which is
cycle a + 1 when a has E = 8191. The sweep runs bins b = 0 to B − 1
(B = ACQ_BIN_COUNT) with the carrier offset ACQ_BIN_FIRST + b · ACQ_BIN_STEP
modulo 2^32, applied as in the table above. The first six baseband cycles of
every bin after bin 0 therefore still carry the previous bin's offset.

A bin takes P = ceil(W / N) code periods. In period j, correlator k tests the
code phase φ = (START + jN + k) mod 1024 if jN + k < W, and is clock-gated
otherwise. Its replica chip at epoch E is chip ((E >> 3) − φ) mod 1024 of
the partner PARTNER, so phase φ is the received code delayed by φ chips from
the local epoch. Periods follow each other, and bins too, with no idle cycle.

In coherent block m of a period (baseband cycles with E from 512m to
512m + 511), correlator k sums, with the replica chip as ±1,

* I_k = Σ chip · (I0 + I1), Q_k = Σ chip · (Q0 + Q1)

which fit 18 bits. At the end of each block the sums are dumped and the
shared squarer forms P = (I_k >>> 6)² + (Q_k >>> 6)², which fits 24 bits.
The grid cell of phase φ receives P: block 0 writes it and blocks 1 to 15 add
to it, so the cell holds G(φ) = Σ P over the sixteen blocks of the period,
which fits 28 bits. Each cell is updated at most once per dump; the grid
pipeline asserts this, so it has no bypass. Even phases are held in grid0
and odd phases in grid1, at address φ >> 1.

When the last period of a bin ends, the peak search takes the W phases of
the bin in the order they were tested (START, START + 1 and so on) and forms
PEAK = the largest G, PHASE = its phase (the first on a tie) and MEAN =
floor(Σ G / W), the sum taken in 40 bits. The bin is detected when PEAK is
above 0 and 16 · PEAK ≥ R · MEAN, with R = ACQ_THRESHOLD, so a bin that
received no energy is never detected.

The decision on a bin comes in the cycle with E = 2n + 60 of the period
after the bin's last period, n being the number of phases that the last
period tested (W − (P − 1) · N). An ACQ_START, STOP or ENABLE = 0 before the
decision cycle drops the decision, also that of a sweep's last bin, so a
sweep armed then runs all its bins. One in the decision cycle itself lets
the decision take effect, with the results, ACQ_DONE and DETECTED as below
(an ACQ_START then clears ACQ_DONE and DETECTED at the end of that cycle),
but no hand-off follows. One in the hand-off cycle h, the cycle after the
decision, cancels the hand-off in the same way: tracking does not start, the
code NCO holds, and the carrier word is CARR_NOM alone from cycle h + 1 as
after a decision without hand-off (an ACQ_START's bin 0 applies from
cycle h + 2).

A bin is a new best when it is detected and no earlier bin of the sweep was,
or when it is detected with a PEAK larger than that of the best detected bin
so far. An equal PEAK is not larger. At the end of the decision cycle,
ACQ_RESULT, ACQ_PEAK and ACQ_MEAN take the bin's PHASE, BIN, PEAK and MEAN:

* until a bin of the sweep is detected, if the bin is bin 0, is detected, or
  has a PEAK larger than the one they hold, so they show the best bin so far
* once a bin has been detected, only if the bin is a new best, so they show
  the best detected bin

A decision stops the sweep when the bin is the sweep's last (b = B − 1), or
when an earlier bin of the sweep was detected and this bin is not a new
best. Any other decision lets the sweep go on, and the next bin, whose first
period runs during the decision, is searched in full. The first detected bin
therefore never ends the sweep unless it is the last bin, each later bin
that is detected with a larger PEAK extends it by one bin, and the sweep
stops at the first bin after them that is not detected or has a PEAK no
larger than the best. That best detected bin is then always the bin before
the one that stops the sweep, or the last bin itself. The rule compares
PEAK values only, so bin offsets that wrap modulo 2^32 change nothing, and a
one-bin sweep (B = 1) stops at its only decision.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bins decided (D detected, - not), PEAK
     - Sweep stops at the decision on
     - Result
   * - -, D 5, D 9, D 7, -
     - bin 3
     - bin 2, DETECTED = 1
   * - -, D 5, - 12, D 9
     - bin 2
     - bin 1, DETECTED = 1
   * - D 5, D 5, D 9
     - bin 1
     - bin 0, DETECTED = 1
   * - -, -, D 5, D 9 (last)
     - bin 3
     - bin 3, DETECTED = 1
   * - - 4, - 6, - 6
     - bin 2
     - bin 1, DETECTED = 0

ACQ_DONE and DETECTED are set at the end of the decision cycle that stops
the sweep, DETECTED to 1 when any bin of the sweep was detected, and
ACQ_START clears both at the end of its pulse cycle. If no bin was detected,
ACQ_RESULT, ACQ_PEAK and ACQ_MEAN hold the bin with the largest PEAK (the
first on a tie) and DETECTED is 0. The period that runs during the decision
that stops the sweep, the first period of the next bin, is abandoned. After
the last bin no period runs.

STOP or ENABLE = 0 at any time before that decision, also while the sweep
goes on after a detected bin, ends the sweep with ACQ_DONE and DETECTED at 0
and no hand-off, and ACQ_RESULT, ACQ_PEAK and ACQ_MEAN keep the bin that
they took last. ACQ_START then arms a new sweep, which starts with no bin
detected. A clk_smp stop holds the sweep with the rest of the domain. Cycles
count clk_smp edges, so once the clock resumes the sweep goes on, on the
samples taken from then, and decides and hands off at the cycles it would
have without the stop.

PERIODS is cleared at the end of the period in which the sweep was armed and
counts one at the end of each period that correlates. A sweep stopped by the
decision on bin s shows (s + 1) · P, so one that reaches its last bin shows
B · P, and one ended by STOP or ENABLE = 0 the periods it completed. A
period whose last cycle holds the STOP pulse, or the first cycle with
ENABLE = 0, is not counted.

The state returns to idle after the decision that stops the sweep, unless a
bin was detected and AUTO_HANDOFF is 1. In that case the cycle after the
decision is the hand-off cycle h (E = 2n + 61), and tracking runs in pull-in
from cycle h + 1 with the prompt code phase
(E(h + 1) · 2^19 − PHASE · 2^22) mod 2^32 in cycle h + 1, PHASE being that
of the best detected bin, r = 0, and the carrier loop set to that bin's
offset. The code repeats every local code period, so the phase found in the
best bin still holds at h, less the code's own Doppler drift over the time
since that bin was searched. That time is at most 2P periods plus 2n + 62
cycles when the bin after the best stops the sweep (6.4 ms for W = 1,024),
against P periods plus 2n + 62 cycles when the best bin stops it. The code
drifts by 34 chips/s for each km/s of range rate, so by 0.22 chips per km/s
over 6.4 ms.

Tracking
~~~~~~~~

The code NCO holds the prompt code phase p, with the chip index in bits
31:22 and the fraction in bits 21:0. p_t is its value in cycle t, and belongs
to the baseband of cycle t. In pull-in and lock p advances by
2 · (2^18 + r) modulo 2^32 every cycle, and otherwise it holds. The state of
cycle t decides the step from p_t to p_(t+1), so p takes one more step after a
STOP pulse. Sample 0 of
cycle t takes the phase p_t and sample 1 the phase p_t + 2^18 + r. For a
sample of phase q, the prompt chip is chip q[31:22] of PARTNER, the early
chip that of (q + 2^21) mod 2^32 and the late chip that of (q − 2^21) mod
2^32, each as ±1.

Early, prompt and late correlators sum chip · I_n and chip · Q_n over both
samples of every summed cycle in 24-bit registers. A dump never fills them,
since r ≥ −1024 keeps a lock dump within 8,225 cycles of at most 248 each.

After a hand-off, tracking reads the first two code words and sums from
cycle t0 = h + 7. The code memory's read port serves acquisition first.
After a sweep, acquisition's code line goes on reading one word every 256
cycles, in the cycles with E ≡ 8 · φ0 + 4 (mod 256), φ0 being correlator 0's
phase in the last period that the sweep started. If cycle h + 1 is one of
them, tracking's first read waits one cycle and t0 = h + 8.

A cycle t after t0 is a dump boundary when p_t[31:28] differs from
p_(t−1)[31:28] in pull-in, or when p_(t−1)[31:28] = 15 and p_t[31:28] = 0 in
lock, the state being that of cycle t. That state is also the dump's kind
(pull-in or lock), so the first lock dump is the one that closes at the first
code period after the change to lock. The sums of the cycles from the
previous boundary, or from t0, up to t − 1 are dumped, and cycle t starts
the next sums. The dump leaves tracking in cycle d = t + 4: PROMPT_I and
PROMPT_Q show it from cycle d, and the delay-lock loop and the carrier loop
start on it. A STOP, ENABLE = 0 or ACQ_START in cycle t + 3 or earlier drops
the dump from both loops. PROMPT_I and PROMPT_Q still show it from cycle d
unless the command came in cycle t + 1 or earlier. A dump that has left
still passes through the delay-lock loop and the carrier loop, and a slip
that it flags counts in SLIPS. Its code rate and carrier word are never
applied, since the NCO holds and the word is that of idle or acquisition,
and the next hand-off sets r, w and the offset afresh.

After each dump the delay-lock loop forms, with abs() for the magnitude
of a 24-bit sum:

* M = max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 1) for early (M_E)
  and late (M_L)
* e_c = trunc(1024 · (M_E − M_L) / (M_E + M_L)), or 0 when both are 0,
  which lies within ±1024
* r = e_c >>> KC as a 12-bit value, with KC as it is in cycle d + 41

The new r applies from cycle d + 42 until the next update, and r is 0 from
cycle h + 1 after a hand-off.

The receiver state is idle, acquiring, pull-in or lock. The carrier loop
gives e_p of each dump in cycle d + 21. In pull-in, a dump with abs(e_p) < 2^12
(a sixteenth of a cycle) is good and any other restarts the count. The
LOCK_COUNT-th good dump in a row (the first for LOCK_COUNT = 0), with
LOCK_COUNT as it is in cycle d + 21, changes the
state to lock at edge d + 22, and lock dumps start at the next code period.
In lock, the fourth dump in a row with abs(e_p) ≥ 2^13 returns to pull-in at
edge d + 22. STOP and ENABLE = 0 return to idle at the edge after their
pulse.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Contents and timing
   * - TRACK_CODE
     - p, which changes every cycle in pull-in and lock and holds otherwise
   * - PROMPT_I, PROMPT_Q
     - the prompt sums of the last dump, from cycle d
   * - TRACK_FREQ
     - the offset O of the carrier word, which changes with the word
   * - SLIPS
     - 0 from cycle h + 1, counting at edge d + 22 for a slip in dump d
   * - RX_STATUS STATE
     - 1 (acquiring) from cycle a + 1 until the decision that stops the
       sweep, then idle, 2 (pull-in) from cycle h + 1, and lock changes at edge d + 22

Carrier loop
~~~~~~~~~~~~

After each dump that leaves tracking in cycle d, a CORDIC takes the prompt
sums (I_P, Q_P) and gives the angle φ in cycle d + 20, unless a hand-off
cancels it. It works as follows:

#. x = I_P and y = Q_P as 25-bit values.
#. If x < 0, x ← −x and y ← −y. This half-cycle turn does not change the
   result, which is kept modulo half a cycle.
#. With s the largest shift from 0 to 24 for which x · 2^s and y · 2^s both
   fit 25 bits, x ← (x · 2^s) >>> 2 and y ← (y · 2^s) >>> 2.
#. z = 8. For i = 0 to 15, both from the values before the step: if y < 0,
   x ← x − (y >>> i), y ← y + (x >>> i) and z ← z − a_i; otherwise
   x ← x + (y >>> i), y ← y − (x >>> i) and z ← z + a_i. x and y never leave
   25 bits.
#. φ is bits 18:4 of z mod 2^19, as a signed value in 2^-16 cycles.

The constants are a_i = round(2^20 · atan(2^-i) / 2π): 131072, 77376,
40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10 and 5.
The start value of z rounds the four dropped bits. A dump of (0, 0) gives
φ = −14585. From φ:

* PLL error e_p = φ, which lies within ±2^14 and does not depend on the
  data symbol's sign
* FLL error e_f = ((φ_k − φ_(k−1) + 2^14) mod 2^15) − 2^14, or 0 on the
  first dump after a hand-off and on a dump whose kind (pull-in or lock)
  differs from the previous dump's

The filter keeps the frequency integrator w in 40 bits with eight fraction
bits. A gain field G scales by 2^(G − 8), so that the lock dumps, sixteen
times longer than the pull-in dumps, can take loop gains below one. With the
fields G1, G2 and GF for the dump's kind, as they are in cycle d + 20, and
e_p and e_f extended to 40 bits,

* w ← w + (e_f << GF) + (e_p << G2)
* offset = ((w + (e_p << G1)) >>> 8) mod 2^32, with the new w

At hand-off, w is set to the detected bin's offset shifted left by 8 and the
offset to the bin's offset, both from cycle h + 1. e_p and e_f are formed in
cycle d + 20, w and the offset load at edge d + 22, and the new carrier word
CARR_NOM + offset at edge d + 23, within the 24 cycles that the filter gains
are designed for. The first pair mixed with it is taken at edge d + 24, so
the baseband carries it from cycle d + 30.

In a lock dump, abs(e_p) > SLIP_LIMIT flags a cycle slip in cycle d + 21,
with SLIP_LIMIT as it is in cycle d + 20.
SLIPS counts it at edge d + 22, wrapping, and the next record captured from
cycle d + 21 on carries SLIP = 1.

Typical settings are chosen for the weakest beat that the block serves,
−10 dB per sample (amplitude 8 in uniform noise of ±32). They are G1 = 10,
G2 = 8 and GF = 10 in pull-in and G1 = 10, G2 = 7 and GF = 0 in lock
(CARR_GAINS = 0x0007_AA8A), with KC = 3, LOCK_COUNT = 48 and
SLIP_LIMIT = 0x2000. e_c is about 2048 times the code error in chips, so
over a lock dump of 8,192 cycles r moves the code by 2^(3 − KC) times the
error, applied during the next dump. With that loop gain g and one dump of
delay the error follows z² + (g/2 − 1) · z + g/2 = 0, whose roots lie on
the unit circle at g = 2 (KC = 2), so the error rings and does not decay,
and inside it at g = 1 (KC = 3), so the error is damped. In pull-in KC = 3
gives a gain of 1/16 per 512-cycle dump.

While neither error wraps, the e_f terms of a pull-in interval add up to GF
times its phase change, so the loop's proportional gain is G1 + GF in
effect. With G1 = 10 the offset swings by only ±2.5 kHz as e_p wraps, and GF
= 10 corrects a sixteenth of the frequency error on every pull-in dump.

The pull-in gains decide how far the offset lies from the signal when lock
begins, and the lock loop tolerates little. A lock dump spans a code period
(100 µs), so a frequency error of 1 kHz turns the carrier by 0.1 cycle from
one lock dump to the next. The lock loop holds such an error with e_p near
0.1 cycle, so an error of 1.25 kHz reaches SLIP_LIMIT, and beyond 2.5 kHz
e_p wraps and the lock loop cannot pull it back. The pull-in count judges
e_p alone, and the phase term follows the carrier's phase while the
frequency is still off, so lock begins with whatever error the pull-in loop
has at that dump. At −10 dB per sample the e_f of a 512-cycle pull-in dump
is noisy, and GF = 12 passes a quarter of it into w at every dump. With the
earlier typical setting (GF = 12, G2 = 10, LOCK_COUNT = 16) the offset one
code period after lock was 610 to 740 Hz rms from the signal, and 28 to 42%
of hand-offs at residuals from −30 to +30 kHz either locked more than
20,000 units (762 Hz) off or flagged a slip in their first 100 lock dumps.
GF = 10 and G2 = 8 cut that error to 150 to 200 Hz rms, and LOCK_COUNT = 48
lets the slower loop settle from a 30 kHz residual before lock begins. In
100 hand-offs at each of 0, ±10, ±20, ±25 and ±30 kHz, every one locked
within 0.87 ms with no slip in 100 lock dumps, and the median lock time
grew from 0.13 to 0.18 ms to 0.36 to 0.62 ms. At ±37.5 kHz 6 to 7% failed
(42 to 45% with the earlier setting), and at ±45 kHz, beyond the frequency
discriminator's range, 97% (80 to 84%), because the narrower loop rarely
carries the offset back across the alias by noise. These figures come from
``scripts/carrier_lock.py``, which follows the receiver model of the
testbench cycle by cycle with the testbench's samples (output committed as
runs/carrier-lock.txt), run with KC = 2.

For a beat of +5 dB per sample or more, the faster setting
CARR_GAINS = 0x0007_ACAA with LOCK_COUNT = 16 locks about 3.4 times sooner.
At amplitude 48 in noise of ±32 it locked in every one of 300 hand-offs at
0 and ±30 kHz within 0.19 ms, against 0.63 ms with the typical setting.
Near −5 dB per sample (amplitude 15) it failed in 3 to 5% of hand-offs, so
use it only where the beat is known to be strong.

A new carrier word steps the baseband 34 cycles after the end of the dump's
interval: 4 cycles in tracking, 23 in the carrier loop and 7 in the front
end. In the carrier loop unit testbench's sweep with this timing (no noise,
eight start phases and three hand-off points for each residual, residuals
2.5 kHz apart), the typical settings pulled in every case from −37.5 to
+37.5 kHz within 104 pull-in dumps and held lock with abs(e_p) below 560.
Beyond that range the frequency error of one pull-in dump nears the
discriminator's quarter cycle (±40 kHz), e_f aliases, and the loop can settle
79.9 kHz off, which the pull-in count accepts and the first lock dump
rejects. Residuals are therefore held within ±30 kHz, with 7.5 kHz in hand
for noise, and Doppler bins must be at most 60 kHz apart.

Doppler sweep
~~~~~~~~~~~~~

A sweep covers ±20 MHz of residual Doppler with 667 bins 60 kHz apart, from
−19.98 to +19.98 MHz, so that every residual within ±20.01 MHz lies within
30 kHz of a bin (ACQ_BIN_COUNT = 667, ACQ_BIN_STEP = 1,574,402, which is
60 kHz in carrier-word units of 163.68 MHz / 2^32, and ACQ_BIN_FIRST =
−333 · 1,574,402 = −524,275,866). With N = 32 correlators and W = 1,024 phases a bin takes
P = 32 code periods of 8,192 cycles, 3.198 ms, so the full sweep takes
667 · 32 periods, 2.133 s. A shorter window W or a narrower Doppler range
shortens it in proportion.

Detection compares a bin's PEAK with its own MEAN. Without noise the mean
is set by the code's own cross-correlation over 64-chip blocks, about
PEAK / 60 in the signal's own bin, so 16 · PEAK / MEAN reaches about 960,
and a strong beat meets R = 255 in every bin up to 95 kHz from it (125 kHz
at R = 48). Within the coherent block's main lobe, whose first null lies
near 160 kHz, PEAK falls steadily as the residual grows: in the bin-choice
measurement (``scripts/acq_bin_choice.py``, whose output is committed
beside the run records) it falls at every 5 kHz step from 5 to 135 kHz,
and within 5 kHz of the signal it varies by 0.7%. The bins that a strong
beat makes detected are therefore neighbours, with a PEAK that rises towards
the signal's nearest bin and falls after it. Because the sweep goes on while
each next bin is detected with a larger PEAK, it stops at the bin after the
nearest one and hands off the nearest, within 30 kHz of the signal. With the
signal midway between two bins, either can be taken.

Away from the main lobe, the side lobe near 230 kHz reaches a ratio
16 · PEAK / MEAN of 49, and phases that the signal does not reach give
about 30, as noise alone does (median 32 and largest 43 over 4,200 noise
bins). Use R = 96 or more, so that no side lobe and no noise bin is
detected. At R = 48 a side-lobe bin can be detected and be larger than the
bin after it, and the sweep then stops 230 kHz from the signal.

Near the detection threshold, at a per-sample signal-to-noise ratio near
−10 dB (amplitude 8 in uniform noise of ±32), noise decides the choice
between the nearest bin and its neighbour. Bins 30 to 60 kHz from the
signal are detected in 98 to 100% of sweeps at R from 170 to 200, and
noise can give the neighbour the larger PEAK. In 2,000 sweeps of seven bins
with W = 1,024 and the signal within 30 kHz of the middle bin, the rule
handed off within 30 kHz of the signal in 91.2% (95% interval 89.8 to
92.3%) at every R from 170 to 255, and every other hand-off was one bin
off, at most 45.6 kHz from the signal. Stopping at the first detected bin
would have handed off within 30 kHz in only 25 to 39% of the same sweeps
at R from 170 to 200. At amplitude 24 and 48 the rule handed off within
30 kHz in 95 to 99% of sweeps. No noise bin was detected at R = 170 or
more.

A hand-off more than 37.5 kHz from the signal, which near the threshold
came in 0.6 to 1.2% of sweeps, can leave the carrier loop outside its
pull-in. If the receiver does not reach lock, or returns to pull-in soon
after reaching it, the sweep must start again. With PULL_LIMIT at 0 that is
left to software. With PULL_LIMIT above 0 the receiver does it by itself
(Re-acquisition below), so that ranging goes on while clk_apb is stopped.

The rule searches the bins from the first detected bin to the one after
the best, so a sweep in which a strong beat is detected takes two to
three bins more than the first-detected rule would (P periods each, 3.2 ms
at W = 1,024).

Re-acquisition
~~~~~~~~~~~~~~

With PULL_LIMIT (LOCK_CTRL[15:8]) above 0, ENABLE at 1 and AUTO_HANDOFF at 1,
the receiver arms a new sweep by itself when tracking has not held lock for
PULL_LIMIT code periods after a hand-off, and arms it again after an
automatic sweep that detects no bin. With PULL_LIMIT at 0 the block behaves
exactly as without this function. No record, time count, bridge or FIFO
rule changes.

The terms below are those of the clk_smp cycle t, with registers as they
are in that cycle and a value loaded at edge t + 1 holding from cycle t + 1.
A period start is a cycle with E = 0 other than cycle 0. The tracking state
is pull-in or lock as RX_STATUS shows it, and is idle while a sweep is armed
or runs.

Two internal counts decide the re-arm:

* The held count K (0 to 16) counts good lock dumps in a row. A lock dump
  is good when its e_p, given in cycle d + 21, lies within ±2^12 (a
  sixteenth of a cycle, the bound of a good pull-in dump). At edge d + 22
  K adds one for a good lock dump, up to 16, and loads 0 for any other lock
  dump. It also loads 0 at every edge that ends a cycle whose state is not
  lock. Pull-in dumps judged after the change to lock leave it as it is.
  Lock has held in the cycles in which K is 16.
* The pull count C (0 to 255) counts the period starts since the hand-off
  that were not part of a held lock. It loads 0 at every edge that ends a
  cycle whose state is idle, so at edge h + 1 of a hand-off, and at every
  edge that ends a cycle in which lock has held. Otherwise it adds one, up
  to 255, at the edge that ends a period start whose state is pull-in or
  lock.

Pull-in periods therefore add up across locks that end before they have
held, as when the loop flaps between pull-in and lock at the alias 79.9 kHz
from the signal (Carrier loop). C also counts the periods of such a lock.

A lock counts as held only on evidence that the carrier is tracked. At the
alias the carrier turns by eight whole cycles over a lock dump, so the
signal cancels in the dump's sums and e_p is mostly noise, spread over
±2^14. Lock is lost only after four dumps in a row at 2^13 or more, so such
a lock often lasts for tens of lock dumps: a held count that took every lock
dump left 494 of 579 false locks at ±45 kHz unarmed where the re-arm was due, in model
trials at −10 dB per sample. Noise alone gives a good lock dump about one
time in four, so sixteen good lock dumps in a row come by chance about once
in 4 · 10^9, while a true lock at −10 dB per sample keeps abs(e_p) far below
2^12 once its frequency error has settled.

The figures of this section come from model trials run with KC = 2.

The rule has two limits, measured in model trials (the resweep-signal run
record). It relies on noise at the alias: without noise the signal cancels
there only to a residue, e_p settles on it, and the lock holds. At ±45 kHz
with no noise, 289 of 600 alias locks held at a beat amplitude of 100 LSB
and 300 of 600 at 127, and none of them was re-armed at its due period
start. Second, the discriminator takes the angle modulo half a cycle, so the
loop can also rest where the carrier turns by half a cycle over a lock
dump, 4.995 kHz from the signal. There the prompt keeps about two thirds of
its sum, its sign turns with every lock dump, e_p is small and the lock
holds, while every second symbol decision is inverted. A loop set 5 kHz off
at the first lock stayed there in every trial. Neither the phase error
nor the size of the prompt sums tells these locks from a true lock over the
range of beat amplitudes, since an alias lock at 127 LSB gives larger
prompt sums than a true lock at 8 LSB and −10 dB per sample.

PULL_LIMIT and C are compared one cycle ahead: in cycle t they count as
they were in cycle t − 1. An automatic arming is allowed in cycle t when
PULL_LIMIT was above 0 in cycle t − 1, ENABLE and AUTO_HANDOFF are 1, and
STOP does not pulse. The receiver arms in cycle t, exactly as an ACQ_START
pulse in cycle t would (a = t), when the arming is allowed and either

* t is a period start, the state is pull-in or lock, lock has not held and
  C ≥ PULL_LIMIT in cycle t − 1 (E = 8191), or
* the last sweep was armed automatically, and ACQ_DONE is 1 and DETECTED is
  0, which holds first in the cycle after the decision that stopped that
  sweep with no bin detected.

A sweep counts as armed automatically from the edge after its arming cycle
until the edge after the first cycle in which ACQ_DONE is 1, ACQ_START or
STOP pulses, or ENABLE is 0. So an automatic sweep that detects no bin is
armed again once, in the cycle after its decision, and that repeats while
the signal is gone. A sweep armed by an ACQ_START write that detects no bin
ends idle as before. An ACQ_START write in the same cycle as an automatic
arming arms the sweep as a write.

C reaches PULL_LIMIT at the edge that ends the PULL_LIMIT-th counted period
start, and the arming comes at the next period start, so between
PULL_LIMIT and PULL_LIMIT + 1 code periods after a hand-off that never held
lock. PULL_LIMIT counts only at period starts and after empty automatic
sweeps, so a LOCK_CTRL write takes effect from the next period start and
leaves C as it is. A write that loads at the edge that starts a period
(s + 1 = t) counts from the period start after it. A STOP,
ENABLE = 0 or ACQ_START ends tracking, and C and K with it, and a clk_smp
stop holds both counts with the rest of the domain.

RESWEEPS (RX_STATUS[19:16]) counts the automatic armings, up to 15. It loads
0 at the edge that ends an ACQ_START write's pulse, and at rst_smp_n, and an
automatic arming never clears it. RX_STATUS reads it like the other fields.

The typical PULL_LIMIT is 64. At −10 dB per sample every hand-off within
±30 kHz locked within 0.87 ms, nine periods, and lock must then hold for 16
lock dumps, so C reaches about 26 in a good pass. 64 leaves more than twice
that. After a hand-off that fails, the receiver arms again 6.4 to 6.5 ms
later, and the new sweep starts at the next period start, 0.1 ms after
that. A full sweep of 667 bins takes 2.133 s, so a failed hand-off adds
about 0.3% to the time to lock. A fade that drops lock for longer than
PULL_LIMIT periods also starts a new sweep, and while no bin is detected the
receiver sweeps again and again until the signal returns.

Time transfer
~~~~~~~~~~~~~

The time count is a 48-bit counter in clk_ref. It is 0 in reset and counts
every clk_ref cycle from the ninth clean edge after rst_ref_n rises. A
register holds its Gray code one clk_ref edge behind the count. The Gray
code crosses to clk_smp through one synchronizer per bit and is converted
back to binary and registered there. The count seen in clk_smp in cycle n is
the Gray register as the first synchronizer stage took it at edge n − 2,
that is the time count just before edge n − 2 less one (0 while the count is
0 or 1). In silicon a clk_ref edge close to edge n − 2 can make it one lower.

In lock, each dump decides one data symbol, 1 when I_P is negative. With
SYNC_ENABLE at 1, the last LEN symbols are compared with SYNC_WORD[LEN−1:0]
(oldest symbol in bit LEN − 1) and with its inverse. A match captures a
record with INVERTED set for the inverse, in the cycle d in which the last
symbol's dump leaves tracking. A match needs at least LEN symbols since the
last match and since tracking last entered lock. That count of symbols runs
whether SYNC_ENABLE is set or not, and stops at 32. The CAPTURE command
captures a record in the cycle of its pulse.

A record takes every field from its capture cycle c:

* TIME is the count seen in clk_smp in cycle c.
* TIME_VALID is the flag below in cycle c.
* CODE_PHASE is p_c. For a sync record c = t + 4, t being the first cycle of
  the code period, so CODE_PHASE is p_t + 4 · (2^19 + 2r), chip 0 plus about
  half a chip.
* CARRIER_PHASE holds C mod 2^24 and θ[31:24] of the baseband of cycle c,
  which is the pair taken at edge c − 6.
* LOCK is 1 when the state is lock in cycle c.
* SEQUENCE numbers every capture, taken or refused, from 0 after rst_smp_n,
  modulo 256. A sync capture takes its number before a command capture in
  the same cycle.
* SLIP is 1 when a slip was flagged in cycle c or after the previous capture
  cycle. When a sync and a command capture share a cycle, the sync record
  takes it.

TIME_VALID is 1 when a change count has reached 2 and the count is not seen
stopped. The change count is cleared by either reset, through a synchronizer
in clk_smp that releases on the eighth clean clk_smp edge after both
rst_smp_n and rst_ref_n are high, and at every edge before which the count
is seen stopped. Otherwise it counts, up to 2, every edge that sees the count
change. How the stop is seen is given in the DIGNE-ORR interface document,
section Stopping a clock. After a stop, TIME_VALID returns on the detection
edge of the third change. After rst_smp_n the synchronizer starts at 0, so a
Gray code other than 0 (a count of 2 or more) already counts as a change on
edge 3. With the count running and past 1 at edge 1, TIME_VALID therefore
rises on edge 4 or 5.

The FIFO holds 64 records of four words in the rec memory. The write side
writes the four words, then commits the record by advancing its 7-bit record
pointer, which crosses to clk_pay as a Gray code. The memory takes each word
at a rising edge and writes it at the falling edge after, so the pointer and
its Gray code advance together on the edge after the one at which the memory
takes the last word, edge c + 8 for a CAPTURE in cycle c that finds the FIFO
empty and open. A record that is counted in RECORDS is therefore whole in
the memory before the read half can see it, and stays visible to the read
half if clk_smp stops, in either level, right after that edge. The read side
reads the four words of a committed record into held registers, and a load
strobe moves them into the link's output register, which sends them as two
beats.

Memories
--------

All six are sky130_sram_macros with port 0 read-write and port 1 read-only,
each port with its own clock. Their Liberty is typical only, so they carry a
10% derate. Read data comes after the falling edge and is registered with no
logic in front. An unused port is tied inactive. Each used port's clock
passes a clock gate in the memory's wrapper, opened by the port's select as
the memory takes it (select and not test_mode), so that a port is clocked
only in the cycles that select it; a deselected port neither reads nor
writes, and its read data holds the last word read. The gate opens for
every edge while scan_en is high.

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
snapshot writer while idle, and each SRAM port in the cycles that do not
select it, and load the registers that the bridges write.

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
changed for its time-out, and drops the flag at the next change. Each
time-out exceeds the heartbeat's interval in the watcher's cycles, so a
running peer is never seen stopped. The time-outs, and exactly which pauses
are and are not seen as a stop, are given in the DIGNE-ORR interface
document, section Stopping a clock.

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
