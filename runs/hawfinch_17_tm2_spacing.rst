Top run 17: TopMetal2 straps 5 um apart, and a third repair round
==================================================================

Run
---

The kit's recommended rule TM2.bR asks 5 um between TopMetal2 lines where
one of them is wider than 5 um and they run side by side for more than
50 um. The sign-off deck leaves recommended rules out, and the top's grid
broke this one in 41 places: 4 um between the band's VDD_ACQ and VSS trunks
and between the straps of the VDD_ACQ strip beside the keep-out, 2 um
between the channel trunks, and 4.1 um on each side of the 9 um VDD straps
over the north row. The grid of ``13d0585`` keeps every TopMetal2 clearance
at 5 um, lets the channel trunks give way by 1.5 um each on TopMetal2 at the
channel's centre, and makes the north VDD straps 7 um wide (5.1 um clear).
``make tm2-spacing`` (``scripts/tm2_wide_spacing.drc``) judges the rule on
the top's GDS; the kit's own form of it, a separation of the layer from its
own wide part, flags nothing in this KLayout, on the case of
``make tm2-spacing-fails`` as on the layout.

Before routing, the TopMetal2 shapes of the grid were taken from
``2_floorplan.odb`` into a GDS of that layer alone and put through the same
deck, outside the tree: 0 markers for the grid of ``13d0585``, and 41 for
the grid of ``0e64d26`` laid on the same floorplan, the count that the
release 1.2 layout was found to have.

The machine's build folder was empty, so everything was built again, in the
main checkout on 2026-12-26 with eight threads for each flow:

