Release 1.3: make signoff from a clean checkout, with the block pins' gate areas
===============================================================================

Run
---

A fresh clone of ``main`` at ``8b277c5``, with an empty build folder, ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from 13:42:15 to
18:11:52 on 2026-12-26, in one sitting (4 h 30 min). Its sources are the
RTL of ``bea8e32``, the power intent of ``fc2dc33``, the grid of
``13d0585``, the third repair round of ``95048b2`` and the block pins'
gate areas of ``8b277c5`` (runs/hawfinch_18_block_pin_antennas.rst). Both
flows ran on eight threads and each sign-off on six (``SIGNOFF_JOBS``).
Beside it, the main checkout ran top run 18 (its top flow from global
routing, the stricter antenna deck and the top's sign-off, 13:42 to
16:16), so the machine was shared for the first half.

``--record`` had the top's sign-off write runs/signoff.csv. The partition's
figures came out equal to those held; the top's rows changed (setup
+0.270 ns, hold +0.095 ns, cell area 570,152 um2). The hand-off manifest of
this ``make signoff`` therefore records the tree as dirty in that one file.
The new file was committed as ``dbd7f62``, which also empties
signoff/pending, and the clone was brought to that commit before the top's
release bars.

The release bars were applied on the same databases from the same clone:
``signoff run signoff/fold_part.toml --release -j 6`` from 16:17 to 16:41
at ``8b277c5``, once the partition's sign-off had passed and beside the
top's flow, and ``signoff run signoff/hawfinch.toml --release -j 6`` from
18:12 to 18:52 at ``dbd7f62``, after ``make signoff``. Both ``record``
checks passed (18 and 19 items), the top's against the file of ``dbd7f62``.

Results
-------

.. code-block:: text

   make signoff
   SIGNOFF PASS fold_part: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS hawfinch: 31 passed; not applicable: frozen, rebuilt, record
   signoff: no run or check failed; each sign-off verdict is in its log

   signoff run --release
   SIGNOFF PASS fold_part: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS hawfinch: 32 passed; not applicable: frozen, rebuilt

Every own check of ``OWN_CHECKS`` and ``OWN_CHECKS_AFTER_SIGNOFF`` passed,
each twin failing on its bad input. Among them:

.. code-block:: text

   antenna_check: PASS, 0 items, 0 gates between the deck's limit and the tolerance
   tm2_wide_spacing: 5583 TopMetal2 polygons, 234 wide parts, 0 TM2.bR markers, 0 in the kit's form
   flat-timing: PASS, 8 runs (setup +0.071 ns at slow, hold +0.090 ns at fast, worst of four modes)
   clock_targets: PASS (port registers -0.236 to +0.083 ns from the top's clk_core mean at slow)
   scan-check: PASS, shift and capture (20 chains)
   bist-netlist: PASS, 5870 core cycles
   upf-check-final: PASS, both levels
   handoff_manifest: commit 8b277c5, tree dirty, 1 files differ from the commit or are not in it

The final DEF, netlist and SDC of the top equal those of top run 18 in the
main checkout (``cmp``), and the partition's final DEF equals that of the
run 17 build (fold_part run 13).

.. list-table::
   :header-rows: 1

   * - Figure
     - fold_part
     - hawfinch
   * - Setup slack at slow (ns)
     - +0.044
     - +0.270
   * - Hold slack at fast (ns)
     - +0.101
     - +0.095
   * - Power (mW)
     - 20.48
     - 113.27
   * - Static IR drop (mV)
     - VSS 0.544, VDD_ACQ 0.450
     - VSS 6.24, VDD 4.21, VDD_ACQ 2.54
   * - DRC, LVS
     - clean, no waiver
     - clean, no waiver
   * - Coverage (lines, branches)
     - 99.57%, 97.14%
     - 98.51%, 97.37%
   * - Mutants at the default seed (all, control)
     - 27 of 30, 15 of 20
     - 29 of 30, 19 of 20
   * - Bench figures (fold rate, dwell gap, tracking latency)
     - 500, 661, 39
     - 500, 661, 39
