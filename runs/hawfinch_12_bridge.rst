Top run 12: the bridge after a short core reset, and a second repair round that works
=====================================================================================

Run
---

The top from synthesis at commit ``881e348`` (RTL of ``2ba2d6b``), eight
threads, on the partition of run 11. The partition's databases came from the
release 1.0 build, since no partition input changed; its views were written
again. The partition's sign-off with the new bench ran from a checkout of
``2ba2d6b`` (``make signoff``, ``-j 6``): SIGNOFF PASS, 31 checks, setup
+0.044 ns, hold +0.101 ns, 20.72 mW. The top's sign-off ran from a checkout
of ``9106bc8`` (``signoff run signoff/hawfinch.toml -j 8 --record``), and the
project's own checks ran beside it from the same checkout.

Cause
-----

A bench check added in ``cba57f9`` pulses ``core_rst_n`` for 2 to 30 ns while
a write of ``WIN`` waits on the core side. It failed on the frozen RTL: 45 of
48 such writes ended with ERROR and still took effect after the reset. The
bridge's request synchronizer on ``clk_core`` is reset with the core, so
after a short reset it gives 0 for two cycles. The core side then left its
down state before the bus side had seen the reset and dropped its request,
and it executed that request. ``2ba2d6b`` holds the core side down until
the bus side's view of the reset has come back through a ``sync_2ff``. The
same check then passes, in the ``reset_ro+reset_core`` run (doc/spec.rst,
RTL freeze; doc/design_review.rst, item T1).

The new top needed two repair rounds after detailed routing, and two flow
faults showed up on the way:

* The first build stopped in the second round's ``repair_timing`` with
  RSZ-0074 (a route to one pin of five). The first round's detailed
  placement had moved a cell one gcell row below its net's route after
  incremental global routing, so the route that the second round loaded
  missed that pin. Routing every net globally again before the second round
  routed nothing, because global routing skips nets that have wires
  (``cfba0b8``). Estimating the changed nets from placement stopped at once
  with EST-0104 (``8662ede``).
* ``881e348`` keeps incremental global routing and adds a full global route
  of the nets that the round cut, after ``global_route -end_incremental``.
  Only those nets lack wires at that point, so exactly they are routed
  again, and their routes reach every pin for detailed routing and for the
  next round.

The top's first sign-off also failed on ``crossings``: the bridge's new
synchronizer was not listed. ``9106bc8`` adds it to the bridge's entry, and
that sign-off was stopped and run again.

Before and after repair
-----------------------

Setup and hold at slow and fast on the flow's extracted parasitics, as the
repair script reports them (``5_5_repair_N.log``):

.. list-table::
   :header-rows: 1

   * - Point
     - Run 11 setup / hold (ns)
     - Run 12 setup / hold (ns)
   * - After detailed routing, before repair
     - -1.130 / +0.025
     - -0.589 / +0.046
   * - After the first round
     - +0.023 / +0.067 (second round not needed)
     - -0.033 / +0.085 (982 nets routed again)
   * - After the second round, at sign-off
     - (none)
     - +0.207 / +0.095 (106 nets routed again)

The start after detailed routing is 0.54 ns better than in run 11, but it is
still 0.39 ns beyond the 0.2 ns that the closure plan asks for. The worst
endpoint before the second round is the FIFO port clock's gate
(``u_ev_fifo/_919_/GATE``).

Results
-------

.. code-block:: text

   PASS  slack        84 of 84 items passed, 434 s
   PASS  crossings    15 of 15 items passed, 896 s
   PASS  bench        17 of 17 items passed, 934 s
   PASS  lvs          11 of 11 items passed, 1117 s
   PASS  ir           3 of 3 items passed, 1080 s
   PASS  mutants      2 of 2 items passed, 1810 s
   PASS  drc          3 of 3 items passed, 2590 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 653 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=22343 ... cell_area_um2=5.5394e+05 wire_length_um=1.948e+06 power_mw=112.26 period_ns=7.142 setup_slack_ns=0.20666 hold_slack_ns=0.09488 timed_endpoints=57668 ...
   SIGNOFF PASS hawfinch: 31 passed; not applicable: frozen, rebuilt, record

IR drop at the top is VSS 4.41 mV, VDD 2.90 mV and VDD_ACQ 2.57 mV (share
14.4 mV), against 6.16, 6.47 and 2.57 mV in run 11. Power is 112.26 mW
(113.91 in run 11). Coverage is 98.4% of lines and 97.3% of branches. The
default mutant draw catches 29 of 30 and 17 of 20 in control. DRC and LVS
are clean with no waiver. The record check is not applicable, because this
run wrote the figures, so a run without ``--record`` on these databases
compares against them.

Own checks on the run 12 netlists and databases, from the same checkout:

.. code-block:: text

   scan-trace: PASS, 20 chains
   scan-check: PASS, shift and capture (shift 2215 s)
   scan-shift (stuck): PASS, chains [0, 9] failed where [0, 9] were broken
   scan-capture (clamp_open): PASS, the broken run shows 306 unknown flops and latches and 16 unknown outputs
   four-state-turnover: PASS, 14145 core cycles; its twin: PASS
   four-state-track: PASS, 8035 core cycles; its twin: PASS
   four-state-dwell: PASS, 4722 core cycles; its twin: PASS
   four-state-timeout: PASS, 7551 core cycles; its twin: PASS
   four-state-clocks-fails: PASS, 3 clk_ro and 1 hclk storage bits named
   bist-netlist: PASS, 5593 core cycles; bist-netlist-fails: PASS
   bench_figures: PASS, 3 figures (660, 500, 39); targets-bench-fails: PASS
   hawfinch-route-clock: partitions' registers within -0.006 to +0.028 ns of the clk_core mean
   sdc-exceptions (5_route.sdc, run by hand): PASS, the same 11 exceptions as synthesis

The layout picture, doc/images/hawfinch_route.png, is the flow final report's routing image of this run.

Unchecked and open
------------------

* The stricter antenna deck passed on this GDS (``make antenna``, deck 1984 s):
  highest ratio 209.4 at Ant.b_Metal4, four gates between the deck's limit
  and 220, and ``antenna-fails`` flagged its bad input. ``make flat-timing``
  had passed four of its eight runs when this record was written (acq and
  track: setup +0.071 ns at slow, hold +0.095 ns at fast); the shift and
  mbist runs, its twin, upf-check-final, the ``targets-floorplan``,
  ``-layout`` and ``-clock`` checks, boundary-compare and handoff-files had
  no result then. Their last results are those on run 11.
* The two repair rounds were run by hand with the flow's own commands, so
  that the first round's database could be kept for study. The make rule
  runs the same commands, and its exception check on ``5_route.sdc`` was run
  by hand (PASS).
* This is not a clean-checkout build. Release 1.0 (runs/release_1_0.rst) is
  the last clean-checkout ``make signoff``, and it holds the RTL of
  ``8047d92``.
* Detailed routing still starts 0.59 ns short, and two repair rounds close
  it.
* Top seed 1 of the mutant draw stays at 25 of 30 (runs/mutant_seeds.rst).
