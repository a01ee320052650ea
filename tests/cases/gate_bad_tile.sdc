# A tile constraint set with the ring clock left out and a port that the tile does not have
create_clock -name clk_core -period 909 [get_ports clk_core]
set_input_delay -clock clk_core -max 395 [get_ports {cpl_valid cpl_data*}]
set_input_delay -clock clk_core -max 395 [get_ports cpl_parity]
