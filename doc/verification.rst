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
``build/bench/``. You run every run with ``make bench``, and one run with
``make bench-one RUN=stop_pay``. Each run prints its progress, then a summary
line, and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. Add
``BENCH_SEED=N`` to change the seed of the randomized runs. A run takes the
plusargs ``+test=NAME``, ``+seed=N`` and ``+period_ns=P`` (the clk_smp period),
and ``+watchdog_ns=T`` bounds its simulated time.

Every run starts with the four resets low from time zero, so that a netlist
that starts from a random state is judged only after its resets have acted.
The clocks run at 12.2, 24.4, 20 and 40 ns.

Reference model
---------------

The model (``orr_model_pkg``) is transaction level, with the signal
processing of acquisition in fixed point.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Contents
   * - Register file
     - Address decoding by domain, access, reset value and writable bits of
       every register, and the error rules (alignment, unmapped, read-only,
       the partner in use, the snapshot window)
   * - Records
     - Field layout, and a delivery model that matches each delivered record
       with the captures issued, in order, with their sequence number, time
       window, TIME_VALID and LOCK, and that marks captures as possibly lost
       when a reset or a stop allows it
   * - Beat signal
     - The heterodyne beat at the sample port from the true parameters: code
       of one partner at a delay in chips, carrier word with Doppler, data
       symbols per received code period
   * - Acquisition
     - The front end's table and mixer, the correlators over coherent
       blocks, the grid, the peak search and the detection rule, noiseless,
       for the sweep's real start epoch

The bench's own clock counters stand in for the time count (edges of clk_ref
after the eighth edge of its reset synchronizer) and for the local code epoch
(edges of clk_smp likewise).

Tolerances
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Tolerance
   * - PHASE, BIN, DETECTED, PERIODS of a sweep
     - exact
   * - PEAK
     - within 25% of the model, which has no noise and a start phase of 0
   * - MEAN
     - between half and one and a half times the model, plus a noise allowance
       of 4W
   * - Sweep duration
     - ACQ_DONE no earlier than PERIODS code periods after the sweep's first
       epoch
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
   * - CARRIER_PHASE advance in lock
     - within 48/256 cycle of the true carrier over the same cycles
   * - TRACK_FREQ at lock
     - within 20,000 of the signal's offset from CARR_NOM
   * - TIME_VALID while clk_ref is stopped
     - 0 for a CAPTURE write whose setup comes 9 clk_smp cycles or more after
       the last clk_ref edge, free before that
   * - TIME_VALID after clk_ref runs again
     - 1 for captures issued 600 ns after the restart

The first capture after rst_smp_n is taken to have sequence number 0. A
capture counts as possibly refused when 65 records are open before it, since
the rec memory and the link's output register hold 65 between them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Covers
   * - workload
     - Acquisition over three Doppler bins of a window of 2N phases below
       CARR_NOM, so that every carrier offset is negative, against the model;
       hand-off, pull-in and lock at CARR_GAINS = 0x0007_AAAC; TRACK_FREQ at
       lock; sync-word records of both polarities two code periods apart and
       four cycles into the period; CAPTURE records in lock with code and
       carrier phase against the true signal, under random back-pressure;
       SLIPS = 0; rst_apb_n in lock leaving tracking and the time count
       alone; a 16-symbol sync word matched exactly 16 code periods after the
       last two-symbol match; ACQ_START in lock clearing ACQ_DONE and
       DETECTED with TRACK_CODE held, then STOP. Prints
       ``FIGURE samples_per_cycle`` and
       ``FIGURE acq_phases_per_correlator_period``.
     - R4, R6 (rate), R7 (live)
   * - registers
     - Reset values of every register, STATUS right after rst_apb_n, write
       and read back with masks, every error rule with ERRORS and
       ERROR_ADDR, writes to read-only registers changing nothing, the code
       window protection judged by the RX_CTRL write just before, the
       snapshot window rules, TIME_LO and TIME_HI, and after a second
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
       reopening bound
     - R1, R2, S2, S5
   * - resets
     - Each reset alone at 40 ns in mid-traffic with the first access after
       it, the four together in random order and overlap, from a random state
       with clocks stopped, records across rst_ref_n with TIME_VALID = 0,
       rst_pay_n between two beats with the receiver reset, rst_smp_n and
       rst_pay_n swept in 4 to 5 ns steps across a record load, rst_apb_n
       swept in 10 ns steps across a bridge write to each domain (the
       register whole, ERRORS still 0 twenty cycles later), and last each
       reset pulsed with test_mode at 1 (bridges open, registers and the time
       count untouched)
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
     - R1, R5, S1, S3
   * - acquisition
     - A sweep of noise over two bins with W = 1.5N + 1 (PERIODS = 2
       ceil(W/N), nothing detected, back to idle); a signal in the partial
       last period of a window that wraps past phase 1023; ACQ_START
       clearing ACQ_DONE and DETECTED; ACQ_START while acquiring; a window of
       six phases over three bins, never detected at R = 255, with the best
       bin so far read after the first bin and the best of three at the end;
       STOP and ENABLE = 0 ending a sweep in idle with ACQ_DONE at 0 past its
       last period; TRACK_CODE still 0 with no hand-off
     - R6
   * - snapshot
     - The whole code memory written and read, each partner's protection with
       ENABLE at 1, captures read back against the counting pattern on the
       sample bus, a read right after SNAP_START refused, SNAP_START during a
       capture ignored, rst_smp_n in a capture after an even and after an odd
       number of captures (reads refused, never complete), rst_apb_n during
       a capture
     - S6

