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
  write_fanout_report ${prefix}_fanout.txt 20
}

# the signal nets of the most pins, with their driver; nets of the clock network (the clock,
# its buffers and gated clocks) are left out
proc write_fanout_report {file count} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      lappend nets [list [expr {[$net getITermCount] + [$net getBTermCount]}] [$net getName]]
    }
  }
  set report [open $file w]
  puts $report [format "%6s  %s" pins "net (driver)"]
  set listed 0
  foreach entry [lsort -integer -decreasing -index 0 $nets] {
    if {$listed >= $count} {
      break
    }
    lassign $entry pins name
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend drivers [sta::get_port_pin $port]
    }
    set clock 0
    foreach driver $drivers {
      if {[sta::is_clock $driver]} {
        set clock 1
      }
    }
    if {$clock} {
      continue
    }
    set by [expr {[llength $drivers] ? [get_full_name [lindex $drivers 0]] : "none"}]
    puts $report [format "%6d  %s (%s)" $pins $name $by]
    incr listed
  }
  close $report
}
