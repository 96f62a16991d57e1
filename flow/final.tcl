source flow/setup.tcl
source flow/reports.tcl
source flow/stage_reports.tcl
source flow/settings_cts.tcl
source flow/settings_route.tcl

set ::clock_tree_built 1
load_stage routed

# the ECO's cell swaps; each keeps its footprint and pins, so no wire changes
proc eco_swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "final: the ECO names $name and $master, and one of them does not exist"
  }
  $inst swapMaster $cell
}
source $results/eco_swaps.tcl

filler_placement $fill_cells
check_placement
global_connect

# the database and the def are written ahead of extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $results/final.v

# one extraction, read back for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
read_sdc $::flow_sdc

write_timing_reports final
write_clock_reports final
write_corner_slack $out/reports/final_corners.txt
write_cell_count $out/reports/final_cells.txt
