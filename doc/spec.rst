Hawfinch-PAT specification
==========================

Hawfinch-PAT is the beacon acquisition and tracking correlator of a
deep-space optical terminal. It takes photon events from the focal-plane
readout, folds them into PPM slot histograms for ``4 x NUM_HYP`` Doppler
hypotheses, finds the beacon, and drives a two-axis steering word to the
mirror so that the beacon stays in an 8x8 pixel window. Once the terminal is
locked, the four fold partitions are switched off and the top tracks alone.

It is built in IHP SG13G2 as two hardened levels: the always-on top
``hawfinch`` on VDD and four copies of the fold partition ``fold_part`` on the
switchable rail VDD_ACQ. Both rails are 1.2 V on a common ground. What you
see at the ports and registers is specified in the interface document; this
document gives the structure, the floorplan, the clocking, the power plan and
the test modes, with their sizes and margins.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk_core``
     - 140 MHz (7.142 ns) at the slow corner (1.08 V, 125 C), hold also at
       the fast corner
   * - ``clk_ro``, ``hclk``
     - 100 MHz and 50 MHz, asynchronous to ``clk_core`` and to each other
   * - Uncertainty
     - 3% of the period for setup, 50 ps for hold, 5% OCV derate
   * - Port budgets
     - events 4.0 ns in, AHB 10 ns in and 9 ns out, steering and status
       3.2 ns out
   * - Fold rate
     - one in-window event per two ``clk_core`` cycles (70 M events/s)
   * - Dwell turnover
     - at most 1,199 ``clk_core`` cycles
   * - Tracking latency
     - at most 128 ``clk_core`` cycles from frame close to steering word
   * - Static IR drop
     - 2% on each rail at 1.25 times full-rate fold power, shared as 1.2%
       for the top and 0.4% for the partition at the workload's power
   * - Utilization
     - 53% at the first floorplan, for the partition and for the top's own
       regions (see Floorplan)

Data flow
---------

An event is a 32-bit word on ``clk_ro`` with the pixel row, pixel column and
a 22-bit time tag. The event FIFO writes every event into a two-port 256x32
SRAM on ``clk_ro`` and reads it on ``clk_core``. The window filter drops
events outside the window and passes at most one in-window event every two
cycles, because each bank takes one update every two cycles. The broadcast
stage registers the event once for each partition, and all four partitions
receive it in the same cycle.

In each partition every hypothesis has a slot pipeline and a bank. The slot
pipeline reduces the time difference to the previous event modulo the
period with a reciprocal multiply, adds it to the tracked phase, and turns
the phase into one of 16 slots with a second multiply. The only loop is the
phase update (an add, a compare and a subtract), which closes in one cycle.
The multiplies are pipelined, so the pipeline takes an event every cycle and
never limits the rate.

The bank is a 256x64 single-port SRAM. Its word address is the window pixel
and the upper two slot bits, and its lane is the lower two slot bits. A bank
reads in one cycle and writes in the next.

At dwell end the search unit of each partition reads all banks in parallel,
sums each slot over the 64 pixels, finds each hypothesis's peak and the
partition's winner, and reports. The top picks the best hypothesis, asks the
winning partition to stream its 64 pixel counts of the peak slot, computes a
background-corrected centroid, and runs the two-axis loop. Every partition
then clears its banks.

In tracking mode the partitions are off. ``trk_count`` counts window photons
per pixel in the top's own flops over a frame, and at frame close the same
centroid and loop units produce the steering word.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - ``fold_part``
     - ``part_in``
     - input registers, configuration store
   * - ``fold_part``
     - ``slot_pipe`` (one per hypothesis)
     - period tracker and reciprocal multiplies
   * - ``fold_part``
     - ``bank_ctl`` (one per hypothesis)
     - read-modify-write of the bank, SRAM wrapper
   * - ``fold_part``
     - ``search``
     - slot sums, peak, report, stream, clear sequencer
   * - ``fold_part``
     - ``part_bist``
     - March test of the banks and the incrementer test
   * - ``hawfinch``
     - ``ahb_regs``
     - AHB-Lite slave, register bank, bridge to ``clk_core``
   * - ``hawfinch``
     - ``ev_fifo``
     - FIFO control on both clocks, SRAM wrapper
   * - ``hawfinch``
     - ``win_filter``
     - window test, rate gate, event counters
   * - ``hawfinch``
     - ``fold_if``
     - broadcast, dwell sequencer, result collection, best hypothesis,
       clamps
   * - ``hawfinch``
     - ``trk_count``
     - 64 pixel counters and frame timer
   * - ``hawfinch``
     - ``centroid``
     - background, sums, two dividers
   * - ``hawfinch``
     - ``loop_ctl``
     - two-axis PI loop, window move, steering register
   * - ``hawfinch``
     - ``pwr_ctl``
     - power, reset, clock and clamp sequence
   * - ``hawfinch``
     - ``mbist_ctl``
     - March test of the FIFO, start and collection for the partitions

