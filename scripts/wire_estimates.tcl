# Compares the wire estimates that the flow repairs against (placement and global route)
# with extracted parasitics for the longest and the widest signal nets at one corner. The
# estimates are made on the global route stage's database and the extraction is that of the
# routed design, which has the same netlist. The repair margins in flow/settings.tcl are
# judged by this table.
# usage: WIRE_DB=global_route.odb WIRE_SPEF=routed.spef WIRE_CORNER=slow|fast WIRE_OUT=file \
#          openroad -exit -no_init -no_splash scripts/wire_estimates.tcl
source flow/settings.tcl
source flow/libraries.tcl
source flow/corner_design.tcl
source flow/settings_route.tcl

set corner $::env(WIRE_CORNER)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
suppress_message STA 1212
read_corner_design $corner $::env(WIRE_DB)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# the 50 longest nets (half the perimeter of their pins) and the 50 with the most loads, clock nets left out
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [sta::is_clock [sta::find_pin [$driver getName]]]} {
    continue
  }
  set box [$net getTermBBox]
  lappend candidates [list [$net getName] [expr {[$box dx] + [$box dy]}] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]]
}
set chosen {}
foreach index {1 2} {
  foreach item [lrange [lsort -integer -decreasing -index $index $candidates] 0 49] {
    dict set chosen [lindex $item 0] [lrange $item 1 2]
  }
}

# worst load slew, driver slew and the largest wire delay from driver to a load, in ps
proc net_figures {name} {
  set net [get_nets $name]
  set driver ""
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set driver [sta::get_port_pin $port]
    } else {
      lappend loads [sta::get_port_pin $port]
    }
  }
  if {$driver eq "" || $loads eq {}} {
    error "wire_estimates: net $name has no driver or no load"
  }
  set driver_arrival [pin_arrival $driver]
  set load_slew 0.0
  set delay ""
  foreach load $loads {
    set load_slew [expr {max($load_slew, [get_property $load slew_max])}]
    set arrival [pin_arrival $load]
    if {$arrival ne "" && $driver_arrival ne ""} {
      set delay [expr {$delay eq "" ? $arrival - $driver_arrival : max($delay, $arrival - $driver_arrival)}]
    }
  }
  return [list [get_property $driver slew_max] $load_slew $delay]
}

# the later of rise and fall, or nothing on a pin that no timed path crosses (a constant or
# an unclocked net)
proc pin_arrival {pin} {
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} {
      error "wire_estimates: unreadable arrival $arrival at [get_full_name $pin]"
    }
    if {abs($arrival) < 1e20} {
      lappend arrivals $arrival
    }
  }
  return [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : ""}]
}

set figures {}
estimate_parasitics -placement
foreach name [dict keys $chosen] {
  dict set figures $name placement [net_figures $name]
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
estimate_parasitics -global_routing
foreach name [dict keys $chosen] {
  dict set figures $name global_route [net_figures $name]
}
read_spef $::env(WIRE_SPEF)
foreach name [dict keys $chosen] {
  dict set figures $name extracted [net_figures $name]
}

set file [open $::env(WIRE_OUT) w]
puts $file "# $corner corner, times in ps, hpwl in um: load slew placement / global route / extracted, then wire delay the same way"
puts $file [format "%-40s %7s %5s  %6s %6s %6s  %6s %6s %6s" net hpwl loads pl_slew gr_slew ex_slew pl_dly gr_dly ex_dly]
set dbu [$block getDbUnitsPerMicron]
foreach name [dict keys $chosen] {
  lassign [dict get $chosen $name] length loads
  set row [format "%-40s %7.1f %5d " $name [expr {double($length) / $dbu}] $loads]
  foreach field {1 2} {
    foreach estimate {placement global_route extracted} {
      set value [lindex [dict get $figures $name $estimate] $field]
      if {$value eq ""} {
        append row [format " %6s" -]
      } else {
        append row [format " %6.1f" $value]
      }
    }
    append row " "
  }
  puts $file $row
}
close $file
