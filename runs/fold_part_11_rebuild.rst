Fold partition run 11: rebuilt from a clean checkout, full sign-off
===================================================================

Run
---

``make fold_part-gds``, ``make fold_part-views``, ``make
fold_part-route-clock`` and ``signoff run signoff/fold_part.toml -j 6``, then
the same with ``--record``, on a new machine with an empty build folder
(commit ``1ca5459``; the partition's RTL, constraints and flow are those of
runs 09 and 10). Eight threads, as before.

What the tools said
-------------------

The repair rounds printed the same figures as run 09, so the rebuild
reproduced the routed database:

.. code-block:: text

   Repair: before, setup WNS -0.611 ns, hold WNS -0.047 ns        (round 1)
   Repair: before, setup WNS -0.155 ns, hold WNS 0.085 ns          (round 2)

The first sign-off run passed every check but ``record``, since two figures
had moved since run 10:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail bench_fold_events_per_kcycle: 500, recorded as 478 (within 9.56)
           fail power_mw: 20.733, recorded as 19.875 (within 0.397)
   SIGNOFF FAIL fold_part (not signed off): 28 passed; failed: record; ...

Both come from the top's RTL change in commit ``8047d92``. The window
filter's park queue raised the bench's fold rate to 500, and the partitions
now fold more of the workload's events, which raised the activity behind the
power figure. The run with ``--record`` wrote the new figures:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 389 s
   PASS  drc          3 of 3 items passed, 1422 s
   SIGNOFF PASS fold_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Clock tree, from ``make fold_part-route-clock``
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, registers (ns)
     - Skew, registers (ns)
     - Skew, port registers (ns)
     - Worst port register from the mean (ns)
   * - slow
     - 1.581 to 2.043, mean 1.819
     - 0.462
     - 0.204
     - 0.104
   * - typical
     - 1.016 to 1.295, mean 1.159
     - 0.279
     - 0.127
     - 0.068
   * - fast
     - 0.687 to 0.888, mean 0.788
     - 0.202
     - 0.107
     - 0.057

Figures
-------

Setup slack +0.044 ns at slow, hold +0.101 ns at fast, every mode; power on
the workload 20.7 mW; cell area 437,370 um2; 27,832 cells from synthesis.

Sign-off with the full bench
----------------------------

The same database was signed off again from a checkout of ``af58b2f``, with
the bench runs ``dwell_cut``, ``frame_cut`` and ``commit_mid`` and the planted
carry fault (``signoff run signoff/fold_part.toml -j 4 --record``):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1769 s
   PASS  mutants      2 of 2 items passed, 2799 s
   PASS  faults       1 of 1 items passed, 172 s
   SIGNOFF PASS fold_part: 30 passed; not applicable: frozen, rebuilt, levels, record

Coverage is 99.57% of lines and 96.67% of branches, the default mutant draw
catches 26 of 30 and 15 of 20, and IR drop is 0.548 mV on VSS and 0.453 mV on
VDD_ACQ. Every other figure equals the one above.
