proc report_to {file args} {
  sta::redirect_file_begin $file
  {*}$args
  sta::redirect_file_end
}

proc write_timing_reports {stage} {
  global out
  set prefix $out/reports/$stage

  sta::redirect_file_begin ${prefix}_summary.txt
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
  sta::redirect_file_end

  report_to ${prefix}_histogram.txt report_timing_histogram -num_bins 20
  report_to ${prefix}_worst_endpoints.txt report_checks -path_delay max -scenes slow \
    -group_path_count 20 -endpoint_path_count 1 -format end
  report_to ${prefix}_worst_paths.txt report_checks -path_delay max -scenes slow \
    -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1
  report_to ${prefix}_hold_paths.txt report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1
  report_to ${prefix}_check_setup.txt check_setup -verbose
  report_to ${prefix}_electrical.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
}
