# Hawfinch-PAT

Hawfinch-PAT is the beacon acquisition and tracking correlator of a deep-space
optical terminal, implemented in IHP SG13G2 at 140 MHz. Photon events from the
focal-plane readout are folded into PPM slot histograms for eight Doppler
hypotheses (four partitions of `NUM_HYP = 2`), the beacon is found, and a
two-axis steering word keeps it in an 8x8 pixel window. The always-on top
`hawfinch` (VDD) contains four copies of the fold partition `fold_part` on the
switchable rail VDD_ACQ, which is turned off once the terminal tracks.

![Routed top: four partitions, the spine with the FIFO SRAM at its east end, and the east band (from the flow's final report of top run 12)](doc/images/hawfinch_route.png)

Release 1.1 is made, with the bridge fix. One `make signoff` on a clean
clone of `b736cff` (RTL `2ba2d6b`) rebuilt both levels from an empty build
folder and gave `SIGNOFF PASS` at the partition (31 checks) and at the top
(32 checks), with `signoff/pending` empty. Every own check of `make signoff`
passed on that build, each with its twin failing on its bad input: scan,
the four power sequences, BIST and flat timing within that `make signoff`,
and the stricter antenna deck, UPF, the `targets-*` checks, the boundary
comparison and the hand-off in a second sitting on the same build, after the
first was stopped during the antenna deck. `signoff run --release` then
passed at both levels on the same databases, and its `record` check found
every figure equal to runs/signoff.csv. The figures below come from that
build (runs/release_1_1.rst); they equal those of partition run 11 and top
run 12, whose records give the detail.

Release 1.0 (`cd6292b`, runs/release_1_0.rst) holds the RTL from before the
bridge fix. After release 1.1, top run 13 (runs/hawfinch_13_layer_rc.rst)
traced the top's setup miss at detailed routing to the platform's wire
capacitance on Metal5. Top run 14 (runs/hawfinch_14_corner_rc.rst) tried
the flow option `TOP_LAYER_RC = fit` (fitted capacitance at each corner,
setup repair with a 0.2 ns margin before routing): it started detailed
routing at -0.152 ns and gave `SIGNOFF PASS` at the top, but the stricter
antenna deck failed on its GDS, so the option is not the default and the
release keeps the platform's table.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 140 MHz (7.142 ns) at slow, 3% setup uncertainty, 5% OCV | partition: setup +0.044 ns at slow, hold +0.101 ns at fast; top: setup +0.207 ns, hold +0.095 ns; flat across both levels in all four modes: setup +0.071 ns, hold +0.095 ns | release 1.1 build (equal to fold_part run 11 and hawfinch run 12); `make flat-timing` in the release 1.1 build, 8 runs |
| `clk_ro`, `hclk` | 100 MHz and 50 MHz, asynchronous | met at the top; crossings bounded by `set_max_delay`, the FIFO's Gray read pointer by the clk_core period | release 1.1 build, hawfinch run 12 |
| Port budgets and skew | skew at port registers at most 0.5 ns | met at both levels; partition port registers within -0.076 to +0.190 ns of the top's clk_core mean at slow | release 1.1 build (`make targets-clock`) |
| Fold rate, dwell turnover, tracking latency | at least 500 per 1,000 cycles, at most 1,199 and 128 cycles | 500, 660, 39 | sign-off bench in the release 1.1 build at both levels (`make targets-bench`) |
| Static IR drop | top 1.2% (14.4 mV), partition 0.4% | top, five taps a net: VSS 4.41 mV (0.37%), VDD 2.90 mV (0.24%), VDD_ACQ 2.57 mV (0.21%); partition VSS 0.548 mV (0.046%), VDD_ACQ 0.453 mV | release 1.1 build (equal to hawfinch run 12 and fold_part run 11) |
| Power | | 112.26 mW at the top, each partition 20.72 mW | release 1.1 build |
| Outline | die area and 1.19 to 1.21 aspect (the specification's goals) | partition 1138.56 x 948.78 um (1,080,243 um2, 1.2000); top 2703.36 x 2252.88 um (6,090,346 um2, 1.19996) | sign-off goals, release 1.1 build |
| Size | about 79,000 cells and 13 SRAMs at three hypotheses per partition, 2 to 4 accepted | two hypotheses per partition: partition 27,832 cells, top 22,343 cells, both from synthesis | fold_part run 11, hawfinch run 12 (runs/signoff.csv) |
| DRC and LVS | clean, no waiver | clean at both levels, and at the release bars | release 1.1 build |
| Antennas | sign-off's check, and the stricter deck (ratio 220) on the top's GDS | sign-off clean; stricter deck: pass (four gates at 200.5 to 209.4, within 220) | release 1.1 build, `make antenna` (as in hawfinch run 12) |
| Scan | 20 chains at the top's pins, 0011 flush, capture with the partitions off | pass, 20 chains, and its twin | `make scan-check` in the release 1.1 build |
| Power cycle | no unknown in a top flop or output, dwells match the model | pass in all four sequences (tracking with VDD_ACQ off, power-good lost mid-dwell and mid-turnover, time-out) with their twins | `make four-state-*` in the release 1.1 build |
| Memory BIST | passes on every SRAM, interlocks as specified | pass on all nine SRAMs, a stuck SRAM reported as itself | `make bist-netlist` in the release 1.1 build |
| Function | bench, coverage, mutants, gate simulation | 12 bench runs at each level; coverage top 98.4% lines and 97.3% branches, partition 99.6% and 97.1%; mutants at the default seed: top 29 of 30 and control 17 of 20, partition 26 of 30 and 15 of 20; seeds 2 and 3 pass at both levels; at seed 1 the top fails (25 of 30) and the partition passes (27 of 30) | release 1.1 build; runs/mutant_seeds.rst for the seeds |

## Status

Closed:

- Release 1.1 from a clean checkout of `b736cff` (runs/release_1_1.rst):
  `make signoff` gives `SIGNOFF PASS` at both levels, and `signoff run
  --release` passes at both levels on the same databases, with the bridge
  fix in the RTL. Every own check of `make signoff` passes on that build,
  the last ones (antenna deck to hand-off) in a second sitting.
- Top run 12 (runs/hawfinch_12_bridge.rst): the bridge fix of `2ba2d6b`.
  A core access in flight during a core reset of any length now ends with
  ERROR and never executes. The top's sign-off passes on the rebuilt top. The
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
- **RTL freeze** is declared at commit `8047d92`. One change since then, in
  `ahb_bridge` (`2ba2d6b`), has its reason in doc/spec.rst (RTL freeze).

Open:

- Mutant draw at seed 1 stays below the bar at the top, with 25 of 30 against
  26. The partition passes it with 27 of 30. The five top survivors are
  explained in runs/mutant_seeds.rst. One of them is equivalent by reading,
  but its proof does not finish. The others show only as power, idle macro
  pins, write-through reads, or one cycle of BIST timing, which the
  interface document does not specify.
- After detailed routing and before repair, the default top flow starts
  0.59 ns short (release 1.1 build, as in run 12), beyond the 0.2 ns that
  the closure plan aims for, and two repair rounds close it. The cause is
  the platform's wire table, which gives Metal5 less than half of its
  extracted capacitance (run 13, `make hawfinch-layer-rc-fit`). With the
  option `TOP_LAYER_RC = fit` (each corner's capacitance fitted, setup
  repaired to +0.2 ns before routing), run 14 started at -0.152 ns, needed
  one repair round and gave `SIGNOFF PASS` at the top (setup +0.135 ns,
  hold +0.078 ns). Its GDS fails the stricter antenna deck at six gates
  (Metal4 ratios 237 to 253 against 220): the hold delay cell on
  `scan_in[1]` inside partitions 1 and 3, and an address input inside the
  FIFO SRAM. Until those nets have diodes that the deck counts, the option
  is not the default.
- The RTL differs from the interface document in the cases listed
  under Known deviations in doc/interface.rst.
- Partition views are optimistic at the partition's inputs by up to 0.174 ns
  at setup on functional inputs, 0.391 ns on `rst_n` and 0.467 ns on
  `scan_in[2]`, because derates do not reach inside a Liberty view (`make
  boundary-compare` on the release 1.1 build); the flat slacks are positive
  (+0.886 ns on `scan_in[2]`).
- The LEF of release 1.1 blocks the south-east keep-out, which is reserved
  for the VDD_ACQ supply clamp. The top's views now open it
  (`scripts/lef_keepout.py` in `make hawfinch-views`, with its twin `make
  lef-keepout-fails`); no release has carried that yet.
- The four-state runs model power-off as unknown state and outputs, with no
  supply simulation.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model self-test, the scan trace's self-test on small netlists,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through global placement with its
constraint, macro, supply and floorplan checks (and a known bad floorplan that
must fail), the partition's views from its placed database, and
`signoff run --early` on the partition's placed database and on the top's
synthesized netlist, the UPF read of both levels, and the twins that must
fail on bad inputs: UPF names, flat timing with partial parasitics, the
hand-off manifest, the SDC exceptions and the top LEF's keep-out step.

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
