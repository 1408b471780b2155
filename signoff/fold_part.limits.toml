# Hawfinch-PAT fold partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# about 16,000 cells planned
cells = 32000

[limits]
# the partition's share of the IR-drop budget (see the top level)
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["acq", "mbist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# outline at RTL freeze: 53% utilization at the first floorplan, 1.2:1
[[goal]]
figure = "die_area_um2"
max = 1080300

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.19
max = 1.21
