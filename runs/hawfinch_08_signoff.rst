Top run 08: route with the freer Metal3, full sign-off
=====================================================

Run
---

``make fold_part-views`` and ``make hawfinch-gds`` from an empty build folder
on commit ``4b96836`` (the RTL of ``8047d92``), eight threads, then ``signoff
run signoff/hawfinch.toml -j 8 --record``. The partition is that of run 11.

Flow
----

Global routing reserved 0.35 of Metal3 (``flow/hawfinch/global_route.tcl``)
and ended with no overflow after 8 rounds:

.. code-block:: text

   Metal3          344013        103504           30.09%             0 /  0 /  0
   Metal5          446976         64574           14.45%             0 /  0 /  0
   Total          1318925        279649           21.20%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Notes
   * - Detailed placement
     - +0.252
     - ideal clocks
     -
   * - Clock tree
     - +0.029
     - +0.044
     - after the repair in ``post_cts.tcl``
   * - Global route
     - -0.381
     - +0.050
     - no overflow, 17 diodes
   * - Detailed route
     - -1.095
     - +0.030
     - extracted at slow with max RC; the router ended with no violations
   * - Repair round 1
     - -0.145
     - +0.079
     - 4 buffers for slew, 5 for setup, 26 cells resized, 51 hold buffers, 1,256 nets routed again
   * - Repair round 2, sign-off
     - +0.028
     - +0.081
     - 23 hold buffers, 281 nets routed again

The worst path after detailed routing ran from the configuration shadow
registers in the band to ``u_fold_if/g_part[2].cfg_stage_word[13]``, the
register stage of the configuration copy, 2 mm to the west.

Sign-off
--------

.. code-block:: text

   PASS  slack        84 of 84 items passed, 443 s
   PASS  electrical   37 of 37 items passed, 436 s
   OPEN  clocks       41 of 44 items passed, 692 s
           fail port_skew/acq/slow_1p08V_125C/clk_core: 0.59836 ns (at most 0.5), u_ahb_regs/shadow_recip[53]$_DFFE_PN0P_/CLK at 3.414, mean 2.815; 1 of 46 port registers over
   PASS  ir           3 of 3 items passed, 846 s
   PASS  lvs          11 of 11 items passed, 991 s
   FAIL  drc          3 of 10 items passed, 2361 s
           fail rule/NW.b1: 20 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2228.00, 1296.54) ...
           fail rule/Slt.c.TM2: 1 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (2405.24, 100.00) in hawfinch
           fail rule/TV2.a: 2489 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (2354.20, 2235.77) ...
           fail rule/TV2.b: 2648 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (2354.20, 2244.59) ...
           fail rule/topmetal2_drw_Offgrid: 24 of '3.1 topmetal2_drw_Offgrid: ...' at (0.00, 1008.83) ...
           fail rule/topmetal2_pin_Offgrid: 24 of '3.1 topmetal2_pin_Offgrid: ...' at (235.14, 0.00) ...
           fail rule/topvia2_drw_Offgrid: 721474 of '3.1 topvia2_drw_Offgrid: ...' at (2690.73, 2243.91) ...
   figures: ... power_mw=112.85 period_ns=7.142 setup_slack_ns=0.027777 hold_slack_ns=0.081386 ...
   SIGNOFF FAIL hawfinch (not signed off): 28 passed; failed: drc; open: clocks; not applicable: frozen, rebuilt, faults, record

Every other check passed, among them equiv (with the top's chains listed as
inserted), crossings, routing, antenna, grid, power (112.85 mW on the
workload, each partition counted with the 20.73 mW of its own run), gatesim,
rtl, mutants and the three goals. The IR drop with the five taps of each net
as the only sources is 3.04 mV on VDD, 2.52 mV on VDD_ACQ and 4.02 mV on VSS,
the worst 0.34% of 1.2 V against the limit of 1.2%. An earlier run of the
same check, stopped before its end, failed only on the pending rows for
slack, electrical, clocks and routing that run 06 had needed, and those rows
were removed.

Diagnosis
---------

Port skew. The last flop of top scan chain 3 is ``u_ahb_regs/shadow_recip[53]``
in the band. It drives ``scan_out[3]``, so sign-off counts it as a port
register of ``clk_core``, and it sits behind the shadow registers' clock gate
``u_ahb_regs/_3142_``, 0.60 ns after the mean. The project's own clock
report (``make hawfinch-route-clock``) counts 38 port registers on
functional ports only, with a skew of 0.161 ns at slow, so it did not see
this register. The stitching in ``scan_chains.tcl`` should end each top
chain on an ungated flop near the mean arrival.

DRC. Every deck failure lies in the top's own TopMetal2 grid or beside the
FIFO SRAM, and none is inside a partition. The via arrays that ``pdn.tcl``
puts where straps of one net overlap are centred on the overlap, which puts
their cuts off the 5 nm grid. Where two overlaps of one net cover the same
spot, two arrays are laid over each other with an offset that is no multiple
of the cut pitch; at (2354.2, 2236) um, for example, ``TopVia2_19x15`` and
``TopVia2_15x15`` of VSS overlap 4.216 um apart, which gives the TV2.a and
TV2.b markers. Straps and taps placed at computed positions are off the grid
too, the VDD_ACQ strip beside the keep-out is wider than 30 um without slits,
and cells 2 um from the SRAM's east edge leave less than 1.8 um of PWell
between their NWell and the SRAM's. The fix is to snap every strap edge and
via array to the grid, to lay one array per overlap region, to slit or split
the wide strip, and to widen the SRAM's halo to the east and west.
The fix needs the top's flow again from its power grid, which was not run.

Not checked
-----------

The stricter antenna deck from the tool notes was not run on the top's GDS.
