# a cell's unit is the top-level instance that its flat name starts with
proc unit_of {name} {
  if {[regexp {^(g_\w+\\?\[\d+\\?\]\.\w+|\w+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc unit_table {block} {
  set dbu [$block getDbUnitsPerMicron]
  set table {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set unit [unit_of [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr table $unit,cells
    dict incr table $unit,flops [expr {[$master isSequential] && ![$master isBlock]}]
    if {![dict exists $table $unit,area]} {
      dict set table $unit,area 0.0
    }
    dict set table $unit,area [expr {[dict get $table $unit,area] + $area}]
  }
  return $table
}

proc write_unit_report {block file} {
  set table [unit_table $block]
  set units [lsort -unique [lmap key [dict keys $table] {lindex [split $key ,] 0}]]
  set report [open $file w]
  puts $report [format "%-22s %8s %8s %10s" unit cells flops area_um2]
  set total_cells 0
  set total_area 0.0
  foreach unit $units {
    set cells [dict get $table $unit,cells]
    set flops [dict get $table $unit,flops]
    set area [dict get $table $unit,area]
    puts $report [format "%-22s %8d %8d %10.1f" $unit $cells $flops $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
  }
  puts $report [format "%-22s %8d %8s %10.1f" total $total_cells "" $total_area]
  close $report
}

proc write_unit_placement {block file} {
  set dbu [$block getDbUnitsPerMicron]
  set sums {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    set unit [unit_of [$inst getName]]
    set box [$inst getBBox]
    dict lappend sums $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set report [open $file w]
  puts $report [format "%-22s %8s %8s %8s %8s %8s %8s" unit x_mean y_mean x_10% x_90% y_10% y_90%]
  dict for {unit points} $sums {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set count [llength $xs]
    set low [expr {int(0.1 * ($count - 1))}]
    set high [expr {int(0.9 * ($count - 1))}]
    puts $report [format "%-22s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $unit \
      [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
      [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
  }
  close $report
}
