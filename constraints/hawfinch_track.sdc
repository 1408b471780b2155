# Hawfinch top, tracking mode

# clk_core
create_clock -name clk_core -period 7.142 [get_ports clk_core]
set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ro
create_clock -name clk_ro -period 10.0 [get_ports clk_ro]
set_clock_uncertainty -setup 0.3 [get_clocks clk_ro]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ro]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# test_mode and scan_en are held low outside the test modes
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The FIFO SRAM's BIST select is held off outside memory BIST
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"] -filter "lib_pin_name =~ *_BIST_EN"]
# The partitions are off, so clamp_n holds every partition input and output at 0
set_case_analysis 0 [get_pins -of_objects [get_nets clamp_n] -filter "direction == output"]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# Readout events
set outside [at_mean_arrival clk_ro]
set_input_delay {*}$outside -max 4.0 [get_ports {ev_valid ev_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ev_valid ev_data*}]

# AHB-Lite. The AHB system releases hresetn in step with hclk, so it is timed like the other inputs.
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 10.0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$outside -min 0.0 [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$outside -max 9.0 [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {hreadyout hresp hrdata*}]

# Steering and status
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 3.2 [get_ports {steer_* stat_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {steer_* stat_*}]

# Scan data, which stays timed on clk_core with the status budget while scan_en is low
set_input_delay {*}$outside -max 3.2 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.2 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Asynchronous inputs and the power request
# Each is put on its receiving clock with no delay so that its paths are checked; the exceptions below bound them.
set_input_delay -clock clk_core 0.0 [get_ports {pwr_acq_good core_rst_n}]
set_input_delay -clock clk_ro 0.0 [get_ports ro_rst_n]
set_output_delay -clock clk_core 0.0 [get_ports pwr_acq_req]
# pwr_acq_good enters through a sync_2ff on clk_core, so it gets one clk_core period and no hold check.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports pwr_acq_good]
set_false_path -hold -from [get_ports pwr_acq_good]
# core_rst_n is asserted asynchronously and released through rst_sync on clk_core: one clk_core period, no hold check.
set_max_delay -ignore_clock_latency 7.142 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# ro_rst_n is asserted asynchronously and released through rst_sync on clk_ro: one clk_ro period, no hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports ro_rst_n]
set_false_path -hold -from [get_ports ro_rst_n]
# pwr_acq_req leaves a clk_core register for the power board, which takes it asynchronously: one clk_core period.
set_max_delay -ignore_clock_latency 7.142 -to [get_ports pwr_acq_req]
set_false_path -hold -to [get_ports pwr_acq_req]

# Clock domain crossings
# Every path from clk_ro to clk_core ends in a sync_2ff, a Gray-coded pointer or count through sync_2ff, or data
# held while its request crosses, so it gets one clk_core period and no hold check.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_ro] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_core]
# The same holds from clk_core to clk_ro, within one clk_ro period.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_core] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ro]
# The FIFO's read pointer crosses in Gray code and can step on every clk_core edge. Its bits
# must reach the clk_ro synchronizer within one clk_core period, or a sample can mix two steps.
set read_pointer_sync [get_cells -hierarchical -filter "full_name =~ *u_read_pointer_sync*sync_stage1*"]
if {[llength $read_pointer_sync] != 9} {
  error "read pointer synchronizer: [llength $read_pointer_sync] first-stage flops, expected 9"
}
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_core] -to $read_pointer_sync
# The AHB bridge crosses from hclk to clk_core by a request handshake with held data: one clk_core period.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# The bridge's acknowledge and read data cross back within one hclk period.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