- ``make fold_part-gds fold_part-views`` from 07:24 to 08:44 (partition
  unchanged in its sources; beside it, 07:30 to 07:35, three ``signoff run
  --only bench`` runs of the top's bench).
- ``make signoff SIGNOFF_FLAGS=--record`` from 08:45 on ``13d0585``. The
  partition's sign-off passed beside the top's flow. The top's sign-off
  failed setup (below), and the run was stopped at 11:08, during the own
  checks.
- A third repair round (``95048b2``) on the second round's ``5_route.odb``,
  11:36 to 11:53, by the flow's own extraction and ``eco.tcl`` with round
  number 3, as the rule of ``5_route.odb`` now runs it; then ``make
  hawfinch-gds hawfinch-views`` to 11:58.
- The top's sign-off (``signoff run signoff/hawfinch.toml -j 6 --record``)
  from 11:59, beside the own checks of ``OWN_CHECKS`` in three groups of
  ``make`` runs, then ``targets-bench`` and its twin.

Results of the flow
-------------------

Worst setup and hold slack as the flow reports them (``4_1_cts.log``,
``5_5_repair_N.log``; estimates are after the round's repair and before its
routing):

.. list-table::
   :header-rows: 1

   * - Point
     - Run 16: setup / hold (ns)
     - Run 17
   * - Clock tree, after its repair
     - -0.011 / +0.043
     - -0.011 / +0.043
   * - After detailed routing, before repair (extracted)
     - -0.770 / -0.012
     - -0.854 / +0.014
   * - End of the first round (estimate)
     - +0.019 / +0.078
     - +0.296 / +0.100, 23 resized, 3 buffers, 177 hold buffers
   * - Before the second round (extracted)
     - -0.652 / +0.088
     - -0.228 / -0.021
   * - End of the second round (estimate)
     - +0.252 / +0.100
     - +0.003 / +0.100, 4 resized, 1 buffer, 18 hold buffers
   * - Sign-off after two rounds
     - +0.257 / +0.098
     - -0.095 (2 endpoints) / hold met
   * - Third round: before (extracted), after (estimate)
     -
     - -0.095 / +0.086; +0.202 after three buffers, 4 hold buffers
   * - After the third round's routing (extracted)
     -
     - +0.193 / +0.100

After two rounds the one failing path ran from
``u_fold_if/u_dwell_seq/cfg_copy_index[1]`` to
``u_fold_if/g_part[2].cfg_stage_word[15]``, through cells of drive 1 on
long wires: the flop's Q on 148 fF (0.97 ns), a ``nor2_1`` on 51 fF and an
``o21ai_1`` on 78 fF (1.18 ns). The second round's repair had ended at
+0.003 ns on its estimate, short of its 0.2 ns margin, and its routing took
the rest. In the third round, ``repair_timing`` without the footprint
restriction resized one cell (+0.011 ns), and an ``sg13g2_buf_4`` beside
each of those three drivers took the estimate to +0.202 ns.

The clock tree's and global routing's figures equal run 16's: the grid
change moves no cell.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fold_part: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS hawfinch: 31 passed; not applicable: frozen, rebuilt, record

Both sign-offs wrote runs/signoff.csv (``--record``); the partition's
figures came out equal to those it held.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (release 1.2)
     - Run 17
   * - Setup slack at slow (ns)
     - +0.257
     - +0.193
   * - Hold slack at fast (ns)
     - +0.098
     - +0.100
   * - Power, workload at typ (mW)
     - 113.27
     - 113.27
   * - Static IR drop (mV)
     - VSS 6.03, VDD 3.82, VDD_ACQ 2.54
     - VSS 6.26, VDD 4.22, VDD_ACQ 2.54
   * - Coverage, lines and branches
     - 98.51%, 97.37%
     - 98.51%, 97.37%
   * - Mutants at the default seed (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The VDD drop rose with the north VDD straps narrowed from 9 to 7 um, and
stays under a third of the top's share of the limit (14.4 mV).

TopMetal2 spacing
-----------------

.. code-block:: text

   tm2_wide_spacing: 5583 TopMetal2 polygons, 234 wide parts, 0 TM2.bR markers, 0 in the kit's form
   tm2-spacing: PASS, no TM2.bR marker in hawfinch
   tm2_wide_spacing: 6 TopMetal2 polygons, 6 wide parts, 1 TM2.bR markers, 0 in the kit's form
   tm2_wide_spacing: marker at (12.00, 50.00)
   tm2-spacing: FAIL, 1 TM2.bR markers in tm2_bad
   tm2-spacing-fails: PASS, one marker at the pair 4 um apart over 100 um, none at 5 um or over 40 um

The kit's deck itself (its ``run_drc.py`` with the table ``topmetal2``,
recommended rules on) also gave no marker on the case of
``tm2-spacing-fails``, in a run outside the tree.

The bench's new step
--------------------

``timeout_write`` ends with a core reset half a cycle after a time-out's
edge. ``signoff run signoff/hawfinch.toml --only bench``, each in its own
checkout (07:27 to 07:34):

.. code-block:: text

   bench of 13d0585, RTL as committed:
   PASS  bench        17 of 17 items passed
   bench of 13d0585, pwr_ctl.sv line 91 (pwr_err_event <= 1'b0 in the reset branch) removed:
   FAIL  bench        16 of 17 items passed
     fail run/test=power+timeout_write+power_redo: BENCH FAIL  515375.1 ns timeout_write:
     IRQ after a core reset in the cycle after the time-out: register 00c reads 00000004,
     expected 00000000
   bench of 0e64d26, the same RTL change:
   PASS  bench        17 of 17 items passed

Own checks
----------

Run as three groups of ``make`` runs beside the top's sign-off, then the
checks that read its bench logs:

.. code-block:: text

   fold_part-route-clock, hawfinch-route-clock: PASS
   tm2-spacing, tm2-spacing-fails: PASS
   flat-timing: PASS, 8 runs (setup +0.071 ns in acq, track and mbist; hold +0.097 ns in acq,
     shift and mbist, +0.100 in track); flat-timing-fails: PASS
   scan-trace: PASS, 20 chains; scan-check: PASS; scan-check-fails: PASS
   four-state-turnover, -track, -dwell, -timeout: PASS, each with its twin;
     four-state-clocks-fails: PASS
   bist-netlist: PASS; bist-netlist-fails: PASS
   targets-bench: PASS, 3 figures; targets-bench-fails: PASS
   upf-check-final: PASS, both levels; upf-check-fails: PASS
   targets-floorplan, targets-layout, targets-layout-fails: PASS
   targets-clock: PASS (partition port registers -0.227 to +0.077 ns from the top's mean at
     slow); targets-clock-fails: PASS
   boundary-compare: input setup view +1.560, flat +1.214 ns (scan_in); largest difference
     -0.372 ns at rst_n
   handoff-files: commit 95048b2, tree clean, 27 files; handoff-files-fails: PASS
   lef-keepout-fails: PASS
   antenna: deck finished in 1379 s
   antenna_check: FAIL, 4 gates over the ratio limit and 0 other antenna errors (16 items)
     Ant.b_Metal4 337.7 at gates (1452.515, 930.895) and (1452.515, 932.860): inside u_fold3
     Ant.b_Metal4 262.6 at gates (1901.205, 1209.700) and (1901.205, 1211.513): inside the FIFO SRAM
   antenna-fails: PASS

The stricter deck's failure stands as a miss of this build. Both gates lie
inside a black box whose pins the top's wires reach: a partition input of
``u_fold3`` and an input pin of the FIFO SRAM. Sign-off's antenna check
passes. Whether these nets were rerouted by the third round was not found
out.

Not run here: a ``make signoff`` in one sitting on a clean clone, and the
release bars; no release is cut from this build.
