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
   * - CARRIER_PHASE advance in lock
     - within 48/256 cycle of the true carrier over the same cycles
   * - TIME_VALID after clk_ref runs again
     - 1 for captures issued 600 ns after the restart

The first capture after rst_smp_n is taken to have sequence number 0.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Covers
   * - workload
     - Acquisition over three Doppler bins of a window of 2N phases, against
       the model, hand-off, pull-in and lock, sync-word records of both
       polarities two code periods apart, CAPTURE records in lock with code
       and carrier phase against the true signal, records under random
       back-pressure, rst_apb_n in lock leaving tracking and the time count
       alone. Prints ``FIGURE samples_per_cycle`` and
       ``FIGURE acq_phases_per_correlator_period``.
     - R4, R6 (rate), R7 (live)
   * - registers
     - Reset values of every register, STATUS right after rst_apb_n, write
       and read back with masks, every error rule with ERRORS and
       ERROR_ADDR, writes to read-only registers changing nothing, the code
       window protection judged by the RX_CTRL write just before, the
       snapshot window rules, TIME_LO and TIME_HI
     -
   * - bridges
     - Each of clk_smp, clk_ref and clk_pay stopped at every cycle of a write
       and every fourth cycle of a read: the access ends by cycle 16, a
       refused write reads back unchanged after the restart and an accepted
       one whole, a closed crossing ends an access in cycle 2, ERRORS counts
       them; 80 back-to-back accesses to each running domain within 13
       cycles; continuous polling of each domain leaving reset answers within
       the reopening bound
     - R1, R2, case 2, case 5
   * - resets
     - Each reset alone at 40 ns in mid-traffic with the first access after
       it, the four together in random order and overlap, from a random state
       with clocks stopped, records across rst_ref_n with TIME_VALID = 0,
       rst_pay_n between two beats with the receiver reset, rst_smp_n and
       rst_pay_n swept in 4 to 5 ns steps across a record load, rst_apb_n
       swept in 10 ns steps across a bridge write to each domain
     - R3, R4, case 4
   * - stop_smp, stop_ref, stop_pay, stop_apb
     - Twenty stops and restarts of one clock within 50,000 clk_smp cycles,
       one in five shorter than its time-out, with captures before, during
       and after: no record twice or in part, committed records delivered
       while clk_smp is stopped, both FIFO levels 0 after the restart, the
       time count running on, TIME_VALID = 0 in captures while clk_ref is
       stopped and 1 after it runs again, refused captures while clk_pay is
       stopped, records flowing while clk_apb is stopped. stop_pay also fills
       the FIFO until a capture is refused. Each stop prints a summary line.
     - R1, R5, case 1, case 3
   * - acquisition
     - A sweep of noise over two bins with W = 1.5N + 1 (PERIODS = 2
       ceil(W/N), nothing detected, back to idle), a signal in the partial
       last period of a window that wraps past phase 1023, ACQ_START while
       acquiring, STOP
     - R6
   * - snapshot
     - The whole code memory written and read, each partner's protection with
       ENABLE at 1, captures read back against the counting pattern on the
       sample bus, a read right after SNAP_START refused, SNAP_START during a
       capture ignored, rst_smp_n in a capture after an even and after an odd
       number of captures (reads refused, never complete), rst_apb_n during
       a capture
     - case 6

The grid's assertion of one update per cell per dump (R7) is in the RTL and
is live in every run that acquires.

Results
-------

The table gives the last run of every run on the integrated RTL with seed 1,
with the Verilator time of each on this machine (about 6 s together).

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Time
     - Result
   * - workload
     - 1.1 s
     - Fails. The sweep matches the model (bin 2, phase 353, PEAK within
       1%), and lock is reached, but the carrier loop leaves the residual
       offset of the signal, so cycle slips and symbol errors follow, and
       sync-word records are captured about four cycles after the dump cycle
   * - registers
     - 0.1 s
     - Passes
   * - bridges
     - 0.5 s
     - Passes
   * - resets
     - 1.3 s
     - Passes (seeds 1 to 4)
   * - stop_smp, stop_ref, stop_pay, stop_apb
     - 0.1 to 0.3 s
     - Pass (seeds 1 to 3)
   * - acquisition
     - 1.3 s
     - Passes
   * - snapshot
     - 0.3 s
     - Passes

The workload prints ``FIGURE samples_per_cycle 2.0000`` and
``FIGURE acq_phases_per_correlator_period 1.0000`` (N = 32, W = 64, three
bins of two periods each).

The four-state simulator gives the same verdicts for every run. Its random
numbers differ from Verilator's, so the noise, the carrier phase and the
random offsets of stops and resets differ: in the workload lock comes 160 us
later and the acquisition peak is 715,135 against 705,494, with the same
failures. One bench fault was first seen there, an APB write cut by
rst_apb_n, and is mended.

Runs that fail on the design are listed in ``tb/pending`` with their reason.
