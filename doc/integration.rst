Integration notes
=================

Hawfinch-PAT is delivered as the hardened top ``hawfinch``, a block of
2703.36 x 2252.88 um that you place as one macro. It contains four instances
of the hardened partition ``fold_part`` in two rows. The logic of the top
lies in a horizontal spine between the rows and in a band along the east
edge. The top runs on the always-on supply VDD, and the partitions run on
VDD_ACQ, which the chip switches off once the terminal tracks. Both supplies
are 1.2 V on the common ground VSS.

Both levels pass sign-off and the release bars in release 1.3 (``8b277c5``,
RTL of ``bea8e32``), from one ``make signoff`` on a clean clone. Its top
layout is that of top run 18: the grid keeps TopMetal2 straps 5 um apart
(the kit's recommended rule TM2.bR), and every input pin of the partitions
and of the FIFO SRAM is protected by a diode or a driver on the layers that
reach it, so the stricter antenna deck passes. Release 1.2 has the same RTL,
but its top layout breaks TM2.bR in 41 places. Each figure below names the
run record that gave it.

Pins and supply taps
--------------------

Signal pins are 0.2 x 1.0 um rectangles on the die edge. Adjacent pins
alternate between two layers, Metal2 and Metal4 on the north and south
edges, Metal3 and Metal5 on the east and west edges. Bus bits ascend from
west to east on the north edge and from south to north on the east and west
edges. The positions below follow the floorplan script. The LEF moves each
pin onto its routing track and is the reference for exact positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pins, in order along the edge
     - Position (um)
   * - North
     - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]`` (88 pins)
     - x = 2314.3 to 2696.2, above the east band
   * - North
     - VDD taps
     - five
     - x = 375.7, 762.8, 1544.3, 1931.4, 2686.4
   * - North
     - VSS taps
     - five
     - x = 157.9, 569.3, 1153.6, 1737.8, 2182.8
   * - East
     - Events
     - ``clk_ro``, ``ro_rst_n``, ``ev_valid``, ``ev_data[31:0]`` (35 pins)
     - y = 963.6 to 1289.3, level with the spine
   * - West
     - Steering and status
     - ``steer_valid``, ``steer_x[15:0]``, ``steer_y[15:0]``,
       ``stat_acq_on``, ``stat_dwell``, ``stat_frame``, ``stat_irq``,
       ``stat_lock`` (38 pins)
     - y = 955.9 to 1115.7
   * - West
     - Test
     - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
       (42 pins)
     - y = 1120.0 to 1296.9
   * - South
     - Clock, reset and power control
     - ``pwr_acq_req``, ``core_rst_n``, ``clk_core``, ``pwr_acq_good``
     - x = 1144.6, 1150.6, 1156.6, 1162.6, in the channel between
       ``u_fold2`` and ``u_fold3``
   * - South
     - VDD_ACQ taps
     - five
     - x = 250.1, 750.4, 1250.7, 1751.0, 2251.2

Each supply tap is a 30 x 30 um square of TopMetal2 at the edge, and the
positions given are its centre as the grid script laid it in top run 18
(release 1.3; ``make targets-layout`` in that build).
``clk_core`` enters through the channel between the two southern partitions,
so that the root of its tree lies at the centre of its sinks.

A keep-out of 200 x 200 um fills the south-east corner (x = 2503.36 to
2703.36 um, y = 0 to 200 um). It is reserved for the VDD_ACQ supply clamp.
``make targets-layout`` found no instance, pin or wire in it on the release
1.3 build.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Taps
     - Feeds
   * - VDD
     - 1.2 V, always on
     - five, north edge
     - the top's cells and the FIFO SRAM
   * - VDD_ACQ
     - 1.2 V, switched
     - five, south edge
     - the four partitions only
   * - VSS
     - 0 V
     - five, north edge
     - both domains

Connect all five taps of each net. VDD_ACQ enters at the south edge and
must reach the north row of partitions, and the ground current of the south
row must return to the north edge. The top carries both on TopMetal1 and
TopMetal2 trunks in the east band and the channels, and on TopMetal2 straps
over the partitions. The grid was designed for five sources a net, and the
IR figures below assume them.

On the sign-off workload the block draws 113.27 mW (release 1.3, top
sign-off). That figure counts each partition at 20.48 mW, the power of the
partition's sign-off in the same build.

