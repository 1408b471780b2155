include = "signoff/hawfinch.limits.toml"
design = "designs/hawfinch.json"
patience = 6

[files]
synth = "build/hawfinch/results/1_synth.v"
odb = "build/hawfinch/results/6_final.odb"
gds = "build/hawfinch/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "fold_part"
lef = "build/fold_part/views/fold_part.lef"
gds = "build/fold_part/results/6_final.gds"
lib = { slow = "build/fold_part/views/fold_part_slow.lib", typical = "build/fold_part/views/fold_part_typ.lib", fast = "build/fold_part/views/fold_part_fast.lib" }

# functional modes first: acquisition is the main mode
[[mode]]
name = "acq"
sdc = ["constraints/hawfinch_acq.sdc"]

[[mode]]
name = "track"
sdc = ["constraints/hawfinch_track.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hawfinch_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hawfinch_mbist.sdc"]

# Port budgets that the locked limits leave to the implementation
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# hresetn is released in step with hclk, so it is timed as an AHB input
[[timing.port]]
name = ["hresetn"]
modes = ["acq", "track", "mbist"]
input_ns = [0.0, 10.0]

# test ports are held or quiet in the functional modes, timed on clk_core
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["acq", "track", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# scan shift at 40 ns gives every port half the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan of the top's own flops is added by the flow; the partitions' chains pass the top in the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops at the floorplan, moves every test enable to scan_en and stitches four chains with a lockup latch after global placement; the RTL ties scan_out[3:0] low"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches in the top's scan chain where it passes from the hclk and clk_ro flops to the clk_core flops, transparent while the clock is low, as scan stitching needs"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register stores write data above bit 23, so hwdata bits 31 to 24 go unread. An AHB-Lite slave may take SEQ like NONSEQ, and IDLE and BUSY both have htrans[1] low, so htrans[1] alone decides whether a transfer is taken"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["pwr_acq_good"]
to = ["u_pwr_ctl.u_good_sync.sync_stage1"]
reason = "power-good comes from the power board with no clock, through a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["ro_rst_n"]
to = ["u_ro_rst_sync.sync_stage1", "u_ro_rst_sync.sync_stage2"]
reason = "the readout reset is asserted at once and released through rst_sync on clk_ro"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.sync_stage1", "u_core_rst_sync.sync_stage2"]
reason = "the core reset is asserted at once and released through rst_sync on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_ev_fifo.write_gray", "u_ev_fifo.read_gray", "u_ev_fifo.drop_gray"]
reason = "the FIFO's write and read pointers and the drop count cross as Gray codes through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_ev_fifo.write_request", "u_ev_fifo.write_ack", "u_ev_fifo.read_request", "u_ev_fifo.read_ack", "u_ev_fifo.bist_stop", "u_ev_fifo.stop_ack", "u_ev_fifo.u_clock_on_sync.q", "u_mbist_ctl.porta_clock_on"]
reason = "levels of the FIFO's reset handshakes, its BIST stop handshake and the port A clock enable, each held until its acknowledge returns through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_bridge.request", "u_ahb_regs.u_bridge.core_ack", "u_ahb_regs.u_bridge.core_down", "u_ahb_regs.u_bridge.down_ack"]
reason = "the AHB bridge's request and acknowledge levels, the core's reset state, and the bus side's acknowledge of that reset returned to clk_core, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_bridge.bus_write", "u_ahb_regs.u_bridge.bus_addr", "u_ahb_regs.u_bridge.bus_wdata"]
to = ["u_ahb_regs.u_bridge.reg_write", "u_ahb_regs.u_bridge.reg_addr", "u_ahb_regs.u_bridge.reg_wdata"]
reason = "the transfer is held on hclk while its request crosses, and taken on clk_core when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_bridge.core_rdata"]
to = ["u_ahb_regs.u_bridge.hrdata"]
reason = "read data is held on clk_core while the acknowledge crosses, and taken on hclk when the synchronized acknowledge arrives"

[[crossing]]
scheme = "static"
from = ["u_fold*.res_hyp[1]"]
to = ["u_fold_if.report_hyp"]
reason = "with NUM_HYP = 2 each partition ties res_hyp[1] to 0, so its view has no timing arc and the pin never changes"

# Planted faults. A clamp held open changes nothing in two-state simulation,
# where a switched-off partition sits in reset, so the four-state power cycle
# on the final netlists must catch it. The layout is not rebuilt, so the
# build step holds the same clamps open in the final netlist.
[[fault]]
name = "clamp_held_open"
patch = "tests/cases/fault_clamp_open.patch"
build = "python3 scripts/fault_clamp_open.py build/hawfinch/results/6_final.v"
command = "make four-state"
says = "unknowns reached"
needs = ["build/hawfinch/results/6_final.v", "build/fold_part/results/6_final.v"]
