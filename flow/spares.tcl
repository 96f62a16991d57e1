# Spare-cell clusters for metal-only changes, made once global placement has put every unit
# in its region, so that the placed database and every stage after it hold them. The clusters
# are spread over the control registers of every unit, and a cluster that lands on an sram,
# its halo or the channel between two srams moves off it.
source flow/control.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]

# areas that take no cluster
set keep_out {}
set margin [expr {round(($macro_halo + 1.0) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# the point moves out of each area it lands in by the shortest way that stays in the core
proc clear_point {x y keep_out core} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach area $keep_out {
      lassign $area x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set choices {}
      if {$x0 > [$core xMin]} {
        lappend choices [list [expr {$x - $x0}] $x0 $y]
      }
      if {$x1 < [$core xMax]} {
        lappend choices [list [expr {$x1 - $x}] $x1 $y]
      }
      if {$y0 > [$core yMin]} {
        lappend choices [list [expr {$y - $y0}] $x $y0]
      }
      if {$y1 < [$core yMax]} {
        lappend choices [list [expr {$y1 - $y}] $x $y1]
      }
      lassign [lindex [lsort -integer -index 0 $choices] 0] -> x y
      set moved 1
    }
    if {!$moved} {
      return [list $x $y]
    }
  }
  error "spares: no free place near [list $x $y]"
}

# Manhattan distance, and the point that minimizes the largest distance to a set (the middle
# of its extent turned by 45 degrees)
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc minimax_centre {points} {
  set us [lsort -integer [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]]
  set vs [lsort -integer [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]]
  set u [expr {([lindex $us 0] + [lindex $us end]) / 2}]
  set v [expr {([lindex $vs 0] + [lindex $vs end]) / 2}]
  return [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
}

proc nearest {point centres} {
  set best 0
  set best_distance [distance $point [lindex $centres 0]]
  for {set index 1} {$index < [llength $centres]} {incr index} {
    set d [distance $point [lindex $centres $index]]
    if {$d < $best_distance} {
      set best $index
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# farthest-first seeding from one register, then rounds of assigning every register to its
# nearest centre and moving each centre to the minimax point of its registers
proc place_centres {points count start} {
  set centres [list [lrange [lindex $points $start] 0 1]]
  while {[llength $centres] < $count} {
    set far {}
    set far_distance -1
    foreach point $points {
      set d [lindex [nearest $point $centres] 1]
      if {$d > $far_distance} {
        set far $point
        set far_distance $d
      }
    }
    lappend centres [lrange $far 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      set index [lindex [nearest $point $centres] 0]
      lset members $index [concat [lindex $members $index] [list $point]]
    }
    set moved [lmap centre $centres part $members {
      expr {[llength $part] ? [minimax_centre $part] : $centre}
    }]
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set radius 0
  foreach point $points {
    set radius [expr {max($radius, [lindex [nearest $point $centres] 1])}]
  }
  return [list $radius $centres]
}

set clk_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set untouchable {}
set report [open $out/reports/spares.txt w]
puts $report [format "%-24s %9s %9s %9s" cluster registers x_um y_um]

# every control register, then the best of eight starts
set points {}
dict for {group patterns} $control_groups {
  set registers [control_registers $block $patterns]
  if {[llength $registers] == 0} {
    error "spares: no register of group $group"
  }
  foreach inst $registers {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $group]
  }
}
set best {}
for {set start 0} {$start < 8} {incr start} {
  set trial [place_centres $points $spare_count [expr {$start * [llength $points] / 8}]]
  if {$best eq {} || [lindex $trial 0] < [lindex $best 0]} {
    set best $trial
  }
}
lassign $best radius centres
puts $report [format "%d clusters over %d control registers, farthest %.2f um before legalization" \
  [llength $centres] [llength $points] [expr {double($radius) / $dbu}]]

set votes {}
foreach point $points {
  dict lappend votes [lindex [nearest $point $centres] 0] [lindex $point 2]
}
set indices {}
for {set cluster 0} {$cluster < [llength $centres]} {incr cluster} {
  if {![dict exists $votes $cluster]} {
    continue
  }
  set tally {}
  foreach group [dict get $votes $cluster] {
    dict incr tally $group
  }
  set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
  dict incr indices $group
  set name spare_${group}_[expr {[dict get $indices $group] - 1}]
  lassign [clear_point {*}[lindex $centres $cluster] $keep_out $core] x y

  # the cells side by side in one row, centred on the point
  set cells [concat $spare_tie $spare_gates $spare_flop]
  set width 0
  foreach {suffix master} $cells {
    incr width [[spare_master $master] getWidth]
  }
  set cursor [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set row_y [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]
  set row_y [expr {min($row_y, [$core yMax] - $row_height)}]

  lassign $spare_tie suffix master
  set tie [odb::dbInst_create $block [spare_master $master] ${name}_$suffix]
  set tie_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $tie_net
  set placed [list $tie]

  foreach {suffix master} $spare_gates {
    set gate [odb::dbInst_create $block [spare_master $master] ${name}_$suffix]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend placed $gate
  }

  # the flop keeps its clock and scan links free of dont_touch, so the tree and the chain
  # stitch can take it like any other scan flop
  lassign $spare_flop suffix master
  set flop [odb::dbInst_create $block [spare_master $master] ${name}_$suffix]
  set flop_net [odb::dbNet_create $block ${name}_${suffix}_qn]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm CLK] connect $clk_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm QN] connect $flop_net
  [$flop findITerm SI] connect $flop_net
  lappend placed $flop

  foreach inst $placed {
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  lappend untouchable [lrange $placed 0 end-1] $tie_net
  puts $report [format "%-24s %9d %9.2f %9.2f" $name [llength [dict get $votes $cluster]] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

# The gates, the tie cell and its net are dont_touch, so that neither the tie repair nor
# timing repair splits the tie into a cell a pin or reconnects a spare. global_connect skips
# dont_touch cells, so the supplies are joined first. A change that uses a spare clears its
# flag before reconnecting it.
global_connect
foreach object [concat {*}$untouchable] {
  $object setDoNotTouch 1
}
