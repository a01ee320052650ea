set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
source $flow_dir/eco.tcl
source $flow_dir/paonia_ord/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/paonia_ord/route
set views_dir $::env(LAYOUT_BUILD)/ord_tile/views
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/paonia_ord/cts/paonia_ord.odb
read_kit_corners {SS FF}
read_liberty -corner SS $views_dir/ord_tile_SS.lib
read_liberty -corner FF $views_dir/ord_tile_FF.lib
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
read_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL ROUTE
tee -file $out_dir/global_route.rpt {global_route -verbose -congestion_report_file $out_dir/congestion.rpt}
estimate_parasitics -global_routing
tee -file $out_dir/global_route_timing.rpt {report_worst_slack -max -digits 1}
tee -append -file $out_dir/global_route_timing.rpt {report_tns -max -digits 1}
tee -append -file $out_dir/global_route_timing.rpt {report_worst_slack -min -digits 1}

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
margin_port_hold $port_hold_margins
repair_timing -hold -hold_margin $hold_margin
margin_port_hold $port_hold_margins 0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
tee -append -file $out_dir/global_route_timing.rpt {report_worst_slack -max -digits 1}
tee -append -file $out_dir/global_route_timing.rpt {report_tns -max -digits 1}
tee -append -file $out_dir/global_route_timing.rpt {report_worst_slack -min -digits 1}

# FILL
# Fill and decap cells go in ahead of the router, which then keeps its wires
# clear of them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
# The kit's technology LEF has no antenna rules and its libraries no diode,
# so a violation here would mean a changed kit.
if {[check_antennas -report_file $out_dir/antenna.rpt] > 0} {
  error "check_antennas finds violations, and the kit has no diode cell to repair them"
}
global_connect

# The router's patches do not survive extraction, so both files are written first.
write_db $out_dir/paonia_ord.odb
write_def $out_dir/paonia_ord.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/paonia_ord.spef
read_spef $out_dir/paonia_ord.spef
write_clocked_reports $out_dir {SS FF}
