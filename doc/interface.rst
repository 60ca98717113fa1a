DIGNE-ORR interface
===================

This document gives what you see at the ports and registers of ``digne_orr``.
It is written so that you can verify the block from it alone. Where two
requests can meet on one address or resource, the outcome is given, or the
order is stated to be free.

Ports
-----

Every input is driven by a sky130_fd_sc_hd__buf_4 and every output drives
10 fF. All wide interfaces sit on the south edge, from west to east in the
order of the table, bits ascending.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Function
   * - clk_smp
     - in
     -
     - Sample clock, 81.84 MHz, from the converter interface. Stopped
       between crosslink passes.
   * - rst_smp_n
     - in
     - async
     - Reset of the clk_smp domain, active low.
   * - clk_ref
     - in
     -
     - Reference clock, 40.92 MHz, from the payload frequency unit. Runs
       throughout flight.
   * - rst_ref_n
     - in
     - async
     - Reset of the clk_ref domain, active low.
   * - clk_pay
     - in
     -
     - Payload clock, 50 MHz. Stopped while the payload processor resets.
   * - rst_pay_n
     - in
     - async
     - Reset of the clk_pay domain, active low.
   * - clk_apb
     - in
     -
     - Register clock, 25 MHz, from the terminal controller. Stopped in
       safe mode.
   * - rst_apb_n
     - in
     - async
     - Reset of the clk_apb domain, active low.
   * - smp_data[15:0]
     - in
     - clk_smp
     - Two signed 8-bit samples of the heterodyne beat. Bits 7:0 hold the
       first sample in time and bits 15:8 the second.
   * - smp_valid
     - in
     - clk_smp
     - The pair on smp_data is a real pair. A pair with smp_valid low is
       taken as two zero samples and is not counted.
   * - apb_paddr[11:0]
     - in
     - clk_apb
     - APB3 byte address.
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - clk_apb
     - APB3 control.
   * - apb_pwdata[31:0]
     - in
     - clk_apb
     - APB3 write data.
   * - apb_prdata[31:0]
     - out
     - clk_apb
     - APB3 read data, valid in the cycle with apb_pready high.
   * - apb_pready
     - out
     - clk_apb
     - The access ends in this cycle.
   * - apb_pslverr
     - out
     - clk_apb
     - The access ends with an error. A bridged write that ends with an
       error may have taken effect (Bridged accesses). Any other has changed
       nothing.
   * - rec_data[63:0]
     - out
     - clk_pay
     - Record link data. A record is two beats, bits 63:0 first.
   * - rec_valid
     - out
     - clk_pay
     - rec_data holds a beat.
   * - rec_ready
     - in
     - clk_pay
     - The payload processor takes the beat in this cycle if rec_valid is
       high.
   * - test_mode
     - in
     - static
     - 0 in functional mode, 1 in scan shift. Holds every internal reset
       inactive and every SRAM deselected, but not the reset ports'
       synchronizer stages (integration notes, Scan).
   * - scan_en
     - in
     - static
     - 0 in functional mode, 1 in scan shift.
   * - scan_in[15:0]
     - in
     - test clock
     - Scan chain inputs.
   * - scan_out[15:0]
     - out
     - test clock
     - Scan chain outputs. Low in the RTL; connected when the chains are
       stitched.

Port budgets in functional mode are input 1.0 ns minimum and 5.5 ns maximum on
the sample bus, 16 ns in and out on APB, 10.0 ns out on rec_data and rec_valid
and 9.0 ns in on rec_ready. In scan shift every clock port carries the 25 MHz
test clock, and scan_in and scan_out have 16 ns.

Clocks and resets
-----------------

