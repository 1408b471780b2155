Top run 11: the flow times clk_core as sign-off does
====================================================

Run
---

The whole top from synthesis at commit ``2b88a1c``, eight threads, in about
1.5 hours, on the partition of run 11. Sign-off ran from a checkout of
``e8d1f76`` (``signoff run signoff/hawfinch.toml -j 8 --record``) after the
partition's full run from ``af58b2f``, which gave SIGNOFF PASS (30 checks,
setup +0.044 ns, hold +0.101 ns, 20.73 mW).

Cause
-----

Sign-off's ``acq`` constraints on run 10's database and the flow's own
extraction gave the same -0.417 ns on the configuration copy, so the
parasitics were not the difference. The flow's written constraints were.
The read pointer's bound names its nine synchronizer flops. The flow's scan
swap replaces those flops, and from the floorplan on every stage's SDC
carried the bound as ``set_max_delay -ignore_clock_latency 7.142 -from
[get_clocks clk_core]``, with no ``-to``. It covered every clk_core path, and
it ignored clock latency and the 0.215 ns uncertainty. The flow's repair
therefore never saw the copy index arrive 0.5 ns late from behind its clock
gate, and it left weak cells on that path (a ``nor2_1`` driving 90 fF).
Runs 09 and 10 were both built this way.

Fix
---

The flow's SDC, which is generated from the ``acq`` constraints, now bounds
every clk_core to clk_ro path at 7.142 ns instead of naming the flops. That
is tighter than sign-off's 10 ns on the other crossings, and no other
exception names a cell. ``scripts/sdc_exceptions.py`` compares the
exceptions of each stage's written SDC with synthesis's, after the
floorplan, placement, the clock tree, global route, repair and the final
stage, and stops the flow on any difference. ``make sdc-exceptions-fails``
shows it failing on run 10's form, in CI. The post-route repair also puts a
buffer or a delay cell in front of any endpoint that ``repair_timing`` leaves
with a hold miss (none was left in this run).

Results
-------

.. code-block:: text

   PASS  slack        84 of 84 items passed, 652 s
   PASS  clocks       44 of 44 items passed, 812 s
   PASS  lvs          11 of 11 items passed, 1172 s
   PASS  ir           3 of 3 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 2655 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 740 s
   figures: ... power_mw=113.91 period_ns=7.142 setup_slack_ns=0.023258 hold_slack_ns=0.06691 ...
   SIGNOFF PASS hawfinch: 31 passed; not applicable: frozen, rebuilt, record

IR drop at the top is VSS 6.16 mV, VDD 6.47 mV and VDD_ACQ 2.57 mV (share
14.4 mV), worst in the band at (2317.7, 1852.6) um, against 4.09 and 3.41 mV
in run 10. Power is 113.91 mW. The first full run of this database failed
only on the stale pending row and on the clamp fault, whose clean copy
lacked the four-state folder's large files; ``e8d1f76`` prepares them again
when any is missing, and the run above is the one after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 10 setup (ns)
     - Run 11 setup (ns)
     - Source
   * - Clock tree
     - +0.144 (sign-off SDC)
     - +0.112 (hold +0.047)
     - the flow's repair after the tree, now with sign-off's timing
   * - Global route
     - -0.012
     - -0.241 before repair, +0.025 after
     - the flow's repair; no overflow, Metal3 33.2%
   * - Detailed route
     - -1.052
     - -1.130 (-0.907 once 15 nets over their slew or capacitance limit and
       three FIFO SRAM inputs were repaired)
     - the first repair round, before it
   * - Repair round 1
     - +0.004 (widened bound)
     - +0.218 after repair, +0.023 once 1,872 nets were routed again
     - the second round found nothing to repair
   * - Sign-off
     - -0.417 (hold -0.007)
     - +0.023 (hold +0.067)
     - ``signoff``

The detailed route still starts about 1.1 ns short, against the aim of
0.2 ns. The worst endpoints then are the FIFO SRAM's inputs at the spine's
east end and the band's multiplexer nets, whose extracted load is well above
the global-route estimate. One repair round closed them (15 nets repaired for
slew, three buffers at SRAM pins, then 14 cells resized and one buffer for
setup), so the difference is still repaired by the flow and not removed in
the floorplan.

Own checks on the run 11 netlists, from ``e8d1f76``: scan-check (20 chains,
shift and capture, 1,947 s), four-state track, dwell, timeout and turnover
with their twins, bist-netlist and its twin, flat timing (setup +0.023 ns at
slow, hold +0.067 ns at fast, every net whole), the stricter antenna deck
(two gates at 206.6, within 220), boundary-compare (the view is optimistic
by at most 0.244 ns at setup and 0.005 ns at hold through the inputs of
``u_fold2``, and 0.385 ns on ``rst_n`` alone), upf-check-final,
targets-floorplan, targets-layout, targets-clock (clk_core insertion 2.657
to 3.380 ns at slow, skew 0.723 ns over the registers of both levels, and
every partition's port registers within -0.086 to +0.143 ns of the top's
mean) and handoff-files all
pass.

Release bars
------------

``signoff run signoff/NAME.toml --release`` at both levels on the same
databases, from a checkout of ``e8d1f76``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hawfinch: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS fold_part: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.0 also needs one ``make signoff`` from a clean checkout, which was
not run, so no release is declared.
