source flow/setup.tcl
source flow/reports.tcl
source flow/stage_reports.tcl
source flow/settings_cts.tcl
source flow/settings_route.tcl

set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left $cell_padding -right $cell_padding

# global route
utl::teeFileBegin $out/reports/route_global.txt
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $out/reports/route_congestion.rpt
utl::teeFileEnd

# stop here when the global route leaves overflow, because detailed routing would take
# hours and still not close
set overflow ""
set report [open $out/reports/route_global.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
close $report
if {$overflow eq ""} {
  error "route: no congestion table in the global route's report"
}
set summary [open $out/reports/groute_summary.txt w]
puts $summary "global route overflow  $overflow"
close $summary
if {$overflow > $route_overflow_limit} {
  write_db $results/global_route_failed.odb
  error "route: global route overflow $overflow"
}

# repair on global route parasitics
estimate_parasitics -global_routing
write_corner_slack $out/reports/route_global_corners.txt
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
# where a delay cell would cost setup, buffers finish the padding
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
write_corner_slack $out/reports/route_repaired_corners.txt
write_timing_reports route_global
write_db $results/global_route.odb