The four clocks are mutually asynchronous, and each can stop at any time and
in either level. Each reset asserts asynchronously, even with its clock
stopped, and is released through an eight-stage synchronizer in its own
domain. The domain therefore leaves reset on the eighth clean edge of its
clock after the reset port rises.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum low
     - What it clears
   * - rst_smp_n
     - 40 ns
     - Every control register of clk_smp (receiver state, acquisition,
       tracking, time-transfer capture, snapshot, clk_smp registers), both
       halves of the clk_apb to clk_smp bridge and of the record FIFO. It
       does not disturb the time count, the record in the link's output
       register or anything in clk_apb but the bridge half.
   * - rst_ref_n
     - 40 ns
     - The time count (restarts at 0), the clk_ref registers and both
       halves of the clk_apb to clk_ref bridge. Records captured until the
       count is seen running again carry TIME_VALID = 0.
   * - rst_pay_n
     - 40 ns
     - The link, its output register, the clk_pay registers, both halves of
       the record FIFO and of the clk_apb to clk_pay bridge.
   * - rst_apb_n
     - 40 ns
     - The APB slave, the clk_apb registers and both halves of the three
       bridges. Tracking, the time count and the record link go on.

The minimum of 40 ns is one clk_apb period. Every register that a reset
clears has an asynchronous clear, every handshake is cleared on both sides
by the same pulse, and no state is cleared by counting clock edges, so the
pulse only has to outlast the flip-flops' minimum pulse width and the reset
tree's insertion delay (3.5 ns at most). A payload processor that resets must
hold rst_pay_n low before clk_pay restarts, so that the link starts again on
a record boundary.

While a domain is in reset its ports accept no transfer: sample pairs are not
taken, apb_pready stays low, and rec_valid stays low.

Stopping a clock
----------------

Every crossing has two halves, one in each domain. A domain toggles a
heartbeat every eight of its cycles, and the other half of each of its
crossings watches it. When a half sees its peer stopped or in reset, it
closes the crossing, and both halves are cleared. When the peer's clock
returns, each half leaves its crossing reset after eight clean edges of its
own clock, and the crossing reopens empty on both sides. The table gives
what you see after a stop that is long enough to be seen, with every other
clock running. How long that is, and exactly when each half sees it, is
given under Stop detection below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stopped
     - What you see
   * - clk_smp
     - APB accesses to clk_smp registers end with PSLVERR (at most 16
       clk_apb cycles after their setup cycle, 2 cycles once the crossing is
       seen closed). The record link goes on delivering every record that
       was committed before the stop. When the FIFO has drained, or when
       clk_smp returns, whichever comes first, both FIFO halves are cleared.
       The time count runs on. A write that ended with PSLVERR never takes
       effect, also not when clk_smp restarts.
   * - clk_ref
     - REF_STOPPED reads 1 and records captured while clk_ref is seen
       stopped carry TIME_VALID = 0. APB accesses to clk_ref registers end
       with PSLVERR. When clk_ref runs again, REF_STOPPED falls and
       TIME_VALID returns without any reset.
   * - clk_pay
     - The FIFO closes: records that the clk_pay side has not taken are
       discarded and new captures are refused and counted until the FIFO
       reopens. A record whose first beat was taken before the stop is
       finished after the restart. APB accesses to clk_pay registers end
       with PSLVERR.
   * - clk_apb
     - Tracking, the time count and the record link go on. Each far half
       that sees the stop closes its bridge. An access that was in progress
       ends with PSLVERR in the cycle that the first clk_apb edge after the
       restart starts, even
       if the far domain had acted on its write during the stop, so read
       such a register back. The bridge reopens as given below.

Stop detection
~~~~~~~~~~~~~~

A heartbeat is low while its domain is in reset. It toggles on the eighth
rising edge after the domain leaves reset and on every eighth edge after
that, which are the edges numbered 16, 24, 32 and so on from the rise of the
domain's reset port. A pause of the clock delays the count but never
restarts it. Toward clk_smp, the time count serves as clk_ref's heartbeat.
Its Gray code is 0 in reset and changes on every clk_ref edge from edge 10
after the rise of rst_ref_n.

Each watcher takes the heartbeat through a two-stage synchronizer. The first
stage takes a change at the first rising edge of the watcher's clock after
it, and the watcher sees the change two edges later, on its detection edge.
Two heartbeat changes before the same watcher edge cancel and are not seen.
A watcher with time-out T raises its stop flag on the (T + 1)th edge after
its last detection edge, unless that edge is itself a detection edge, and
drops the flag on its next detection edge. The time count's watcher raises
its flag on the sixth edge instead. With K for this edge count (T + 1, or 6),
a stop is seen exactly when a change is taken by the first stage K + 1 or
more watcher edges after the change before it. The rule holds whichever
clock pauses, so a watcher whose own clock pauses while an even number of
heartbeat changes pass can raise its flag after it resumes. That happens
only after pauses that its peer sees as a stop, and it delays the reopening.

