Integration notes
=================

Hawfinch-PAT is delivered as the hardened top ``hawfinch``, which contains
four instances of the hardened partition ``fold_part``. You integrate the top
as one macro. This note lists what the chip around it must provide.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - Taps
     - Notes
   * - VDD
     - north
     - 5
     - always on, 1.2 V
   * - VSS
     - north
     - 5
     - common ground of both domains
   * - VDD_ACQ
     - south
     - 5
     - switchable, 1.2 V, feeds the four partitions only

The VDD_ACQ supply clamp sits in the 200 um x 200 um keep-out in the
south-east corner of the top. The power board switches VDD_ACQ on
``pwr_acq_req`` and reports regulation on ``pwr_acq_good``. It must drop
``pwr_acq_good`` at least 1 us before VDD_ACQ leaves regulation, because the
top needs four cycles after the synchronizer to clamp and reset the
partitions. ``pwr_acq_good`` must rise within 4096 ``clk_core`` cycles of
``pwr_acq_req`` (29 us), or the top reports a power error.

The UPF of both levels is in ``upf/``. No level shifters are needed. Isolation
is built into the RTL as AND clamps, so the UPF states no isolation strategy
and the implementation tools must not insert their own. ``make upf-check``
reads both files in OpenROAD against the synthesized netlists, and
``make upf-check-final`` against the final databases. Every domain element,
scope, supply and signal name must resolve.

Clocks and resets
-----------------

``clk_core`` (140 MHz), ``clk_ro`` (100 MHz) and ``hclk`` (50 MHz) are
asynchronous to each other, and each has its own reset. ``hresetn`` must be
released in step with ``hclk`` as AHB requires, since the slave takes it
without a synchronizer. ``core_rst_n`` and ``ro_rst_n`` may be released at
any time. Every clock must run while its reset is asserted and for at least
four cycles after, so that the FIFO's reset handshake completes.

Test
----

Scan runs with ``test_mode`` high and ``scan_en`` selecting shift, at 25 MHz
on every clock. There are 20 chains at the top's pins. Chains 4 to 19 pass
through the partitions and their clamps, so the partitions must be powered
(``pwr_acq_good`` high) while those chains shift. With the partitions off,
chains 0 to 3 still shift and the partition chains read 0.
