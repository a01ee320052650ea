set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl

set out_dir $::env(LAYOUT_BUILD)/paonia_ord/final
set tile_dir $::env(LAYOUT_BUILD)/ord_tile/final
set_thread_count $::env(LAYOUT_THREADS)

# FLAT NETLIST
# The tile's routed netlist takes the place of its timing view, so the
# clock is traced to every register of both levels.
read_kit_lefs
read_kit_corners {SS FF}
read_verilog $tile_dir/ord_tile.v
read_verilog $out_dir/paonia_ord.v
link_design -hier paonia_ord

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $out_dir/paonia_ord_SS.spef
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_tile$index $tile_dir/ord_tile_SS.spef
}

# REPORTS
set report $out_dir/flat.rpt
file delete $report
foreach corner {SS FF} {
  tee -quiet -append -file $report [list puts "Corner $corner"]
  tee -quiet -append -file $report [list report_clock_latency -scenes $corner -digits 1]
  tee -quiet -append -file $report [list report_clock_skew -setup -scenes $corner -digits 1]
}
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}
tee -quiet -append -file $report {report_checks -path_delay min_max -group_path_count 5 -digits 1}
