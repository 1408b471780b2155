Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a failing case. The table keeps the case,
its severity, the fix that the design carries and the test or run that covers
it. The second table holds the cases of a later review of the plan, which
were found by reading and checked against the design as built.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ``clamp_n`` flop is on a scan chain, so a 0011 flush holds it low
       half the time and every partition ``scan_out`` reads 0. In capture
       with VDD_ACQ off, a loaded 1 opens the clamps to unknowns.
     - high
     - With ``test_mode`` high the clamp enable is the ``pwr_acq_good`` pin.
       The partition's scan ports bypass the input hold.
     - Scan shift simulation through every chain with a 0011 flush, and a
       four-state capture with the partitions off (first full pass).
   * - R2
     - During the power-up clear pass ``res_busy`` is clamped to 0, so a wait
       for it to fall ends at once. A power-good loss in turnover leaves
       ``fold_if`` waiting for reports that the clamps hold at 0.
     - high
     - Partition outputs come from reset flops and the clamps open right
       after reset release. Completion is a rise and then a fall of
       ``res_busy``. A power-good loss aborts the sequencer and ``fold_if``.
     - Bench run ``power`` (power-up, power-down in mid-dwell and
       mid-turnover, power-good loss in mid-turnover).
   * - R3
     - With write pointer 300 and read pointer 296, ``core_rst_n`` alone
       zeroes the read pointer, so the write side sees 300 entries and the
       read side replays stale words.
     - high
     - Each side's reset reaches the other side as a synchronized request.
       The write side drops and counts events until the core side has
       acknowledged. Core registers answer ERROR during core reset.
     - Bench run ``reset_ro+reset_core`` (both sequences in one run, since
       the bench allows twelve runs), with exact drop counts and a
       model-compared dwell afterwards.
   * - R4
     - ``hresetn`` through a two-flop synchronizer loses a NONSEQ write in
       the first cycle after release. Events right after ``ro_rst_n`` are
       dropped without a count.
     - high
     - The AHB slave takes ``hresetn`` directly. The interface states that
       events on the first two ``clk_ro`` edges after release are ignored
       and not counted.
     - Bench runs ``ahb+reset_ahb`` and ``reset_ro+reset_core`` (access in
       the first cycle after each reset).
   * - R5
     - BIST started in tracking waits for ever on a clamped ``bist_done``.
       BIST during a dwell leaves March data in the banks. The FIFO's clock
       switch under readout traffic cuts runt pulses.
     - high
     - ``pwr_ctl`` accepts a start only with the partitions on and no dwell,
       defers tracking during BIST, gates ``clk_ro`` at port A, resets the
       FIFO and clears the banks afterwards, and reports a time-out as not
       run.
     - Bench run ``bist`` (normal, in tracking, during a dwell, under
       traffic), and BIST on the final netlist (first full pass).
   * - R6
     - The spine's planned cells fill 62 to 66% of a 190 um spine, and the
       band formula gives 198 um, under the 200 um keep-out. "53%" had no
       defined meaning at the top.
     - medium
     - The top's utilization is counted over its own regions. The spine is
       at least 192 um and filled first. Units with few links to the centre
       go into the band.
     - Floorplan check in CI, with the figures derived in the
       specification.
   * - R7
     - A 30 um TopMetal1 trunk from the south edge to the north row is
       0.8 ohm and carries 14 mA in an 11.5 mV share, while the north row
       draws about 57 mA of VDD_ACQ.
     - high
     - Wide VDD_ACQ and VSS trunks in the east band and channels, dense
       TopMetal2 over the partitions, no current through a partition, and
       the drop limit shared as 1.2% for the top and 0.4% for the
       partition.
     - IR estimate on the first top floorplan, then the sign-off ``ir``
       check at both levels with the real taps as sources.
   * - R8
     - A test bypass on ``A_DOUT``, a shared lane multiplexer and the merge
       leave -0.14 to +0.1 ns on the bank update path.
     - medium
     - One saturating incrementer per lane in front of its own pins, the
       lane chosen by the registered bit mask, and no test logic on the
       path.
     - Bank path slack in every bank at each placement and at sign-off,
       in the run records.

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 26 22

   * - Case
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - C1
     - A period and its reciprocal written during a dwell reach the
       partitions at different times, so one dwell mixes two settings.
     - fixed
     - Software writes a shadow set and commits it with one write. The
       committed set is copied to the partitions in the next turnover,
       before the next dwell opens.
     - Bench run ``dwell`` (a new set committed during the dwell
       sequence, every dwell compared with the model).
   * - C2
     - At the band's south end the keep-out leaves a 10 um strip, 0.14 ohm
       for 113 mA, which alone exceeds the top's 14.4 mV share.
     - fixed
     - TopMetal2 straps run north to south over the partitions, above the
       partitions' TopMetal1 straps of the same net, from the south taps to
       the north row.
     - IR estimate on the placed top: 6.13 mV on VDD_ACQ with no current
       along the partitions' own straps, against 14.4 mV.
   * - C3
     - A stuck carry in one lane's incrementer is seen by neither scan nor
       the March test, because both bypass the bank update path.
     - fixed
     - After the March test the partition BIST loads patterns through the
       BIST port, makes one functional update per lane, reads back and
       compares, with a carry into every bit and saturation.
     - Bench run ``bist``, and the planted fault ``lane_carry_stuck`` (a
       carry stuck at 0 in one lane's incrementer), which that run catches.
   * - C4
     - In tracking neither total nor peak exists, so the centroid has no
       defined background and the loop gain falls with background light.
     - fixed
     - The register ``TRK_BKG`` gives the background per pixel and frame in
       tracking mode, and the model uses it too.
     - Bench run ``track`` with a non-zero background.
   * - C5
     - A readout reset clears the FIFO read pointer asynchronously under
       running core logic, so the rate gate can go metastable.
     - fixed
     - The reset reaches the core side as a synchronized request. The core
       side stops reads, clears its pointer synchronously and
       acknowledges, and the write side waits for that acknowledgement.
     - Bench run ``reset_ro+reset_core``, and the ``crossings`` check at
       sign-off.

Found by tests after the RTL freeze
-----------------------------------

These cases came from bench checks written after the freeze. Each was seen
to fail on the RTL before its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A core reset of 2 to 30 ns while an AHB write waits on the core side:
       45 of 48 such writes ended with ERROR and still took effect after the
       reset. The bridge's request synchronizer is reset with the core and
       gave 0 for two cycles after the release, so the core side left its
       down state before the bus side had dropped the request.
     - high
     - The core side also waits until the bus side's view of the reset has
       come back through a ``sync_2ff`` (commit ``2ba2d6b``). After a reset
       of both sides, core registers answer from the seventh ``hclk``
       cycle.
     - Bench run ``reset_ro+reset_core`` (48 short core resets at 2 ns
       steps under a waiting write of ``WIN``).
   * - T2
     - No run asserted ``ro_rst_n`` with ``clk_ro`` stopped, so a lost
       asynchronous reset in the ``clk_ro`` reset synchronizer survived as
       a mutant. There was no design fault.
     - low
     - None needed.
     - Bench run ``reset_ro+reset_core``: ``RO_DROP`` must read 0 while
       ``ro_rst_n`` is low and ``clk_ro`` is stopped.
