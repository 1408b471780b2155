Top run 15: repair of the defects at the ports, laid out once
==============================================================

Run
---

``make signoff SIGNOFF_FLAGS=--record`` in the main checkout at
``2c647c3`` (RTL of ``bea8e32``; the UPF and its check of ``fc2dc33`` were
committed while the top's flow ran, before the own checks), on a new machine with an empty build
folder, from 22:58 on 2026-12-24 (partition synthesis) to 01:42 on
2026-12-25. The partition's flow ran first, then its sign-off beside the
top's flow from synthesis to GDS on eight threads, then the top's sign-off
beside the project's own checks. The partition's RTL did not change, and its
layout came out the same as in release 1.1 (fold_part run 11): every figure
of runs/signoff.csv for ``fold_part`` is equal except the power, which
follows the bench's new run grouping (20.48 mW against 20.73 mW).

The top's RTL changed in ``trk_count``, ``hawfinch``, ``pwr_ctl``,
``dwell_seq``, ``loop_ctl``, ``ahb_regs`` and ``ahb_bridge``. Each change and
its failing run are listed in doc/spec.rst (RTL freeze). The changes were
laid out in a new run rather than by an ECO, because the bridge gained state
and registers in both clock domains and the loop controller 48 flops.

Results of the flow
-------------------

Worst setup and hold slack as the flow reports them (``4_1_cts.log``,
``5_1_grt.log``, ``5_5_repair_N.log``):

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.1 (run 12): setup / hold (ns)
     - Run 15
   * - Clock tree, after its repair
     - +0.079 / +0.050
     - +0.050 (from -0.811 at the FIFO SRAM's ``A_DIN[24]``)
   * - Global routing, before its repair
     - -0.383
     - -0.130 (2 endpoints, ``cfg_stage_word`` of partition 2)
   * - Global routing, after its repair
     - +0.137
     - +0.114, no overflow
   * - After detailed routing, before repair
     - -0.589 / +0.046
     - -0.821 / -0.018, 103 endpoints (``B_MEN`` of the FIFO SRAM)
   * - End of the first round (estimate)
     - +0.205 / +0.100
     - +0.186 / +0.080, 16 resized
   * - Before the second round (extracted)
     - -0.033 / +0.085
     - -0.327, 35 endpoints (``cfg_stage_word[15]`` of partition 2)
   * - End of the second round (estimate)
     - not recorded
     - +0.202 / +0.100, 4 resized, 2 buffers
   * - Sign-off
     - +0.207 / +0.095
     - +0.066 / +0.098

As in release 1.1, detailed routing starts well beyond the 0.2 ns that the
closure plan aims for, and the two repair rounds close it. The worst path at
sign-off is the configuration copy into partition 2
(``u_dwell_seq/cfg_copy_index[1]`` to ``g_part[2].cfg_stage_word[15]``,
+0.066 ns in acq, track and mbist); hold is worst inside the tracking
counters (``g_pixel[6].shift_in[10]`` to ``g_pixel[2].shift_in[14]``,
+0.098 ns).

Sign-off
--------

The first top sign-off inside ``make signoff`` gave ``SIGNOFF FAIL`` on one
check, ``faults``: the planted fault needs ``make four-state`` to pass
without it, and the four-state runs failed on the bridge's new registers
(below). After the four-state fix (``d279e03``), the top's sign-off ran again on the same databases with
``signoff run signoff/hawfinch.toml -j 6 --record``, 01:37 to 02:06:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 297 s
   PASS  ir           3 of 3 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 923 s
   PASS  mutants      2 of 2 items passed, 1420 s
   PASS  faults       1 of 1 items passed, 306 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawfinch: 31 passed; not applicable: frozen, rebuilt, record

The partition's sign-off in ``make signoff`` gave ``SIGNOFF PASS fold_part:
30 passed`` with its record written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 12)
     - Run 15
   * - Setup slack at slow (ns)
     - +0.207
     - +0.066
   * - Hold slack at fast (ns)
     - +0.095
     - +0.098
   * - Synthesized cells of the top
     - 22,343
     - 22,819 (+2.1%)
   * - Cell area (um2)
     - 553,940
     - 570,743 (+3.0%)
   * - Wire length (um)
     - 1,947,960
     - 1,984,030
   * - Power, workload at typ (mW)
     - 112.26
     - 113.26
   * - Static IR drop (mV)
     - VSS 4.41, VDD 2.90, VDD_ACQ 2.57
     - VSS 6.03, VDD 3.82, VDD_ACQ 2.54
   * - Coverage, lines and branches
     - 98.4%, 97.3%
     - 98.35%, 97.23%
   * - Mutants at the default seed (all, control)
     - 29 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - DRC, LVS
     - clean, no waiver
     - clean, no waiver

Two of the four surviving top mutants lay in the new logic: ``frame_step``
never cleared (``rtl/hawfinch.sv``), and the answer to the BIST bank clear
in the dwell sequencer's IDLE state removed (``rtl/dwell_seq.sv``). The
bench of ``d68b58a`` catches both (``IRQ 03 has FRAME_DONE after a dwell
turnover`` in the power and frame_cut runs; ``BIST reads 2 17096 cycles
after START, with power-good lost during it and no power-up``). With that
bench the top's sign-off ran a third time on the same databases, 02:13 to
02:48: ``SIGNOFF PASS hawfinch: 31 passed``, mutants 29 of 30 and control
19 of 20, coverage 98.52% of lines and 97.37% of branches, every recorded
figure unchanged; ``make targets-bench`` and its twin pass on its bench
logs. The other two survivors (a read enable of a bank in ``bank_ctl`` and
``part_dw_end`` never reset in ``fold_if``) are in logic that this change
did not touch.

Own checks
----------

In ``make signoff``, from 00:49 to 01:42, every own check passed except the
four-state runs, ``bist-netlist`` and ``upf-check-final``:

.. code-block:: text

   four_state: unknown in dut.\u_ahb_regs/u_bridge/bus_wdata[9]$_DFFE_PP_ .Q (hclk)
   four_state: FAIL at 90.0 ns, core cycle 13: unknowns reached 37 top storage bits and 0 outputs
   upf_read: MISS hawfinch.upf: isolation iso_acq_out names g_part[0]/u_clamp/g_bit[27]/u_and,
     whose input A comes from hold12831/X, not from an output of PD_ACQ
   upf_read: MISS hawfinch.upf: output u_fold0/bist_done of PD_ACQ reaches boundary_diode_0/A
     without a named isolation cell

The bridge's transfer registers have no reset since this change, on
purpose, so the four-state check found them unknown after reset. They now
stand on the four-state check's list of storage left out, with their
reason, beside the FIFO SRAM; the netlist bench also waits the new 12
``hclk`` cycles after reset and reads the new ``BIST_RESULT`` fields. The
UPF check now traces a partition output past the hold repair's delay cells
(76 of them sit between a partition pin and its clamp) and does not count
the boundary's antenna diodes as loads. Run again on the same databases
after those fixes:

.. code-block:: text

   four-state-turnover: PASS, 14814 core cycles (65 s); twin PASS
   four-state-track: PASS, 8585 core cycles (39 s); twin PASS
   four-state-dwell: PASS, 5279 core cycles (27 s); twin PASS (2048 of 2048 bank words not zero)
   four-state-timeout: PASS, 7988 core cycles (31 s); twin PASS
   four-state-clocks-fails: PASS
   bist-netlist: PASS, 5870 core cycles (27 s); bist-netlist-fails: PASS
   upf-check-final: PASS, both levels (324 named cells found, 8 removed with their unread outputs)
   upf-check, upf-check-fails: PASS

The rest, from the ``make signoff`` log:

.. code-block:: text

   scan-trace: PASS, 20 chains
   scan-check: PASS, shift and capture (scan-shift 531 s, scan-capture 159 s); twin PASS
   flat-timing: PASS, 8 runs (setup +0.067 ns in acq, track and mbist; hold +0.098 ns in all
     four modes); flat-timing-fails, flat-timing-partial-fails: PASS
   antenna: deck finished in 745 s
   antenna_check: PASS, 8 items, 2 gates between the deck's limit and the tolerance (216.4)
   antenna-fails: PASS
   targets-floorplan: FLOORPLAN PASS at both levels; targets-layout: LAYOUT PASS; twin PASS
   targets-clock: PASS (partition port registers -0.172 to +0.068 ns from the top's mean at
     slow); twin PASS
   boundary-compare: input setup view +1.562, flat +1.286 ns; largest difference -0.385 ns
     at rst_n
   handoff-files: 27 files; twin PASS
   lef-keepout-fails: PASS
   targets-bench: PASS, 3 figures; targets-bench-fails: PASS

Not run here: ``signoff run --release``, and a ``make signoff`` in one sitting
on a clean clone of the landed commit.
