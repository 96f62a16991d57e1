source flow/setup.tcl
source flow/reports.tcl
source flow/stage_reports.tcl
source flow/settings_cts.tcl
source flow/settings_route.tcl

set ::clock_tree_built 1
set start $::env(ECO_START)
read_db $start/final.odb
read_sdc flow/constraints/func.sdc
source $::platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# paths that the ECO reads or changes
proc path_pins {group} {
  switch $group {
    preadd {return [get_pins g_lane*.u_lane.l1_base*_reg/D]}
    writeback {return [get_pins u_context_rf.g_lane*.g_row*.phase*_reg/D]}
    command {return [get_pins u_cmd.*_reg/D]}
  }
}

proc write_path_slack {file} {
  set report [open $file w]
  puts $report [format "%-10s %-6s %10s %10s" paths corner setup hold]
  foreach group {preadd writeback command} {
    foreach scene {slow fast} {
      # a path end lives until the next search, so its slack is read at once
      set setup [get_property [lindex [find_timing_paths -to [path_pins $group] -scenes $scene -path_delay max] 0] slack]
      set hold [get_property [lindex [find_timing_paths -to [path_pins $group] -scenes $scene -path_delay min] 0] slack]
      puts $report [format "%-10s %-6s %10.1f %10.1f" $group $scene $setup $hold]
    }
  }
  close $report
}

# release 1.1 on its own extraction
read_spef -corner slow $start/final.spef
read_spef -corner fast $start/final.spef
write_path_slack $out/reports/eco_paths_before.txt
write_corner_slack $out/reports/eco_before_corners.txt

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left $cell_padding -right $cell_padding
remove_fillers
set original {}
set locations {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [$inst getPlacementStatus]
  dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# netlist edits, written by flow/eco_phase_step.py
set touched_nets {}
set added {}
set removed {}

proc eco_net {name} {
  global block
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name does not exist"
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name does not exist"
  }
  return $inst
}

proc eco_cell {name master x y pins} {
  global block db dbu added touched_nets
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [find_net $net]
    dict set touched_nets $net 1
  }
  lappend added $name
}

proc eco_rewire {name pin net} {
  global touched_nets
  set iterm [[find_inst $name] findITerm $pin]
  dict set touched_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [find_net $net]
  dict set touched_nets $net 1
}

proc eco_remove {name} {
  global removed touched_nets
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  lappend removed $name
}

source $results/eco_edits.tcl
global_connect

# new cells into free sites, every other cell held where it is
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name]} {
    $inst setPlacementStatus [dict get $original $name]
  }
}
check_placement -verbose
write_db $results/eco_placed.odb

# every net whose pins changed is routed again; nets left without a pin go
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

estimate_parasitics -global_routing
write_path_slack $out/reports/eco_paths_edits.txt
write_corner_slack $out/reports/eco_edits_corners.txt

# repair on placement parasitics, because the incremental global route holds no route for the
# nets that it did not route and the resizer stops on them (RSZ-0074). Repair may buffer any net
# and size any cell, but it swaps no pins, clones no gate and removes no buffer, so every old cell
# keeps its connections. Hold is not repaired here: on placement parasitics hundreds of routed
# paths of release 1.1 read a few ps short, and the new paths are judged on the extraction below. Old cells that it sizes are listed and are the only old cells that
# legalization may move.
estimate_parasitics -placement
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    lappend resized $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {![dict exists $original $name] || [lsearch -exact $resized $name] >= 0}]
  if {[dict exists $original $name]} {
    $inst setPlacementStatus [dict get $original $name]
  }
  if {$changed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
set report [open $out/reports/eco_resized.txt w]
puts $report "old cells sized by repair: [llength $resized]"
foreach name $resized {
  puts $report "$name [dict get $masters $name] [[[$block findInst $name] getMaster] getName]"
}
close $report

# old cells that legalization moved, for the frozen check's list
set report [open $out/reports/eco_moved.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [$inst getLocation] ne [dict get $locations $name]} {
    puts $report $name
  }
}
close $report
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion_repair.rpt

estimate_parasitics -global_routing
write_path_slack $out/reports/eco_paths_global.txt
write_corner_slack $out/reports/eco_global_corners.txt
report_to $out/reports/eco_global_preadd.txt report_checks -to [path_pins preadd] -scenes slow \
  -fields {slew capacitance fanout} -digits 1
report_to $out/reports/eco_global_command.txt report_checks -to [path_pins command] -scenes slow \
  -fields {slew capacitance fanout} -digits 1
report_to $out/reports/eco_global_electrical.txt report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $results/eco_global.odb

set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    incr new_cells
  }
}
set summary [open $out/reports/eco_summary.txt w]
puts $summary "cells added by the edits   [llength $added]"
puts $summary "cells removed              [llength $removed]"
puts $summary "cells new after repair     $new_cells"
puts $summary "nets rerouted by the edits $rerouted"
close $summary
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global"} {
  exit
}

# detailed route of the changed nets, with the router free to move its neighbours
detailed_route -output_drc $out/reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $out/reports/eco_route_antennas.txt
set violations [drt::detailed_route_num_drvs]
set route_summary [open $out/reports/eco_route_summary.txt w]
puts $route_summary "drc violations         $violations"
close $route_summary
if {$violations > $route_drc_limit} {
  write_db $results/eco_routed_failed.odb
  error "eco: $violations markers after detailed route"
}
write_db $results/eco_routed.odb

# final: fill, database, netlist and one extraction
filler_placement $fill_cells
check_placement
global_connect
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $results/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
write_path_slack $out/reports/eco_paths_final.txt
write_timing_reports eco_final
write_corner_slack $out/reports/eco_final_corners.txt
write_cell_count $out/reports/eco_final_cells.txt
