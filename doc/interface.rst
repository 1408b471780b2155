Hawfinch-PAT interface
======================

Hawfinch-PAT folds photon events from the focal-plane readout into PPM slot
histograms for ``4 x NUM_HYP`` Doppler hypotheses (12 with ``NUM_HYP = 3``),
finds the beacon, and steers the mirror so that the beacon stays inside an 8x8
pixel window. This document gives what you see at the ports and registers of
the two hardened levels, the top ``hawfinch`` and the fold partition
``fold_part``. Every number that a testbench needs is given here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk_core``
     - 7.142 ns (140 MHz)
     - everything but the readout write side and the AHB slave
   * - ``clk_ro``
     - 10 ns (100 MHz)
     - event FIFO write side
   * - ``hclk``
     - 20 ns (50 MHz)
     - AHB-Lite slave and the ``ID`` register

The three clocks are asynchronous to each other. Each domain has one reset,
asserted low and asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Release
     - What it resets
   * - ``hresetn``
     - taken directly, released in step with ``hclk`` by the AHB system
     - the AHB slave and the bridge's ``hclk`` side
   * - ``ro_rst_n``
     - through ``rst_sync`` on ``clk_ro``
     - the FIFO write side, including ``RO_DROP``
   * - ``core_rst_n``
     - through ``rst_sync`` on ``clk_core``
     - every register of the ``clk_core`` domain, the power sequencer, and the
       partitions (through ``rst_n``)

The AHB slave accepts a transfer in the first ``hclk`` cycle after
``hresetn`` rises. ``rst_sync`` has two stages, so the ``clk_ro`` logic leaves
reset on the second rising edge of ``clk_ro`` after ``ro_rst_n`` rises. Events
sampled on the first two rising edges after ``ro_rst_n`` rises are ignored and
not counted. From the third edge on, every event is either written to the
FIFO or counted in ``RO_DROP``, never both and never neither. The same two
edges apply to ``core_rst_n`` and ``clk_core``.

A reset of one domain alone:

* ``ro_rst_n`` alone: the write side empties the FIFO. The core side sees the
  request through a ``sync_2ff``, stops reading, clears its read pointer
  synchronously and acknowledges. Until the acknowledgement returns, the write
  side drops and counts every event. Events already read from the FIFO finish
  normally. The dwell in progress goes on.
* ``core_rst_n`` alone: the whole core domain is reset, including the
  registers, so you must configure the block again. The write side sees the
  core side's reset through a ``sync_2ff`` and drops and counts every event
  until the core side has left reset and acknowledged. Events in the FIFO
  when the reset asserts, and those written before the write side sees it,
  are discarded and not counted. The partitions are
  reset and their supply request ``pwr_acq_req`` falls.
* ``hresetn`` alone: a transfer in flight is lost. The core registers keep
  their values, and a core access that the bridge has already passed to the
  core side completes there.

While the core domain is in reset, an AHB access to a core register gets an
ERROR response at once, and an access waiting on the core side ends with
ERROR and never executes, however short the reset. An access that the core
side has already executed when the reset asserts ends with OKAY, a read with
the value it read, or with ERROR. After the release the bridge's core side
stays down for 20 cycles, and then until it has seen, through a
``sync_2ff``, that the bus side has taken note of the reset with no request
up. The bus side learns that the core has left reset through the bridge's
synchronizers, so a core access within about 22 ``clk_core`` and 4 ``hclk``
cycles of the core's own release still gets ERROR. After a reset of both the
core and the bus side, released together, a core access with its address
phase within 12 ``hclk`` cycles of ``hresetn`` rising may get ERROR; ``ID``
answers from the first cycle.

Events
------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_ro``
     - in
     - readout clock
   * - ``ro_rst_n``
     - in
     - readout reset
   * - ``ev_valid``
     - in
     - one event per cycle when high; there is no back-pressure
   * - ``ev_data[31:0]``
     - in
     - bits 31:27 pixel row, bits 26:22 pixel column, bits 21:0 time tag in
       readout ticks