SRAMs, clock gates, synchronizers and clamps sit behind the wrappers
``sram_1p_256x64``, ``sram_2p_256x32``, ``clk_gate`` (sg13g2_slgcp_1),
``sync_2ff``, ``rst_sync`` and ``iso_clamp`` (sg13g2_and2_1 for each bit).
``NUM_HYP`` in ``hawfinch_pkg`` sets the hypotheses per partition, and with
them the slot pipelines and banks. It may be 2 to 4, and it was set from the
first synthesis as described under Sizing.

Sizing
------

The first synthesis in the flow (slow library, clock gates inferred, counted
without buffers and ties) gave these partition sizes:

.. list-table::
   :header-rows: 1

   * - ``NUM_HYP``
     - Cells
     - Flops
   * - 2
     - 26,776
     - 2,438
   * - 3
     - 37,683
     - 3,551
   * - 4
     - 52,446
     - 4,611

Each hypothesis costs about 10,500 cells, most of them in the three
multipliers of its slot pipeline, so the partition came out well above the
planned 16,000 cells. ``NUM_HYP = 2`` comes nearest that figure and was
chosen, so the block carries eight hypotheses. The top's own logic came to
20,471 cells against the planned 15,000, mostly in ``trk_count``,
``centroid``, ``ahb_regs`` and ``fold_if``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Count
     - Size (um)
     - Clocks
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1 (top)
     - 702.83 x 136.97
     - port A writes on ``clk_ro``, port B reads on ``clk_core``, both BIST
       clocks on ``clk_core``
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``NUM_HYP`` per partition
     - 784.48 x 118.78
     - ``clk_core`` for the functional and BIST clocks

Every signal pin of both SRAMs is on the bottom edge. ``A_DLY`` and ``B_DLY``
are tied to 1. At the slow corner the clock-to-output time is 5.15 to
5.43 ns, so SRAM read data goes straight into a register, except on the bank
update path.

Bank update timing
------------------

The bank update path runs from the SRAM clock through ``A_DOUT``, the
saturating increment and ``A_DIN`` to the write setup of the next edge. The
budget at the slow corner is:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 7.142
   * - Setup uncertainty (3%)
     - -0.214
   * - Clock-to-output with 5% derate (5.43 x 1.05)
     - -5.70
   * - Write-data setup (negative)
     - +0.4 to +0.9
   * - Left for incrementer and wire
     - 1.6 to 2.1

A shared lane multiplexer and a merge would not fit, so each lane has its
own 16-bit saturating incrementer in front of its own 16 pins, and the bit
mask ``A_BM`` selects the lane that is written. Write address, bit mask and
enables come straight from registers, and no test logic sits on the path.
A second event for the same word cannot start before the write, because
events are at least two cycles apart.

Dwell turnover
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Planned cycles
   * - Drain the slot pipelines and the last update
     - 16
   * - Sum pass, all banks in parallel
     - 260
   * - Peak per hypothesis and partition winner
     - 20
   * - Report and best hypothesis in the top
     - 8
   * - Stream 64 counts from the winning partition
     - 70
   * - Clear pass, 256 writes
     - 260
   * - Total, against the limit of 1,199
     - 634

In-window events that arrive during turnover are dropped and counted, so the
FIFO keeps draining. Losing partitions start their clear right after
reporting. The top knows that a partition has finished a step from an edge
of ``res_busy`` that it has seen rise and then fall, because a boundary
crossing takes four to five cycles. A committed configuration set is copied
within the turnover, which leaves more than 500 spare cycles.

Tracking latency
----------------