The UPF of both levels is in ``upf/``. It has the always-on domain of the top
and the switchable domain of ``u_fold0`` to ``u_fold3``, with the power
states ``acq`` (both supplies on) and ``track`` (VDD_ACQ off). No level
shifters are needed. The isolation cells are the AND clamps of the RTL (see
Clamps). The top's UPF declares them as the isolation strategy
``iso_acq_out`` on the outputs of the partition domain, with clamp value 0,
``clamp_n`` active low, location parent and the top's supply set. It names
each existing clamp with ``-instance``, so a UPF-aware tool takes these cells
and must not insert its own. The list of 332 clamps is written from the RTL
by ``scripts/upf_isolation.py``. Run it again when a partition output or a
clamp changes.

``make upf-check`` reads both files in OpenROAD against the synthesized
netlists, and ``make upf-check-final`` against the final databases. Every
domain element, scope, supply and signal name must resolve. Every domain that
can be off must have an isolation strategy for its outputs. Each named clamp
must be an AND2 cell of the kit whose one input sits on a partition output's
own net and whose other input is ``clamp_n``, through buffers only. In the
top, a partition output's net carries only its clamp's data input, besides
antenna diodes, which draw no current, so that no always-on cell but a clamp
is driven from the switched domain. The top flow keeps every repair step off
these nets (they are marked don't-touch when the clamps are placed), and hold
is mended behind the clamp. The floorplan removes the clamps of the unread
``bist_fail[3:2]`` as dead logic, and the check accepts those eight missing
cells because their pins then drive nothing.

IR drop
~~~~~~~

The limit is 2% of each rail at 1.25 times full-rate fold power, which is
1.6% at the workload's power. The specification (section Power grid) shares
it as 1.2% (14.4 mV) for the top, where the current travels 2 mm, and 0.4%
(4.8 mV) for the partition, which is fed over its whole area. Sign-off holds
each level to its share, with the supply pins of that level as ideal
sources. The figures therefore start at the taps and leave out any drop in
your grid up to them.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Static drop
     - Share
     - Run
   * - Top
     - VSS
     - 6.24 mV (0.52%)
     - 14.4 mV (1.2%)
     - release 1.3
   * - Top
     - VDD
     - 4.21 mV (0.35%)
     - 14.4 mV (1.2%)
     - release 1.3
   * - Top
     - VDD_ACQ
     - 2.54 mV (0.21%)
     - 14.4 mV (1.2%)
     - release 1.3
   * - Partition
     - VSS
     - 0.544 mV (0.045%)
     - 4.8 mV (0.4%)
     - release 1.3
   * - Partition
     - VDD_ACQ
     - 0.450 mV (0.038%)
     - 4.8 mV (0.4%)
     - release 1.3

Power sequence
--------------

The top asks for VDD_ACQ on ``pwr_acq_req``, and the power board reports
regulation on ``pwr_acq_good``. Both are asynchronous to the clocks of the
block. ``pwr_acq_req`` comes from a ``clk_core`` flop, and ``pwr_acq_good``
enters through a two-flop synchronizer on ``clk_core``. Software starts and
stops the sequence by writing ``CTRL.MODE``, as the interface document
describes (Hawfinch-PAT interface, section Mode and power sequence). The
times below are in ``clk_core`` cycles of 7.142 ns. P is the first
``clk_core`` edge at which ``pwr_acq_good`` is high at the pin, and the
synchronizer can add one cycle to the times that follow it.

A write of ``CTRL.MODE`` = 1 starts the power-up:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - R
     - ``pwr_acq_req`` rises.
   * - P
     - ``pwr_acq_good`` is high at the pin.
   * - P + 2, R + 3 at the earliest
     - The sequencer sees power-good and waits 64 cycles for the supply to
       settle. It takes no sample of ``pwr_acq_good`` from before the
       request, which may still show the supply of the last power-up.
   * - P + 66
     - The clock gates of the partitions open.
   * - P + 70
     - ``rst_n`` of the partitions is released, after four clock edges in
       reset.
   * - P + 71
     - The clamps open.
   * - P + 72
     - The committed configuration is copied to the partitions
       (``2 x NUM_HYP + 2`` cycles), and then each partition clears its
       banks (256 writes).
   * - after the clear pass
     - ``stat_acq_on`` rises, and dwells may start.

The sequencer gives up 4096 cycles (29.25 us) after ``pwr_acq_req`` rises.
It then lowers ``pwr_acq_req`` and sets ``STATUS.PWR_ERR``. Counting the
synchronizer, ``pwr_acq_good`` must therefore be high at the pin within 4094
cycles (29.24 us) of the request.

A write of ``CTRL.MODE`` = 0 or 2 starts the power-down. A memory BIST in
progress runs to the end first. A dwell in progress ends at once, and its
turnover runs to the end (at most 1,199 cycles, plus the configuration copy
if one is pending). Once the partitions are idle, the top steps down one
cycle at a time:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - D
     - ``stat_acq_on`` falls, and the clamps close.
   * - D + 1
     - The partition clock stops.
   * - D + 2
     - ``rst_n`` of the partitions is asserted.
   * - D + 3
     - ``pwr_acq_req`` falls. In mode 2, tracking starts.

When ``pwr_acq_req`` falls, the partitions are already clamped, stopped and
in reset, so the board may remove VDD_ACQ at once.

The power board must meet these rules:

* Raise ``pwr_acq_good`` only once VDD_ACQ is in regulation, and keep it
  high as long as ``pwr_acq_req`` is high.
* Drop ``pwr_acq_good`` at least 1 us before VDD_ACQ leaves regulation,
  whether the top asked for it or not.
* Make ``pwr_acq_good`` follow the supply while ``pwr_acq_req`` is low too.
  The sequencer takes a high ``pwr_acq_good`` at the next request as a good
  supply, with no wait beyond the 64 settling cycles.

A fall of ``pwr_acq_good`` while the partitions are powered, from the
sequencer's first sight of power-good until ``pwr_acq_req`` falls, is a loss
of power. A fall at the pin within the last three cycles before
``pwr_acq_req`` falls may or may not count as a loss. So may a fall at the
pin before the sequencer's first sight of power-good. If it does not count,
the sequencer goes on waiting for power-good. At most three cycles
(21.4 ns) after the fall at the pin, the top closes the clamps, asserts
``rst_n``, stops the partition clock and lowers
``pwr_acq_req`` and ``stat_acq_on``, all in the same cycle. A dwell or
turnover in progress ends without a result, ``STATUS.PWR_ERR`` is set, and
``stat_irq`` rises if ``IRQ_EN`` allows it. The sequencer then waits until
software writes ``CTRL``.

Clamps
------

The functional signals between a partition and the top, and the scan
outputs of the partition, pass an ``iso_clamp`` in the top. It is an AND gate
(sg13g2_and2_1) on VDD for each bit, enabled by ``clamp_n``, and drives 0
while ``clamp_n`` is low. The clamps of partition ``k`` sit in ``g_part[k]``
of ``hawfinch``:

.. list-table::
   :header-rows: 1

   * - Instance
     - Signals
     - Bits
     - Held at
   * - ``u_clamp``
     - outputs ``res_valid``, ``res_hyp[1:0]``,
       ``res_slot[3:0]``, ``res_peak[21:0]``, ``res_total[25:0]``,
       ``res_above``, ``res_pix_valid``, ``res_pix_count[15:0]``,
       ``res_busy``, ``bist_done``, ``bist_fail[3:0]``
     - 79
     - 0
   * - ``u_hold``
     - functional inputs ``ev_valid``, ``ev_pixel[5:0]``,
       ``ev_time[21:0]``, ``cfg_valid``, ``cfg_addr[5:0]``,
       ``cfg_data[31:0]``, ``dw_end``, ``dw_stream``, ``dw_clear``,
       ``bist_start``
     - 72
     - 0
   * - ``u_scan_clamp``
     - ``scan_out[3:0]`` of the partition, which leave the top as
       ``scan_out[4 + 4k + c]``
     - 4
     - 0

The top reads no ``bist_fail[3:2]`` at ``NUM_HYP = 2``, so the floorplan
removes their two gates as dead logic, and each partition keeps 153 clamps
and holds. The
floorplan places all 612 in the spine rows in front of their partition pins
(top run 01). The input holds keep each functional input pin of a partition
at 0 while VDD_ACQ is off.

In operation, ``clamp_n`` comes from a register of the power sequencer. With
``test_mode`` high it follows the ``pwr_acq_good`` pin instead, so that no
scan pattern can open the clamps of a partition that is off.

Some partition inputs have no hold:

* The partition clock. Its clock gate holds it low while stopped, but lets
  it run whenever ``scan_en`` is high.
* ``rst_n``. The top drives it low while the partitions are off, and in test
  mode it follows ``core_rst_n``.
* ``test_mode``, ``scan_en`` and ``scan_in[19:4]``. They run straight from
  the pins of the block into the partitions.

Drive ``test_mode``, ``scan_en`` and ``scan_in`` low in operation, and above
all while VDD_ACQ is off.

Clocks, resets and asynchronous inputs
--------------------------------------

``clk_core`` (140 MHz), ``clk_ro`` (100 MHz) and ``hclk`` (50 MHz) are
asynchronous to each other, and each has its own reset. The constraints of
the operating modes (``acq``, ``track`` and ``mbist``) set these bounds at the
pins:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Bound
   * - ``ev_valid``, ``ev_data[31:0]``
     - ``clk_ro``
     - input delay 4.0 ns
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``hclk``
     - input delay 10 ns
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - output delay 9 ns
   * - ``steer_*``, ``stat_*``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - input and output delay 3.2 ns
   * - ``pwr_acq_good``, ``core_rst_n``
     - asynchronous, taken on ``clk_core``
     - 7.142 ns from the pin, no hold check
   * - ``ro_rst_n``
     - asynchronous, taken on ``clk_ro``
     - 10.0 ns from the pin, no hold check
   * - ``pwr_acq_req``
     - asynchronous
     - 7.142 ns from its ``clk_core`` flop to the pin, no hold check

Input and output delays count from the mean arrival of the clock at the
block's registers, not from its clock pin. Use the Liberty view for the
timing at the pins. Each asynchronous input is bounded by one period of the
clock that takes it, so that the wire inside the block adds at most one
cycle to the latency of its synchronizer. Hold is not checked, because the
input has no fixed relation to that clock.

``hresetn`` reaches the AHB slave with no synchronizer, so release it from a
flop on ``hclk``, as AHB requires. It is timed like the other AHB inputs.
After a reset of both the core and the bus side, released together, core
registers may answer ERROR for the first 12 ``hclk`` cycles after
``hresetn`` rises, while the bridge's two sides agree that the core has been
reset; ``ID`` answers at once. A core reset of any length ends a core access
that is waiting on the core side with ERROR, and such an access never
executes. An access that the core side has already executed when the reset
asserts ends with OKAY, a read with the value it read, or with ERROR.
``core_rst_n`` and ``ro_rst_n`` may be asserted at any time, and each is
released through a two-stage ``rst_sync`` on its own clock. Every clock must
run while its reset is asserted and for at least four cycles after, so that
the FIFO's reset handshake completes.

The crossings inside the block are bounded as follows. You need them only if
you time the netlist rather than the Liberty view, and the SDC files of the
hand-off carry them.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound
     - Reason
   * - ``clk_ro``
     - ``clk_core``
     - 7.142 ns, no hold check
     - Each path ends in a ``sync_2ff``, a Gray-coded pointer or count
       through ``sync_2ff``, or data held while its request crosses.
   * - ``clk_core``
     - ``clk_ro``
     - 10.0 ns, no hold check
     - The same structures in the other direction.
   * - ``clk_core``, FIFO read pointer
     - first stage of its ``clk_ro`` synchronizer (nine flops)
     - 7.142 ns
     - The Gray-coded pointer can step at each ``clk_core`` edge, so a
       sample taken later can mix two steps.
   * - ``hclk``
     - ``clk_core``
     - 7.142 ns, no hold check
     - Request handshake of the AHB bridge, with its data held.
   * - ``clk_core``
     - ``hclk``
     - 20.0 ns, no hold check
     - Acknowledge and read data of the bridge.

Test
----

Scan runs with ``test_mode`` high and ``scan_en`` selecting shift, at 25 MHz
on all three clocks. The shift constraints time each clock at 40 ns from its
pin, give each port half the period, and bound ``pwr_acq_good``,
``core_rst_n`` and ``ro_rst_n`` by one shift period, because in test mode
they reach the clamps and the flops directly.

There are 20 chains at the pins of the block. Chains 0 to 3 run through the
top and held 1,108 or 1,109 flops each when they were first stitched (top
run 02). Chain ``4 + 4k + c`` runs through chain ``c`` of partition
``u_fold<k>``, which holds 623 or 624 flops, and leaves through its clamp.
The chains of the top therefore set the shift length. The partitions must
be powered (``pwr_acq_good`` high) while chains 4 to 19 shift. With the
partitions off, chains 0 to 3 still shift and the partition chains read 0.

Note that ``pwr_acq_req`` comes from a scan flop, so it toggles while the
chains shift and in capture. While ``test_mode`` is high, the power board
must not act on it, and the tester sets VDD_ACQ and ``pwr_acq_good``.

Memory BIST runs at 140 MHz on all nine SRAMs and is started over AHB, in the
operating mode ``mbist`` of the constraints.

Hand-off views
--------------

``make handoff`` builds the GDS and views of both levels, then gathers them
into ``build/handoff`` with a manifest. ``make handoff-files`` gathers the
files as they stand and runs no flow step. Set ``HANDOFF`` to choose another
folder, and ``HANDOFF_RUN`` to name the run record that signs the files off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hawfinch.gds``
     - Final layout, merged with the partition's GDS, the FIFO SRAM and the
       standard cells.
   * - ``hawfinch.v``
     - Final netlist.
   * - ``hawfinch.lef``
     - Abstract, with the pins, the supply taps and an obstruction over the
       occupied layers.
   * - ``hawfinch_slow.lib``, ``hawfinch_typ.lib``, ``hawfinch_fast.lib``
     - Timing views in mode ``acq``, each written in a session on the
       parasitics of that corner.
   * - ``hawfinch_slow.spef``, ``hawfinch_typ.spef``, ``hawfinch_fast.spef``
     - Parasitics of the final database.
   * - ``hawfinch_acq.sdc``, ``hawfinch_track.sdc``, ``hawfinch_shift.sdc``,
       ``hawfinch_mbist.sdc``
     - Constraints of each mode, from the repository.
   * - ``hawfinch.upf``
     - Power intent.
   * - ``fold_part.*``
     - The same files for the partition, with the modes ``acq``, ``shift``
       and ``mbist``.
   * - ``manifest.txt``
     - The commit, whether the tree was clean, the run record, and for each
       file its size, SHA-256, source and the log of the step that wrote it.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, with the SRAM libraries at -55 C). The typical SPEF is the
