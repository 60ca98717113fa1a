release-1.7: the re-arm's signal term, not made
===============================================

Release 1.7 was to be a metal-only ECO of route-010, route-011, that keeps a
late true lock from being re-armed by reading the size of the last full
lock dump's prompt sums from the CORDIC's normalizing shift. The rule came
first, from model trials (runs/resweep-signal.rst, commit ``6226da4``).
Three rules built on the shift each missed a bar on some trial set, so no
ECO was made. rtl/, the flow and route-010 are unchanged, and route-010 at
commit ``d789500`` stays the block's layout and its sign-off
(runs/release-1.6.rst).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Run
     - Outcome
   * - Model trials, release 1.6's rule, seeds 1 to 300 of the four sets
     - 1 miss at −10 dB (seed 237), 1 at amplitude 6, 289 and 300 of 600
       noiseless alias locks held at amplitudes 100 and 127
   * - The re-arm withheld after a full lock dump with s <= 8, seeds 1 to
       300, then 301 to 600 unchanged
     - 0 and 0 misses in the noisy sets; 308 and 357 (seeds 1 to 300),
       296 and 354 (seeds 301 to 600) of 600 in the noiseless sets
   * - The same, with only such dumps counted toward K
     - 142 and 854 true locks re-armed in the noisy sets; 115 and 242 of
       600 missed in the noiseless sets
   * - The same at s <= 7
     - every true lock re-armed in the noisy sets; 0 and 7 of 600 missed
       in the noiseless sets
   * - Forced half-cycle trials (loop set ±3 to ±7 kHz off at lock), and
       fades of 3 to 6 ms once lock has held, under both rules
     - 276 of 300 trials set 4 to 6 kHz off held 4.995 kHz from the signal
       and were never re-armed; no fade left a loop there
   * - Late true locks, PULL_LIMIT 4 to 8
     - 415 late true locks, every one re-armed; none of 817 true locks
       with a full lock dump re-armed
   * - ``signoff run signoff/digne_orr.toml --only
       lock,design,bench,coverage,mutants`` with sign-off 1.6d, to try the
       tool row again
     - SIGNOFF PARTIAL, 5 passed; mutants 26 of 30 (2 proved equivalent)
       and 17 of 20, survivor 100 still counted (signoff/pending,
       ``control-mutants-18``). The bench's twelve runs took 44 s beside
       the trials.

CI at ``966dd39`` in a clean clone with an empty HOME (``.ci/run``): 6
passed, 0 failed in 566 s.

What changed
------------

* ``scripts/resweep_trials.py`` and its harness record every dump of every
  trial (kind, s, the larger prompt part, abs(e_p), the loop's offset),
  run the trial sets by amplitude and noise, and take forced trials. The
  model change that the trials need stands in
  ``scripts/resweep_rules/signal_term.patch`` and is applied to a copy of
  the model; with ``--strong-shift -1`` (the default) the model is release
  1.6's.
* The specification's Re-acquisition section and the integration notes
  state two limits of the held rule found on the way: alias locks hold
  without noise, and the loop can hold 4.995 kHz from the signal.
* The design review gains rows W1 to W4, and signoff/pending the rows
  ``resweep-strong-alias`` and ``resweep-half-cycle``, with
  ``resweep-true-lock`` updated.

What was not run
----------------

No layout, sign-off record or release run was made, since no layout
changed. The planned ECO stage, its sign-off configuration, the bench's new
cases, the spare mapping and the stop-restart sweep on route-011 were not
written.
