set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
source $flow_dir/paonia_ord/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/paonia_ord/final
set views_dir $::env(LAYOUT_BUILD)/ord_tile/views
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/paonia_ord/eco/paonia_ord.odb
read_kit_corners {SS TT FF}
read_liberty -corner SS $views_dir/ord_tile_SS.lib
read_liberty -corner TT $views_dir/ord_tile_TT.lib
read_liberty -corner FF $views_dir/ord_tile_FF.lib
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_kit_rc

# DATABASE AND NETLIST
write_db $out_dir/paonia_ord.odb
write_def $out_dir/paonia_ord.def
write_verilog $out_dir/paonia_ord.v
write_sdc $out_dir/paonia_ord.sdc

# CHECKS
check_placement -verbose
tee -file $out_dir/antenna.rpt {check_antennas}

# PARASITICS
# The kit has one set of extraction rules, so the three corners carry the
# same parasitics under their own names.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $out_dir/paonia_ord_$corner.spef
}
read_spef $out_dir/paonia_ord_SS.spef
write_clocked_reports $out_dir {SS TT FF}
