Release 1.2: make signoff from a clean checkout, with the kept clamp nets
=========================================================================

Run
---

A fresh clone of ``main`` at ``72aa3cc``, with an empty build folder, ran
``make signoff`` from 07:22:57 to 09:37:43 on 2026-12-25, in one sitting
(2 h 15 min). Its sources are those of top run 16 (flow of ``2beab7f``,
RTL of ``bea8e32``); the commits since then change documents, the run 16
record and runs/signoff.csv only. Both flows
ran on eight threads and each sign-off on six (``SIGNOFF_JOBS``). Beside the
partition's flow, from 07:30 to 07:43, the machine also ran ``signoff run
--only lock,design,bench,coverage,mutants -j 3`` at both levels on the bench
of ``0a1a786``, in another checkout (runs/mutant_seeds.rst).

The release bars were applied on the same databases from the same clone:
``signoff run signoff/fold_part.toml --release -j 6`` from 08:19 to 08:32,
once the partition's sign-off had passed and beside the top's flow, and
``signoff run signoff/hawfinch.toml --release -j 6`` from 09:10 to 09:26,
beside the own checks.

Results
-------

.. code-block:: text

   make signoff
   SIGNOFF PASS fold_part: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS hawfinch: 32 passed; not applicable: frozen, rebuilt
   signoff: no run or check failed; each sign-off verdict is in its log

   signoff run --release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fold_part: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hawfinch: 32 passed; not applicable: frozen, rebuilt

The ``record`` check compares each figure with runs/signoff.csv, which top
run 16 wrote, and passed at both levels in both runs. The layouts are those
of run 16 (partition: fold_part run 11, as in release 1.1) to the byte: the
final DEF, the final and synthesized netlists and the final SDC of each
level equal the run 16 build's files (``cmp``), and each level's GDS equals
the run 16 GDS record for record apart from the dates in its library and
structure headers (a comparison of GDS records, run outside the tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - fold_part
     - hawfinch
   * - Setup slack at slow (ns)
     - +0.044
     - +0.257
   * - Hold slack at fast (ns)
     - +0.101
     - +0.098
   * - Power (mW)
     - 20.48
     - 113.27
   * - Static IR drop (mV)
     - VSS 0.544, VDD_ACQ 0.450
     - VSS 6.03, VDD 3.82, VDD_ACQ 2.54
   * - DRC, LVS
     - clean, no waiver
     - clean, no waiver
   * - Coverage (lines, branches)
     - 99.57%, 97.14%
     - 98.51%, 97.37%
   * - Mutants at the default seed (all, control)
     - 26 of 30, 15 of 20
     - 29 of 30, 19 of 20
   * - Bench figures (fold rate, dwell gap, tracking latency)
     - 500, 661, 39
     - 500, 661, 39

The mutant figures are those of this release's bench. The bench of
``0a1a786``, which came after it, catches 27 of 30 at the partition.

Own checks
----------

Every own check of ``make signoff`` ran in the same sitting, and each twin
failed on its bad input as it must. Lines from the log:

.. code-block:: text

   sdc-exceptions: PASS (every stage)
   lef_keepout: PASS, 7 obstruction rectangles opened at the keep-out, 14 written to build/hawfinch/views/hawfinch.lef
   fold_part-route-clock, hawfinch-route-clock: reports written at slow, typ and fast
   scan-trace: PASS, 20 chains
   scan-capture: PASS, 0 unknown flops and latches, 0 unknown outputs (175 s)
   scan-shift: PASS, 20 chains, 0 failed (562 s)
   scan-check: PASS, shift and capture
   four-state-turnover: PASS, 14814 core cycles (61 s)
   four-state-track: PASS, 8585 core cycles (40 s)
   four-state-dwell: PASS, 5279 core cycles (27 s)
   four-state-timeout: PASS, 7988 core cycles (31 s)
   four-state-*-fails, four-state-clocks-fails: PASS, each
   bist-netlist: PASS, 5870 core cycles (25 s)
   bist-netlist-fails: PASS
   flat-timing: PASS, 8 runs (setup +0.071 ns in acq, track and mbist; hold +0.098 ns in all four modes)
   flat-timing-partial-fails, flat-timing-fails: PASS
   antenna_check: PASS, 8 items, 2 gates between the deck's limit and the tolerance (Metal4 ratio 215.9)
   antenna-fails: PASS, the bare wire and the wire with its diode on Metal3 were flagged
   upf-check-final: PASS, both levels
   upf-check-fails: PASS
   targets-floorplan: FLOORPLAN PASS; targets-layout: LAYOUT PASS; targets-layout-fails: PASS
   clock_targets: PASS (partition port registers -0.171 to +0.063 ns from the top's mean at slow)
   targets-clock-fails: PASS
   boundary-compare: written (largest difference -0.373 ns at rst_n, -0.326 ns at scan_in)
   handoff_manifest: commit 72aa3cc42de70faf85cb35e5608665756d9a875d, tree clean; 27 files
   handoff-files-fails, lef-keepout-fails: PASS
   bench_figures: PASS, 3 figures; targets-bench-fails: PASS

The hand-off in ``build/handoff`` carries the top LEF with the south-east
keep-out open, the first release to do so.

What this release does not change
---------------------------------

The open items of the README stand as they were for the run 16 build: the
partition views' optimism at inputs, the top's 0.77 ns start before repair,
the ``TOP_LAYER_RC = fit`` antenna result, the mutant survivors and the
seed-1 draw at the top.
