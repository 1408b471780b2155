Top run 07: global route overflow beside the FIFO SRAM
======================================================

Run
---

``make hawfinch-gds`` on commit ``8047d92``, whose window filter and
configuration copy changes restarted the top from synthesis, with the
partition views of run 09 and the settings of run 06 (60 rounds of overflow
removal, Metal3 adjustment 0.5).

What happened
-------------

Placement and the clock tree met their targets (setup +0.339 ns after
placement, +0.029 ns and hold +0.044 ns after the tree). Global routing then
stopped with GRT-0116 and five tracks over, two on Metal3 and three on
Metal5, in a column of gcells at x = 2,217 to 2,225 um, y = 993 to 1,116 um.
A second attempt with ``-allow_congestion`` and 30 rounds got through global
routing, but the flow's incremental reroute after the repair on global-route
parasitics stopped on the remaining overflow (GRT-0232). The logs of run 07
were lost with its machine, so the lines below come from a trial on views
from the partition's placement (not a deciding run, in a build folder of its
own), which ended the same way without the repair. After 30 rounds with
``-allow_congestion``:

.. code-block:: text

   Metal3          257503         92435           35.90%             1 /  0 /  1
   Metal4          347338         64687           18.62%             0 /  1 /  1
   Metal5          446976         85297           19.08%             1 /  0 /  4
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Diagnosis
---------

The FIFO SRAM stands at the north edge of the spine from x = 1,524 to
2,227 um and blocks Metal1 to Metal4 above y = 1,162 um. Every net between
the spine and the band (register reads and writes, counters, the FIFO's
write side and BIST) crosses x = 2,220 um in the 213 um below the SRAM on
Metal3, or over it on Metal5. The trial's congestion report names those
nets, for example ``count_fold``, ``result_total``, ``win_x_next``,
``a_bist_addr`` and ``fifo_data``, and gives 20 or 21 horizontal tracks in
each gcell of the column (capacity:21 usage:22 overflow:1), with Metal3
reserved at 0.5.

Fix
---

Global routing reserves 0.35 of Metal3 instead of 0.5
(``flow/hawfinch/global_route.tcl``, run before global routing) and may take
100 rounds. The trial then cleared the overflow after 51 rounds. The
``-allow_congestion`` setting is gone, since the flow's later reroutes stop on
any overflow anyway. Moving the SRAM clear of the band traffic, to the west
end of the spine, would remove the bottleneck itself; that is a floorplan
change and was not tried.
