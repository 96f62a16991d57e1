# Scripted ECO on the routed database, timed with parasitics extracted from its wires.
# Extraction changes the router's patches in the session's database, so this stage writes no
# database: it writes the swaps as a script, $results/eco_swaps.tcl, which the final stage
# applies to the unextracted database. Hold: every endpoint whose hold slack at either
# corner lies under a target has the buffers and inverters that drive it, nearest first,
# swapped from LVT or SLVT to the RVT cell of the same footprint, until its slack reaches the
# target. Setup: the endpoints under a target at SS get their worst path's cells swapped to
# SLVT in the same way (see below). A swap keeps every pin and wire where it was, so nothing is
# routed again. A hold swap that costs setup below zero is taken back. The stage fails if any setup or hold slack is
# negative afterwards; slew misses are written to its report and left to sign-off.
source flow/setup.tcl
source flow/reports.tcl
source flow/stage_reports.tcl
source flow/settings_cts.tcl
source flow/settings_route.tcl
source flow/settings_eco.tcl

set ::clock_tree_built 1
load_stage routed
set block [ord::get_db_block]
set db [ord::get_db]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef

# The budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. Read before the extraction they picked another register than
# sign-off does, and in run r21 the scan input of chain 2 read more than 3 ps of hold here and
# -1.0 ps at sign-off. They are read again on the extracted wires, as sign-off reads them.
read_sdc $::flow_sdc
write_corner_slack $out/reports/eco_before_corners.txt
# the worst slews of the routed wires at each corner, before the ECO touches any cell
foreach scene {slow fast} {
  report_to $out/reports/routed_worst_slews_$scene.txt \
    report_check_types -max_slew -scenes $scene -verbose -max_count 20 -digits 1
}

proc hold_slack {pin} {
  set worst 1e9
  foreach scene {slow fast} {
    set paths [find_timing_paths -to $pin -path_delay min -scenes $scene]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

proc worst_setup {} {
  return [expr {min([sta::worst_slack -max -scene slow], [sta::worst_slack -max -scene fast])}]
}

# the single-input cell that drives a pin, or nothing at a port or a cell of several inputs
proc single_input_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    return ""
  }
  return [list $cell [lindex $inputs 0]]
}

set endpoints {}
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $eco_hold_target \
      -group_path_count 100000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
}

set report [open $out/reports/eco_hold.txt w]
puts $report "hold target            $eco_hold_target ps at slow and fast"
puts $report "endpoints under it     [dict size $endpoints]"
set swaps 0
set swap_lines {}
foreach name [dict keys $endpoints] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $report "  $name: an output port, left to its budget"
    continue
  }
  set before [hold_slack $pin]
  set at $pin
  set done {}
  for {set depth 0} {$depth < $eco_hold_depth && [hold_slack $pin] < $eco_hold_target} {incr depth} {
    set found [single_input_driver $at]
    if {$found eq ""} {
      break
    }
    lassign $found cell input
    set at $input
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
      continue
    }
    set slower [$db findMaster ${base}_ASAP7_75t_R]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    if {[worst_setup] < 0} {
      $inst swapMaster [$db findMaster $master]
      continue
    }
    lappend done "[$inst getName] $master -> [$slower getName]"
    lappend swap_lines [list eco_swap [$inst getName] [$slower getName]]
    incr swaps
  }
  puts $report [format "  %s: %.1f ps -> %.1f ps" $name $before [hold_slack $pin]]
  foreach line $done {
    puts $report "    $line"
  }
}
puts $report "cells swapped          $swaps"
close $report

# Setup: every endpoint whose setup slack at SS lies under a target has the cells of its worst
# path, nearest the endpoint first, swapped from LVT or RVT to the SLVT cell of the same
# footprint, until its slack reaches the target. A swap that takes the block's worst hold
# under its floor is taken back.
proc setup_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -scenes slow]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst_hold {} {
  return [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
}

# the logic cells of the worst path into a pin, nearest the endpoint first
proc setup_path_cells {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
  set cells {}
  foreach point [get_property $path points] {
    set driver [get_property $point pin]
    if {[get_property $driver direction] ne "output" || [get_cells -quiet -of_objects $driver] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return [lreverse $cells]
}

set hold_floor [expr {min($eco_hold_target, [worst_hold])}]
set setup_endpoints {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_target \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend setup_endpoints [get_full_name [get_property $path endpoint]]
}

set report [open $out/reports/eco_setup.txt w]
puts $report "setup target           $eco_setup_target ps at slow"
puts $report "hold floor             [format %.1f $hold_floor] ps"
puts $report "endpoints under it     [llength $setup_endpoints]"
set setup_swaps 0
foreach name $setup_endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $report "  $name: an output port, left to its budget"
    continue
  }
  set before [setup_slack $pin]
  set done {}
  foreach inst [lrange [setup_path_cells $pin] 0 [expr {$eco_setup_depth - 1}]] {
    if {[setup_slack $pin] >= $eco_setup_target} {
      break
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} {
      continue
    }
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    if {[worst_hold] < $hold_floor} {
      $inst swapMaster [$db findMaster $master]
      continue
    }
    lappend done "[$inst getName] $master -> [$faster getName]"
    lappend swap_lines [list eco_swap [$inst getName] [$faster getName]]
    incr setup_swaps
  }
  puts $report [format "  %s: %.1f ps -> %.1f ps" $name $before [setup_slack $pin]]
  foreach line $done {
    puts $report "    $line"
  }
}
puts $report "cells swapped          $setup_swaps"
close $report

# slew is not mended here: the report lists what sign-off will find
report_to $out/reports/eco_slew.txt report_check_types -max_slew -max_capacitance -violators

write_corner_slack $out/reports/eco_after_corners.txt
set worst_hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
if {$worst_hold < 0 || [worst_setup] < 0} {
  error [format "eco: after the ECO setup %.1f ps, hold %.1f ps" [worst_setup] $worst_hold]
}
set file [open $results/eco_swaps.tcl w]
puts $file "# written by flow/eco.tcl: cell swaps of the ECO, applied by flow/final.tcl"
foreach line $swap_lines {
  puts $file $line
}
close $file
