proc write_stage_reports {out_dir} {
  tee -file $out_dir/area.rpt {report_design_area}
  tee -file $out_dir/setup.rpt {report_worst_slack -max -digits 1}
  tee -append -file $out_dir/setup.rpt {report_tns -max -digits 1}
  tee -quiet -file $out_dir/paths.rpt {report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1}
}
