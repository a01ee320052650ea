set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl
source $flow_dir/ord_tile/settings.tcl

set out_dir $::env(LAYOUT_BUILD)/ord_tile/cts
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/ord_tile/place/ord_tile.odb
read_kit_corners {SS FF}
read_sdc $::env(LAYOUT_SDC)
free_scan_enable
read_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# SCAN CHAINS
# Chain 0 runs through the clk_core flops and chain 1 through the clk_ring
# flops, each from its scan input at the inner edge.
set block [ord::get_db_block]
set band [expr {$scan_band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chain_list $out_dir/scan_chains.txt
file delete $chain_list
foreach {chain clock} {0 clk_core 1 clk_ring} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  scan_stitch $chain [scan_order [clock_scan_flops $clock] [bterm_centre $scan_in] $band] $net \
    [$block findBTerm "scan_out\[$chain\]"] $chain_list
}

# PLACEMENT REPAIR
# The scan ports and scan_en are new loads, and scan_en gets its buffer tree here.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# CLOCK TREE
# The platform prices clock wires at 51 ohm/um, and M5, on which the trunks
# run, has 19.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
free_scan_enable
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_clocked_reports $out_dir {SS FF}
write_db $out_dir/ord_tile.odb
write_def $out_dir/ord_tile.def
