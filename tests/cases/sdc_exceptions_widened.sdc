# Written for the sdc-exceptions check: the same exceptions after the scan swap, as the top's
# flow wrote them in run 10, with the bound on the two flops widened to every clk_core endpoint.
# The check must fail on this file against sdc_exceptions_reference.sdc.
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}] 7.1420
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {clk_ro}] 10.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {pwr_acq_good}]] 7.1420
set_false_path -hold\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {clk_ro}]