A pause of length p holds the peer's clock so that every later edge comes p
late. It lengthens the one heartbeat interval that contains it from 8 peer
periods to 8 periods plus p (for the time count, from one period to one
period plus p), wherever the pause falls in the heartbeat's count. An
interval of length L contains floor(L / Pw) or floor(L / Pw) + 1 rising
edges of the watcher's clock of period Pw, depending on the phase of the two
clocks. So, with Pp the peer's period and L = 8 · Pp + p (Pp + p for the
time count):

* A pause is never seen as a stop when L ≤ K · Pw.
* A pause is always seen as a stop when L ≥ (K + 1) · Pw.
* Between the two, it is seen as a stop exactly when the interval from the
  heartbeat change before the pause (excluded) to the change after it
  (included) contains K + 1 or more rising edges of the watcher's clock.
  You can find both change times from the edge numbers of the peer's clock
  since its reset.

The table gives the bounds at the periods of the specification (clk_smp
12.2 ns, clk_ref 24.4 ns, clk_pay 20.0 ns, clk_apb 40.0 ns), in ns and, in
brackets, in watcher cycles. In the RTL the first stage takes the value that
the heartbeat had before the edge, so a change that comes with a watcher
edge is taken at the next one. In silicon a change close to an edge can be
taken at either, which moves each bound by up to one watcher cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 9 6 6 10 24 23

   * - Watcher
     - Watched
     - T
     - K
     - Interval, watcher cycles
     - Longest pause never seen
     - Shortest pause always seen
   * - clk_apb half, clk_smp bridge
     - clk_smp
     - 8
     - 9
     - 2.44
     - 9 · 40 − 97.6 = 262.4 ns (6.56)
     - 10 · 40 − 97.6 = 302.4 ns (7.56)
   * - clk_apb half, clk_ref bridge
     - clk_ref
     - 10
     - 11
     - 4.88
     - 11 · 40 − 195.2 = 244.8 ns (6.12)
     - 12 · 40 − 195.2 = 284.8 ns (7.12)
   * - clk_apb half, clk_pay bridge
     - clk_pay
     - 10
     - 11
     - 4.00
     - 11 · 40 − 160 = 280.0 ns (7.00)
     - 12 · 40 − 160 = 320.0 ns (8.00)
   * - clk_smp half, clk_smp bridge
     - clk_apb
     - 40
     - 41
     - 26.23
     - 41 · 12.2 − 320 = 180.2 ns (14.77)
     - 42 · 12.2 − 320 = 192.4 ns (15.77)
   * - clk_ref half, clk_ref bridge
     - clk_apb
     - 20
     - 21
     - 13.11
     - 21 · 24.4 − 320 = 192.4 ns (7.89)
     - 22 · 24.4 − 320 = 216.8 ns (8.89)
   * - clk_pay half, clk_pay bridge
     - clk_apb
     - 24
     - 25
     - 16.00
     - 25 · 20 − 320 = 180.0 ns (9.00)
     - 26 · 20 − 320 = 200.0 ns (10.00)
   * - clk_smp half, record FIFO
     - clk_pay
     - 20
     - 21
     - 13.11
     - 21 · 12.2 − 160 = 96.2 ns (7.89)
     - 22 · 12.2 − 160 = 108.4 ns (8.89)
   * - clk_pay half, record FIFO
     - clk_smp
     - 10
     - 11
     - 4.88
     - 11 · 20 − 97.6 = 122.4 ns (6.12)
     - 12 · 20 − 97.6 = 142.4 ns (7.12)
   * - clk_smp time count receiver
     - clk_ref
     -
     - 6
     - 2.00
     - 6 · 12.2 − 24.4 = 48.8 ns (4.00)
     - 7 · 12.2 − 24.4 = 61.0 ns (5.00)

Every K exceeds the heartbeat interval of a running peer, so a running peer
is never seen stopped.

