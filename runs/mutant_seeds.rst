Mutant draws at seeds 1 to 3
============================

Run
---

``signoff run signoff/NAME.toml --only bench,coverage,mutants -j 3 --seed N``
for N = 1, 2 and 3 at both levels, from a checkout of ``af58b2f`` (the bench
with the runs ``dwell_cut``, ``frame_cut`` and ``commit_mid``). The default
draw is judged in every full sign-off run. The bars are 85% for the draw of
all mutants and 70% for the control draw.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - All (of 30)
     - Control (of 20)
     - Verdict
   * - hawfinch
     - 1
     - 23 caught, 7 survived, 2 equivalent (76.7%)
     - 18 caught, 2 survived, 3 equivalent (90%)
     - **fail**
   * - hawfinch
     - 2
     - 28 caught, 2 survived, 1 equivalent (93.3%)
     - 14 caught, 6 survived (70%)
     - pass
   * - hawfinch
     - 3
     - 26 caught, 4 survived, 4 equivalent, 1 set aside (86.7%)
     - 17 caught, 3 survived, 3 equivalent, 1 set aside (85%)
     - pass
   * - fold_part
     - 1
     - 24 caught, 6 survived, 2 equivalent (80%)
     - 14 caught, 6 survived, 5 equivalent, 1 set aside (70%)
     - **fail**
   * - fold_part
     - 2
     - 29 caught, 1 survived, 2 equivalent (96.7%)
     - 15 caught, 5 survived, 2 equivalent, 2 set aside (75%)
     - pass
   * - fold_part
     - 3
     - 27 caught, 3 survived, 2 equivalent (90%)
     - 17 caught, 3 survived, 5 equivalent (85%)
     - pass

Seed 1 survivors
----------------

Seed 1 stays below the bar at both levels. The reasons below come from
reading the RTL against the bench, not from a run that confirms them. No
survivor was removed by changing the design or the draw.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why the bench misses it
   * - hawfinch
     - ``ev_fifo.sv:284``, ``!sram_pending`` stuck at 1 in ``bist_drained``
     - needs a BIST start in the cycle in which a FIFO SRAM read is in
       flight, which no run arranges
   * - hawfinch
     - ``part_bist.sv:165``, port read enable stuck at 1 in the lane step
     - extra SRAM reads change no data
   * - hawfinch
     - ``loop_ctl.sv:60``, bit 16 of ``integral_y_sum`` stuck at 0
     - seen only when the y integrator saturates, which takes more tracking
       frames than a bench run allows
   * - hawfinch
     - ``sync_2ff.sv:15`` (AHB request) and ``rst_sync.sv:14`` (``clk_ro``
       reset), a synchronizer stage never reset
     - the bench's two-state simulation starts the stage at 0, and its
       clocks flush it before the first access
   * - hawfinch
     - ``sram_1p_256x64.sv:21``, ``A_BIST_REN`` stuck at 1
     - the macro ignores it while ``A_BIST_EN`` is low, and extra reads in
       BIST change no data
   * - hawfinch
     - ``clk_gate.sv:10``, the FIFO port clock's enable stuck at 1
     - the port clock then runs while the port is idle, which changes power
       only
   * - hawfinch
     - ``dwell_seq.sv:250`` (``pick_done`` case) and ``fold_if.sv:313``
       (``best_found`` stuck at 1), control draw
     - not analysed
   * - fold_part
     - ``part_bist.sv:72``, ``:79``, ``:83``, ``:90``, ``:115`` and ``:172``
       (write step, last address, lane pattern bit 4, second operation, lane
       update)
     - each weakens the BIST sequence, which still passes on fault-free
       SRAM models. The bench drives only the block's ports, so it has no
       faulty memory to find
   * - fold_part
     - ``sram_1p_256x64.sv:21`` and ``bank_ctl.sv:46``, read enable stuck at 1
     - extra SRAM reads change no data
   * - fold_part
     - ``slot_mult.sv:64`` (bit 0 of ``a``) and ``slot_mult.sv:107`` (bit 8
       of a partial sum)
     - value-dependent bits of the multipliers that the bench's periods and
       reciprocals do not set
   * - fold_part
     - ``search.sv:195`` (``high[0]`` of one lane) and ``part_in.sv:67``
       (``clear_done`` inverted in ``fold_open``)
     - not analysed

Seed 1 after the new value cases
--------------------------------

Commit ``ea0ec46`` adds dwells to the bench's hypotheses and edges runs. Two
short dwells step hypothesis 0 to the periods 1,808,395 and 1,434,359, whose
quotient and phase land at the edges of the slot multiplier, and the
saturation dwell of the edges run lifts a slot sum of hypothesis 1 past 16
bits. The values were found with a bit-exact Python copy of ``slot_mult``
outside the project. ``signoff run signoff/fold_part.toml --only
bench,coverage,mutants --seed 1 -j 2`` then passes with 27 of 30 (24 before)
and 14 of 20. ``slot_mult.sv:107`` and ``slot_mult.sv:64`` are caught by the
hypotheses run and ``search.sv:195`` by the edges run. The top at seed 1
(``--only mutants --seed 1 -j 5``) still fails, with 23 of 30 and 18 of 20,
because no top-level test was added. From reading, ``loop_ctl.sv:60`` cannot
change an output: the saturation compare uses only bits 24 and 23 of the
sum. The mutant was not proved equivalent by a run. ``part_in.sv:67``,
``fold_if.sv:313``, ``ev_fifo.sv:284`` and the two synchronizer stages were
not analysed further.

Open
----

The bench may not reach inside the design, so it cannot plant an SRAM fault,
and the BIST survivors stay. Seed 1 at the top stays below the bar.