Inputs are sampled on the rising edge of ``clk_ro`` with 4.0 ns of input
delay. Every event is written into a 256-word FIFO (a two-port 256x32 SRAM).
A write to a full FIFO is dropped and counted in ``RO_DROP``.

On the core side, the window filter reads one event a cycle. An event is in
the window when ``col - WIN.X`` and ``row - WIN.Y`` both lie in 0 to 7. Its
window pixel is ``p = 8 * (row - WIN.Y) + (col - WIN.X)``. Events outside the
window are counted in ``CNT_OUT`` and drain at one a cycle. At most one
in-window event passes every two ``clk_core`` cycles. An in-window event
that meets the closed rate gate waits in a park queue of four events, so
that the FIFO keeps draining the out-of-window events behind it. The filter
holds the FIFO read only while the queue is full and the next event is in
the window. In-window events pass in the order in which they were written.
The oldest parked event is tested against the window again when it passes,
and one that has left the window (after a window move) is counted in
``CNT_OUT``. An in-window event that passes is then:

* folded, if a dwell is accumulating (counted in ``CNT_FOLD``);
* counted by ``trk_count``, in tracking mode (counted in ``CNT_FOLD``);
* dropped and counted in ``CNT_TURN``, otherwise (turnover, power sequence,
  BIST, or no mode).

The rate gate spaces every in-window event, including those that are
dropped. When BIST starts, the FIFO stops taking events, which are then
counted in ``RO_DROP``, and every event already written is read out and
counted in ``CNT_TURN`` or ``CNT_OUT`` before the March test takes the
FIFO.

The time tag wraps at 2^22 ticks, and every time difference is taken modulo
2^22. Consecutive folded events must be less than 2^21 ticks apart. A larger
gap is taken modulo 2^22 like any other, so the slot of the event after it is
computed from the wrapped difference.

Slot bins
---------

Each hypothesis ``h`` has a period ``P`` (22 bits, unsigned, 14 integer and 8
fraction bits, so ``P = 256 x`` the period in ticks) and a reciprocal ``R``
(21 bits). Software must write ``R = floor(2^32 / P)`` and keep ``P`` between
4096 and 4194303 (16 to 16384 ticks). The tracker of each hypothesis holds a
phase ``phi`` (22 bits, same format as ``P``), the previous event's time tag
``t_prev`` and a flag ``have_prev``. For each folded event with time tag
``t`` and window pixel ``p``, all in unsigned integers:

.. code-block:: text

   D    = have_prev ? (t - t_prev) mod 2^22 : 0
   q    = floor(D * R / 2^24)
   r    = (D * 256 - q * P) mod 2^30
   r    = (r >= P) ? r - P : r
   s    = phi + (r mod 2^22)
   phi  = ((s >= P) ? s - P : s) mod 2^22
   slot = min(15, floor(phi * R / 2^28))
   t_prev = t, have_prev = 1

The new ``phi`` gives the slot. A write of ``P`` through the configuration
port clears ``phi`` and ``have_prev`` of that hypothesis. A partition reset
clears them in every hypothesis.

The bank of hypothesis ``h`` holds 64 pixels x 16 slots of 16-bit counts. The
event increments the count of pixel ``p`` in slot ``slot``. A count stops at
65535.

Dwell results
-------------

At dwell end, for each hypothesis ``h`` and slot ``k``, the slot sum ``S[h][k]``
is the sum of the 64 pixel counts of slot ``k`` (22 bits). Then

* ``peak[h]`` is the largest ``S[h][k]`` and ``slot[h]`` the lowest ``k``
  that reaches it;
* ``total[h]`` is the sum of ``S[h][k]`` over the 16 slots (26 bits);
* the partition's winner is the hypothesis with the largest peak, the lowest
  index on a tie, and it is ``above`` when its peak is at least the
  partition's threshold;
