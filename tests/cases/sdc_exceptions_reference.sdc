# Written for the sdc-exceptions check: the exceptions of a stage SDC as OpenROAD writes them,
# with a bound on two named flops (the form that the top's flow carried until run 10)
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [list [get_cells {u_ev_fifo/u_read_pointer_sync.sync_stage1[0]$_DFF_PN0_}]\
           [get_cells {u_ev_fifo/u_read_pointer_sync.sync_stage1[1]$_DFF_PN0_}]] 7.1420
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {clk_ro}] 10.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {pwr_acq_good}]] 7.1420
set_false_path -hold\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {clk_ro}]
