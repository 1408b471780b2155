Top run 13: wire capacitance fitted to the extraction (experiment)
==================================================================

Run
---

An experiment on the top, not a release. A worktree of ``b736cff`` with
``LAYER_PARASITICS_FILE`` set to ``flow/hawfinch/layer_rc.tcl`` in the
floorplan section of the top's configuration, which is what
``TOP_LAYER_RC = fit`` sets in ``90d3bea`` (the file's values are the same;
only its comments differ). It started from the synthesized netlist and the
partition views of the release 1.1 build, and ran the floorplan to detailed
routing and the repair rounds with ``HAWFINCH_CORES=4``, beside the release
build's sign-off. Release 1.1 ran its top flow on eight threads, so the
routing of the two runs also differs by thread count.

Cause
-----

In the release 1.1 build (and run 12), the top's setup after global
routing's repair was +0.137 ns, and after detailed routing, on extracted
parasitics, -0.589 ns, before two repair rounds closed it. The worst path
after detailed routing runs from ``u_ahb_regs/win_x[2]`` through the window
filter and the FIFO's ``read_issue`` to ``B_MEN`` of the FIFO SRAM. On that
path four small drivers (``sg13g2_inv_1``, ``sg13g2_buf_2``) drive long
nets. Their wire capacitance at the slow corner, read with ``report_net``
on the database of global routing (estimated) and of detailed routing
(extracted):

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Estimated (pF)
     - Extracted (pF)
   * - ``win_x[2]`` (``u_ahb_regs/_2849_``, inv_1)
     - 0.0459
     - 0.1084
   * - ``u_win_filter/_0399_`` (``_0802_``, inv_1)
     - 0.0254
     - 0.0729
   * - ``u_ev_fifo/net8505`` (``place8506``, buf_2)
     - 0.0693
     - 0.1408
   * - ``u_ev_fifo/read_issue`` (``_836_``, inv_1)
     - 0.0395
     - 0.1070

``scripts/layer_lengths.py`` reads each signal net's routed length on each
layer from the routed database, and ``scripts/layer_rc_fit.py`` fits the
nets' extracted capacitance (the slow corner's SPEF of the flow's first
extraction) against those lengths. Over the 8,806 nets of 50 um or more:

.. code-block:: text

   Metal2: fit 1.421e-04 pF/um, platform 1.691e-04, ratio 0.84, routed 238.3 mm
   Metal3: fit 1.871e-04 pF/um, platform 1.828e-04, ratio 1.02, routed 441.9 mm
   Metal4: fit 1.842e-04 pF/um, platform 1.665e-04, ratio 1.11, routed 387.4 mm
   Metal5: fit 2.063e-04 pF/um, platform 8.574e-05, ratio 2.41, routed 557.1 mm
   total: extracted 310.3 pF, platform estimate 233.4 pF (ratio 1.33); fitted estimate 302.9 pF

The platform's table gives Metal5 less than half the capacitance that the
extraction rules give it, and Metal5 carries a third of the top's signal
wire: the long nets of the spine and the band. The estimates that the
flow's repair works from, from placement to global routing, therefore see
those nets at about half their load, and leave their drivers small. The
same fit on the final database of the release build (``make
hawfinch-layer-rc-fit``) gives Metal5 2.026e-04 pF/um at slow, and 1.809e-04
at typical.

Before and after repair
-----------------------

Worst setup and hold slack as the flow reports them: global routing's
repair on estimates (``5_1_grt.log``), and the repair rounds on extracted
parasitics (``5_5_repair_N.log``; "before" is read on the extraction, and
the round's own end figure is an estimate for the nets that it changed).

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.1, platform table: setup / hold (ns)
     - Run 13, fitted table: setup / hold (ns)
   * - Global routing, before its repair
     - -0.383 (``reg_rdata[13]``)
     - -0.398 (``B_MEN`` of the FIFO SRAM)
   * - Global routing, after its repair
     - +0.137, 1 cell resized, 7 hold buffers
     - +0.016, 8 cells resized, 52 hold buffers
   * - After detailed routing, before repair
     - -0.589 / +0.046, 27 endpoints (``B_MEN``)
     - -0.372 / -0.026, 15 endpoints (``cfg_stage_word[20]`` of partition 3)
   * - End of the first round (estimate)
     - +0.205 / +0.100, 24 resized, 982 nets routed again
     - +0.201 / +0.100, 30 resized, 2,755 nets routed again
   * - Before the second round (extracted)
     - -0.033 / +0.085
     - not finished when this record was written
   * - Sign-off
     - +0.207 / +0.095
     - not run


Judgement
---------

With the fitted table, the start after detailed routing improves from
-0.589 to -0.372 ns, and the number of failing endpoints from 27 to 15. The
FIFO SRAM's read enable and the FIFO port clock's gate, the worst endpoints
with the platform's table, no longer lead: global routing's repair now sees
them and sizes their drivers. The start is still 0.17 ns beyond the 0.2 ns
that the closure plan aims for. The worst endpoint is now the
configuration copy into partition 3 (``cfg_stage_word[20]``), the long
path from the band to the partitions, and hold starts 26 ps short before
repair. The remaining gap was not analysed in this run.

This is one run, at four threads, of a flow setting that the release does
not use. Its sign-off was not run, so none of its figures stands as a
result. Making the fitted table the default needs a full run of both
levels and their sign-off; the partition's wire was not fitted.
