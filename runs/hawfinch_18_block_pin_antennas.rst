Top run 18: gate areas at the blocks' input pins, and the stricter antenna deck passes
====================================================================================

Cause
-----

Run 17's GDS failed the stricter antenna deck (``make antenna``) at two
places, two gates each, on Metal4. The routed database of run 17 showed
the nets, read with OpenROAD's wire decoder and ``check_antennas`` in a
session outside the tree:

- ``net4163``, ``scan_in[1]`` of ``u_fold3``, driven by a ``buf_8`` near
  the west edge. It reaches the partition pin at (1452.2, 948.4) by 163 um
  of Metal4 from a Metal5 trunk. Its boundary diode at (1471.4, 954.3) is
  joined by a Metal5 stub, so at Metal4 neither the diode nor the driver
  joins the gate (deck: 337.7 with 0.109 um2 of gate).
- ``u_ev_fifo/net10359``, ``A_ADDR[6]`` of the FIFO SRAM, driven by a
  ``buf_4`` at (2317.8, 1026.4). It reaches the pin by 187 um of Metal4 at
  x = 1903.7, which joins the driver only through Metal5 (deck: 262.6 with
  0.201 um2 of gate; the SRAM's own Metal2 adds 65 of that).

OpenROAD's check judges each layer by the metal and the diffusion that
join the gate on that layer and below, as the deck does. It did not judge
these pins: the partition's abstract has no gate areas, and the SRAM's LEF
gives its gate area for Metal3 alone. With a gate area for every layer
set on the two masters' input pins in that session, ``check_antennas``
on run 17's final database flagged both nets (Metal4 ratios 300.5 and
186.4 with the LEF's gate area), and with the areas that the flow now
gives (below), four nets: these two, and ``scan_in[2]`` of ``u_fold3`` and
``A_ADDR[7]`` of the SRAM beside them.

Change
------

``8b277c5``: before global routing, ``flow/hawfinch/antenna.tcl`` gives
each of the 383 input pins of the partition and the FIFO SRAM a new
default antenna model with one gate area for every layer. The area is
scaled down for the block's own wiring from pin to gate, which the deck
counts and OpenROAD's check leaves out: at an SRAM pin the LEF's gate area
times (180 - inner ratio) / 200, and at a partition pin 0.03 um2. In the
partition's final database, 67 of its 79 inputs reach their gates by at
most 51 um of wire; 10 drive nothing, and ``scan_in[3]`` and ``test_mode``
run 488 and 650 um inside, where the partition's own diodes guard them. The flow's antenna repair after
global routing, after detailed routing and in each repair round then
judges these nets. Nothing else in either flow changed.

Run
---

In the main checkout on 2026-12-26, on the run 17 build (same floorplan,
placement and clock tree, since no input of those stages changed):
``make hawfinch-gds NUM_CORES=8`` from 13:42 to 15:08, from global routing
on; then ``make antenna`` and, beside it, ``make hawfinch-views`` and
``signoff run signoff/hawfinch.toml -j 6`` without ``--record``, from 15:20
to 16:16. Beside these ran the partition's and then the top's flow of a
``make signoff`` on a clean clone of ``8b277c5`` (runs/release_1_3.rst).

Results of the flow
-------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Run 17
     - Run 18
   * - Global routing's antenna repair
     -
     - 65 violations: 49 jumpers on 47 nets, then 23 diodes, then 3 jumpers on 2 nets, then none
   * - Detailed routing's antenna repair
     -
     - 14 violations, 18 diodes, one more detailed route, then none
   * - After detailed routing, before repair (extracted)
     - -0.854 / +0.014 ns
     - -0.903 / +0.008 ns
   * - First round: estimate after repair
     - +0.296 / +0.100 ns
     - +0.127 / +0.100 ns, 19 resized, 7 buffers and 2 at SRAM pins, 169 hold buffers; 8 antenna violations after its routing, 10 diodes, one more route
   * - Second round: before (extracted), estimate after
     - -0.228 / -0.021; +0.003 / +0.100 ns
     - -0.528 / -0.020; +0.265 / +0.100 ns, 6 resized, 2 buffers, 14 hold buffers; no antenna violation after its routing
   * - Third round
     - -0.095 before; three buffers
     - +0.270 / +0.095 ns before; nothing to repair, database kept

``check_antennas`` on the final database, with the pins' gate areas that
it carries, finds no violation; ``net4163`` and ``net10359`` each carry one
more diode than in run 17.

Checks
------

.. code-block:: text

   make antenna
   antenna: deck finished in 1639 s
   antenna_check: PASS, 0 items, 0 gates between the deck's limit and the tolerance

   signoff run signoff/hawfinch.toml -j 6
   SIGNOFF PASS hawfinch: 32 passed; not applicable: frozen, rebuilt

The deck reports no gate at or over the kit's 200 on any layer, where run
17 had four over 220 and release 1.2 had gates up to 215.9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Setup slack at slow (ns)
     - +0.193
     - +0.270
   * - Hold slack at fast (ns)
     - +0.100
     - +0.095
   * - Power, workload at typ (mW)
     - 113.27
     - 113.27
   * - Static IR drop, VSS / VDD / VDD_ACQ (mV)
     - 6.26 / 4.22 / 2.54
     - 6.24 / 4.21 / 2.54
   * - Cell area (um2)
     - 570,498
     - 570,150

The project's other own checks were not run on this build; they ran in
the release's ``make signoff`` on the clean clone, whose flow repeats this
run (runs/release_1_3.rst).
