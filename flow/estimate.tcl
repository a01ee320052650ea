# PARASITICS ESTIMATED AT THE CLOCK TREE STAGE
# Writes the placed level's parasitics as the placement estimate gives them at
# TT, with the routing layers of the flow, so that the power check's own runs
# can judge a design change before routing. The figures that this SPEF gives
# are estimates and are marked so wherever they are used.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
set level $::env(LAYOUT_LEVEL)
source $flow_dir/$level/settings.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(LAYOUT_BUILD)/$level/cts/$level.odb
read_kit_libs TT
if {$level eq "paonia_ord"} {
  read_liberty $::env(LAYOUT_BUILD)/ord_tile/views/ord_tile_TT.lib
}
read_sdc $::env(LAYOUT_SDC)
read_kit_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
if {![file exists $::env(ESTIMATE_SPEF)] || [file size $::env(ESTIMATE_SPEF)] == 0} {
  error "no estimated parasitics written to $::env(ESTIMATE_SPEF)"
}
