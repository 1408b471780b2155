# Hawfinch-PAT

Hawfinch-PAT is the beacon acquisition and tracking correlator of a deep-space
optical terminal, implemented in IHP SG13G2 at 140 MHz. Photon events from the
focal-plane readout are folded into PPM slot histograms for eight Doppler
hypotheses (four partitions of `NUM_HYP = 2`), the beacon is found, and a
two-axis steering word keeps it in an 8x8 pixel window. The always-on top
`hawfinch` (VDD) contains four copies of the fold partition `fold_part` on the
switchable rail VDD_ACQ, which is turned off once the terminal tracks.

![Routed top: four partitions, the spine with the FIFO SRAM at its east end, and the east band (from the flow's final report of top run 18, the layout of release 1.3)](doc/images/hawfinch_route.png)

The design is signed off in release 1.3 (`8b277c5`, runs/release_1_3.rst),
at the RTL of `bea8e32` and the power intent of `fc2dc33`. One `make
signoff` on a clean clone gives `SIGNOFF PASS` at the partition (30
checks) and at the top (31 checks, with the record written), and every own
check passes with its twin failing on its bad input, the stricter antenna
deck and the TopMetal2 spacing deck among them. `signoff run --release`
passes at both levels on the same databases. The top layout is that of top
run 18 (runs/hawfinch_18_block_pin_antennas.rst), equal to it in final DEF
and netlist. Before global routing the top flow gives the input pins of the
partition and the FIFO SRAM a gate area on every layer, so that the
router's antenna check and repair judge the nets that end there; in run 17
two such nets reached their pins by long Metal4 that joined no diode or
driver below Metal5, and the stricter deck failed at Metal4 ratios of 337.7
and 262.6. The grid keeps TopMetal2 straps 5 um apart (TM2.bR, `13d0585`).
The figures below come from the release 1.3 build unless a row says
otherwise.

Release 1.2 (`72aa3cc`, runs/release_1_2.rst) has the same RTL, but its
top layout (run 16) breaks TM2.bR in 41 places. Release 1.1 (`b736cff`,
runs/release_1_1.rst) and release 1.0 (`cd6292b`, runs/release_1_0.rst)
hold the RTL from before the repair of `bea8e32`. Top runs 13 and 14
(runs/hawfinch_13_layer_rc.rst, runs/hawfinch_14_corner_rc.rst) tried the
flow option `TOP_LAYER_RC = fit` (fitted capacitance at each corner, setup
repair with a 0.2 ns margin before routing): it started detailed routing at
-0.152 ns and gave `SIGNOFF PASS` at the top, but the stricter antenna deck
failed on its GDS, and the option has not been run since the flow gave the
block pins gate areas, so it is not the default.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 140 MHz (7.142 ns) at slow, 3% setup uncertainty, 5% OCV | partition: setup +0.044 ns at slow, hold +0.101 ns at fast; top: setup +0.270 ns, hold +0.095 ns; flat across both levels in all four modes: setup +0.071 ns, hold +0.090 ns | release 1.3 build (partition equal to fold_part run 11 in its figures); `make flat-timing`, 8 runs |
| `clk_ro`, `hclk` | 100 MHz and 50 MHz, asynchronous | met at the top; crossings bounded by `set_max_delay`, the FIFO's Gray read pointer by the clk_core period | release 1.3 build |
| Port budgets and skew | skew at port registers at most 0.5 ns | met at both levels; partition port registers within -0.236 to +0.083 ns of the top's clk_core mean at slow | release 1.3 build (`make targets-clock`) |
| Fold rate, dwell turnover, tracking latency | at least 500 per 1,000 cycles, at most 1,199 and 128 cycles | 500, 661, 39 | sign-off bench of the release 1.3 build at both levels (`make targets-bench`) |
| Static IR drop | top 1.2% (14.4 mV), partition 0.4% | top, five taps a net: VSS 6.24 mV (0.52%), VDD 4.21 mV (0.35%), VDD_ACQ 2.54 mV (0.21%); partition VSS 0.544 mV (0.045%), VDD_ACQ 0.450 mV | release 1.3 build |
| Power | | 113.27 mW at the top, each partition 20.48 mW (workload at typ) | release 1.3 build |
| Outline | die area and 1.19 to 1.21 aspect (the specification's goals) | partition 1138.56 x 948.78 um (1,080,243 um2, 1.2000); top 2703.36 x 2252.88 um (6,090,346 um2, 1.19996) | sign-off goals, release 1.3 build |
| Size | about 79,000 cells and 13 SRAMs at three hypotheses per partition, 2 to 4 accepted | two hypotheses per partition: partition 27,832 cells, top 22,819 cells, both from synthesis; 9 SRAMs (two in each partition and the event FIFO) | release 1.3 build (runs/signoff.csv; SRAMs as counted by `make four-state-turnover`) |
| DRC and LVS | clean, no waiver | clean at both levels | release 1.3 build |
| TopMetal2 beside wide lines | the kit's recommended rule TM2.bR (5 um beside a line over 5 um wide, over a run of more than 50 um), which sign-off's deck leaves out | no marker in the top's GDS (5,583 TopMetal2 polygons); the release 1.2 layout breaks it in 41 places | release 1.3 build, `make tm2-spacing`; release 1.2's grid counted on the run 17 floorplan (runs/hawfinch_17_tm2_spacing.rst) |
| Antennas | sign-off's check, and the stricter deck (ratio 220) on the top's GDS | sign-off clean; stricter deck: no gate at or over the kit's 200 on any layer (run 17: four gates at 262.6 and 337.7 on Metal4) | release 1.3 build, `make antenna` |
| Scan | 20 chains at the top's pins, 0011 flush, capture with the partitions off | pass, 20 chains, and its twin | `make scan-check` in the release 1.3 build |
| Power cycle | no unknown in a top flop or output, dwells match the model | pass in all four sequences (tracking with VDD_ACQ off, power-good lost mid-dwell and mid-turnover, time-out) with their twins | `make four-state-*` on the release 1.3 netlists |
| Memory BIST | passes on every SRAM, interlocks as specified | pass on all nine SRAMs, a stuck SRAM reported as itself | `make bist-netlist` on the release 1.3 netlists |
| Power intent | switchable domain with isolation | the 332 output clamps declared as the isolation strategy of PD_ACQ and found in the final netlist (324, the 8 of the unread `bist_fail[3:2]` removed), each alone on its partition output's net but for an antenna diode | `make upf-check-final` in the release 1.3 build |
| Function | bench, coverage, mutants, gate simulation | 12 bench runs at each level, `make bench-bridge` and `make bench-hyp4` (NUM_HYP = 4); coverage top 98.51% lines and 97.37% branches, partition 99.57% and 97.14%; mutants at the default seed: top 29 of 30 and control 19 of 20, partition 27 of 30 and 15 of 20 | release 1.3 build: each level's sign-off on the bench of `13d0585`; `make bench-bridge` and `bench-hyp4` in `make ci` |

## Status

Closed:

- The stricter antenna deck passes on the top (release 1.3, top run 18).
  Run 17 failed it at two nets: `scan_in[1]` of `u_fold3` and `A_ADDR[6]`
  of the FIFO SRAM each reached their pin by long Metal4 that joined no
  diode or driver below Metal5. OpenROAD's antenna check judges layers as
  the deck does, but it saw no gate at these pins: the partition's abstract
  has no gate areas, and the SRAM's LEF gives them for Metal3 alone. Since
  `8b277c5` the top flow (flow/hawfinch/antenna.tcl) gives every input pin
  of both blocks a gate area for every layer before global routing, scaled
  down for the block's own wiring, and the flow's repair then protects
  these nets; `check_antennas` with those areas flags both of run 17's nets
  (runs/hawfinch_18_block_pin_antennas.rst). The top's sign-off and every
  own check pass on the new layout, and the release bars pass at both
  levels (runs/release_1_3.rst).
- TopMetal2 straps of the top's grid keep 5 um apart wherever the kit's
  recommended rule TM2.bR asks it (`13d0585`): between the band trunks, the
  strips beside the keep-out and the channel trunks, and beside the north
  VDD straps, now 7 um wide. `make tm2-spacing` runs
  `scripts/tm2_wide_spacing.drc` on the top's GDS as an own check of
  `make signoff`, because sign-off's deck leaves recommended rules out and
  the kit's own form of this one flags nothing in this KLayout; its twin
  `tm2-spacing-fails` (in `make ci`) must find exactly the one pair 4 um
  apart in tests/cases/tm2_wide_spacing.py. The GDS of run 17 and of
  release 1.3 has no marker.
- A power error's interrupt event taken by a core reset (`13d0585`):
  `timeout_write` ends with `core_rst_n` asserted half a cycle after a
  time-out's edge, and IRQ and STATUS must read clear after the release.
  Without the reset value of `pwr_err_event` (pwr_ctl.sv, line 91) the
  event outlives the reset and sets IRQ.PWR_ERR; the bench of `13d0585`
  fails that run ("register 00c reads 00000004") and the bench of
  `0e64d26` passes it (`signoff run --only bench`, runs/hawfinch_17_tm2_spacing.rst).
- A third repair round after routing (`95048b2`) may change footprints and
  buffers each drive-1 cell with an output slew over 0.5 ns on a path still
  within the 0.1 ns margin; in run 17 it mended the 0.095 ns that the second
  round's routing left.
- Release 1.2 from a clean checkout of `72aa3cc` (runs/release_1_2.rst):
  `make signoff` in one sitting (2 h 15 min) gives `SIGNOFF PASS` at both
  levels and every own check passes; `signoff run --release` passes at both
  levels on the same databases, with the record of run 16. Final DEF,
  netlists and SDC equal the run 16 build's files, and the GDS its records
  but for their dates. Its hand-off is the first to carry the top LEF with
  the south-east keep-out open.
- A hypotheses dwell sums a lane-0 slot past 1,024 from one word at an odd
  place in address order (`0a1a786`); the partition's default draw catches
  27 of 30 with it (runs/mutant_seeds.rst).
- Top run 16 (runs/hawfinch_16_kept_clamp_nets.rst): the top flow marks
  each net from a partition output don't-touch once its clamp is placed, so
  that no repair step puts a cell between a partition pin and its clamp,
  and hold is mended behind the clamp; antenna diodes may still go there.
  The UPF check wants each clamp's data input on the partition output's own
  net again: it fails on run 15's database (152 misses at its 76 delay
  cells) and on the bad case tests/cases/upf_hold_cell.tcl, and passes on
  run 16's. Both sign-offs and every own check pass on the run 16 build.
- Top run 15 and the `make signoff` around it
  (runs/hawfinch_15_port_defects.rst): the RTL repair of `bea8e32`, each
  change with its failing run in doc/spec.rst (RTL freeze). Leaving
  tracking no longer cuts or disowns a closed frame's work; a `CTRL` write
  wins over a same-cycle loss or time-out; a power-up takes no stale
  power-good; the power-up copy sends a set again after a commit during it;
  the BIST bank clear is held until answered; an aborted loop step leaves
  the integrators as they were; `BIST_RESULT` has 16 bank bits; and the
  bridge never executes an access that ends with ERROR, never returns OKAY
  with data that the register did not hold, and keeps a transfer that the
  core side is taking through `hresetn`. An access that the core side has
  already executed when a core reset asserts ends with OKAY, a read with the
  value it read, or with ERROR. Both sign-offs pass on that build, and so
  does every own check. The two top mutants that first survived in the new
  logic are caught by the bench of `d68b58a`, with which the top's sign-off
  passed again on the same databases (29 of 30, control 19 of 20).
- The UPF declares the partitions' output clamps as an isolation strategy
  that names the existing cells (`fc2dc33`), and `make upf-check` and
  `upf-check-final` check them against the netlists.
- Release 1.1 from a clean checkout of `b736cff` (runs/release_1_1.rst):
  `make signoff` gives `SIGNOFF PASS` at both levels, and `signoff run
  --release` passes at both levels on the same databases, with the bridge
  fix in the RTL. Every own check of `make signoff` passes on that build,
  the last ones (antenna deck to hand-off) in a second sitting.
- Top run 12 (runs/hawfinch_12_bridge.rst): the bridge fix of `2ba2d6b`,
  for a write waiting on the core side during a short core reset. The top's
  sign-off passes on the rebuilt top. The
  second repair round of the flow now reroutes the nets it cuts with a full
  global route, because stale routes stopped it (RSZ-0074). The own checks
  listed in that record pass on the run 12 netlists.
- A readout reset with `clk_ro` stopped must clear `RO_DROP` at once
  (`reset_ro+reset_core` run).
- Release 1.0 from a clean checkout of `cd6292b`: `make signoff` and
  `signoff run --release` pass at both levels (runs/release_1_0.rst). Its
  RTL is that of `8047d92`, before the bridge fix.
- Both levels pass sign-off (runs/fold_part_11_rebuild.rst,
  runs/hawfinch_11_flow_sdc.rst). The top's setup miss of runs 09 and 10 came
  from the flow's own constraints: the read pointer's bound came back from
  the scan swap as a bound on every clk_core path, so the flow's repair
  ignored clock latency and uncertainty. The flow's SDC now bounds clk_core
  to clk_ro instead, and every stage's written SDC is checked against
  synthesis's.
- Top DRC with no waiver, top port skew, global routing at the floorplan's
  Metal3 adjustment of 0.5.
- The project's own checks on the run 11 netlists and databases: scan,
  the four power sequences and BIST with their twins, flat timing with every
  net's parasitics whole, the stricter antenna deck, UPF read by OpenROAD
  (`make upf-check`, `upf-check-final`), the targets that sign-off does not
  measure (`make targets-*`), the boundary comparison of the partition's
  views and the hand-off with its manifest (`make handoff`). Each has a twin
  that must fail.
- **RTL freeze** is declared at commit `8047d92`. Each change since then has
  its reason in doc/spec.rst (RTL freeze).

Open:

- Survivors of the default draw: one in each draw at the top and eight at
  the partition (runs/mutant_seeds.rst, Default draw after the carry dwell).
  From reading, the two at the top and two at the partition change no
  output; the tool's proof decides none of them. The partition's BIST
  survivors need a faulty SRAM, which the bench cannot plant, and four of
  them were not analysed further.
- Mutant draw at seed 1 stays below the bar at the top, with 25 of 30 against
  26. The partition passes it with 27 of 30. The five top survivors are
  explained in runs/mutant_seeds.rst. One of them is equivalent by reading,
  but its proof does not finish. The others show only as power, idle macro
  pins, write-through reads, or one cycle of BIST timing, which the
  interface document does not specify.
- After detailed routing and before repair, the default top flow starts
  0.903 ns short in release 1.3 (0.854 ns in run 17, 0.77 ns in run 16 and
  release 1.2, 0.59 ns in release 1.1), beyond the 0.2 ns that the closure
  plan aims for, and two repair rounds close it (three in run 17; the third
  round found nothing to repair in release 1.3). The cause is
  the platform's wire table, which gives Metal5 less than half of its
  extracted capacitance (run 13, `make hawfinch-layer-rc-fit`). With the
  option `TOP_LAYER_RC = fit` (each corner's capacitance fitted, setup
  repaired to +0.2 ns before routing), run 14 started at -0.152 ns, needed
  one repair round and gave `SIGNOFF PASS` at the top (setup +0.135 ns,
  hold +0.078 ns). Its GDS fails the stricter antenna deck at six gates
  (Metal4 ratios 237 to 253 against 220): the hold delay cell on
  `scan_in[1]` inside partitions 1 and 3, and an address input inside the
  FIFO SRAM, the kind of net that the block pins' gate areas now guard.
  The option has not been run since, so it is not the default.
- Partition views are optimistic at the partition's inputs by up to 0.170 ns
  at setup on functional inputs, 0.383 ns on `rst_n` and 0.343 ns on
  `scan_in`, because derates do not reach inside a Liberty view (`make
  boundary-compare` on the release 1.3 build); the flat slacks are positive
  (+1.224 ns at the worst input).
- The four-state runs model power-off as unknown state and outputs, with no
  supply simulation.
- The repair rounds after routing (flow/hawfinch/eco.tcl) repair antennas
  once after their routing and route again without a second check. In
  release 1.3 the first round found 8 violations and added 10 diodes; the
  second round's check found none, and `check_antennas` on the final
  database, in a session outside the tree, found none either.
- The partition inputs' gate area of 0.03 um2 was chosen from the
  partition's final database as it now stands; the flow does not derive it
  from the partition. A partition whose inputs reach their gates through
  more wire needs a smaller figure, and only the stricter deck on the top's
  GDS would show it.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model self-test, the scan trace's self-test on small netlists,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement with its
constraint, macro, supply and floorplan checks (and a known bad floorplan that
must fail), the partition's views from its placed database, and
`signoff run --early` on the partition's placed database and on the top's
synthesized netlist, the UPF read of both levels, and the twins that must
fail on bad inputs: UPF names, clamps and a delay cell before a clamp, flat timing with partial parasitics, the
hand-off manifest, the SDC exceptions, the top LEF's keep-out step and the
TopMetal2 spacing deck.

Other targets:

| Target | What it builds |
|---|---|
| `make fold_part-place`, `fold_part-timing` | partition through placement, placement timing per mode |
| `make fold_part-route`, `fold_part-gds`, `fold_part-views` | routed partition, GDS, LEF and Liberty views |
| `make hawfinch-place`, `hawfinch-place-timing`, `hawfinch-ir-estimate` | top through placement, timing, IR estimate |
| `make hawfinch-route`, `hawfinch-gds`, `hawfinch-views` | routed top, GDS, the top's own LEF (the south-east keep-out left open) and Liberty views |
| `make hawfinch-layer-rc-fit` | each routing layer's capacitance per um fitted to the top's final extraction at each corner, beside the platform's table |
| `make fold_part-route-clock`, `hawfinch-route-clock` | insertion delay and skew at the registers and port registers, each corner |
| `make scan-check`, `four-state`, `bist-netlist`, `flat-timing` | the project's own checks on the final netlists; each has a `-fails` twin that must catch a bad input |
| `make antenna`, `tm2-spacing` | the stricter antenna deck and the TopMetal2 spacing rule TM2.bR on the top's GDS, each with a `-fails` twin |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and UPF of both levels in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels and the project's own checks; the partition's sign-off runs beside the top's flow and the own checks beside the top's sign-off, each sign-off's output in `build/signoff/NAME.log` |

Results land in `build/` (a folder of its own, never committed).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level counts as signed off. It also uses
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated cases |
| `tests/netlist/`, `scripts/`, `mk/` | netlist testbenches, the project's own check scripts and their make rules |
| `constraints/` | SDC by level and mode (`acq`, `track`, `shift`, `mbist`) |
| `flow/` | flow library (`lib/`) and the setup, floorplan, grid, clock and ECO scripts of each level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `upf/` | power intent of both levels |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