* the best of the block is the partition winner with the largest peak, the
  lowest partition index on a tie. Its global hypothesis index is
  ``partition x NUM_HYP + h``.

If the best is above its threshold, its partition streams the 64 counts of
pixels 0 to 63 in slot ``slot[h]``, and the centroid and loop below run.
Otherwise nothing is streamed, the steering word is not updated, and
``stat_lock`` falls. Then every bank is cleared.

Centroid and loop
-----------------

The background per pixel ``B`` is ``floor((total - peak) / 960)`` after a
dwell, and the register ``TRK_BKG`` in tracking mode. With ``n[p]`` the count
of pixel ``p`` (the streamed counts after a dwell, the ``trk_count`` counts
after a tracking frame):

.. code-block:: text

   c[p] = max(0, n[p] - B)
   W    = sum of c[p]
   cx   = floor(256 * sum(c[p] * (p mod 8)) / W)      (11 bits)
   cy   = floor(256 * sum(c[p] * floor(p / 8)) / W)   (11 bits)

If ``W`` is 0 the centroid is not valid, ``stat_lock`` falls and nothing else
changes. Otherwise ``stat_lock`` rises and ``CENTROID`` is written. With
``CTRL.LOOP`` set, each axis then runs one step of the PI loop, first ``x``
then ``y``, in signed arithmetic:

.. code-block:: text

   e     = c - 896                       (c is cx or cy; e in -896..896)
   i     = clamp(i + e, -2^23, 2^23 - 1)
   u     = floor((KP * e + KI * i) / 256)
   steer = clamp(u, -32768, 32767)

``KP`` and ``KI`` are unsigned 8-bit values from ``GAIN``. ``steer_x`` and
``steer_y`` take the new words together, and ``steer_valid`` is high for the
one cycle in which they change. With ``CTRL.WIN_AUTO`` also set, the window
origin then moves by one pixel on each axis where ``e >= 256`` (plus one, if
the origin is below 24) or ``e <= -256`` (minus one, if it is above 0). A
loop step takes ``CTRL.LOOP`` when the centroid is done and ``CTRL.WIN_AUTO``
when it puts out the steering word. The window filter uses a moved origin
from the cycle after ``steer_valid``. The integrators ``i`` are cleared by
reset and by a write of ``GAIN``. A write of
``GAIN`` while a loop step runs clears them at once, and the steering word of
that step can then combine old and new gains, so it is not specified. With
``CTRL.WIN_AUTO`` set, each loop step stores an origin that it computed one
cycle earlier from the origin held then, moved or not. A write of ``WIN``
that takes effect in that cycle is therefore lost, and one in the cycle of
the store wins.

Tracking
--------

In tracking mode the partitions are off, and ``trk_count`` counts the
in-window events of each pixel (16 bits, stopping at 65535) over a frame of
``TRK_FRAME`` core cycles. At frame close ``stat_frame`` is high for one
cycle, the counts are taken for the centroid and cleared, and the next frame
starts. Events that pass the filter in the cycles in which the counts are
taken wait in the FIFO. The steering word follows within 128 core cycles of
``stat_frame`` (``steer_valid`` high). A write of ``TRK_FRAME`` applies to the running frame: a frame that has
already run as long as the new length closes in the next cycle. The same
holds for ``DWELL_LEN`` and a dwell that is accumulating. The first frame
starts when ``stat_acq_on`` has fallen and the partitions are off. The filter is held for
10 cycles from ``stat_frame`` while the counts are taken, for out-of-window
events too, so no event is lost or moved to the wrong frame.

Mode and power sequence
-----------------------

``CTRL.MODE`` selects the mode: 0 off, 1 acquisition, 2 tracking (3 is taken
as 2). After reset the mode is off, the partitions are clamped and held in
reset, their clock is stopped and ``pwr_acq_req`` is low.

