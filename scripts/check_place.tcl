source flow/setup.tcl

set database $::env(CHECK_DB)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

read_db $database
set constraints flow/constraints
if {[info exists ::env(CHECK_SDC_DIR)]} {
  set constraints $::env(CHECK_SDC_DIR)
}
set mode $::env(CHECK_MODE)
puts "reading $constraints/$mode.sdc"
read_sdc $constraints/$mode.sdc
source $::platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# unconstrained endpoints in func
# in shift, sta leaves the registers behind clock gates with their test enable at 1 untimed
# (it passes no edge through such a gate), so only func is held to this
if {$mode eq "func"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count]} {
    fail "$count unconstrained endpoints in func"
    puts [string range $report 0 600]
  }
}

# macros inside the core, on the grid, fixed, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
}
if {[llength $boxes] != 8} {
  fail "expected 4 macros, found [expr {[llength $boxes] / 2}]"
}

# every supply pin on its net
# Cells that the global placement adds or resizes stay untied until the place stage runs
# global_connect, so a global placement is tied here with its own rules first, and only a pin
# that those rules leave open fails.
set global_placement [expr {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL)}]
if {$global_placement} {
  global_connect
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 5} {
  fail "$open supply pins in all are not on their nets"
}
# cells off the rows before legalization touch no rail, so a global placement has only its
# grid checked
set grid_options {}
if {$global_placement} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "power grid of $net: $message"
  }
}

if {$failures} {
  puts "CHECK PLACE FAIL: $failures"
  exit 1
}
puts "CHECK PLACE PASS"
