Top run 09: the grid on the manufacturing grid, scan ends ungated
===================================================================

Run
---

``make fold_part-gds fold_part-views`` and ``make hawfinch-gds hawfinch-views``
from an empty build folder on commit ``6ca36dc`` (RTL of ``8047d92``), eight
threads, then ``signoff run signoff/hawfinch.toml --only
lock,logic,layout,decks,timing,goals,levels -j 6``. The bench was being
extended in the same tree, so the function checks were left out of this run.
The partition was rebuilt in the same way (``--only`` without the function
checks) and gave the figures of run 11 again: setup +0.044 ns, hold
+0.101 ns, 20.73 mW, DRC and LVS clean.

Changes against run 08
----------------------

* ``pdn.tcl`` snaps every strap and tap to the 5 nm grid, centres each
  TopVia2 array on the grid with no two arrays over each other, and splits the
  VDD_ACQ strip beside the keep-out into five straps of 28.45 um.
* The FIFO SRAM's halo is 2.4 um east and west (NW.b1).
* Each top scan chain ends on an ungated ``clk_core`` flop.
* Global routing uses the floorplan's Metal3 adjustment of 0.5.
* The configuration staging registers, their word multiplexers and the copy
  index were meant to be fenced into the band.

Results
-------

DRC passes: all ten deck items, with nothing pending. The port skew miss is
gone, and the two pending rows were removed. IR drop with the five taps of
each net as sources is 2.69 mV on VDD, 2.57 mV on VDD_ACQ and 3.86 mV on VSS
(0.32%, run 08: 4.02 mV). Global routing ended with no overflow at Metal3 0.5:

.. code-block:: text

   Metal3          257503         88208           34.26%             0 /  0 /  0
   Total          1232415        274182           22.25%             0 /  0 /  0

Setup fails:

.. code-block:: text

   PASS  drc          3 of 4 items passed, 2129 s
           fail pending/*: nothing fails under the pending row hawfinch:drc: remove the row
   FAIL  slack        81 of 84 items passed, 205 s
           fail setup/acq/slow_1p08V_125C: -0.55032 ns (at least 0), u_fold_if/u_dwell_seq/cfg_copy_index[3]$_DFFE_PN0P_/Q
                to u_fold_if/g_part[3].cfg_stage_word[19]$_DFF_PN0_/D; 28 of 9854 endpoints miss, by 6.428 ns in all
   FAIL  clocks       44 of 45 items passed, 536 s
           fail pending/*: nothing fails under the pending row hawfinch:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Source
   * - Clock tree
     - -0.451
     - ``make hawfinch-cts-timing``, sign-off's ``acq`` SDC
   * - Global route
     - -0.027
     - the flow's repair, flow SDC
   * - Detailed route
     - -0.992
     - the flow's first repair round, before it
   * - Repair round 1
     - -0.147
     - the second round, before it
   * - Sign-off
     - -0.550
     - ``signoff``, ``acq``, ``track`` and ``mbist``

Diagnosis
---------

Every failing endpoint is a ``cfg_stage_word`` register, launched by the copy
index ``cfg_copy_index``, which sits behind a clock gate of the sequencer and
arrives about 0.4 ns after the registers' tree. The floorplan script had
added the registers to the band's group together with their multiplexers, but
by global placement the group held only the 525 combinational cells: the
staging registers stood 0.7 to 1.3 mm west of their multiplexers, and the
copy index in the spine at x = 1,847 um, so the path crossed the spine twice.
A session on the detailed-routed database with its slow parasitics gave
-1.767 ns on this path with sign-off's SDC, where the flow's repair, with the
flow's SDC, saw -0.992 ns; the difference was not traced.

The registers now join the band in a hook just before global placement,
which checks their group (``flow/hawfinch/band.tcl``). On the same floorplan,
the clock tree stage then gives +0.144 ns at slow in ``acq``, and the worst
path is elsewhere. That is run 10.

Not checked
-----------

The function checks of sign-off (bench, coverage, mutants, gate simulation)
and ``record`` were not run on this database. ``goals`` needs the bench's
figures and ``levels`` a whole run of the partition, so both failed here for
that reason. The scan shift was stopped to free the cores for run 10.