nominal extraction of the kit. The slow and fast ones scale its capacitance
by 1.12 and 0.88, as sign-off does.

The gathering step fails if a file is missing or empty, if the log of its
step is missing, or if the log of a Liberty view does not say that the view
was written from the extracted parasitics of that corner.
``make handoff-files-fails`` shows that it rejects both an empty LEF and a
view written from the nominal parasitics.

When you use the files, note the following:

* Check each file against the SHA-256 in the manifest, and accept only a
  manifest whose tree is clean.
* The Liberty views cover mode ``acq`` only. For the shift, track or BIST
  modes, time the netlist with its SPEF and that mode's SDC.
* The netlist leaves out the antenna diodes, which the SPEF contains. A flat
  timing run must turn each diode pin into an inner node of its net, as
  ``make flat-timing`` does, or the nets routed through a diode fall apart.
* The LEF obstructs every layer from Metal1 to TopMetal2 over the whole
  outline except the south-east keep-out. ``make hawfinch-views`` writes it
  with ``write_abstract_lef -bloat_occupied_layers`` and then opens the
  keep-out with ``scripts/lef_keepout.py``, which splits each obstruction
  around the keep-out of scripts/layout_targets.toml, the table that ``make
  targets-layout`` checks the final database against, and refuses a LEF with
  a pin in the keep-out (``make lef-keepout-fails``). The LEF of release 1.1
  was written before that step and obstructs the keep-out too. Connect
  supplies at the taps only.

Open items
----------

Release 1.3 (``8b277c5``) passes sign-off and the release bars at both
levels from one ``make signoff`` on a clean clone (top setup +0.270 ns at
slow, hold +0.095 ns at fast). These items stay open:

* The partition's Liberty views are optimistic at its inputs by up to
  0.170 ns at setup on the functional inputs (``dw_stream``), 0.383 ns on
  ``rst_n`` and 0.343 ns on ``scan_in`` (``make boundary-compare`` on the
  release 1.3 build, instance ``u_fold2`` in mode acq), where the flat slack is
  still +1.224 ns. Use flat timing, or keep that margin, where a path enters
  a partition.