After its own reset, a watcher takes the heartbeat's level at its first
edge as the starting level, and only a change that its first stage takes on
edge 2 or later is detected (on edge 4 or later). Edges are counted with
edge 1 as the first rising edge after the watcher domain's reset
synchronizer releases (the ninth clean edge after its reset port rises). If
the peer is stopped or in reset, the watcher therefore sees no change
whatever the heartbeat's level, and its flag rises on edge K. The time
count's receiver has no such start: a count held at 0 gives edge 6 and any
other count edge 9. With the peer running, the flag never rises.

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 58

   * - Watcher
     - Held low
     - Held high
     - What the ports show
   * - clk_apb half, clk_smp bridge
     - 9
     - 9
     - A clk_apb half starts closed and opens only on a heartbeat change
       from a running peer, so STATUS shows the bridge closed from
       rst_apb_n on and every access to the domain ends with PSLVERR at
       once, not at the 16-cycle limit. The flag itself is not seen.
   * - clk_apb half, clk_ref bridge
     - 11
     - 11
     - As above.
   * - clk_apb half, clk_pay bridge
     - 11
     - 11
     - As above.
   * - clk_smp half, clk_smp bridge
     - 41
     - 41
     - Seen when clk_apb restarts. With the flag up, the bridge stays
       closed until the eighth clk_apb edge after this half's detection
       edge for the first clk_apb heartbeat change after the restart.
       Without it, the bridge opens on the eighth clk_apb edge after the
       restart if the clk_apb half's own flags are low.
   * - clk_ref half, clk_ref bridge
     - 21
     - 21
     - As above.
   * - clk_pay half, clk_pay bridge
     - 25
     - 25
     - As above.
   * - clk_smp half, record FIFO
     - 21
     - 21
     - With clk_pay in reset the write half stays closed. With clk_pay
       stopped, the write half opens on edge 1 and closes with the flag,
       and a record committed before the flag is discarded at the flag.
       From the flag on, FIFO_CLOSED reads 1 and every capture is refused
       and counted. The clk_smp bridge reopens only about when the flag
       rises, so check FIFO_CLOSED and a CAPTURE after the flag edge.
   * - clk_pay half, record FIFO
     - 11
     - 11
     - Not seen while clk_smp is stopped, since the clk_pay half is empty.
       The flag keeps the clk_smp half closed after clk_smp restarts, as
       for a clk_smp stop below.
   * - clk_smp time count receiver
     - 6
     - 9
     - REF_STOPPED reads 1 from the flag on and TIME_VALID stays 0. With
       clk_ref running and its count past 1 at edge 1, TIME_VALID rises on
       the detection edge of the first clk_ref edge after edge 1, which is
       edge 4 or 5.

The flag of a watcher acts at once, through the crossing resets, on both
halves. The ports show it as follows, and a pause that is not seen changes
nothing but the pause itself.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Watcher
     - Seen stop and reopening
   * - clk_apb half of a bridge
     - From the flag edge, STATUS shows the bridge closed. An access in
       progress ends with PSLVERR in the next cycle, counted in
       ERRORS[15:0] but not in ERRORS[31:16], and a new access ends with
       PSLVERR at once. The flag drops on the detection edge of the first
       heartbeat change after the restart, and STATUS shows the bridge
       open from the eighth clk_apb edge after it. A pause that is not seen
       still counts toward the 16-cycle limit of an access in progress.
   * - Far half of a bridge
     - The clk_apb half is cleared while clk_apb is stopped. At the first
       clk_apb edge after the restart, STATUS shows the bridge closed and
       an access in progress ends with PSLVERR. The flag drops on this
       half's detection edge for the first clk_apb heartbeat change after
       the restart, which comes on the clk_apb edge that completes the
       heartbeat's count of eight. STATUS shows the bridge open from the
       eighth clk_apb edge after that.
   * - clk_smp half, record FIFO
     - From the flag edge, both halves are cleared: records that the
       clk_pay half had not loaded into the link's output register are
       discarded, FIFO_CLOSED reads 1, FIFO_LEVEL and PAY_LEVEL read 0, and
       captures are refused and counted. The flag drops on the detection
       edge of the first clk_pay heartbeat change after the restart, and
       FIFO_CLOSED reads 0 from the ninth clk_smp edge after it.
   * - clk_pay half, record FIFO
     - From the flag edge, the clk_smp half is cleared and kept closed. The
       clk_pay half delivers the records whose commit it had seen. It is
       cleared on the first clk_pay edge after the flag edge that finds its
       level at 0, or at the latest on the detection edge of the first
       clk_smp heartbeat change after the restart. The flag drops on that
       detection edge and the drain hold on the next clk_pay edge, and
       FIFO_CLOSED reads 0 from the ninth clk_smp edge after that. Until
       then captures are refused and counted.
   * - clk_smp time count receiver
     - From the flag edge, REF_STOPPED reads 1, TIME_VALID reads 0 and
       records carry the count held at its last value with TIME_VALID = 0.
       The flag drops on the detection edge of the first clk_ref edge after
       the restart, and TIME_VALID rises on the detection edge of the
       third.

