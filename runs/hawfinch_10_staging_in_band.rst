Top run 10: configuration staging registers in the band
=======================================================

Run
---

The top of run 09 from its power grid on, with ``flow/hawfinch/band.tcl``
(commit ``f089b01``), five threads, then ``signoff run
signoff/hawfinch.toml -j 8 --record`` and ``signoff run
signoff/fold_part.toml -j 4 --record`` side by side, from a checkout of
``87c5fb6``. The partition gives SIGNOFF PASS (28 checks, setup +0.044 ns,
hold +0.101 ns, 20.73 mW).

Results
-------

.. code-block:: text

   FAIL  slack        77 of 84 items passed, 304 s
           fail setup/acq/slow_1p08V_125C: -0.41717 ns (at least 0), u_fold_if/u_dwell_seq/cfg_copy_index[1]$_DFFE_PN0P_/Q
                to u_fold_if/g_part[3].cfg_stage_word[20]$_DFF_PN0_/D; 10 of 9854 endpoints miss, by 1.639 ns in all
           fail hold/acq/fast_1p32V_m40C: -0.00542 ns (at least 0), scan_in[0] to u_trk_count/g_pixel[50].shift_in[1]$_DFFE_PN0P_/SCD
   PASS  clocks       44 of 44 items passed, 506 s
   PASS  drc          3 of 3 items passed, 1906 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fold_part: /var/cache/hawfinch/so/fold_part_phys/report.json says FAIL
   SIGNOFF FAIL hawfinch (not signed off): 27 passed; failed: slack, levels

Every other check passed: DRC, LVS, routing, antenna, grid, IR (VSS 4.09 mV,
VDD 3.41 mV, VDD_ACQ 2.57 mV), power (112.33 mW), electrical, clocks, bench,
coverage, mutants, gate simulation, rtl and the goals. ``levels`` found only
the partition's earlier run without its function checks, because the
partition's full run, which passed, ended after the top's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 09 setup (ns)
     - Run 10 setup (ns)
     - Source
   * - Clock tree
     - -0.451
     - +0.144 (hold +0.046)
     - ``make hawfinch-cts-timing``, sign-off's ``acq`` SDC
   * - Global route
     - -0.027
     - -0.012
     - the flow's repair, flow SDC; no overflow, Metal3 33.1%
   * - Detailed route
     - -0.992
     - -1.052 (-0.349 once 18 nets over their slew limit were repaired)
     - the flow's first repair round
   * - Repair round 1
     - -0.147
     - +0.004 (hold -0.004)
     - the second round, before it
   * - Sign-off
     - -0.550
     - -0.417 (hold -0.007)
     - ``signoff``

Diagnosis
---------

With the registers in the band the clock tree stage met setup, but after
routing ten staging endpoints still miss. The copy index is clocked behind
the sequencer's clock gate and arrives about 0.4 ns after the registers'
tree, and it drives the decoders of 4 x 88 multiplexer inputs. The flow's
repair, on its own SDC (test_mode and scan_en free), saw this path as met
while sign-off's ``acq`` SDC did not; that difference was not traced. The hold
miss of 7 ps is the scan input of chain 0 at its first flop.

Own checks on the run 10 netlists: four-state track, dwell, timeout and
turnover pass (8,021, 4,713, 7,537 and 14,131 cycles), bist-netlist passes
(5,585 cycles), the stricter antenna deck passes (two gates at 205.5, within
220), upf-check-final and targets-layout pass. Scan shift, flat timing and the
route clock reports were not run on these netlists.
