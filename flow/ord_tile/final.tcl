set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
source $flow_dir/ord_tile/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/ord_tile/final
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/ord_tile/eco/ord_tile.odb
read_kit_corners {SS TT FF}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_rc

# DATABASE AND NETLIST
write_db $out_dir/ord_tile.odb
write_def $out_dir/ord_tile.def
write_verilog $out_dir/ord_tile.v
write_sdc $out_dir/ord_tile.sdc

# CHECKS
check_placement -verbose
tee -file $out_dir/antenna.rpt {check_antennas}

# PARASITICS
# The kit has one set of extraction rules, so the three corners carry the
# same parasitics under their own names.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $out_dir/ord_tile_$corner.spef
}
read_spef $out_dir/ord_tile_SS.spef
write_clocked_reports $out_dir {SS TT FF}