The reopening times assume that the half in the paused domain does not
raise its own flag after the restart. It can, by the rule above, after a
pause that hides an even number of its peer's heartbeat changes, and its
flag then delays the reopening until it drops again.

Records
-------

A record is captured on a sync word or on the CAPTURE command, written as four
32-bit words into the record FIFO, which holds 64 records, and sent as two
64-bit beats.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Beat
     - Bits
     - Field
   * - 0
     - 47:0
     - TIME: the clk_ref time count at capture, as seen in clk_smp. The
       count wraps from 2^48 - 1 to 0 (after about 79.5 days of clk_ref),
       so TIME wraps with it and TIME_VALID stays 1 across the wrap
   * - 0
     - 55:48
     - SEQUENCE: capture number, modulo 256; refused captures also use a
       number, so a gap shows a refused record
   * - 0
     - 56
     - TIME_VALID: the time count was seen running at capture
   * - 0
     - 57
     - SOURCE: 0 for a sync word, 1 for the CAPTURE command
   * - 0
     - 58
     - INVERTED: the sync word was found inverted (0 for a command)
   * - 0
     - 59
     - SLIP: a cycle slip was detected since the previous record
   * - 0
     - 60
     - LOCK: tracking was in lock at capture
   * - 0
     - 63:61
     - zero
   * - 1
     - 31:0 (record bits 95:64)
     - CODE_PHASE: prompt code phase, chips in bits 31:22 and the chip
       fraction in bits 21:0
   * - 1
     - 63:32 (record bits 127:96)
     - CARRIER_PHASE: integrated carrier phase, whole NCO cycles modulo
       2^24 in bits 31:8 and the NCO phase in 1/256 cycle in bits 7:0

Link rules:

* rec_valid rises only on the first beat of a whole record; the link starts
  on a record boundary after rst_pay_n.
* A beat is taken in a cycle with rec_valid and rec_ready both high. Beat 1
  follows beat 0 of the same record; the order of records is the order of
  their capture.
* No record is delivered twice or in part. A record whose first beat was
  taken is finished, whatever happens to clk_smp or the FIFO.
* Between records rec_valid may stay high (back-to-back records) or fall.

Register map
------------

Addresses are byte addresses. Every register is 32 bits wide; bits not listed
read 0 and ignore writes. An access ends with PSLVERR, and a write then
changes nothing, when the address is not word aligned, not mapped, a write to
a read-only register or window, or when a rule below says so.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Range
     - Contents
   * - 0x000 to 0x07F
     - clk_apb registers
   * - 0x080 to 0x0FF
     - clk_smp registers, through the clk_smp bridge
   * - 0x100 to 0x17F
     - clk_ref registers, through the clk_ref bridge
   * - 0x180 to 0x1FF
     - clk_pay registers, through the clk_pay bridge
   * - 0x200 to 0x3FF
     - unmapped
   * - 0x400 to 0x7FF
     - code memory window, read and write
   * - 0x800 to 0xFFF
     - snapshot window, read only

clk_apb registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - R
     - 0x4F52_0001
     - Block identifier
   * - 0x004
     - STATUS
     - R
     - 0x0000_0007
     - [0] SMP_CLOSED, [1] REF_CLOSED, [2] PAY_CLOSED: the bridge to that
       domain is closed; [4] SNAP_BUSY, [5] SNAP_COMPLETE; [8] CODE_LOCKED,
       [11:9] CODE_PARTNER
   * - 0x008
     - ERRORS
     - R
     - 0
     - [15:0] accesses that ended with PSLVERR, [31:16] of those, the ones
       ended by the 16-cycle limit; both wrap
   * - 0x00C
     - ERROR_ADDR
     - R
     - 0
     - [11:0] address of the last access that ended with PSLVERR
   * - 0x010
     - SCRATCH
     - RW
     - 0
     - [31:0] free

