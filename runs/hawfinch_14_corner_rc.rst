Top run 14: wire capacitance fitted at each corner, and setup repair with a margin
==================================================================================

Run
---

A worktree of ``main`` with commit ``f00ec4c`` on top: the top's flow with
``TOP_LAYER_RC = fit`` as the default, ``flow/hawfinch/layer_rc.tcl`` giving
each corner its own fitted capacitances, and ``SETUP_SLACK_MARGIN = 0.2``
for the repair after the clock tree and at global routing. In the commit
that lands this record, both settings are the option ``TOP_LAYER_RC = fit``
and not the default, for the antenna result below. It started from
the synthesized netlist and the partition (databases, views, GDS and its
SIGNOFF PASS report) of the release 1.1 build, copied, and ran the top from
the floorplan to GDS with ``make hawfinch-gds`` on eight threads, as release
1.1 did, from 05:05 to 06:53 on 2026-12-24. Then, on the merge of ``main``
at ``2f28c2e`` (the LEF keep-out step), ``make hawfinch-views``, and
``signoff run signoff/hawfinch.toml -j 6 --record`` beside the project's own
checks in the order of ``make signoff``. The partition was not run again.

This is the third attempt at the closure plan's aim for the top: setup
within about 0.2 ns of zero after detailed routing and before any repair
round, so that repair fixes the difference between estimate and extraction
and not the floorplan. Run 10 placed the configuration registers by data
flow; run 13 replaced the platform's wire table by one fitted to the
extraction.

Causes and fixes
----------------

Run 13 left two causes, read from its databases:

* **The estimate still missed per net.** On run 13's worst path after
  detailed routing (``cfg_copy_index[1]`` to ``cfg_stage_word[20]`` of
  partition 3), global routing's estimate gave +0.037 ns and the extraction
  -0.372 ns. The clock's launch moved by 0.061 ns; the rest came from the
  data path, where weak drivers (``sg13g2_nor2_1``, ``inv_1``, ``a21o_1``)
  with slews of 0.6 to 1 ns meet nets whose extracted capacitance differs
  from the estimate by up to a third in either direction (``_1959_/Y``:
  0.076 pF extracted, 0.057 estimated, 0.829 ns against 0.664 ns of delay),
  plus wire resistance that the estimate put at almost nothing. No table
  removes such errors; a setup margin in the repair on estimates covers
  them. The margin is 0.2 ns, the same as the repair rounds after
  extraction use.
* **Hold started 26 ps short.** Run 13 gave every corner the slow corner's
  fitted values, but the extraction at the fast corner gives every layer
  about 0.79 of the slow value (fit on the release 1.1 final database:
  Metal5 1.592e-4 pF/um at fast against 2.026e-4 at slow). The fast-corner
  estimates were therefore too heavy, and hold looked better than it was.
  Each corner now takes its own fit.

The fits, from ``scripts/layer_rc_fit.py`` on the release 1.1 final
database and each corner's SPEF (8,800 nets of 50 um or more), in pF/um:

.. code-block:: text

   corner  Metal2     Metal3     Metal4     Metal5     mean (placement)
   slow    1.436e-04  1.878e-04  1.844e-04  2.026e-04  1.854e-04
   typ     1.282e-04  1.677e-04  1.647e-04  1.809e-04  1.655e-04
   fast    1.128e-04  1.476e-04  1.449e-04  1.592e-04  1.457e-04
   platform 1.691e-04 1.828e-04  1.665e-04  8.574e-05  1.731e-04 (every corner)

``make hawfinch-layer-rc-fit`` now prints the fit for all three corners.

Before and after repair
-----------------------

