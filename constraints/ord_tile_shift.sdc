# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports cpl_ready]
set_load 4 [get_ports {tok_out_* rel_valid* rel_data* ring_in_ready ring_out_* scan_out*}]

# MODE
# Both clocks run at 100 MHz with scan_en held high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# CLK_CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Completions pass the top's port buffers, which take 30 ps beyond the top's 365 ps budget.
set_input_delay {*}$core -max 395 [get_ports {cpl_valid cpl_data*}]
set_input_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core -max 395 [get_ports cpl_ready]
set_output_delay {*}$core -min 0 [get_ports cpl_ready]

# Token, release and reset links to the neighbouring tiles and the spine get half the period on each side.
set_input_delay {*}$core -max 455 [get_ports {tok_in_* rel_ready rst_core_n}]
set_input_delay {*}$core -min 0 [get_ports {tok_in_* rel_ready rst_core_n}]
set_output_delay {*}$core -max 455 [get_ports {tok_out_* rel_valid* rel_data*}]
set_output_delay {*}$core -min 0 [get_ports {tok_out_* rel_valid* rel_data*}]

# CLK_RING PORTS
# Ring links between tiles share the 4.0 ns period, 1.5 ns on each side and 1.0 ns for the wire.
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 1500 [get_ports {ring_in_valid ring_in_start ring_in_data* ring_out_ready}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_start ring_in_data* ring_out_ready}]
set_output_delay {*}$ring -max 1500 [get_ports {ring_in_ready ring_out_valid ring_out_start ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_start ring_out_data*}]

# The ring reset also crosses into clk_core here, within the 909 ps crossing bound below, so it gets the
# link ports' 455 ps like the core reset rather than the ring's 2.0 ns.
set_input_delay {*}$ring -max 455 [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0 [get_ports rst_ring_n]

# STATIC INPUTS
# tile_id is tied at the top and never changes, so it is bounded to 909 ps like an asynchronous input.
set_max_delay 909 -ignore_clock_latency -from [get_ports tile_id*]
set_false_path -hold -from [get_ports tile_id*]

# SCAN PORTS
# Chain 0 shifts on clk_core and chain 1 on clk_ring. Both get the link ports' 455 ps in every mode.
set_input_delay {*}$core -max 455 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 455 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max 455 [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max 455 [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# CLOCK CROSSINGS
# clk_core and clk_ring are asynchronous. Each path between them ends at an ord_sync first stage or at data that a
# synchronized handshake holds still, so it is bounded to 909 ps, the functional core period, in every mode.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
