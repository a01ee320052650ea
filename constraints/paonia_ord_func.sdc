# CLOCKS
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports cpl*_ready]
set_load 4 [get_ports {disp_req_ready disp_ans_* rel*_valid rel*_data* ring_in_ready ring_out_* scan_out*}]

# MODE
# The chains do not shift in the functional mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# CLK_CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# completions
set_input_delay {*}$core -max 365 [get_ports {cpl*_valid cpl*_data*}]
set_input_delay {*}$core -min 0 [get_ports {cpl*_valid cpl*_data*}]
set_output_delay {*}$core -max 365 [get_ports cpl*_ready]
set_output_delay {*}$core -min 0 [get_ports cpl*_ready]

# dispatch
set_input_delay {*}$core -max 410 [get_ports {disp_req_valid disp_req_data*}]
set_input_delay {*}$core -min 0 [get_ports {disp_req_valid disp_req_data*}]
set_output_delay {*}$core -max 410 [get_ports {disp_req_ready disp_ans_*}]
set_output_delay {*}$core -min 0 [get_ports {disp_req_ready disp_ans_*}]

# release
set_input_delay {*}$core -max 455 [get_ports rel*_ready]
set_input_delay {*}$core -min 0 [get_ports rel*_ready]
set_output_delay {*}$core -max 455 [get_ports {rel*_valid rel*_data*}]
set_output_delay {*}$core -min 0 [get_ports {rel*_valid rel*_data*}]

# CLK_RING PORTS
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_start ring_in_data* ring_out_ready}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_start ring_in_data* ring_out_ready}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_in_ready ring_out_valid ring_out_start ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_start ring_out_data*}]

# RESETS
# Both resets are asynchronous at the pins and reach only the first stages of their synchronizers in ord_reset.
# Each path is bounded to 909 ps, the functional core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# SCAN PORTS
# Chains 0 to 8 shift on clk_core and chain 9 on clk_ring. All get the release ports' 455 ps in every mode.
foreach chain {0 1 2 3 4 5 6 7 8} {
    set_input_delay {*}$core -max 455 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max 455 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ring -max 455 [get_ports {scan_in[9]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max 455 [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[9]}]

# CLOCK CROSSINGS
# clk_core and clk_ring are asynchronous. Each path between them ends at an ord_sync first stage or at data that a
# synchronized handshake holds still, so it is bounded to 909 ps, the functional core period, in every mode.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
