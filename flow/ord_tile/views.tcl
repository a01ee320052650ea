set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl

set out_dir $::env(LAYOUT_BUILD)/ord_tile/views
set final_dir $::env(LAYOUT_BUILD)/ord_tile/final
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)
set corner $::env(LAYOUT_CORNER)

read_db $final_dir/ord_tile.odb
read_kit_libs $corner

# The timing model would count the clock port's driving cell into every arc,
# while the top drives that pin with its own tree, so the constraints are
# read without their driving cells. Each corner writes its own copy, since
# the corners run side by side.
set sdc_in [open $::env(LAYOUT_SDC)]
set sdc_out [open $out_dir/ord_tile_views_$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $out_dir/ord_tile_views_$corner.sdc
set_propagated_clock [all_clocks]

read_kit_rc
read_spef $final_dir/ord_tile_$corner.spef
write_timing_model -library_name ord_tile_[string tolower $corner] $out_dir/ord_tile_$corner.lib

# HAND-OFF HEADER
# The writer's own first line names the tool and its version, which the project
# keeps to its tools folder. The hand-off views carry a line that names the
# stage instead.
proc set_view_header {path header} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  if {[string match "*generated-by:*" [lindex $lines 0]]} {
    set lines [lreplace $lines 0 0 $header]
  }
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}
set_view_header $out_dir/ord_tile_$corner.lib "/* ord_tile timing view at $corner, written by make views from the routed database */"

# One abstract serves every corner.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/ord_tile.lef
  set_view_header $out_dir/ord_tile.lef "# ord_tile abstract, written by make views from the routed database"
}
