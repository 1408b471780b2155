Top run 06: second route with the fixes of run 05
=================================================

Run
---

The fixes of run 05, then ``make hawfinch-place`` through ``make
hawfinch-gds`` on commit 5c99870, whose change to ``dwell_seq`` and
``trk_count`` restarted the flow from synthesis. Then ``signoff run
signoff/hawfinch.toml --only timing,layout``.

Global route
------------

With the new placement, global routing ended with 2 tracks of overflow on
Metal5, again beside the FIFO SRAM's east end:

.. code-block:: text

   Metal5          446976         80040           17.91%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

``GLOBAL_ROUTE_ARGS`` now allows 60 rounds of overflow removal instead of 30.
The same database then routed with no overflow after 36 rounds.

Results of the flow
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Notes
   * - Placement
     - +0.339
     - ideal clocks
     - slew and capacitance repaired with margins of 40% and 30%
   * - Clock tree
     - +0.039
     - +0.045
     - 24 tree buffers for fanout and reach, partitions -0.008 to +0.052 ns from the mean
   * - Global route
     - +0.006
     - +0.050
     - no overflow, 36 diodes from antenna repair
   * - Detailed route
     - -0.808
     - +0.033
     - no violations after 33 minutes, 25 diodes in two antenna rounds

Sign-off
--------

.. code-block:: text

   ERROR power        error run: yosys exited with 1: .../layout/final.v:30034: ERROR: Cannot add cell `\clock_repair_0' because a signal with the same name was already created
   FAIL  parasitics   17 of 26863 loaded nets have no or partial parasitics (unrouted or open?): clock_repair_18, clock_repair_15, ...
   OPEN  electrical   fail slew/acq/slow_1p08V_125C: 4 pins over; worst u_fold_if/place8492/A 2.706 ns (at most 2.507)
   OPEN  slack        fail setup/acq/slow_1p08V_125C: -1.332 ns (at least 0), u_fold_if/u_dwell_seq/cfg_copy_index[2]$_DFFE_PN0P_/Q to u_fold_if/part_cfg_data[71]$_DFF_PN0_/D; 48 of 9396 endpoints miss

The shorts, the clock slews and the hold miss of run 05 are gone: routing and
clocks pass, and the worst hold slack is +0.048 ns. Power and IR drop could
not run, because the clock repair named each buffer and its output net alike,
which the netlist reader refuses. ``post_cts.tcl`` now names the nets with a
``_net`` suffix.

The setup misses are the same configuration multiplexer. Another
``sg13g2_o21ai_1`` in the band drives 163 fF into the spine with 2.7 ns of
slew at slow with max RC, where the global-route estimate had it inside the
margins. ``flow/hawfinch/eco.tcl`` now repairs the routed database on
extracted parasitics: it repairs the nets over a slew or capacitance limit with
wide margins, repairs setup and hold with 0.2 and 0.1 ns to spare, and routes
the changed nets again. ``make hawfinch-route`` runs up to two such rounds.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 05
     - Run 06
   * - Setup WNS, slow, max RC (ns)
     - -1.797 (26 endpoints)
     - -1.332 (48 endpoints)
   * - Hold WNS (ns)
     - -0.126
     - +0.048
   * - Slew, capacitance, fanout misses at slow
     - 29, 12, 1
     - 4, 7, 0
   * - Clock pin slew, typical (ps)
     - 233
     - within 150
   * - Shorts
     - 2
     - 0

Not checked
-----------

Power and IR drop did not run on this database.
