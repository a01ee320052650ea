source constraints/paonia_ord_func.sdc

# FAULTS
# The clock entry buffer is held at 400 ps, as a tree far too deep would make it, and clk_core gets
# 150 ps of setup uncertainty.
set entry [get_pins -of_objects [get_nets clk_core] -filter "direction == input"]
set_assigned_delay -cell -from $entry -to [get_pins -of_objects [get_cells -of_objects $entry] -filter "direction == output"] 400
set_clock_uncertainty -setup 150 [get_clocks clk_core]

# The ring reset's bound is dropped, which leaves the first stage of its synchronizer unconstrained.
unset_path_exceptions -from [get_ports rst_ring_n]
