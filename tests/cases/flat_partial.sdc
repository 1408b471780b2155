# Clock of the flat-timing partial-parasitics case
create_clock -name clk -period 5.0 [get_ports clk]
set_output_delay 1.0 -clock clk [get_ports y]
set_propagated_clock [all_clocks]