The reset values of STATUS are those seen right after rst_apb_n; the bridges
reopen within 30 clk_apb cycles of the release of every reset involved.

clk_smp registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x080
     - RX_CTRL
     - RW
     - 0
     - [0] ENABLE, [6:4] PARTNER, [8] AUTO_HANDOFF, [9] SYNC_ENABLE
   * - 0x084
     - RX_CMD
     - W
     - 0
     - Write 1 to act, reads 0: [0] ACQ_START, [1] STOP, [2] CAPTURE,
       [3] SNAP_START
   * - 0x088
     - RX_STATUS
     - R
     - 0
     - [1:0] STATE (0 idle, 1 acquiring, 2 pull-in, 3 lock); [2] ACQ_DONE;
       [3] ACQ_DETECTED; [4] TIME_VALID; [5] FIFO_CLOSED; [6] FIFO_FULL;
       [7] REF_STOPPED; [14:8] FIFO_LEVEL (records committed and not yet
       taken by the clk_pay side); [19:16] RESWEEPS (sweeps armed by the
       receiver itself, up to 15, cleared by ACQ_START)
   * - 0x08C
     - CARR_NOM
     - RW
     - 0
     - [31:0] nominal carrier word, phase step per sample in 2^-32 cycles
   * - 0x090
     - ACQ_WINDOW
     - RW
     - 0
     - [9:0] START code phase; [26:16] LENGTH W in code phases, 1 to 1024
       (0 and values above 1024 mean 1024)
   * - 0x094
     - ACQ_BIN_FIRST
     - RW
     - 0
     - [31:0] carrier word offset of the first Doppler bin, signed
   * - 0x098
     - ACQ_BIN_STEP
     - RW
     - 0
     - [31:0] offset between bins, signed
   * - 0x09C
     - ACQ_BIN_COUNT
     - RW
     - 0
     - [9:0] number of bins (0 means 1)
   * - 0x0A0
     - ACQ_THRESHOLD
     - RW
     - 0
     - [7:0] detection ratio R in 1/16
   * - 0x0A4
     - ACQ_RESULT
     - R
     - 0
     - [9:0] PHASE of the peak, [25:16] BIN index of the peak, [31]
       DETECTED, the same flag as RX_STATUS[3]
   * - 0x0A8
     - ACQ_PEAK
     - R
     - 0
     - [31:0] peak grid value
   * - 0x0AC
     - ACQ_MEAN
     - R
     - 0
     - [31:0] mean grid value of the peak's bin
   * - 0x0B0
     - ACQ_INFO
     - R
     - N
     - [5:0] N, the number of correlators; [31:16] PERIODS, code periods of
       correlation used by the last sweep
   * - 0x0B4
     - DLL_GAIN
     - RW
     - 0
     - [3:0] KC, right shift of the code discriminator
   * - 0x0B8
     - CARR_GAINS
     - RW
     - 0
     - Left shifts: [3:0] G1, [7:4] G2, [11:8] GF for pull-in; [15:12] G1,
       [19:16] G2, [23:20] GF for lock
   * - 0x0BC
     - LOCK_CTRL
     - RW
     - 0
     - [7:0] LOCK_COUNT (0 means 1); [15:8] PULL_LIMIT, code periods
       without a held lock before the receiver sweeps again (0 never);
       [31:16] SLIP_LIMIT in 2^-16 cycles
   * - 0x0C0
     - TRACK_CODE
     - R
     - 0
     - [31:0] prompt code phase; the code NCO holds while the state is
       idle or acquiring
   * - 0x0C4
     - TRACK_FREQ
     - R
     - 0
     - [31:0] carrier word offset now applied, signed
   * - 0x0C8
     - PROMPT_I
     - R
     - 0
     - [31:0] I of the last prompt dump, sign extended
   * - 0x0CC
     - PROMPT_Q
     - R
     - 0
     - [31:0] Q of the last prompt dump, sign extended
   * - 0x0D0
     - SYNC_WORD
     - RW
     - 0
     - [31:0] sync pattern, oldest symbol in bit LEN-1
   * - 0x0D4
     - SYNC_LEN
     - RW
     - 0
     - [5:0] LEN, 1 to 32 (0 and above 32 mean 32)
   * - 0x0D8
     - SLIPS
     - R
     - 0
     - [15:0] cycle slips since the last hand-off
   * - 0x0DC
     - SAMPLES
     - R
     - 0
     - [31:0] sample pairs taken, wrapping
   * - 0x0E0
     - RECORDS
     - R
     - 0
     - [15:0] records committed to the FIFO, [31:16] captures refused; both
       wrap
   * - 0x0E4
     - SMP_SCRATCH
     - RW
     - 0
     - [31:0] free