Worst setup and hold slack as the flow reports them: the repair after the
clock tree (``4_1_cts.log``), global routing's repair on estimates
(``5_1_grt.log``), and the repair rounds on extracted parasitics
(``5_5_repair_N.log``; "before" is read on the extraction, and a round's own
end figure is an estimate for the nets that it changed).

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.1, platform table: setup / hold (ns)
     - Run 13, slow fit at every corner
     - Run 14, fit per corner, margin 0.2 ns
   * - Clock tree, after its repair
     - +0.079 / +0.050
     - +0.218 / +0.033
     - +0.237 / +0.049
   * - Global routing, before its repair
     - -0.383
     - -0.398
     - -0.194 (``B_MEN`` of the FIFO SRAM)
   * - Global routing, after its repair
     - +0.137, 1 resized, 7 hold buffers
     - +0.016, 8 resized, 52 hold buffers
     - +0.089, 18 resized, 15 hold buffers; no overflow
   * - **After detailed routing, before repair**
     - **-0.589 / +0.046**, 27 endpoints, 10 nets over a slew or
       capacitance limit
     - **-0.372 / -0.026**, 15 endpoints
     - **-0.152 / +0.040**, 5 endpoints (all ``B_MEN``), no net over a
       limit
   * - End of the first round (estimate)
     - +0.205 / +0.100, 982 nets routed again
     - +0.201 / +0.100, 2,755 nets routed again
     - +0.207 / +0.100, 13 resized, 21 hold buffers, 1,313 nets routed
       again
   * - Before the second round (extracted)
     - -0.033 / +0.085
     - not run
     - +0.135 / +0.078; the round found nothing to repair
   * - Sign-off
     - +0.207 / +0.095
     - not run
     - +0.135 / +0.078

After detailed routing the worst endpoint is the FIFO SRAM's read enable
(``u_ev_fifo/u_sram/u_macro/B_MEN``, -0.152 ns), the path of release 1.1's
worst, now 0.44 ns better. The configuration copy into the partitions,
run 13's worst, no longer appears among the five worst ``clk_core``
endpoints: the next are ``sram_pending`` (+0.076), ``event_track``
(+0.177), ``flushing`` (+0.183) and the FIFO's clock gate (+0.195). One
repair round closes the top; the second found nothing to do.

Results
-------

``signoff run signoff/hawfinch.toml -j 6 --record``, 07:01 to 07:59:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 707 s
   PASS  ir           3 of 3 items passed, 1223 s
   PASS  mutants      2 of 2 items passed, 2639 s
   PASS  drc          3 of 3 items passed, 2863 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawfinch: 31 passed; not applicable: frozen, rebuilt, record

