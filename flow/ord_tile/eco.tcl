set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
source $flow_dir/eco.tcl
source $flow_dir/ord_tile/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/ord_tile/eco
set route_dir $::env(LAYOUT_BUILD)/ord_tile/route
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $route_dir/ord_tile.odb
read_kit_corners {SS FF}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
read_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# EXTRACTED TIMING
read_spef $route_dir/ord_tile.spef
tee -file $out_dir/before.rpt {report_worst_slack -max -digits 1}
tee -append -file $out_dir/before.rpt {report_tns -max -digits 1}
tee -append -file $out_dir/before.rpt {report_worst_slack -min -digits 1}
tee -append -file $out_dir/before.rpt {report_tns -min -digits 1}
tee -append -file $out_dir/before.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# REPAIR
# Cells that the repair leaves alone are locked, so that only new and resized
# cells move in legalization.
set snapshot [placement_snapshot]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
margin_port_hold $port_hold_margins
repair_timing -hold -hold_margin $eco_hold_margin
margin_port_hold $port_hold_margins 0
repair_clock_loads $clock_root_buffer
set locked {}
set unchanged [placement_snapshot]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $snapshot [$inst getName]] \
      && [dict get $snapshot [$inst getName]] eq [dict get $unchanged [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
destroy_wires [changed_nets $snapshot]
global_route -end_incremental

# ROUTING
filler_placement $fill_cells
global_connect
set_thread_count $route_threads
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
check_antennas -report_file $out_dir/antenna.rpt
global_connect

write_db $out_dir/ord_tile.odb
write_def $out_dir/ord_tile.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/ord_tile.spef
read_spef $out_dir/ord_tile.spef
write_clocked_reports $out_dir {SS FF}
