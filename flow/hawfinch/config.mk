# Top-level flow settings

export DESIGN_NAME = hawfinch
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_DIR := $(PROJECT_DIR)/flow/hawfinch
FLOW_LIB := $(PROJECT_DIR)/flow/lib

# Design
# The partitions are black boxes from their Liberty view. The flow times the acquisition
# constraints with test_mode and scan_en left free, so that repair also sees the shift paths.
export VERILOG_FILES = $(filter-out %/fold_part.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export FLOW_SDC ?= $(OBJECTS_DIR)/hawfinch_flow.sdc
export SDC_FILE = $(FLOW_SDC)
export BLOCK_MODES = acq track shift mbist

# Corners
export FOLD_PART_VIEWS ?= $(PROJECT_DIR)/build/fold_part/views
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(FOLD_PART_VIEWS)/fold_part.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(wildcard $(PROJECT_DIR)/build/fold_part/results/6_final.gds)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(FOLD_PART_VIEWS)/fold_part_slow.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
                       $(FOLD_PART_VIEWS)/fold_part_typ.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(FOLD_PART_VIEWS)/fold_part_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_LIB)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(FLOW_LIB)/cell_count.tcl

# Floorplan
# The partitions sit in two rows with the spine between them, a plain channel between the
# columns and the east band, which makes the die 1.2:1. From the first synthesis, with the
# flops as scan flops, the top's cells take 426,366 um2, of which the band units (ahb_regs,
# mbist_ctl, the FIFO write side) take 91,041. The spine holds the other 335,325 um2 and the
# FIFO SRAM (96,267 um2), so at 53% it needs SPINE_AREA = 814,300 um2 over the width of the
# two partition columns. The spine is rounded up to whole rows of 3.78 um, the die height is
# two partitions and the spine, and the width is 1.2 times that on the 0.48 um site grid.
# The east band takes what is left of the width and must be at least KEEPOUT_SIZE.
# With the two-bank partition of 1138.56 x 948.78 um:
#   spine 814,300 / 2,307.12 = 353.0 um, 94 rows = 355.32 um
#   die 2,703.36 x 2,252.88 um (1.19996:1), band 2,703.36 - 2,307.12 = 396.24 um
#   own regions: die 6,090,346 less partitions 4,320,924, channels 56,927 and the
#   keep-out 40,000 = 1,672,495 um2, filled to 31% by 522,633 um2 of cells and SRAM
export SPINE_AREA = 814300
export CHANNEL_WIDTH = 30
export KEEPOUT_SIZE = 200
FOLD_PART_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(FOLD_PART_VIEWS)/fold_part.lef 2>/dev/null)
export SPINE_HEIGHT := $(shell echo $(FOLD_PART_SIZE) | \
  awk 'NF == 2 { rows = $(SPINE_AREA) / (2 * $$1 + $(CHANNEL_WIDTH)) / 3.78; \
  printf "%.2f", (int(rows) + (rows > int(rows))) * 3.78 }')
export DIE_AREA := $(shell echo $(FOLD_PART_SIZE) $(SPINE_HEIGHT) | \
  awk 'NF == 3 { h = 2 * $$2 + $$3; printf "0 0 %.2f %.2f", int(1.2 * h / 0.48 + 0.5) * 0.48, h }')
export CORE_AREA := $(DIE_AREA)
export MAKE_TRACKS = $(FLOW_LIB)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(BLOCK_DIR)/setup.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan.tcl
export POST_TAPCELL_TCL = $(BLOCK_DIR)/clamps.tcl

# Wire estimates
# The platform's wire table by default. With TOP_LAYER_RC = fit, the top's own wire
# capacitances fitted to its extraction at each corner (flow/hawfinch/layer_rc.tcl), from the
# floorplan on, and setup repaired to +0.2 ns on estimates after the tree and at global routing:
# with the fitted table the worst path of run 13 still read 0.41 ns better on global routing's
# estimate than on the extraction after detailed routing, from per-net errors of up to a third
# on weak drivers with slews of 0.6 to 1 ns, which no table removes. Run 14 with this option
# started detailed routing at -0.152 ns (-0.589 with the platform's table) and signed off,
# but the stricter antenna deck found six gates at three places over 220
# (runs/hawfinch_14_corner_rc.rst), so it is not yet the default. This block is outside the
# sections that restart the flow, so give such a run its own HAWFINCH_WORK.
TOP_LAYER_RC ?= platform
ifeq ($(TOP_LAYER_RC),fit)
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/layer_rc.tcl
export SETUP_SLACK_MARGIN = 0.2
endif

# Power
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# Placement
# The top's pins are placed with the floorplan, so the flow skips its first global placement
# and the top's own four chains are stitched after the second, by the flops' places.
export PLACE_DENSITY = 0.65
# Repair slew and capacitance with a margin from placement on, since sign-off's extraction at
# slow, with max RC, found a weak gate on a 630 um net at 4.0 ns where the estimate had passed
export SLEW_MARGIN = 40
export CAP_MARGIN = 30
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/band.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan_chains.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place.tcl

# Clocks
# IHP's Liberty allows a fanout of 8, on clock nets too, so leaves take 8 sinks at most. With a
# buffer every 100 um the tree across the 2.3 mm spine had 2.9 ns of insertion delay at slow,
# and with one every 200 um 2.6 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
# Signals route up to TopMetal1; TopMetal2 carries power only. Global routing gets 60 rounds
# to clear overflow, since it ended with 2 tracks over on Metal5 after 30 where the register
# bank's nets pass the FIFO SRAM's east end. With 60 it still ended with one track over in a
# column of gcells there, so global routing reserves less of Metal3 (global_route.tcl). A trial
# on views from the partition's placement then cleared the overflow after 51 rounds, so the
# limit is 100. The flow's reroute after power recovery stops on any overflow, so
# -allow_congestion can't help.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
# The router's antenna repair may put diodes on the partition output nets (kept_nets.tcl)
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/kept_nets.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Finishing
export PWR_NETS_VOLTAGES = VDD 1.2 VDD_ACQ 1.2
export GND_NETS_VOLTAGES = VSS 0.0
