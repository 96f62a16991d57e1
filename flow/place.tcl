source flow/setup.tcl
source flow/units.tcl
source flow/reports.tcl

# the session settings of the global placement are given again, because the repair and the
# detailed placement below use them and the database need not carry them
load_stage global_placed
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_placement_padding -global -left $cell_padding -right $cell_padding

source flow/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports

# scan_en and test_mode are freed while the nets are repaired, since the repair skips nets
# that case analysis holds constant and scan_en drives every scan flop
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
detailed_placement

# buffers from the repair and the stitch need their supply pins tied
global_connect
check_placement -verbose

write_db $results/placed.odb
write_def $results/placed.def

estimate_parasitics -placement
write_timing_reports place
write_unit_report [ord::get_db_block] $out/reports/place_units.txt
write_unit_placement [ord::get_db_block] $out/reports/place_unit_positions.txt
