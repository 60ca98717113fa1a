resweep-signal: a signal term for the re-arm, from model trials
===============================================================

Release 1.6 re-arms a hand-off whose lock has not held (K = 16, sixteen good
lock dumps in a row) within PULL_LIMIT code periods. In its trials one true
lock was re-armed: seed 237 at +45 kHz reached the signal at period 58 and
had not yet given sixteen good dumps when the re-arm was due at period 65
(runs/resweep-trials.rst). Release 1.7 was to add a second piece of
evidence as a metal-only change of route-010 on its spare cells: the size of
the prompt sums of a full lock dump, read from the CORDIC's normalizing
shift s (max(abs(I_P), abs(Q_P)) >= 2^15 is s <= 8). At the alias the
carrier turns eight whole cycles over a full lock dump and the signal
cancels there, while a true lock keeps the coherent sum. The trials below
decided against the change: three rules built on s each missed a bar, so
no ECO was made and route-010 stays the layout.

Trials
------

``scripts/resweep_trials.py`` follows the receiver model cycle by cycle
from a hand-off, as for release 1.6, with the model changed by
``scripts/resweep_rules/signal_term.patch``: the kind of each dump and
whether the dump before it was a lock dump load when the dump leaves
tracking (cycle d), s loads two edges later, and with the term on, the
period-start re-arm is withheld when the last dump was a full lock dump
(a lock dump that followed a lock dump) with s at or below the threshold.
With the threshold at -1 the model is release 1.6's, cycle for cycle. The
script records every dump of every trial (kind, s, the larger prompt part,
abs(e_p) and the loop's offset from the signal), and judges each trial by
its outcome as before: a false lock (over 2.5 kHz off in the cycle before
the due period start) must be armed at that period start, and a true lock
(in lock within 762 Hz, with a full lock dump behind it) must not be armed
within 130 periods. A true lock with no full lock dump yet at the due
start is its own class (late), and the rest are reported as between.

The sets, beat amplitude and uniform noise in LSBs, PULL_LIMIT 64 and the
typical carrier settings, seeds 1 to 300 at each residual:

.. list-table::
   :header-rows: 1

   * - Set
     - Amplitude, noise
     - Residuals
   * - minus10 (−10 dB per sample, the bench's level)
     - 8, ±32
     - 0, ±10, ±20, ±25, ±30, ±37.5, ±45 kHz
   * - low (a lower amplitude, also −10 dB)
     - 6, ±23
     - the same
   * - strong100
     - 100, none
     - ±45 kHz
   * - strong127
     - 127, none
     - ±45 kHz

Results
-------

Misses over seeds 1 to 300 (false locks not armed on time, and true locks
armed within 130 periods), from ``runs/resweep-signal/rule_*.txt``. Every
false lock was armed on time in the noisy sets under every rule.

.. list-table::
   :header-rows: 1

   * - Rule
     - minus10
     - low
     - strong100
     - strong127
   * - release 1.6 (no signal term)
     - 1 (true lock seed 237)
     - 1 (a true lock)
     - 289 of 600 (every one an alias lock that held)
     - 300 of 600 (the same)
   * - withhold the re-arm after a full lock dump with s <= 8 (the
       proposed form)
     - 0
     - 0
     - 308 of 600
     - 357 of 600
   * - the same, and only such lock dumps count toward K
     - 142 true locks armed
     - 854 true locks armed
     - 115 of 600
     - 242 of 600
   * - the same at s <= 7
     - 3,287 of 3,287 true locks armed
     - 3,308 of 3,308 true locks armed
     - 0
     - 7 of 600

The proposed form saves seed 237 and passes both noisy sets. Run once more,
unchanged, on seeds 301 to 600 (``rule_signal_s8_seeds301.txt``) it again
armed every false lock on time (619 of 619 at −10 dB, 607 of 607 in the low
set) and no true lock (0 of 3,281 and 0 of 3,293), and missed 296 of 600 at
amplitude 100 and 354 of 600 at 127. It can only withhold an arming, and
the strong sets fail before it acts.

Cause
-----

Without noise, release 1.6's held rule itself fails at the alias. The
signal cancels there only to a residue, and the loop tracks that residue,
so e_p stays within 2^12 for long runs of lock dumps instead of spreading
over ±2^14 as it does in noise. At ±45 kHz 289 of 600 alias locks held at
amplitude 100 and 300 of 600 at 127, cleared C and were never re-armed on
time. A term that only withholds cannot arm them, so the proposed form
misses these and withholds some more.

Making K count only full lock dumps with a large sum would need s to tell
the alias from the signal across the range, and the record of every dump
shows that it cannot:

.. list-table::
   :header-rows: 1

   * - Full lock dumps
     - Larger prompt part
     - s
   * - on the signal, amplitude 8, noise ±32
     - 21,062 to 70,112
     - 7 to 9 (9 in 2.6%)
   * - on the signal, amplitude 6, noise ±23
     - 16,300 to 53,588
     - 8 to 10 (9 in 13%)
   * - off the signal (alias), amplitude 8, noise ±32
     - 23 to 8,389
     - 10 to 19
   * - off the signal (alias), amplitude 100, no noise
     - 20 to 60,847
     - 8 to 19
   * - off the signal (alias), amplitude 127, no noise
     - 28 to 77,004
     - 7 to 19

The residue at the alias reaches about 600 times the amplitude, against
the 217 times that the plan assumed. The trials measure it and do not
separate its causes. An alias lock at amplitude 127 therefore gives larger
sums than a true lock at amplitude 8, and no threshold on the sum, at any
resolution, separates the two. At s <= 8 strong aliases count as signal,
and at s <= 7 weak true locks do not. On the signal the larger part falls
to a third of its mean in some dumps, so s = 9 appears there even at
amplitude 8.

Limits found on the way
-----------------------

The CORDIC takes the angle modulo half a cycle, so the lock loop can rest
where the carrier turns half a cycle per lock dump, 4.995 kHz from the
signal (review W3). Trials with the loop set 3 to 7 kHz off at the first
lock (``half_cycle.txt``, 50 seeds at each offset, amplitude 8, noise ±32,
residual 0) show that it rests there, with the same outcome under release
1.6's rule and with the signal term:

.. list-table::
   :header-rows: 1

   * - Loop set off at the first lock
     - Rested 4 to 6 kHz off
     - Of those, held
     - Of those, armed
   * - ±3 kHz
     - 0 of 100 (66 back on the signal)
     - \-
     - \-
   * - ±4 kHz
     - 86 of 100
     - 86
     - 0
   * - ±5 kHz
     - 100 of 100
     - 100
     - 0
   * - ±6 kHz
     - 90 of 100
     - 90
     - 0
   * - ±7 kHz
     - 35 of 100
     - 32
     - 3

There the prompt keeps about two thirds of its sum (s 8 or 9 at amplitude
8), e_p is small and K reaches 16, so neither rule re-arms it. Fades of 3,
4.5 and 6 ms once lock had held (100 seeds each) left no loop resting there:
four passed through 4 to 6 kHz and were re-armed, and most lost lock and
were re-armed PULL_LIMIT periods later, as the specification states.

A true lock reached too close to the due start has no full lock dump yet,
so the signal term cannot hold it (review W4). With PULL_LIMIT 4 to 8, so
that the due start falls near the lock (``late_lock.txt``, 100 seeds at 0
and ±10 kHz, signal term on):

.. list-table::
   :header-rows: 1

   * - PULL_LIMIT
     - True locks with a full lock dump, armed
     - Late true locks (no full lock dump yet), armed
   * - 4
     - 0 of 17
     - 76 of 76
   * - 5
     - 0 of 57
     - 187 of 187
   * - 6
     - 0 of 163
     - 134 of 134
   * - 7
     - 0 of 282
     - 16 of 16
   * - 8
     - 0 of 298
     - 2 of 2

At the typical PULL_LIMIT of 64 no trial of any set fell in this class.

Decision
--------

No ECO is made. The proposed form meets the bars on the noisy sets and would
save seed 237, but every rule built on s misses a bar on some set, and a
rule that only withholds cannot repair the alias locks that hold without
noise. The pending rows carry the figures (signoff/pending,
``resweep-true-lock``, ``resweep-strong-alias``, ``resweep-half-cycle``).
Telling a strong alias from a weak signal needs evidence that does not
scale with the amplitude, such as the sum measured against the acquisition
peak. That needs a comparator of the kind that review W2 found too large
for the spares.

The files in runs/resweep-signal/ are the script's outputs; half_cycle.txt
and late_lock.txt join those of the commands below in their order.
Commands (14 processes, about 9 minutes for each rule on the four sets)::

    python3 scripts/resweep_trials.py --strong-shift 8 --output runs/resweep-signal/rule_signal_s8.txt
    python3 scripts/resweep_trials.py --strong-shift 8 --first-seed 301 --output .../rule_signal_s8_seeds301.txt
    python3 scripts/resweep_trials.py --strong-shift -1 --output .../rule_release16.txt
    python3 scripts/resweep_trials.py --strong-shift 8 --strong-hold --output .../rule_signal_hold_s8.txt
    python3 scripts/resweep_trials.py --strong-shift 7 --strong-hold --output .../rule_signal_hold_s7.txt
    # for S in -1 8: F = 3000 to 7000 and -3000 to -7000 by 1000, then M = 3, 4.5, 6
    python3 scripts/resweep_trials.py --strong-shift S --sets minus10 --residuals 0 --seeds 50 --force-hz F ...
    python3 scripts/resweep_trials.py --strong-shift S --sets minus10 --residuals 0 --seeds 100 --fade-ms M ...
    # PP = 04 to 08
    python3 scripts/resweep_trials.py --strong-shift 8 --sets minus10 --residuals 0,10,-10 --seeds 100 --lock-ctrl 2000PP30 ...