Every check passed: lock, design, size, structure, equiv, antenna,
placement, grid, bench, crossings, parasitics, electrical, corners, slack,
coverage, routing, macros, power, lvs, clocks, constrained, sdc, exceptions,
ir, gatesim, rtl, mutants, drc, levels, goals and faults. ``levels`` read
the partition's SIGNOFF PASS of the release 1.1 build, whose files this run
copied unchanged. ``--record`` wrote the figures to the worktree's
runs/signoff.csv, so ``record`` was not compared in this run. That file was
not committed: the default flow stays that of release 1.1, whose figures
runs/signoff.csv keeps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (hawfinch run 12)
     - Run 14
   * - Setup slack at slow (ns)
     - +0.207
     - +0.135 (``win_x[4]`` to ``B_MEN`` of the FIFO SRAM, acq and track)
   * - Hold slack at fast (ns)
     - +0.095
     - +0.078 (``event_data[9]`` to ``A_DIN[9]`` of the FIFO SRAM)
   * - Repair rounds after detailed routing
     - two
     - one (the second found nothing)
   * - Cell area (um2)
     - 553,940
     - 560,042 (+1.1%)
   * - Wire length (um)
     - 1,947,960
     - 1,960,110
   * - Power, workload at typ (mW)
     - 112.26
     - 112.36
   * - Static IR drop (mV)
     - VSS 4.41, VDD 2.90, VDD_ACQ 2.57
     - VSS 4.06, VDD 2.74, VDD_ACQ 2.57
   * - Mutants at the default seed (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - DRC, LVS
     - clean, no waiver
     - clean, no waiver

The setup margin costs 1.1% of cell area and 0.1 mW; the final setup
slack is 0.07 ns below release 1.1's, whose second repair round worked on a
path that started 0.59 ns short.

Own checks
----------

The own checks ran one after another beside the sign-off, as ``make
signoff`` runs them, from 07:00 to 08:58. All passed except ``antenna``:

.. code-block:: text

   hawfinch-views: lef_keepout: PASS, 7 obstruction rectangles opened at the keep-out
   scan-trace: PASS, 20 chains
   scan-check: PASS, shift and capture (scan-shift 1258 s, scan-capture 432 s)
   scan-check-fails: PASS (chains [0, 9] failed where broken; clamp_open: 84 unknown flops
     and latches, 16 unknown outputs)
   four-state-turnover, -track, -dwell, -timeout: PASS (14145, 8035, 4722, 7551 core cycles),
     each twin PASS; four-state-clocks-fails: PASS
   bist-netlist: PASS, 5593 core cycles; bist-netlist-fails: PASS
   flat-timing: PASS, 8 runs (setup +0.071 ns in acq, track and mbist; hold +0.078 ns in all
     four modes); flat-timing-fails, flat-timing-partial-fails: PASS
   antenna: deck finished in 1627 s
   antenna_check: Ant.b_Metal4 ratio 237.3 over 220 at gate (1452.515, 930.895) and (1452.515, 932.860)
   antenna_check: Ant.b_Metal4 ratio 245.5 over 220 at gate (1452.515, 1320.020) and (1452.515, 1321.985)
   antenna_check: Ant.b_Metal4 ratio 253.1 over 220 at gate (1901.205, 1209.700) and (1901.205, 1211.513)
   antenna_check: FAIL, 6 gates over the ratio limit and 0 other antenna errors
   antenna-fails: PASS
   upf-check-final, upf-check-fails: PASS
   targets-floorplan: FLOORPLAN PASS at both levels; targets-layout: LAYOUT PASS; twin PASS
   targets-clock: PASS (partition port registers -0.146 to +0.178 ns from the top's mean at
     slow); twin PASS
   boundary-compare: input setup view +1.252, flat +1.111 ns; largest difference -0.404 ns
     at rst_n
   handoff-files: wrote 27 files (tree dirty: the run's uncommitted record); twin PASS
   lef-keepout-fails: PASS
   targets-bench: PASS, 3 figures; targets-bench-fails: PASS

Read on the final databases after the run (the nearest input pins to each
marker): four of the six gates are the input of the partition's hold delay
cell ``hold7709`` (``sg13g2_dlygate4sd3_1``) on ``scan_in[1]``, in
``u_fold3`` and in ``u_fold1``, about 17 um inside the partition's edge
behind the pin at x = 1452 um. The other two lie inside the FIFO SRAM
macro at (1901.2, 1209.7) um, about 48 um from its address pins
(``A_ADDR[2]``, ``A_BIST_ADDR[2]``; which pin was not told apart), the place
of release 1.1's highest ratio (209.4, within 220). Neither the partition's
abstract nor the SRAM's LEF carries antenna values, so the flow's own
antenna repair cannot see these gates, and the rerouting of this run
lengthened the Metal4 that reaches them. This is the miss that ``make
antenna`` exists to catch; it was not repaired in this run.

Not covered
-----------

The partition was not run again: it does not use the top's wire table, and
its files are those of the release 1.1 build. This run is not a release:
it started from the release build's synthesized netlist rather than from a
clean checkout, and ``signoff run --release`` was not run on it. The
stricter antenna deck and the other own checks ran on this build as listed
above. The fitted table was fitted on the release 1.1 build's wiring, which
the fit itself changes a little; it was not fitted again on run 14.

The README's layout picture stays that of top run 12, the layout of the
default flow.

Judgement
---------

With the option, the aim is met: after detailed routing and before any repair, setup is
-0.152 ns (aim: within about 0.2 ns of zero), against -0.589 ns in release
1.1 and -0.372 ns in run 13, and hold starts at +0.040 ns. Of the three
attempts on this aim, run 10 (the configuration registers placed by data
flow) moved the worst path without closing the gap, run 13 removed the
systematic part (Metal5's capacitance), and run 14 the per-corner hold
error and the per-net remainder, with a margin that the measured remainder
justifies. The flow's estimates at global routing and the extraction now
differ by 0.24 ns on the worst path (+0.089 against -0.152), against
0.73 ns with the platform's table.

The stricter antenna deck, one of the project's own checks, fails on this
run, so the settings land as the option ``TOP_LAYER_RC = fit`` and the
default flow stays that of release 1.1. To make them the default, the three
places above need diodes whose connection the stricter deck counts at
Metal4 (or routing that keeps those nets short on Metal4), in the flow or as
an ECO stage on the routed database, and then a full run with its own
checks.