clk_ref registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - TIME_LO
     - R
     - 0
     - [31:0] time count bits 31:0; the read also copies bits 47:32 into
       TIME_HI
   * - 0x104
     - TIME_HI
     - R
     - 0
     - [15:0] time count bits 47:32 as copied by the last TIME_LO read
   * - 0x108
     - REF_SCRATCH
     - RW
     - 0
     - [31:0] free

clk_pay registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x180
     - DELIVERED
     - R
     - 0
     - [31:0] records whose second beat was taken, wrapping
   * - 0x184
     - PAY_LEVEL
     - R
     - 0
     - [6:0] records that the clk_pay side sees waiting, 0 to 64
   * - 0x188
     - PAY_SCRATCH
     - RW
     - 0
     - [31:0] free

Windows
~~~~~~~

Code memory, 0x400 to 0x7FF. Word w (address 0x400 + 4w) holds chips 32k to
32k + 31 of partner p, where w = 32p + k, with chip 32k + j in bit j. A chip
bit of 0 is +1 and a bit of 1 is -1. Reads are always allowed. A write to
one of the 32 words of PARTNER while ENABLE is 1 ends with PSLVERR. A write
to another partner's words is allowed at any time. For two clk_apb cycles
after rst_smp_n asserts, a write to the partner that was in use can still be
refused. A code write or a snapshot read whose setup cycle is the first or
second clk_apb cycle after rst_apb_n proceeds as if set up in the third,
with apb_pready low until then, so that ENABLE, PARTNER, SNAP_BUSY and
SNAP_COMPLETE judge it as clk_smp holds them.

Snapshot, 0x800 to 0xFFF. The word at 0x800 + 4m holds samples 4m to 4m + 3
of the last capture, sample 4m in bits 7:0. Samples 2i and 2i + 1 are the
first and second sample of the i-th pair captured. A capture holds the first
1,024 pairs with smp_valid high taken from edge a + 1 on, a being the cycle
of the SNAP_START pulse. SNAP_BUSY falls and SNAP_COMPLETE rises at the
third clk_smp edge after the edge that takes the last pair (edge a + 1027
when every pair is valid), once both memories have written that pair, and
STATUS shows them two clk_apb edges later. A read ends with PSLVERR unless
SNAP_COMPLETE is 1 and SNAP_BUSY is 0. Writes end with PSLVERR.

Bridged accesses
~~~~~~~~~~~~~~~~

An access to 0x080 to 0x1FF is carried to its domain by a four-phase
handshake.

* With the domain running, an access ends within 13 clk_apb cycles of its
  setup cycle, back-to-back accesses included.
* An access that finds the crossing closed ends with PSLVERR in its first
  access cycle and does not change the crossing's state.
* An access in progress when the crossing closes ends with PSLVERR in the
  next cycle.
* Every bridged access ends at the latest in the 16th clk_apb cycle counted
  from its setup cycle as the first. An access ended so, whose request had
  crossed, closes the crossing until the domain's heartbeat is seen again.
* A write that ended with PSLVERR is never acted on after it has ended, also
  not when a stopped domain restarts. If the domain's clock ran again before
  the access ended, the write may have taken effect just before its end, so
  read such a register back. A write that ended without error has taken
  effect whole.
* After rst_apb_n each bridge starts closed, and opens when it has seen the
  domain's heartbeat change and both halves have left their crossing
  resets.
