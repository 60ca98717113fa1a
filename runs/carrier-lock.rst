carrier-lock: lock after a hand-off at −10 dB per sample
=========================================================

The workload run with seed 3 handed off 30 kHz from the signal at −10 dB
per sample, locked with TRACK_FREQ 1.07 kHz from the signal's offset and
then counted three slips, with the model agreeing on every read. The
workload's seeds 1 and 2 had passed, so the failure rate was not known.
``scripts/carrier_lock.py`` measures it: it follows the testbench's
receiver model cycle by cycle from a hand-off to 100 judged lock dumps,
with the samples formed as the testbench's source forms them, for 100 seeds
at each residual. Its output is runs/carrier-lock.txt.

Cause
-----

The failures were not confined to 30 kHz. With release 1.2's typical
settings (CARR_GAINS = 0x0007_ACAA, LOCK_COUNT = 16) 28 to 42 of 100
hand-offs failed at every residual from −30 to +30 kHz, 0 kHz included.
The model's trace of a failing seed (seed 5 at −29.95 kHz, the residual of
the workload's seed 3) shows why. Dump, state (2 pull-in, 3 lock), e_p, the
integrator w and the offset, both against the signal:

.. code-block:: text

   23 2 e_p=-1569 w=-1128.2 Hz off=-1367.3 Hz slips=0
   24 2 e_p=159   w=-50.3 Hz   off=-26.0 Hz   slips=0
   25 2 e_p=2280  w=1590.6 Hz  off=1938.1 Hz  slips=0
   26 2 e_p=-528  w=-202.1 Hz  off=-282.6 Hz  slips=0
   27 2 e_p=2332  w=1897.3 Hz  off=2252.8 Hz  slips=0
   28 3 e_p=-2680 w=1846.2 Hz  off=1437.7 Hz  slips=0
   29 3 e_p=-6930 w=1713.5 Hz  off=657.1 Hz   slips=0
   30 3 e_p=-13949 w=1446.7 Hz off=-679.7 Hz  slips=0
   31 3 e_p=-13674 w=1186.2 Hz off=-898.3 Hz  slips=1
   32 3 e_p=-8371 w=1027.5 Hz  off=-248.6 Hz  slips=2
   33 3 e_p=-4840 w=935.8 Hz   off=197.9 Hz   slips=3

In pull-in the integrator swings by 1 to 2 kHz from one dump to the next.
The e_f of a 512-cycle dump is noisy at this ratio, and GF = 12 passes a
quarter of it into w at every dump, with G2 = 10 adding more. The phase term
follows the carrier's phase meanwhile, so e_p stays below 2^12 and the
sixteenth good dump starts lock with w 1.85 kHz off. A lock dump spans
100 µs, so 1.85 kHz turns the carrier by 0.18 cycle a dump. e_p then passes
SLIP_LIMIT (2^13, an eighth of a cycle) for three dumps, and the lock
integrator (G2 = 7) removes only about an eighth of the error a dump. All
three candidate causes take part: lock is declared on e_p alone while w is
off, the lock loop's longer dumps tolerate little frequency error, and the
frequency term's noise at −10 dB puts the error there. The last is the one
that the settings can change.

Fix
---

GF = 10 and G2 = 8 in pull-in (CARR_GAINS = 0x0007_AA8A) cut the offset
error one code period after lock from 610 to 740 Hz rms to 150 to 200 Hz
rms, and LOCK_COUNT = 48 lets the slower loop settle from 30 kHz before
lock. The lock gains and SLIP_LIMIT are unchanged. The same seed then locks
at dump 96 with w 184 Hz off, and abs(e_p) stays below 2,000 in lock. The
RTL is unchanged: the loop does what the specification says, and the
settings were wrong for the beat.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Residual
     - Release 1.2 settings, failed of 100
     - New settings, failed of 100
     - Median / worst lock, new (release 1.2)
   * - 0 kHz
     - 33
     - 0
     - 0.36 / 0.58 ms (0.13 / 0.22)
   * - ±10 kHz
     - 31, 37
     - 0, 0
     - 0.51 to 0.52 / 0.82 ms (0.16 / 0.23 to 0.25)
   * - ±20 kHz
     - 33, 42
     - 0, 0
     - 0.58 to 0.59 / 0.85 to 0.86 ms (0.17 / 0.26 to 0.28)
   * - ±25 kHz
     - 33, 33
     - 0, 0
     - 0.60 / 0.73 to 0.81 ms (0.17 to 0.18 / 0.26 to 0.27)
   * - ±30 kHz
     - 38, 28
     - 0, 0
     - 0.62 / 0.81 to 0.84 ms (0.18 / 0.24 to 0.25)
   * - ±37.5 kHz
     - 45, 42
     - 6, 7
     - 0.66 to 0.67 / 1.4 to 3.2 ms (0.18 to 0.19 / 0.39 to 0.53)
   * - ±45 kHz
     - 80, 84
     - 97, 97
     - 0.93 to 0.95 / 2.6 to 3.2 ms (0.20 to 0.21 / 0.43 to 0.57)

A failure is a lock more than 20,000 units (762 Hz) off one code period
after lock, a slip in the first 100 lock dumps, no lock within 64 code
periods, or a lock lost for good. No run failed to lock within 64 code
periods. At ±45 kHz, beyond the
frequency discriminator's ±40 kHz, the new settings fail more often: the
loop settles 79.9 kHz off as before, and the wider loop of release 1.2
carried the offset back across the alias by noise in 16 to 20% of seeds.
Restoring that would need a wide capture stage ahead of a narrow one, which
the RTL does not have. It is a case beyond the loop's range and stays a
known weakness.

At amplitude 48 (+5.3 dB per sample) the release 1.2 setting failed none
of 300 and locked 3.4 times sooner, and the specification keeps it as the
setting for a known strong beat. At amplitude 15 (−4.8 dB) it failed 3 to
5%, and the new setting none.

Not run: residuals other than those listed, other noise shapes than
uniform, code Doppler, and data patterns other than 0110.