Power-up (mode 1 requested, partitions off):

#. ``pwr_acq_req`` rises.
#. ``pwr_acq_good`` is synchronized by ``sync_2ff``. The sequencer waits for
   it to be high, then 64 more cycles. If it is not high within 4096 cycles of
   the request, ``pwr_acq_req`` falls, ``PWR_ERR`` is set and the mode is
   left where it was written.
#. The partition clock starts, then ``rst_n`` is released, and the clamps
   open in the cycle after release.
#. The committed configuration is copied to the partitions, and every
   partition runs a clear pass. When ``res_busy`` of every partition has been
   seen to rise and then fall, ``stat_acq_on`` rises and dwells may start.

Power-down (mode 0 or 2 requested, partitions on):

#. A dwell in progress is ended at once, and its turnover runs to the end
   (report, stream, loop step and clear).
#. When every partition's ``res_busy`` has been seen to rise and fall,
   ``stat_acq_on`` falls, the clamps close (``clamp_n`` low), the partition
   clock stops, ``rst_n`` is asserted, the functional partition inputs are
   held at 0, and ``pwr_acq_req`` falls.

A loss of ``pwr_acq_good`` while the partitions are on (or powering up)
closes the clamps and asserts ``rst_n`` within four cycles of the
synchronizer's output, ends any dwell or turnover without a result,
discards partial reports, lowers ``pwr_acq_req`` and ``stat_acq_on``, sets
``PWR_ERR`` and raises ``stat_irq`` if enabled. ``stat_dwell`` falls one
cycle after ``stat_acq_on``. A dwell that opens in the cycle of the loss, or
in the last cycle of a power-up that the loss ends, raises ``stat_dwell`` for
that one cycle. A loss keeps what the turnover has already written
(``RESULT``, ``RESULT_PEAK``, ``RESULT_TOTAL``, ``CENTROID`` and
``stat_lock``, and once its steering word has come, ``STEER`` and a window
move), and ``IRQ.DWELL_DONE`` is not set. The mode register is left as
written, and the sequencer does not try again until software writes
``CTRL``. The power board must drop ``pwr_acq_good`` at least 1 us before
VDD_ACQ leaves regulation.

A mode written while a sequence step runs takes effect when that step ends.
With ``CTRL.RUN`` set, a power-up that ends with a power-down pending still
opens the first dwell, which the power-down ends at once, with its turnover.
Entry to tracking is deferred while memory BIST runs.

Dwells
------

With the partitions on and ``CTRL.RUN`` set, a dwell opens, accumulates for
``DWELL_LEN`` core cycles with ``stat_dwell`` high, and closes. The turnover
follows with ``stat_dwell`` low. It drains the slot pipelines, sums, reports,
streams, runs the centroid and loop, and clears the banks, within 1,199
cycles. With ``CTRL.RUN`` still set, the next dwell opens in the cycle after
the turnover ends. If ``CTRL.RUN`` is cleared during a dwell, that dwell still
completes with its turnover. A committed configuration is copied to the
partitions in the first turnover after ``CFG_COMMIT`` is written, after the
clear pass and before the next dwell opens, so every dwell runs with one
complete set. The copy takes ``2 * NUM_HYP + 2`` cycles and lengthens that
turnover by as much. A set committed while ``stat_acq_on`` is high and no
dwell or turnover runs waits for the turnover of the next dwell, so that
dwell still runs with the set copied before. A ``CFG_COMMIT`` written while
a copy runs makes the copy send the whole set again, which lengthens the
turnover by another ``2 * NUM_HYP + 1`` cycles. A commit in the last cycle
of the copy is copied in the following turnover instead.

Memory BIST
-----------

