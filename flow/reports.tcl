proc write_stage_reports {out_dir} {
  tee -file $out_dir/area.rpt {report_design_area}
  tee -file $out_dir/setup.rpt {report_worst_slack -max -digits 1}
  tee -append -file $out_dir/setup.rpt {report_tns -max -digits 1}
  tee -quiet -file $out_dir/paths.rpt {report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1}
}

# Behind the clock tree, for each corner loaded
proc write_clocked_reports {out_dir corners} {
  write_stage_reports $out_dir
  tee -file $out_dir/hold.rpt {report_worst_slack -min -digits 1}
  tee -append -file $out_dir/hold.rpt {report_tns -min -digits 1}
  tee -quiet -file $out_dir/hold_paths.rpt {report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1}
  file delete $out_dir/clocks.rpt
  foreach corner $corners {
    tee -quiet -append -file $out_dir/clocks.rpt [list puts "Corner $corner"]
    tee -quiet -append -file $out_dir/clocks.rpt [list report_clock_latency -scenes $corner -digits 1]
    tee -quiet -append -file $out_dir/clocks.rpt [list report_clock_skew -setup -scenes $corner -digits 1]
  }
  tee -quiet -file $out_dir/limits.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
