source flow/setup.tcl
source flow/reports.tcl
source flow/stage_reports.tcl

set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment $signal_layers $route_adjustment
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
if {$overflow > $route_overflow_limit} {
  write_db $results/global_route_failed.odb
  error "route: global route overflow $overflow"
}

# repair on global route parasitics
estimate_parasitics -global_routing
write_corner_slack $out/reports/route_global_corners.txt
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
write_corner_slack $out/reports/route_repaired_corners.txt
write_timing_reports route_global
write_db $results/global_route.odb

# detailed route
detailed_route -output_drc $out/reports/route_drc.rpt \
  -output_maze $out/reports/route_maze.log \
  -verbose 1

# the asap7 technology lef has no antenna rules, so check_antennas has nothing to find and no
# diodes are inserted. The check still runs to show that the rules are absent.
check_antennas -report_file $out/reports/route_antennas.txt

set violations [drt::detailed_route_num_drvs]
set summary [open $out/reports/route_summary.txt w]
puts $summary "global route overflow  $overflow"
puts $summary "drc violations         $violations"
close $summary

write_db $results/routed.odb
write_cell_count $out/reports/route_cells.txt