A write of 1 to ``BIST.START`` requests a March test (March C-, 10N) through
the BIST ports at ``clk_core`` on every SRAM, which means the ``NUM_HYP`` banks
of each partition and the FIFO SRAM (nine at ``NUM_HYP = 2``). The request is taken
only with ``stat_acq_on`` high and no dwell or turnover running, which needs
``CTRL.RUN`` clear. Otherwise ``BIST.REFUSED`` is set and nothing runs. While
BIST runs:

* the FIFO write side stops writing and counts every event in ``RO_DROP``;
* ``clk_ro`` at the FIFO's port A is gated through a synchronized request, and
  both enables are held low for a cycle either side of the BIST select change;
* in-window events are dropped and counted in ``CNT_TURN``.

Each partition tests its banks in parallel, then runs one functional update
per lane through the bank's own read-modify-write path on patterns written
through the BIST port, covering a carry into every count bit and saturation,
and reads the results back through the BIST port. It reports ``bist_fail``
per bank. A partition that has not raised ``bist_done`` within 16384 cycles
is reported as not run. After BIST both FIFO pointers restart and every bank
is cleared, and ``BIST.DONE`` is set.

A write of ``CTRL.RUN`` while BIST runs is kept, and the first dwell opens
once ``BIST.DONE`` is set. If power-good is lost while BIST runs, the FIFO
test goes on, a partition that has not reported is reported as not run at
the 16384-cycle time-out, the bank clear is left to the next power-up, and
``BIST.DONE`` is set.

Ports of the top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk_core``, ``core_rst_n``
     - in
     - 
     - core clock and reset (south edge)
   * - ``clk_ro``, ``ro_rst_n``, ``ev_valid``, ``ev_data[31:0]``
     - in
     - ``clk_ro``
     - events (east edge), input delay 4.0 ns
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite (north edge), input delay 10 ns
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite, output delay 9 ns
   * - ``steer_valid``, ``steer_x[15:0]``, ``steer_y[15:0]``
     - out
     - ``clk_core``
     - steering word (west edge), output delay 3.2 ns
   * - ``stat_dwell``, ``stat_frame``, ``stat_lock``, ``stat_acq_on``,
       ``stat_irq``
     - out
     - ``clk_core``
     - status (west edge), output delay 3.2 ns
   * - ``pwr_acq_req``
     - out
     - async
     - VDD_ACQ request (south edge), from a register
   * - ``pwr_acq_good``
     - in
     - async
     - VDD_ACQ in regulation (south edge), synchronized
   * - ``test_mode``, ``scan_en``, ``scan_in[19:0]``
     - in
     - 
     - test (west edge)
   * - ``scan_out[19:0]``
     - out
     - 
     - test (west edge)

Every output comes from a register, and every status output is 0 in reset.
``stat_dwell`` is high while a dwell accumulates. ``stat_frame`` is high for
one cycle at each tracking frame close. ``stat_acq_on`` is high while the
partitions are on and may fold. ``stat_lock`` follows the last result.
``stat_irq`` is the OR of ``IRQ & IRQ_EN``.

Scan chains 0 to 3 run through the top. Chains ``4 + 4 x k + c`` run through
chain ``c`` of partition ``u_fold<k>`` and leave through its clamp. With
``test_mode`` high the clamp enable follows ``pwr_acq_good`` directly, the
resets of both domains follow their reset pins, and SRAM read data is gated
to 0 where it enters a register.

Registers
---------

