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

Seed 1 after the readout reset check and the bridge fix
-------------------------------------------------------

Commit ``cba57f9`` adds two checks to the ``reset_ro+reset_core`` run. The
first asserts ``ro_rst_n`` with ``clk_ro`` stopped, and ``RO_DROP`` must read 0
at once, since the reset acts asynchronously. It catches ``rst_sync.sv:14``:
a scratch copy of the RTL with that synchronizer stage's reset removed failed
the new check (``RO_DROP`` read 71, not 0). The second pulses ``core_rst_n``
for 2 to 30 ns while a write of ``WIN`` waits on the core side. It was
written against ``sync_2ff.sv:15``, and it failed on the design itself: 45 of
48 such writes ended with ERROR and still took effect. Commit ``2ba2d6b``
fixes the bridge (doc/design_review.rst, item T1), and the check passes.

``signoff run signoff/NAME.toml --only bench,coverage,mutants --seed 1``
from a checkout of ``2ba2d6b`` (``-j 4`` at the top, ``-j 3`` at the
partition, beside the top's flow):

.. list-table::
   :header-rows: 1

   * - Level
     - All (of 30)
     - Control (of 20)
     - Verdict
   * - hawfinch
     - 25 caught, 5 survived, 3 equivalent (83.3%)
     - 18 caught, 2 survived, 3 equivalent (90%)
     - **fail** (bar 85%)
   * - fold_part
     - 27 caught, 3 survived, 2 equivalent (90%)
     - 14 caught, 6 survived, 5 equivalent, 1 set aside (70%)
     - pass

``rst_sync.sv:14`` is now caught by ``reset_ro+reset_core``. With the fixed
bridge, ``sync_2ff.sv:15`` is proved equivalent, because the core side no
longer leaves its down state on the request synchronizer's reset value. The
draw replaced it with another mutant, which a run caught.

The five survivors at the top, and why no test through the ports catches
them. Each reason comes from reading the RTL; no run shows it:

* ``loop_ctl.sv:60``, bit 16 of ``integral_y_sum`` stuck at 0 at the
  saturation compare only. For a 25-bit signed sum, ``value > 0x7FFFFF``
  holds when bit 24 is 0 and bit 23 is 1, so bit 16 cannot change the result.
  The mutant is equivalent, but the tool's proof did not finish at the top's
  size.
* ``ev_fifo.sv:284``, ``!sram_pending`` stuck at 1 in ``bist_drained``. The
  word in flight is still captured and counted, and the March test still
  waits for ``read_idle``. At most the FIFO's hand-over to BIST comes one
  cycle earlier, in one alignment of the last read. The interface document
  does not specify BIST's length to the cycle, so no check of it is
  specified.
* ``part_bist.sv:165``, the bank port's read enable stuck at 1 in the lane
  step. With the write enable high as well, the macro writes through, and
  the lane check reads the word again before it compares.
* ``sram_1p_256x64.sv:21`` (``A_BIST_REN`` stuck at 1) and ``clk_gate.sv:10``
  (the FIFO port clock's enable stuck at 1). These change only idle macro
  pins and power. At the partition's size they are set aside, but at the
  top's size the analysis does not finish.

Open
----

The bench may not reach inside the design, so it cannot plant an SRAM fault,
and the BIST survivors stay. Seed 1 at the top stays below the bar, at 25 of
30 against 26. The five survivors above are the reason.

Seeds 2 and 3 at the top were run again from a checkout of ``cfba0b8``,
which has the RTL and bench of ``2ba2d6b`` (``--only bench,coverage,mutants
--seed N -j 3``). Both pass: seed 2 catches 28 of 30 (1 equivalent) and
14 of 20 in control. Seed 3 catches 27 of 30 (4 equivalent, 1 set aside)
and 17 of 20 in control. The partition at seeds 2 and 3 was not run again.

Partition seeds 2 and 3 on the current bench
--------------------------------------------

The partition's draws at seeds 2 and 3 were run again on the bench of
``b736cff`` (RTL and bench as in ``2ba2d6b`` and ``cba57f9``), with
``signoff run signoff/fold_part.toml --only bench,coverage,mutants -j 4
--seed N``, beside the partition's flow of the clean build. Both pass:

.. list-table::
   :header-rows: 1

   * - Seed
     - All (of 30)
     - Control (of 20)
     - Verdict
   * - 2
     - 29 caught, 1 survived, 2 equivalent (96.7%)
     - 15 caught, 5 survived, 2 equivalent, 2 set aside (75%)
     - pass
   * - 3
     - 27 caught, 3 survived, 2 equivalent (90%)
     - 17 caught, 3 survived, 5 equivalent (85%)
     - pass

The survivors at seed 2 are ``lane_inc.sv:82`` (a lane counter's bit 8
stuck at 1 at a carry gate) and, in control, ``bank_ctl.sv:54``,
``part_bist.sv:110``, ``search.sv:290``, ``search.sv:300`` and
``slot_pipe.sv:83``. At seed 3 they are ``part_bist.sv:133`` (bit 4 of the
pattern index), a bit of a slot multiplier's partial sum and
``slot_pipe.sv:83``, and in control ``search.sv:318``, ``part_bist.sv:133``
and ``part_in.sv:150``. They were listed from the tool's notes and not
analysed further in this run.

Default draw after the carry dwell
----------------------------------

Commit ``0a1a786`` adds a last dwell to the hypotheses run. Hypothesis 0
takes a burst of 1,321 events (bits 10, 8, 5, 3 and 0 set) on window pixel
29 in its slot 4, a lane-0 slot, and wins the tie, so ``RESULT_PEAK`` gives
that slot sum. The search adds pixel 29 after an odd number of words, so a
wrong bit 10 in lane 0's adder no longer cancels out over the dwell. It was
written against the partition's survivor ``search.sv:194`` (bit 10 of lane
0's low sum inverted), which the run 16 sign-off left.

The mutant's own run, ``+test=hypotheses +signoff_mutant=28`` on the
sign-off's mutant bench of the run 16 build, fails with ``segment 35:
register 038 reads 00000d29, expected 00000529``. The unmutated benches of
both levels pass the run. Then ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 3`` on ``0a1a786`` at both levels, at
the default seed:

.. list-table::
   :header-rows: 1

   * - Level
     - All (of 30)
     - Control (of 20)
     - Coverage (lines, branches)
   * - hawfinch
     - 29 caught, 1 survived, 5 equivalent (96.7%)
     - 19 caught, 1 survived, 1 set aside (95%)
     - 98.51%, 97.37%
   * - fold_part
     - 27 caught, 3 survived, 2 equivalent (90%)
     - 15 caught, 5 survived, 5 equivalent (75%)
     - 99.57%, 97.14%

The bench took 19.3 s of RTL simulation at the top (all twelve runs) and
15.4 s at the partition.

The survivors. Each reason comes from reading the RTL; no run or proof
shows it, and the tool's proof did not decide any of them:

* Top, ``bank_ctl.sv:119``, ``mem_enable & read_enable`` stuck at 1 in a
  bank's ``read_done``. ``read_done`` then also rises after cycles with no
  read, and ``read_data`` of that hypothesis loads the SRAM output then too.
  Every use of ``read_data`` (the ring's accumulate, the stream's count and
  the BIST compare) comes in the cycle after a real read, whose load is the
  same with and without the mutant, so no output changes.
* Top, ``fold_if.sv:211``, ``part_dw_end`` never reset (control draw). The
  register differs only from a reset's assertion to the next ``clk_core``
  edge, when it loads ``cmd_end``, which the reset holds at 0. The same reset
  clears ``clamp_open`` and ``part_rst_n_reg`` at once (in test mode
  ``part_rst_n`` is the core reset itself), so the partitions see the bit
  only through a closed hold clamp and while in reset.
* Partition, ``slot_pipe.sv:77``, ``have_prev`` never reset. After each
  power-up the top writes every period into the partition before
  ``stat_acq_on`` rises, and a period write restarts that hypothesis's
  tracker, which clears ``have_prev``. Events reach a partition only while
  ``stat_dwell`` is high, and no dwell opens before ``stat_acq_on``.
* Partition, ``part_bist.sv:102``, ``start`` inverted in the ``element``
  logic. ``element`` is then cleared in every idle cycle without a start, and
  keeps that 0 when the start comes. It differs only if a start arrives in
  the first idle cycle after a test, and the top sends a new start only
  after a new write of ``BIST.START``.
* Partition, ``slot_mult.sv:107``, a sum bit of the quotient multiplier's
  partial-sum tree. It is value-dependent, like the seed-1 multiplier bits
  above, and no value case for it was made.
* Partition, ``part_bist.sv:71``, ``has_read`` stuck at 0 (control draw).
  The March test then only writes, and fault-free SRAM models pass without
  a compare. The bench's lower bound of 10N cycles on BIST is still met,
  because the FIFO SRAM's own March takes that long.
* Partition, control draw: ``part_bist.sv:208`` (``bist_done`` not cleared
  at a start), ``part_bist.sv:172`` (the lane update's enable stuck at 1) and
  ``part_bist.sv:110`` (two mutants of the March step). They were listed
  from the tool's notes and not analysed further.