Frame close to the steering word is limited to 128 cycles. The plan is 4
cycles to retire the last events, 16 for the sums with eight pixels a cycle,
18 for the two dividers in parallel, 10 for the loop filter on one shared
multiplier and 2 for the output register, about 50 in total.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk_core``
     - clock
     - 7.142 ns; the partitions get it through one clock gate each in the
       top
   * - ``clk_ro``
     - clock
     - 10 ns, asynchronous
   * - ``hclk``
     - clock
     - 20 ns, asynchronous
   * - ``acq``
     - mode
     - acquisition, everything on (main mode)
   * - ``track``
     - mode
     - tracking, partitions off and clamped (top only)
   * - ``shift``
     - mode
     - scan shift, every clock at 40 ns from its own port
   * - ``mbist``
     - mode
     - BIST select held at 1 in the SRAM wrappers, functional clocks

The partition has the modes ``acq``, ``shift`` and ``mbist``. Every crossing
between the three clock domains passes a ``sync_2ff``, a Gray-coded pointer
or count through ``sync_2ff``, or a request and acknowledge handshake whose
data is held while the request crosses. Crossings and the asynchronous
inputs (``pwr_acq_good`` and the resets) are bounded by ``set_max_delay`` of
one period of the receiving clock. ``core_rst_n`` and ``ro_rst_n`` are
released through ``rst_sync``. ``hresetn`` is taken directly by the AHB
slave, because the AHB system releases it in step with ``hclk``.

Power domains
-------------

The UPF has two domains: the top on VDD and ``u_fold0`` to ``u_fold3`` on
VDD_ACQ, on a common VSS, both at 1.2 V, so no level shifters are needed.
The tools do not insert isolation from the UPF, so every partition output
passes an ``iso_clamp`` AND gate in the top, which forces it to 0 while
``clamp_n`` is low. The clamps are placed by script within a few microns of
the partition's output pins. ``pwr_ctl`` owns the power request,
power-good, clock, reset and clamp sequence given in the interface document.

Test
----

Every flop in both domains is on a scan chain: four chains in each partition
and four in the top, twenty in all at the top's pins, shifted at 25 MHz.
Clock gates have their test enable on ``scan_en``. Resets are bypassed to
their reset pins in test mode.

An off partition and an SRAM in scan are both unknown sources, so they are
bounded by X-bounding control points as the lecture "Logic Built-In
Self-Test and Test Compression" describes after VLSI Test Principles and
Architectures, section 5.2.1. Every bound is forced by a test pin, never by
a flop that scan loads, because an unknown that reaches a captured flop
also spoils a compressed response (Test Compression and X-Tolerance,
section 1.2.3). With ``test_mode`` high the clamp
enable follows the ``pwr_acq_good`` pin: the clamps are open while the
partitions are powered, which scan test requires, and closed when they are
off. SRAM outputs are gated by ``test_mode`` where they enter flops (the
search unit's read register and the FIFO's read register). The bank update
path ends in the SRAM, so it carries no gating.

Memory BIST runs a March C- test on all SRAMs through their BIST ports at
140 MHz, started over AHB. The partition BIST then tests the bank update
path with one functional update per lane, since neither scan nor the March
test reaches the incrementers.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 1.2:1 rectangle at 53% utilization. Cells (339,307 um2),
the extra area of scan flops (36,186 um2) and two banks (186,361 um2) come to
561,855 um2, which needs a core of 1,060,104 um2 at 53%. The core is 2352
sites by 249 rows (1128.96 x 941.22 um), and the die is 1138.56 x 948.78 um.
Bank 0 is moved 172.8 um east of bank 1, so that the router has vertical
tracks past the stack. Its banks lie on the
south side, far from the pin edge, each mirrored so that its pin edge faces
a 60 um logic channel holding its ``bank_ctl``. The input registers sit at
the pin cluster in the north-east corner, where every signal pin lies within
300 um of the east end of the north edge. The slot pipelines and the search
unit fill the space between the pin cluster and the bank channels. Signals
route on Metal1 to Metal5.

Top
~~~