Registers are 32 bits wide at word addresses. Only aligned word accesses
(``hsize`` = 2) are legal. Any other size, and any unmapped address, gets the
two-cycle ERROR response and changes nothing. Reserved bits read 0. Writes to
read-only registers are ignored with OKAY. ``ID`` lives in the ``hclk``
domain and answers with no wait state. Every other register lives in the core
domain and is reached through the bridge, which adds wait states (at most 16
``hclk`` cycles, and at most 17 for an access in the first cycle after
``hresetn`` alone). When an AHB write and the core logic change one register in
the same core cycle, the AHB write wins. Write-only registers read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48460001
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [1:0] MODE, [2] RUN, [3] LOOP, [4] WIN_AUTO
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ACQ_ON, [1] DWELL, [2] LOCK, [3] TRACKING, [4] PWR_ERR,
       [5] BIST_BUSY, [6] CFG_PENDING, [7] TURNOVER, [8] PWR_REQ
   * - 0x00C
     - ``IRQ``
     - W1C
     - 0
     - [0] DWELL_DONE, [1] FRAME_DONE, [2] PWR_ERR, [3] BIST_DONE,
       [4] RO_DROP
   * - 0x010
     - ``IRQ_EN``
     - RW
     - 0
     - same bits as ``IRQ``
   * - 0x014
     - ``DWELL_LEN``
     - RW
     - 0x001000
     - [23:0] dwell length in core cycles (a value below 64 runs as 64)
   * - 0x018
     - ``TRK_FRAME``
     - RW
     - 0x001000
     - [23:0] tracking frame in core cycles (a value below 256 runs as
       256)
   * - 0x01C
     - ``WIN``
     - RW
     - 0x00000C0C
     - [4:0] X origin, [12:8] Y origin, each 0 to 24 (larger values are
       stored as 24)
   * - 0x020
     - ``THRESHOLD``
     - RW
     - 0
     - [21:0] peak threshold (committed with the set)
   * - 0x024
     - ``CFG_COMMIT``
     - WO
     - 
     - any write commits the set
   * - 0x028
     - ``GAIN``
     - RW
     - 0x00001040
     - [7:0] KP, [15:8] KI
   * - 0x02C
     - ``TRK_BKG``
     - RW
     - 0
     - [15:0] background per pixel and tracking frame
   * - 0x030
     - ``STEER``
     - RO
     - 0
     - [15:0] steer_x, [31:16] steer_y
   * - 0x034
     - ``RESULT``
     - RO
     - 0
     - [3:0] best hypothesis, [7:4] slot, [8] above, [9] valid
   * - 0x038
     - ``RESULT_PEAK``
     - RO
     - 0
     - [21:0] peak of the best hypothesis
   * - 0x03C
     - ``RESULT_TOTAL``
     - RO
     - 0
     - [25:0] total of the best hypothesis
   * - 0x040
     - ``CENTROID``
     - RO
     - 0
     - [10:0] cx, [26:16] cy
   * - 0x044
     - ``RO_DROP``
     - RO
     - 0
     - [15:0] events dropped at the FIFO write side (stops at 65535)
   * - 0x048
     - ``CNT_OUT``
     - RO
     - 0
     - [23:0] events outside the window (stops at 2^24 - 1)
   * - 0x04C
     - ``CNT_TURN``
     - RO
     - 0
     - [23:0] in-window events dropped (stops at 2^24 - 1)
   * - 0x050
     - ``CNT_FOLD``
     - RO
     - 0
     - [23:0] in-window events folded or counted (stops at 2^24 - 1)
   * - 0x054
     - ``CNT_CLEAR``
     - WO
     - 
     - any write clears ``CNT_OUT``, ``CNT_TURN`` and ``CNT_FOLD``
   * - 0x058
     - ``BIST``
     - RW
     - 0
     - [0] START (write 1, reads 0), [1] BUSY, [2] DONE, [3] REFUSED
       (both cleared by the next START)
   * - 0x05C
     - ``BIST_RESULT``
     - RO
     - 0
     - [15:0] fail per bank (bit ``k x NUM_HYP + h``, higher bits 0),
       [16] FIFO fail, [23:20] partition not run
   * - 0x080 + 8h
     - ``PERIOD[h]``
     - RW
     - 0
     - [21:0] period of hypothesis ``h`` (0 to ``4 x NUM_HYP - 1``)
   * - 0x084 + 8h
     - ``RECIP[h]``
     - RW
     - 0
     - [20:0] reciprocal of hypothesis ``h``

