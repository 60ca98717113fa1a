resweep-trials: the held rule of re-acquisition at the alias
=============================================================

Re-acquisition arms a new sweep when lock has not held for PULL_LIMIT code
periods after a hand-off. Release 1.5 took lock as held after 16 lock dumps
in a row of one lock, and listed that a lock at the carrier loop's 79.9 kHz
alias often lasts that long, clears the pull count and disarms the re-arm.
``scripts/resweep_trials.py`` measures a held rule with the receiver model:
it follows the model cycle by cycle from a hand-off with the testbench's
samples, at −10 dB per sample, PULL_LIMIT 64 and the typical carrier
settings, 300 seeds at each of 0, ±10, ±20, ±25, ±30, ±37.5 and ±45 kHz.
Each trial is judged by the loop's offset from the signal in the cycle
before the period start at which a hand-off that never held arms (the 65th
from the hand-off): a false lock (over 2.5 kHz off) must arm exactly there,
a true lock (in lock within 762 Hz) must not arm within 130 periods, and the
rest are reported. runs/resweep-trials.txt holds the output for the model's
rule, runs/resweep-rules.txt the four rules compared, each a one-line change
of the model (``scripts/resweep_rules/``, applied with ``--rule``).

Cause
-----

At the alias the carrier turns by eight whole cycles over a 100 µs lock
dump, so the signal cancels in the dump's sums and e_p is mostly noise. Lock
is lost only after four dumps in a row at 2^13 or more, so an alias lock
lasts for tens of lock dumps: at ±45 kHz 253 and 262 of 300 hand-offs had
16 or more lock dumps in a row (column run16). Counting every lock dump,
494 of the 579 false locks at ±45 kHz and 30 of the 34 at ±37.5 kHz were not
armed where the re-arm was due (524 misses).

Rules compared
--------------

.. list-table::
   :header-rows: 1

   * - Held rule
     - Misses
     - False locks armed at the due period start
     - True locks armed
   * - every lock dump (release 1.5)
     - 524
     - 89 of 613
     - 0 of 3,287
   * - 16 good lock dumps in a row, abs(e_p) < 2^12 (the model's rule)
     - 1
     - 613 of 613
     - 1 of 3,287
   * - the same with abs(e_p) < 2^13
     - 1
     - 613 of 613
     - 1 of 3,287
   * - 12 good lock dumps in a row, abs(e_p) < 2^12
     - 1
     - 613 of 613
     - 1 of 3,287
   * - the model's rule, with no arming while 4 or more good lock dumps
       stand in a row
     - 2
     - 611 of 613
     - 0 of 3,287

No trial fell between true and false. With the model's rule every false lock
armed 6.41 to 6.51 ms after its hand-off, and hand-offs within ±30 kHz
locked 0.29 to 0.97 ms after it (median 0.35 to 0.62 ms) and held.

The model's rule is kept: the 2^13 bound and a hold at 12 dumps give the
same outcome, and the stricter bound leaves noise one chance in four per
dump, so sixteen in a row come by chance about once in 4 · 10^9.

The miss
--------

One true lock is re-armed under every rule that arms all false locks on
time: seed 237 at +45 kHz. Its loop sat at the alias from 0.66 ms to period
31, returned to pull-in, and locked on the signal at period 58, seven
periods before the re-arm was due at period 65. Its first lock dumps had
abs(e_p) of 2,032, 4,226, 3,399, 1,541, 729, 2,054 and 1,141 while the loop
settled, so no count of good dumps had reached 16 (or 12) by then. Deferring
the arming while four good lock dumps stand in a row saves it, but defers
two false locks (seeds 156 and 98 at ±45 kHz) whose noise gave four good
dumps at the due period start. The bar (no true lock re-armed in 300
hand-offs per residual) is missed by this one trial, one in 3,900
hand-offs. A re-armed true lock costs one sweep.

runs/resweep-trials.txt and runs/resweep-rules.txt were made by the script
at release 1.6's commit. Release 1.7's script gives the same trials and the
same figures with ``--sets minus10 --strong-shift -1``
(runs/resweep-signal/rule_release16.txt), and adds the record of every dump
(runs/resweep-signal.rst).
