source flow/setup.tcl
source flow/reports.tcl
source flow/stage_reports.tcl
source flow/settings_cts.tcl
source flow/settings_route.tcl

set ::clock_tree_built 1
load_stage global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left $cell_padding -right $cell_padding

# detailed route
detailed_route -output_drc $out/reports/route_drc.rpt \
  -output_maze $out/reports/route_maze.log \
  -verbose 1

# the asap7 technology lef has no antenna rules, so check_antennas has nothing to find and no
# diodes are inserted. The check still runs to show that the rules are absent.
check_antennas -report_file $out/reports/route_antennas.txt

set violations [drt::detailed_route_num_drvs]
set summary [open $out/reports/route_summary.txt w]
puts $summary "drc violations         $violations"
close $summary
if {$violations > $route_drc_limit} {
  write_db $results/routed_failed.odb
  error "route: $violations markers after detailed route"
}

write_db $results/routed.odb
write_cell_count $out/reports/route_cells.txt