``PERIOD``, ``RECIP`` and ``THRESHOLD`` are a shadow set. Writing them
changes nothing in the partitions, and a read returns the shadow value. A
write of ``CFG_COMMIT`` makes the shadow set the committed set and sets
``STATUS.CFG_PENDING`` until the copy of that set to the partitions starts.
Hypothesis ``h`` belongs to partition ``floor(h / NUM_HYP)``.

``RO_DROP`` counts in the ``clk_ro`` domain and is read through a Gray-coded
``sync_2ff``, so a read can lag the count by three ``clk_core`` cycles.
``IRQ.RO_DROP`` is set whenever the synchronized count changes.

Interrupt and status details:

* An interrupt event in the same core cycle as a write of 1 to its ``IRQ``
  bit is lost, because the write wins. A write of 0 leaves the bit as the
  event sets it.
* ``IRQ.DWELL_DONE`` is set when a turnover ends, with or without a result
  above threshold, and not when a turnover is aborted.
* ``IRQ.FRAME_DONE`` is set when a tracking frame's centroid and loop step
  are done, also when ``W`` is 0.
* ``RESULT.valid`` is set by every completed report.
* ``STATUS.PWR_ERR`` is cleared by the next write of ``CTRL``, which also
  lets the sequencer try again.
* A write of ``BIST.START`` while BIST runs, its last cycle included, sets
  ``BIST.REFUSED`` and the running test goes on. Power-down to mode 0 waits
  for BIST like tracking entry does.

Ports of the partition
----------------------

Every partition port is on ``clk_core``. Both sides of every path across the
boundary are registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``, ``rst_n``
     - in
     - gated core clock, reset from ``pwr_ctl`` (asynchronous assert)
   * - ``ev_valid``, ``ev_pixel[5:0]``, ``ev_time[21:0]``
     - in
     - one folded event; at most one every two cycles
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[31:0]``
     - in
     - configuration write: address 0 threshold, ``2 + 2h`` period and
       ``3 + 2h`` reciprocal of local hypothesis ``h``
   * - ``dw_end``, ``dw_stream``, ``dw_clear``
     - in
     - one-cycle commands: end the dwell and report, stream the winner's
       pixels, clear the banks
   * - ``res_valid``, ``res_hyp[1:0]``, ``res_slot[3:0]``,
       ``res_peak[21:0]``, ``res_total[25:0]``, ``res_above``
     - out
     - the report, valid for the one cycle of ``res_valid``
   * - ``res_pix_valid``, ``res_pix_count[15:0]``
     - out
     - 64 counts in pixel order, one per ``res_pix_valid`` cycle
   * - ``res_busy``
     - out
     - high from the cycle after a command until that command is done
   * - ``bist_start``
     - in
     - one-cycle start of the partition's BIST
   * - ``bist_done``, ``bist_fail[3:0]``
     - out
     - done (held until the next start), fail per bank (bit ``h``)
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``
     - in
     - test
   * - ``scan_out[3:0]``
     - out
     - test

A partition takes events only between ``dw_clear`` completing and the next
command, and ignores events outside that window. Command pins are registered
before they are decoded, so ``res_busy`` rises in the second cycle after
``dw_end``, ``dw_stream``, ``dw_clear`` or ``bist_start``. It falls when the
step is done: in the cycle after ``res_valid``, in the cycle after the 64th
``res_pix_valid``, with the last clear write, or with ``bist_done``. A command
that arrives while ``res_busy`` is high is ignored, and of commands that meet
in one cycle only the first of ``dw_end``, ``dw_stream``, ``dw_clear`` and
``bist_start`` is taken. ``dw_end`` first lets the last accepted event reach
its bank. A configuration write applies to events that arrive with it or
later. The top writes configuration only during turnover, so no event in
flight sees a mix of old and new values. Every output comes from a register
with reset.