* A bridged access takes PADDR, PWRITE and PWDATA in the cycle in which it
  sends its request to the domain. That is its setup cycle, or, while the
  acknowledge of the previous bridged access to that domain is still up,
  the first cycle after that acknowledge has fallen. A change of these
  signals after that cycle, which the APB protocol forbids, does not reach
  the domain.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - APB write to the code memory against tracking and acquisition reads
     - Refused with PSLVERR for the partner in use while ENABLE is 1. For
       every other word the write and the reads never meet. An APB write
       that starts after the write of RX_CTRL has ended is judged by the
       new RX_CTRL. Change PARTNER only with ENABLE at 0, or in the write
       that sets ENABLE.
   * - APB snapshot read against a capture
     - Refused with PSLVERR while a capture runs, and until a capture has
       completed. A read that starts after the write of SNAP_START has
       ended is refused until that capture completes.
   * - SNAP_START while a capture runs
     - Ignored; the running capture goes on.
   * - ACQ_START while acquiring or tracking
     - Restarts acquisition: tracking stops and a new sweep starts. ACQ_START
       clears ACQ_DONE and DETECTED; while a sweep runs, ACQ_RESULT,
       ACQ_PEAK and ACQ_MEAN show the best bin so far, and once a bin has
       been detected the best detected bin. The new sweep starts with no
       bin detected. Change ACQ_WINDOW, the ACQ_BIN registers and
       ACQ_THRESHOLD only between sweeps.
   * - Automatic arming (PULL_LIMIT above 0) against ACQ_START, STOP or
       ENABLE = 0
     - An ACQ_START write in the same cycle arms the sweep as a write and
       clears RESWEEPS. STOP or ENABLE = 0 in that cycle, or before it,
       prevents the arming, and no later automatic arming follows until a
       new hand-off. The specification's Re-acquisition section gives the
       cycles.
   * - ACQ_START and STOP in one RX_CMD write
     - As ACQ_START alone.
   * - STOP or ENABLE = 0 during a sweep
     - The sweep ends with ACQ_DONE and DETECTED at 0, no hand-off, and the
       state returns to idle, also while the sweep goes on after a detected
       bin. ACQ_RESULT, ACQ_PEAK and ACQ_MEAN keep the bin they took last.
   * - CAPTURE in the same cycle as a sync-word capture
     - Two records, the sync word's first.
   * - Capture with the FIFO full or closed
     - Refused and counted in RECORDS[31:16]; its sequence number is used.
   * - FIFO full and empty
     - FIFO_LEVEL and PAY_LEVEL count the records in the rec memory, up to
       64. The link's output register holds one more, so with rec_ready low
       65 captures are committed before the next is refused. The clk_pay
       side takes a record only after all four of its words have been
       written to the memory.
   * - APB access against a reset or stop of its domain
     - Ends with PSLVERR as above; never acted on later.
   * - Resets together, in any order and overlap
     - Each domain leaves reset on its own eighth clean edge; the bridges
       and the FIFO reopen once both of their halves have left their
       crossing resets. No record is delivered twice or in part.
   * - APB read of TIME_LO against the count's increment
     - TIME_LO and TIME_HI come from one clk_ref cycle.
   * - Two APB accesses
     - APB serializes them.

Timing of samples to results
----------------------------

The figures below let a bench compare the block with a model. The front end
adds a fixed latency L_FE from the sample port to the baseband, given in the
specification, and every phase in a record refers to the baseband stream.
Acquisition starts each sweep at the next local code epoch after ACQ_START,
and tests one code phase per correlator per code period and Doppler bin, with
no idle period between periods or bins. A sweep of W phases over B bins takes
B times ceil(W/N) periods if nothing is detected.

A detected bin does not end the sweep. The sweep goes on while each next bin
is detected with a larger ACQ_PEAK than the best detected bin so far, stops
at the first bin that is not, or after its last bin, and reports and hands
off the best detected bin. The specification's Acquisition section gives
the rule cycle by cycle. Release 1.1 stopped at the first detected bin. That
rule has no control bit, because a control bit would change the register
file. A one-bin sweep (ACQ_BIN_COUNT = 1) behaves as before, so one-bin
sweeps give the old behaviour where you need it.