The grid's assertion of one update per cell per dump (R7) is in the RTL and
is live in every run that acquires.

Results
-------

The table gives every run on the integrated RTL with seed 1, with the
Verilator time of each on this machine (about 6 s together). Every run also
passes with seeds 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Time
     - Result
   * - workload
     - 2.5 s
     - Passes. The sweep finds bin 2, phase 353, PEAK 709,287 against the
       model's 711,253; lock 9,104 cycles after ACQ_DONE with TRACK_FREQ
       0xFF80_56C8 for an offset of 0xFF80_6000, no slip
   * - registers
     - 0.1 s
     - Passes
   * - bridges
     - 0.6 s
     - Passes; of 20 paused writes to each domain, 11 to 15 end with PSLVERR,
       most of them after the clock resumed
   * - resets
     - 0.7 s
     - Passes
   * - stop_smp, stop_ref, stop_pay, stop_apb
     - 0.1 s each
     - Pass
   * - acquisition
     - 1.1 s
     - Passes
   * - snapshot
     - 0.2 s
     - Passes

The workload prints ``FIGURE samples_per_cycle 2.0000`` and
``FIGURE acq_phases_per_correlator_period 1.0000`` (N = 32, W = 64, three
bins of two periods each).

Sign-off's function checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

All ten runs pass in sign-off's bench check (6.2 s of simulation together),
and on the synthesized and the final netlist from every start (20 of 20).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Result
     - Left
   * - Line coverage
     - 98.9% (1,190 of 1,203)
     - cycle slips, a tracking code read held behind an acquisition read,
       snapshot pairs with smp_valid low, four bad lock dumps, 32 symbols
       without a sync match, early and late dumps both zero
   * - Branch coverage
     - 98.4% (571 of 580)
     - the same places
   * - Mutants over all modules
     - 18 of 30 caught
     - below the bar of 26, see below
   * - Mutants in control logic
     - 15 of 20 caught
     - above the bar of 14

Some survivors change no output under any input. In acq_delay_line the next
word is loaded on every acknowledge, and the word that arrives last is the
right one. acq_data_q in orr_code_port without its reset is reloaded with 0
on each of the eight edges that the reset synchronizer holds. The second
launch of a pending request in bridge_initiator latches the same address and
data, because APB holds them for the whole access. The TIME_HI load on a
refused TIME_LO write copies count bits 47:32, which stay 0 for 2^32 clk_ref
cycles.

Others stay inside what the interface allows. An apb heartbeat that toggles
more often, or a ref-side synchronizer that inverts it, only moves the time
at which a stop is seen, which no port rule bounds for these watchers. A
CORDIC left one bit short of full normalization and a code discriminator
whose sum misses one bit stay within the ±8 angle tolerance and within the
one-chip tolerance of the code loop. Another group needs a check tighter than
the model gives: bias in one acquisition correlator, in one mixer product or
in the mean's sum (PEAK is held to 25% and MEAN to 50% of a model that does
not match the design bit for bit), and an FLL error that is 0 where it
should not be, which the 0x6000 residual of the workload pulls in without.

Runs that fail on the design are listed as open items of sign-off with their
reason.