The top is also 1.2:1. The partitions sit in two rows with a plain channel
of at most 30 um between the two of each row, and are placed R0
(``u_fold2``, south-west), MY (``u_fold3``, south-east), MX (``u_fold0``,
north-west) and R180 (``u_fold1``, north-east), so every pin cluster faces
the spine at the centre of the die. Mirroring keeps the SRAMs' poly
direction, and no SRAM is rotated.

A horizontal spine between the rows holds the top's logic, and an east band
joins it to the east edge. Because the top and the array of partitions are
both 1.2:1, the band must be 1.2 times the spine height less the channel,
and it must be at least 200 um wide to hold the VDD_ACQ supply clamp
keep-out (200 um x 200 um) in the south-east corner. The spine is therefore
at least 192 um, and it also holds the FIFO SRAM with the logic in front of
its pin edge.

Along the spine from east to west lie the FIFO SRAM at the event entry, then
the window filter, broadcast, clamps, result collection and ``pwr_ctl`` at
the centre where the four pin edges meet, then ``trk_count``, ``centroid``
and ``loop_ctl`` toward the steering pins. The AHB slave and register bank
sit at the north end of the east band under the AHB pins. ``clk_core``
enters at the south edge through the channel between ``u_fold2`` and
``u_fold3``, so its root is at the centre of its sinks.

