# Hawfinch-PAT

Hawfinch-PAT is the beacon acquisition and tracking correlator of a deep-space
optical terminal, implemented in IHP SG13G2 at 140 MHz. Photon events from the
focal-plane readout are folded into PPM slot histograms for eight Doppler
hypotheses (four partitions of `NUM_HYP = 2`), the beacon is found, and a
two-axis steering word keeps it in an 8x8 pixel window. The always-on top
`hawfinch` (VDD) contains four copies of the fold partition `fold_part` on the
switchable rail VDD_ACQ, which is turned off once the terminal tracks.

![Routed top: four partitions, the spine with the FIFO SRAM at its east end, and the east band (from the flow's final report of top run 10)](doc/images/hawfinch_route.png)

The design is **not signed off**. The partition passes its sign-off
(`SIGNOFF PASS`, run 10's partition run). The top (run 10, flow `f089b01`,
RTL `8047d92`) passes DRC, LVS, IR, clocks, electrical and every function
check, and misses setup by 0.417 ns on ten endpoints of the configuration
copy and hold by 7 ps at `scan_in[0]`; both stand in `signoff/pending`. The
figures below name the run that made each; the records are in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 140 MHz (7.142 ns) at slow, 3% setup uncertainty, 5% OCV | partition: setup +0.044 ns at slow, hold +0.101 ns at fast; top: setup **-0.417 ns** (10 endpoints of the configuration copy), hold **-0.007 ns** (`scan_in[0]`) | fold_part run 11, rebuilt in runs 09 and 10; hawfinch run 10 |
| `clk_ro`, `hclk` | 100 MHz and 50 MHz, asynchronous | met at the top; crossings bounded by `set_max_delay`, the FIFO's Gray read pointer by the clk_core period (slack +5.55 ns after routing, from a session on the routed database) | hawfinch run 09 |
| Port budgets and skew | skew at port registers at most 0.5 ns | met at both levels | fold_part run 11, hawfinch run 10 |
| Fold rate, dwell turnover, tracking latency | at least 500 per 1,000 cycles, at most 1,199 and 128 cycles | 500, 661, 39 | sign-off bench, hawfinch run 10 |
| Static IR drop | top 1.2% (14.4 mV), partition 0.4% | top, five taps a net: VSS 4.09 mV (0.34%), VDD 3.41 mV, VDD_ACQ 2.57 mV; partition 0.046% | hawfinch run 10, fold_part run 11 |
| Power | | 112.33 mW at the top, each partition 20.73 mW | hawfinch run 10, fold_part run 11 |
| Outline | die area and 1.19 to 1.21 aspect (the specification's goals) | partition 1138.56 x 948.78 um (1,080,236 um2, 1.2000); top 2703.36 x 2252.88 um (6,090,346 um2, 1.19996) | sign-off goals, run 09 |
| DRC and LVS | clean, no waiver | clean at both levels | fold_part run 11, hawfinch runs 09 and 10 |
| Antennas | sign-off's check, and the stricter deck (ratio 220) on the top's GDS | sign-off clean; stricter deck: pass on run 10 (two gates at 205.5, within 220); run 09 had two at 243.5 | `make antenna` on runs 09 and 10 |
| Scan | 20 chains at the top's pins, 0011 flush, capture with the partitions off | pass on the run 08 netlists; not run on runs 09 and 10 | `make scan-check` |
| Power cycle | no unknown in a top flop or output, dwells match the model | pass in all four sequences (tracking with VDD_ACQ off, power-good lost mid-dwell and mid-turnover, time-out) with their twins | `make four-state-*` on the run 09 and run 10 netlists |
| Memory BIST | passes on every SRAM, interlocks as specified | pass on all nine SRAMs | `make bist-netlist` on the run 09 and run 10 netlists |
| Function | bench, coverage, mutants, gate simulation | 16 bench runs, coverage, mutants and gate simulation pass at the top | hawfinch run 10; `make ci` on `c9626c8` |

## Status

Closed:

- The partition `fold_part` is signed off (runs/fold_part_11_rebuild.rst),
  and its rebuild in this pass gave the same figures.
- Top DRC: the grid script lays every strap, tap and TopVia2 array on the
  5 nm grid with no overlapping arrays and no TopMetal2 wider than 30 um, and
  the SRAM's halo follows the NWell rule (runs/hawfinch_09_grid_fix.rst).
- Top port skew: every top scan chain ends on an ungated flop.
- Global routing clears at the floorplan's Metal3 adjustment of 0.5.
- The project's own checks: UPF read by OpenROAD in CI (`make upf-check`),
  the four power sequences and BIST interlocks on the final netlists, flat
  timing with every net's parasitics whole, the stricter antenna deck, the
  targets that sign-off does not measure (`make targets-*`), the boundary
  comparison of the partition's views (`make boundary-compare`) and the
  hand-off with its manifest (`make handoff`). Each has a twin that must fail.
- **RTL freeze** is declared at commit `8047d92`.

Open:

- Top setup: ten `cfg_stage_word` endpoints miss by up to 0.417 ns at slow
  (run 10). The copy index is clocked behind the sequencer's clock gate,
  about 0.4 ns late, and drives the decoders of all the word multiplexers.
  The flow's repair, on the flow SDC, saw the path as met; sign-off did not.
- Top hold: 7 ps at `scan_in[0]` to the first flop of chain 0 (run 10).
- `levels` failed in run 10 only because the partition's full run ended
  after the top's; a top run after a passing partition run is needed.
- Bench runs that lower `TRK_FRAME` or `DWELL_LEN` mid-frame or mid-dwell, a
  mid-dwell `CFG_COMMIT`, mutant seeds 1 to 3 and the planted faults are
  being written and are not in this commit.
- Scan shift and flat timing were not run on the run 10 netlists.
- Partition views are optimistic at the partition's inputs by up to 0.36 ns
  at setup, because derates do not reach inside a Liberty view
  (`make boundary-compare` on run 09); the flat boundary slacks are positive.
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
synthesized netlist.

Other targets:

| Target | What it builds |
|---|---|
| `make fold_part-place`, `fold_part-timing` | partition through placement, placement timing per mode |
| `make fold_part-route`, `fold_part-gds`, `fold_part-views` | routed partition, GDS, LEF and Liberty views |
| `make hawfinch-place`, `hawfinch-place-timing`, `hawfinch-ir-estimate` | top through placement, timing, IR estimate |
| `make hawfinch-route`, `hawfinch-gds`, `hawfinch-views` | routed top, GDS, the top's own LEF and Liberty views |
| `make fold_part-route-clock`, `hawfinch-route-clock` | insertion delay and skew at the registers and port registers, each corner |
| `make scan-check`, `four-state`, `bist-netlist`, `flat-timing` | the project's own checks on the final netlists; each has a `-fails` twin that must catch a bad input |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and UPF of both levels in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at both levels and the project's own checks (the runs behind the figures took about four and a half hours in all) |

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
