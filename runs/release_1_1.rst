Release 1.1: make signoff from a clean checkout, with the bridge fix
===================================================================

Run
---

A fresh clone of ``main`` at ``b736cff`` (RTL of ``2ba2d6b``, with the
bridge fix), with an empty build folder, ran ``make signoff`` from 22:45 on
2026-12-23 into 2026-12-24. The partition's flow took about 90
minutes and the top's about two hours, each on eight threads; both were
slower than in release 1.0 because other runs shared the machine (the
partition's mutant draws at seeds 2 and 3 with four threads, and from 01:45
the top flow of run 13 with four threads). The partition's sign-off
(``-j 6``) ran beside the top's flow, and the project's own checks ran
beside the top's sign-off (``-j 6``). ``make signoff`` was stopped at 04:33,
during its stricter antenna deck, when that session ended; the own checks that
it had not reached were run on the same build the next morning (see below).

The release bars were applied on the same databases from the same clone:
``signoff run signoff/fold_part.toml --release -j 6`` from 00:59 to 01:32,
once the partition's sign-off had passed, and ``signoff run
signoff/hawfinch.toml --release -j 6`` from 02:27 to 03:16, beside the top's
own sign-off.

Results
-------

.. code-block:: text

   make signoff
   SIGNOFF PASS fold_part: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS hawfinch: 32 passed; not applicable: frozen, rebuilt

   signoff run --release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fold_part: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hawfinch: 32 passed; not applicable: frozen, rebuilt

The ``record`` check compares each figure with runs/signoff.csv, which top
run 12 wrote, and passed at both levels. The partition's figures equal
those of run 11 (setup 0.043779 ns, hold 0.10117 ns, 20.722 mW), and the
top's those of run 12 (setup 0.20666 ns, hold 0.09488 ns, 112.26 mW). The
top's repair log gives the same path as run 12: -0.589 ns before repair,
-0.033 ns after the first round. The databases of runs 11 and 12 were not
kept on this machine, so the files were not compared byte for byte as they
were for release 1.0; the figures above are the comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - fold_part
     - hawfinch
   * - Setup slack at slow (ns)
     - +0.044
     - +0.207
   * - Hold slack at fast (ns)
     - +0.101
     - +0.095
   * - Power (mW)
     - 20.72
     - 112.26
   * - Static IR drop (mV)
     - VSS 0.548, VDD_ACQ 0.453
     - VSS 4.41, VDD 2.90, VDD_ACQ 2.57
   * - DRC, LVS
     - clean, no waiver
     - clean, no waiver
   * - Coverage (lines, branches)
     - 99.6%, 97.1%
     - 98.4%, 97.3%
   * - Mutants at the default seed (all, control)
     - 26 of 30, 15 of 20
     - 29 of 30, 17 of 20
   * - Bench figures (fold rate, dwell gap, tracking latency)
     - 500, 660, 39
     - 500, 660, 39

Own checks
----------

The own checks run one after another in ``make signoff``, beside the top's
sign-off and after it. When this record was written (04:20 on 2026-12-24),
the checks up to ``flat-timing-fails`` had finished, all passing, each twin
failing on its bad input as it must. Lines from the log:

.. code-block:: text

   fold_part-route-clock, hawfinch-route-clock: written (port registers within
     0.104 ns of the mean at slow)
   sdc-exceptions: PASS at every stage, the same 11 exceptions as synthesis
   scan-trace: PASS, 20 chains
   scan-capture: PASS, 0 unknown flops and latches, 0 unknown outputs (544 s)
   scan-shift: PASS, 20 chains, 0 failed (1850 s)
   scan-check: PASS, shift and capture
   scan-shift (stuck): PASS, chains [0, 9] failed where [0, 9] were broken (1613 s)
   scan-capture (clamp_open): PASS, the broken run shows 306 unknown flops and latches and 16 unknown outputs (396 s)
   four-state-turnover: PASS, 14145 core cycles (263 s)
   four-state-track: PASS, 8035 core cycles (130 s)
   four-state-dwell: PASS, 4722 core cycles (80 s)
   four-state-timeout: PASS, 7551 core cycles (127 s)
   four-state-*-fails: PASS, each of the four (clamp_open or clear_skipped)
   four-state-clocks-fails: PASS, 3 clk_ro and 1 hclk storage bits named (18 s)
   bist-netlist: PASS, 5593 core cycles (92 s)
   bist-netlist-fails: PASS (a partition SRAM and the FIFO SRAM, each reported alone)
   flat-timing: PASS, 8 runs (setup +0.071 ns in acq, track and mbist; hold +0.095 ns in all four modes)
   flat-timing-partial-fails: PASS
   flat-timing-fails: PASS, the run without the partition's parasitics failed on them

``make signoff`` was stopped at 04:33 on 2026-12-24, during the stricter
antenna deck. From 05:02 the same day, on the same clone and build folder,
the own checks that it had not finished were run one after another with
``make CHECK`` in the order of ``make signoff`` (``antenna``,
``antenna-fails``, ``upf-check-final``, ``upf-check-fails``,
``targets-floorplan``, ``targets-layout`` and its twin, ``targets-clock`` and
its twin, ``boundary-compare``, ``handoff-files`` and its twin,
``targets-bench`` and its twin). None rebuilt a stage of either flow. All
passed, each twin failing on its bad input as it must:

.. code-block:: text

   antenna: deck finished in 1787 s
   antenna_check: PASS, 16 items, 4 gates between the deck's limit and the tolerance
     (Ant.b_Metal4 209.4 at two gates near (1901, 1210) um, 200.5 at two near (2447, 1634) um)
   antenna-fails: PASS, the bare wire and the wire with its diode on Metal3 were flagged (497.1)
   upf-check-final: PASS, both levels
   upf-check-fails: PASS (4 misses in the bad names, the bad supply port)
   targets-floorplan: FLOORPLAN PASS at both levels
   targets-layout: LAYOUT PASS (channels 30.00 um, spine 53.3%, five taps a net, keep-out empty)
   targets-layout-fails: PASS, every bad item was caught
   targets-clock: PASS (partition port registers -0.076 to +0.190 ns from the top's mean at slow)
   targets-clock-fails: PASS, the late partition and the missing corner were caught
   boundary-compare: input setup view +1.354, flat +0.886 ns (scan_in[2], -0.467);
     rst_n -0.391; hold: largest difference -0.063 ns at scan_out[3]
   handoff-files: wrote build/handoff/manifest.txt, 27 files, commit b736cff, tree clean
   handoff-files-fails: PASS, the empty LEF and the view from the nominal parasitics were rejected
   targets-bench: PASS, 3 figures (500, 660, 39)
   targets-bench-fails: PASS, all three figures were caught

With these, every own check of ``make signoff`` has passed on the release
1.1 build. ``make signoff`` itself did not run to its last line in one
piece, so the line "no run or check failed" was never printed; the checks
above stand in for its second half.

Not covered
-----------

The release bars skip the kit's extra DRC rules at this size. The mutant
draw at seed 1 is not part of a release run; at the top it stays below the
bar (runs/mutant_seeds.rst). The known deviations of the RTL from the
interface document, the optimism of the partition's views at its inputs and
the top LEF's blocked keep-out stay as the README lists them. The top's
flow still needs two repair rounds after detailed routing; run 13
(runs/hawfinch_13_layer_rc.rst) finds the cause, and the fitted wire
capacitances that it tries are not part of this release.
