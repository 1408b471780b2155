Top run 16: repair kept off the partition output nets
=====================================================

Run
---

The layout of top run 15 put 76 hold delay cells (``sg13g2_dlygate4sd3_1``,
on VDD) between partition output pins and the data inputs of their clamps,
so that always-on cells other than the clamps were driven from the switched
domain. The flow of ``2beab7f`` marks each net from a partition output
don't-touch once its clamp is placed (``flow/hawfinch/clamps.tcl``), so that
the tree's repair, global routing's repairs and power recovery, and the two
repair rounds after routing leave those nets alone and mend hold behind the
clamp. Antenna diodes are the one other cell allowed there: the boundary
diodes and ``repair_antennas`` lift the mark for their own connections
(``flow/hawfinch/kept_nets.tcl``). The UPF check again wants each named
clamp's data input on the partition output's own net, with nothing else on
that net but antenna diodes.

In the main checkout on 2026-12-25, on the run 15 build folder of the same
machine (partition of release 1.1, unchanged; its views written again, one
corner a session, with the same contents):

- ``make signoff SIGNOFF_FLAGS=--record`` from 03:59. Its partition sign-off
  ran beside the top's flow and passed. The top's flow restarted at the
  floorplan and stopped at global routing (04:10), because the database
  refuses a connection to a don't-touch net and the boundary diodes could
  not be connected (ODB-0373). ``kept_nets.tcl`` then lifted the mark for
  the diodes, and ``make hawfinch-gds hawfinch-views`` continued from
  global routing, 04:18 to 05:06.
- The rest of ``make signoff``, as its recipe has it: the top's sign-off
  (``signoff run signoff/hawfinch.toml -j 6 --record``) beside the own
  checks of ``OWN_CHECKS``, then ``targets-bench`` and its twin, from 05:06.

Results of the flow
-------------------

Worst setup and hold slack as the flow reports them (``4_1_cts.log``,
``5_1_grt.log``, ``5_5_repair_N.log``):

.. list-table::
   :header-rows: 1

   * - Point
     - Run 15: setup / hold (ns)
     - Run 16
   * - Clock tree, after its repair
     - +0.050
     - -0.011 / +0.043, 447 hold buffers
   * - Global routing, before its repair
     - -0.130
     - -0.130 (2 endpoints, ``cfg_stage_word`` of partition 2)
   * - Global routing, after its repair
     - +0.114, no overflow
     - +0.114, 70 hold buffers, no overflow
   * - After detailed routing, before repair
     - -0.821 / -0.018
     - -0.770 / -0.012, 94 endpoints
   * - End of the first round (estimate)
     - +0.186 / +0.080
     - +0.019 / +0.078, 14 resized, 2 hold buffers
   * - Before the second round (extracted)
     - -0.327
     - -0.652 / +0.088, 44 endpoints (``cfg_stage_word`` of partition 2)
   * - End of the second round (estimate)
     - +0.202 / +0.100
     - +0.252 / +0.100, 11 resized, 2 hold buffers
   * - Sign-off
     - +0.066 / +0.098
     - +0.257 / +0.098

Each repair round reported ``332 nets kept from repair``. The restored UPF
check passed on this run's ``4_cts.odb`` already (no cell but the clamp on
any partition output net after the tree's hold repair). Detailed routing
still starts well beyond the 0.2 ns that the closure plan aims for.

Sign-off
--------

.. code-block:: text

   PASS  slack        84 of 84 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 1364 s
   PASS  faults       1 of 1 items passed, 296 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawfinch: 31 passed; not applicable: frozen, rebuilt, record

