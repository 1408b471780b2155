Release 1.0: make signoff from a clean checkout
================================================

Run
---

A fresh clone of ``main`` at ``cd6292b`` (RTL ``8047d92``), with an empty
build folder, ran ``make signoff`` from 10:06 to 14:39 UTC on 2026-12-23 (4 hours 33 minutes).
The partition's flow took 65 minutes and the top's 72 minutes, each on eight
threads. The partition's sign-off (``-j 6``, 25 minutes) ran beside the top's
flow, and the project's own checks ran beside the top's sign-off (``-j 6``,
47 minutes). ``make signoff`` exited 0.

The release bars were then applied on the same databases from the same
clone, each once its level's sign-off had passed: ``signoff run
signoff/fold_part.toml --release -j 6`` from 11:47 to 12:13, beside the
top's flow, and ``signoff run signoff/hawfinch.toml --release -j 6`` from
13:12 to 13:43, beside the own checks.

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
   PASS  drc          3 of 3 items passed, 1041 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hawfinch: 32 passed; not applicable: frozen, rebuilt

The clean build repeats runs 11 of both levels. The final netlists
(``6_final.v``) and databases (``6_final.odb``) of both levels are
byte-identical to those of the runs behind the README's figures, and each
GDS has the same records once the date fields of its library and structure
headers are left out (compared record by record). Every sign-off figure is
therefore the same as in runs/fold_part_11_rebuild.rst and
runs/hawfinch_11_flow_sdc.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - fold_part
     - hawfinch
   * - Setup slack at slow (ns)
     - +0.044
     - +0.023
   * - Hold slack at fast (ns)
     - +0.101
     - +0.067
   * - Power (mW)
     - 20.73
     - 113.91
   * - Static IR drop (mV)
     - VSS 0.548, VDD_ACQ 0.453
     - VSS 6.16, VDD 6.47, VDD_ACQ 2.57
   * - DRC, LVS
     - clean, no waiver
     - clean, no waiver
   * - Mutants at the default seed (all, control)
     - 26 of 30, 15 of 20
     - 28 of 30, 17 of 20
   * - Bench figures (fold rate, dwell gap, tracking latency)
     - 500, 661, 39
     - 500, 661, 39

Own checks
----------

Every own check in ``make signoff`` passed on the clean build, each twin
failing on its bad input as it must. Lines from the log:

.. code-block:: text

   scan-trace: PASS, 20 chains
   scan-shift: PASS, 20 chains, 0 failed (1761 s)
   scan-check: PASS, shift and capture
   four-state-turnover: PASS, 14131 core cycles (219 s)
   four-state-track: PASS, 8021 core cycles (103 s)
   four-state-dwell: PASS, 4713 core cycles (64 s)
   four-state-timeout: PASS, 7537 core cycles (87 s)
   four-state-dwell-fails: PASS, clear pass left 2048 of 2048 bank words not zero (47 s)
   bist-netlist: PASS, 5585 core cycles (92 s)
   flat-timing: PASS, 8 runs
   antenna_check: PASS, 8 items, 2 gates between the deck's limit and the tolerance
   antenna-fails: PASS, the bare wire and the wire with its diode on Metal3 were flagged
   upf-check-final: PASS, both levels
   targets-clock-fails: PASS, the late partition and the missing corner were caught
   handoff-files-fails: PASS, the empty LEF and the view from the nominal parasitics were rejected
   targets-bench-fails: PASS, all three figures were caught

The hand-off manifest lists 27 files from this build.

Bench after the release
-----------------------

Commit ``ea0ec46`` changes the bench cases after the release (model/gen_cases.py
and the edges and hypotheses cases), so the release above was judged with the
bench of ``cd6292b``. The new cases were run as follows, on the release
build's netlists where a netlist is needed:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only gatesim -j 4``, both levels
     - pass, 24 of 24 items at each level
   * - ``make ci`` on a clean clone (bench, coverage and mutants at the
       default seed)
     - pass; top 28 of 30 and 17 of 20, partition 26 of 30 and 15 of 20;
       branches 97.1% at both levels
   * - ``--only bench,coverage,mutants --seed 1 -j 2``, fold_part
     - pass, 27 of 30 (was 24) and 14 of 20
   * - ``--only mutants --seed 1 -j 5``, hawfinch
     - fail, 23 of 30 and 18 of 20, as before

The twelve runs of the top's RTL bench took 16.3 s together, one after
another (edges 6.7 s, hypotheses 2.8 s). No full sign-off run has been made
with this bench.

Not covered
-----------

The release bars skip the kit's extra DRC rules at this size, as the notes
above say. The mutant draw at seed 1 is not part of a release run, and it
was below the bar at both levels in runs/mutant_seeds.rst. The known
deviations of the frozen RTL from the interface document, the optimism of
the partition's views at its inputs and the top LEF's blocked keep-out stay
as the README lists them.
