include = "signoff/fold_part.limits.toml"
design = "designs/fold_part.json"
patience = 4

[files]
synth = "build/fold_part/results/1_synth.v"
odb = "build/fold_part/results/6_final.odb"
gds = "build/fold_part/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the top's FIFO SRAM, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# functional mode first: it is the main mode
[[mode]]
name = "acq"
sdc = ["constraints/fold_part_acq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fold_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fold_part_mbist.sdc"]

# Boundary budgets: half the period on each side of the partition edge
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["acq", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# scan shift at 40 ns gives every port half the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan is added by the flow: flops swapped at the floorplan, chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops at the floorplan, moves every test enable to scan_en and stitches four chains after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "periods, reciprocals and the threshold are at most 22 bits wide, so the top ten bits of a configuration word are not stored"

[[allow]]
what = "constant_output"
names = ["res_hyp[1]", "bist_fail[2]", "bist_fail[3]"]
reason = "with NUM_HYP = 2 the partition has hypotheses 0 and 1 and two banks, and the ports keep the width of the interface"

# Planted faults
[[fault]]
name = "lane_carry_stuck"
patch = "tests/cases/fault_carry_stuck.patch"
fails = "bench:run/test=bist"
