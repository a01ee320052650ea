# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