The top's utilization is counted over its own regions: the die less the
partition footprints, the plain channels and the keep-out. The spine is
filled first, at 53%, and the units with few connections to the centre
(``ahb_regs``, ``mbist_ctl``, the FIFO's write side) go into the band. From
the first synthesis, with scan flops, the top's cells take 426,366 um2, of
which the band units take 91,041. The spine holds the rest and the FIFO SRAM,
814,300 um2 at 53%, over the 2,307.12 um of the two partition columns, so it
is 353.0 um, rounded to 94 rows (355.32 um). The die is two partitions and
the spine high and 1.2 times that wide:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 2703.36 x 2252.88 um
   * - Partition
     - 1138.56 x 948.78 um
   * - Spine
     - 355.32 um
   * - East band
     - 396.24 um
   * - Channels
     - 30 um
   * - Keep-out
     - 200 x 200 um, south-east corner
   * - Own regions
     - 1,672,495 um2, filled to 31.2% at the floorplan and 33.2% after
       placement

The band's width follows from the aspect ratio and is wider than the
keep-out needs, so the own regions are filled well below 53%, although the
spine itself is at 53%.

The configuration copy to the partitions has one register stage
(``cfg_stage_word``) after its word multiplexer. The staging registers, the
multiplexers and the copy index that selects the word are fenced into the
band beside the configuration registers, so that the 1.2 mm run to the
partitions' pins is a path from register to register. This also keeps the
configuration bits out of the spine's tracks under the FIFO SRAM.

Standard cells keep a halo of 2.4 um east and west of the FIFO SRAM and
2.415 um north and south. The SRAM's NWell reaches its east and west edges and
0.225 um below it, a cell's NWell reaches 0.24 um past its side and 0.39 um
past its top, and the PWell between NWells of different nets must be 1.8 um
wide. The east and west halo is rounded up to whole sites (0.48 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - AHB-Lite, five VDD and five VSS taps
   * - East
     - events and ``clk_ro``
   * - West
     - steering, status and test
   * - South
     - five VDD_ACQ taps, ``pwr_acq_req``, ``pwr_acq_good``, ``clk_core``,
       ``core_rst_n``

Power grid
----------

Partitions use Metal1 rails, Metal5 straps across the banks' Metal4 supply
pins, and TopMetal1 straps that are the partition's supply pins. The top
uses TopMetal1 straps in its own regions and TopMetal2 for power only over
the whole die. Over each partition, one 8 um TopMetal2 strap runs north to
south on each of the partition's TopMetal1 straps of the same net, joined
by via arrays along the overlap. These straps alone carry the north row's
current from the south taps, because at the band's south end the keep-out
leaves only a narrow strip for a trunk. Across the spine the current passes
to TopMetal1 crossers.

VDD_ACQ enters from the south taps and must reach the north row, and the
south row's ground current must return to the north VSS taps, through the
top's own metal alone, because a partition's sign-off does not see current
that passes through its grid. The east band therefore carries wide
north-south trunks of VDD_ACQ and VSS on TopMetal1 and TopMetal2, the
channels carry TopMetal1 trunks, and the TopMetal2 straps over the
partitions are dense enough to spread the current east and west.

Three banks at full rate draw about 24 mW and a partition about 34 mW in
all, so the north row takes about 57 mA of VDD_ACQ. The IR-drop limit of 2%
at 1.25 times full-rate power is 1.6% at the workload's power. It is shared
as 1.2% (14.4 mV) for the top, where the current travels 2 mm, and 0.4%
(4.8 mV) for the partition, which is fed over its whole area.

Every strap edge and tap is drawn on the 5 nm manufacturing grid. Where
TopMetal1 and TopMetal2 of one net overlap, TopVia2 cuts (0.9 um at a pitch
of 1.96 um) are laid in an array centred on the overlap, with its first cut
on the grid and 0.5 um of both metals round every cut. Where overlaps of one
net meet, as where a strap crosses two straps of the other layer, the
larger overlap is laid first, and cuts of the smaller one that would come
closer than 1.06 um to a laid cut are left out. The VDD_ACQ strip beside the
keep-out is five straps of 27.45 um with 5 um slits next to the 30 um trunk,
since TopMetal2 wider than 30 um needs slits.

TopMetal2 lines of which one is wider than 5 um and that run side by side
for more than 50 um keep 5 um apart, the kit's recommended rule TM2.bR,
which the sign-off deck leaves out. Every clearance between TopMetal2 straps
is therefore 5 um: between the band trunks, between the strip's straps,
and to the edge buses. In the channels the TopMetal1 trunks stand 2 um apart
and the TopMetal2 trunks on them 5 um, each giving way by 1.5 um at the
channel's centre. The VDD straps that bring the north feeds down to the
spine are 7 um wide, 5.1 um clear of the 8 um partition straps on either
side. ``make tm2-spacing`` runs the rule on the top's GDS.

The estimate on the placed top (``make hawfinch-ir-estimate``, five taps per
net as the only sources, 34 mW per partition) gives 3.68 mV on VDD_ACQ,
4.24 mV on VSS and 1.92 mV on VDD. With only the middle via of each
partition strap kept, so that no current runs along a partition's own
TopMetal1, it gives 6.13 mV on VDD_ACQ and 5.51 mV on VSS. The top's own
power in this estimate (9.2 mW) is from Liberty at a data activity of 0.1
with ideal clocks, so it leaves out the clock trees.

Verification
------------

A Python model (``model/hawfinch_model.py``) gives slot bins, bank counts,
dwell results, centroids and steering words for any event list, and
generates the test cases in ``tests/cases``. The self-checking testbench
(``tb/hawfinch_tb.sv``) is written from the interface document and runs
under the sign-off tool: a sustained full-rate workload, model-compared
dwells, tracking, a power cycle, each reset alone in mid-traffic, AHB
access, BIST and the edge cases.

The gate-level netlists after routing are checked by the project's own
simulations in Icarus: a scan shift through all 20 chains with a 0011 flush
and a capture with the partitions off (``make scan-check``), and power
cycles of the partitions with their state and outputs unknown while off
(``make four-state``). The power cycles cover a power-down on entry to
tracking with three frames off and the power-up and clear pass after them,
a loss of power-good in mid-dwell and in mid-turnover, and a power-up whose
power-good never comes until the controller's time-out. Every top flop is
checked at the active edge of its own clock, and every output at the edges
of the clock that launches it. Memory BIST runs on every SRAM with its
interlocks (``make bist-netlist``). Flat timing across both levels
(``make flat-timing``) reads both final netlists with their extracted
parasitics in OpenSTA. The antenna diodes are in the parasitics but not in
the netlists, so each diode pin is joined into its net first, and a net
with only part of its parasitics fails the check.

The stricter antenna deck of the tool notes runs on the top's GDS
(``make antenna``). It credits a diode only on the layers that already join
it to the gate, and fails on a metal ratio over 220 or a via ratio over 22,
10% over the kit's limits of 200 and 20. Neither sign-off nor OpenROAD's
antenna check sees the gates behind the partition's inputs, since its
abstract carries no antenna areas, and the FIFO SRAM's LEF gives its gate
areas for Metal3 alone. Before global routing the top flow therefore gives
each input pin of both blocks a gate area for every layer, scaled down for
the block's own wiring from pin to gate: 0.03 um2 at a partition input, and
at an SRAM input the LEF's gate area times (180 - inner ratio) / 200, where
the inner ratio is the LEF's metal area inside the SRAM over its gate area.
The flow's antenna repair after global and detailed routing, and in each
repair round, then judges these nets layer by layer as the deck does.

RTL freeze
----------

The RTL is frozen at commit ``8047d92``, which added the window filter's
park queue and the register stage of the configuration copy. After it, an
RTL change needs a reason from a report, a review finding or a failing
test, and its commit message must name it.

Changes since the freeze:

* ``ahb_bridge`` (commit ``2ba2d6b``). Reason: a failing bench check
  (commit ``cba57f9``, check added to the ``reset_core`` run). A core reset
  of 2 to 30 ns, while a write waits on the core side, made 45 of 48 such
  writes end with ERROR and still take effect after the reset. The cause was
  the request synchronizer on ``clk_core``, which is reset with the core.
  After a short reset it gave 0 for two cycles, so the core side left its
  down state before the bus side had seen the reset and dropped its request,
  and the core side then executed that request. The core side now also
  waits for the bus side's view of its reset, which returns through a
  ``sync_2ff``.
* ``trk_count`` and ``hawfinch``. Reason: failing bench runs
  ``track_leave`` and ``track_leave_late``. When tracking ended within ten
  cycles after ``stat_frame``, the row hand-over of the closed frame was
  cleared while the centroid unit waited for its rows, and the rows of the
  next dwell or frame completed it with a wrong steering word. When tracking
  ended during the loop step, ``IRQ.FRAME_DONE`` was not set, because it was
  judged by the mode at the end of the step. The hand-over of a closed frame
  now runs to its end, and a loop step belongs to a frame from its
  ``stat_frame``.
* ``pwr_ctl``. Reason: failing bench runs ``timeout_write`` and
  ``power_redo``. A write of ``CTRL`` in the cycle of a loss or a time-out
  set ``STATUS.PWR_ERR`` while it let the sequencer try again; the write now
  wins, as for any register. A request that followed a power-down took the
  stale power-good still in the synchronizer and then reported a loss; the
  sequencer now takes power-good only from the third cycle of the request.
* ``dwell_seq``. Reason: failing bench runs ``copy_commit`` and
  ``bist_power``. The copy after power-up did not send the set again after
  a ``CFG_COMMIT`` during it, as the copy before a dwell does. The bank
  clear that ends BIST, a one-cycle request, was lost in the power-up copy
  and left BIST busy; it is now held until answered, and the power-up's
  clear pass answers it. The other one-cycle requests between units
  (``init_request``, ``cfg_copy_start``, ``centroid_start``, ``stat_frame``
  at the centroid unit and the partitions' BIST start) were read for the
  same pattern. Each is taken in every state in which it can arrive.
* ``loop_ctl``. Reason: failing bench run ``loop_abort``. The integrators
  took the new sums seven cycles before the steering word, so a loss in
  between left the aborted step in them. The sums are now taken with the
  steering word.
* ``ahb_regs``. Reason: failing run ``bist_bank`` of ``make bench-hyp4``.
  ``BIST_RESULT`` had 12 bank bits, too few for the 16 banks at
  ``NUM_HYP = 4``. It now has 16, with the FIFO bit at 16 and the
  partitions' not-run bits at 23 to 20.
* ``ahb_bridge``. Reason: failing bench run ``read_reset`` and failing
  ``make bench-bridge``. An acknowledge already in its synchronizer at a
  core reset reached the bus side before the reset did, so a read ended with
  OKAY and the cleared data. The bus side now holds every response four
  cycles, in which such a reset shows. The core side could leave its down
  state on the bus side's view of the reset one edge before a request that
  rose with it, and execute a write that ended with ERROR. The bus side now
  acknowledges the reset only after its request has been low for three
  cycles, and the core side first waits 20 cycles, so that no acknowledge
  left from an earlier reset counts. ``hresetn`` cleared the transfer's
  address and data while the core side could be taking them. These
  registers now have no reset and load as the request rises, and after
  ``hresetn`` the bus side waits 7 cycles for the acknowledge of a request
  that was crossing. The ERROR window after a reset of both sides grows to
  12 ``hclk`` cycles, and a core access takes up to four more wait states.
