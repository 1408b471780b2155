# Hawfinch-PAT top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# the top's own logic, about 15,000 cells planned
cells = 30000

[limits]
# 2% on each rail at 1.25 times full-rate fold power is 1.6% at the workload's power,
# shared as 1.2% for the top and 0.4% for the partition
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["acq", "track", "mbist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "clk_ro"
modes = ["acq", "track", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["acq", "track", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# readout events
[[timing.port]]
name = ["ev_valid", "ev_data*"]
modes = ["acq", "track", "mbist"]
input_ns = [0.0, 4.0]

# AHB-Lite
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["acq", "track", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# steering and status
[[timing.port]]
name = ["steer_*", "stat_*"]
modes = ["acq", "track", "mbist"]
output_ns = [0.0, 3.2]

# fold throughput: one in-window event per two clk_core cycles
[[goal]]
figure = "bench_fold_events_per_kcycle"
min = 500

# dwell turnover under 1,200 clk_core cycles
[[goal]]
figure = "bench_dwell_gap_cycles"
max = 1199

# tracking: frame close to steering word in 128 clk_core cycles at most
[[goal]]
figure = "bench_track_latency_cycles"
max = 128

# outline at RTL freeze: two partitions and the spine high, 1.2 times as wide
[[goal]]
figure = "die_area_um2"
max = 6090400

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.19
max = 1.21
