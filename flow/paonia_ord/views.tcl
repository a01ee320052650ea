set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl

set out_dir $::env(LAYOUT_BUILD)/paonia_ord/views
set final_dir $::env(LAYOUT_BUILD)/paonia_ord/final
set tile_dir $::env(LAYOUT_BUILD)/ord_tile/views
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)
set corner $::env(LAYOUT_CORNER)

# Only this corner's cells and the tile's view of the same corner are
# loaded. With a second corner in the session the fast view takes the slow
# clock to output.
read_db $final_dir/paonia_ord.odb
read_kit_libs $corner
read_liberty $tile_dir/ord_tile_$corner.lib

# The chip drives clk_core from its own tree, so the constraints are read
# without the driving cells that the model would count into every arc.
set sdc_in [open $::env(LAYOUT_SDC)]
set sdc_out [open $out_dir/paonia_ord_views_$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $out_dir/paonia_ord_views_$corner.sdc
set_propagated_clock [all_clocks]

read_kit_rc
read_spef $final_dir/paonia_ord_$corner.spef
write_timing_model -library_name paonia_ord_[string tolower $corner] $out_dir/paonia_ord_$corner.lib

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
set_view_header $out_dir/paonia_ord_$corner.lib "/* paonia_ord timing view at $corner, written by make views from the routed database */"

# ABSTRACT
# The abstract does not change with the corner. The supply pins are the
# top's M9 straps, where the bumps land.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/paonia_ord.lef
  set_view_header $out_dir/paonia_ord.lef "# paonia_ord abstract, written by make views from the routed database"
}