The partition's sign-off in ``make signoff`` gave ``SIGNOFF PASS fold_part:
30 passed`` with its record written; every figure equals run 15's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Setup slack at slow (ns)
     - +0.066
     - +0.257 (``u_ahb_regs/win_y[2]`` to the FIFO SRAM's ``B_MEN``, in acq,
       track and mbist)
   * - Hold slack at fast (ns)
     - +0.098
     - +0.098 (``u_ahb_regs/shadow_recip[18]`` to ``recip[165]``)
   * - Cell area (um2)
     - 570,743
     - 570,544
   * - Wire length (um)
     - 1,984,030
     - 1,983,820
   * - Power, workload at typ (mW)
     - 113.26
     - 113.27
   * - Static IR drop (mV)
     - VSS 6.03, VDD 3.82, VDD_ACQ 2.54
     - VSS 6.03, VDD 3.82, VDD_ACQ 2.54
   * - Coverage, lines and branches
     - 98.52%, 97.37%
     - 98.52%, 97.37%
   * - Mutants at the default seed (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - DRC, LVS
     - clean, no waiver
     - clean, no waiver

The mutant survivors are the two of run 15 outside the repaired logic: a
read enable of a bank in ``bank_ctl`` stuck at 1, and ``part_dw_end`` never
reset in ``fold_if``.

UPF check
---------

``scripts/upf_read.tcl`` of ``2beab7f`` on a copy of run 15's
``6_final.odb``:

.. code-block:: text

   upf_read: MISS hawfinch.upf: isolation iso_acq_out names g_part[0]/u_clamp/g_bit[27]/u_and,
     whose input A comes from hold12831/X, not from an output of PD_ACQ
   upf_read: MISS hawfinch.upf: output u_fold0/... of PD_ACQ reaches holdN/A without a named isolation cell
   upf_read: FAIL, 152 misses against 6_final.odb

(76 misses of each kind.) On run 16's final database, in ``make
upf-check-final``:

.. code-block:: text

   upf_read: PASS, every name in fold_part.upf matches 6_final.odb
   upf_read: PASS, every name in hawfinch.upf matches 6_final.odb
   upf-check-final: PASS, both levels

The loads of every partition output net in that database, counted by
instance master: 308 clamps, 16 scan clamps and 324 boundary diodes
(``sg13g2_antennanp``), and nothing else; in run 15's there were also the
76 delay cells. The eight clamps of the unread ``bist_fail[3:2]`` are gone
with their outputs, as before.

``make upf-check-fails`` also reads ``tests/cases/upf_hold_cell.tcl``, which
puts a delay cell before one clamp and a diode on another clamp's net: the
read fails with the two misses of the delay cell and none for the diode.

Own checks
----------

From the log of the second half of ``make signoff``:

.. code-block:: text

   scan-trace: PASS, 20 chains
   scan-check: PASS, shift and capture (scan-shift 735 s, scan-capture 186 s); twin PASS
   four-state-turnover: PASS, 14814 core cycles (77 s); twin PASS
   four-state-track: PASS, 8585 core cycles (63 s); twin PASS
   four-state-dwell: PASS, 5279 core cycles (39 s); twin PASS (2048 of 2048 bank words not zero)
   four-state-timeout: PASS, 7988 core cycles (33 s); twin PASS
   four-state-clocks-fails: PASS
   bist-netlist: PASS, 5870 core cycles (29 s); bist-netlist-fails: PASS
   flat-timing: PASS, 8 runs (setup +0.071 ns in acq, track and mbist; hold +0.098 ns in all
     four modes); flat-timing-fails, flat-timing-partial-fails: PASS
   antenna: deck finished in 932 s
   antenna_check: PASS, 8 items, 2 gates between the deck's limit and the tolerance (215.9)
   antenna-fails: PASS
   upf-check-final: PASS, both levels; upf-check-fails: PASS (with the delay-cell case)
   targets-floorplan: FLOORPLAN PASS at both levels; targets-layout: LAYOUT PASS; twin PASS
   targets-clock: PASS (partition port registers -0.171 to +0.063 ns from the top's mean at
     slow); twin PASS
   boundary-compare: input setup view +1.566, flat +1.291 ns (scan_in); largest difference
     -0.373 ns at rst_n
   handoff-files: 27 files; twin PASS
   lef-keepout-fails: PASS
   targets-bench: PASS, 3 figures; targets-bench-fails: PASS
   signoff: no run or check failed; each sign-off verdict is in its log

Release bars
------------

On the same databases, ``signoff run signoff/fold_part.toml --release -j 6``
from 04:45 (beside the top's repair rounds) and ``signoff run
signoff/hawfinch.toml --release -j 6`` from 05:42 (beside the own checks):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fold_part: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  drc          3 of 3 items passed, 790 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hawfinch: 32 passed; not applicable: frozen, rebuilt

``record`` compared each figure with runs/signoff.csv as this build's
sign-off had written it.

Not run here: a ``make signoff`` in one sitting on a clean clone of the
landed commit, so no release is cut from this build.
