source flow/settings.tcl
source flow/libraries.tcl

set database $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan global_placed placed}} {
  error "check_floorplan: unknown stage $stage"
}
set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-34s %s" $item $detail]
  } else {
    puts [format "FAIL  %-34s %s" $item $detail]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $database as the $stage"

# outline
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
verdict [expr {abs($core_width / $core_height - $core_aspect) < 0.01}] "core 2:1, long edge north" \
  [format "%.3f x %.3f um" $core_width $core_height]
verdict [expr {abs($die_width / $die_height - $core_aspect) < 0.02}] "die 2:1" \
  [format "%.3f x %.3f um" $die_width $die_height]

# utilization, cells, taps and macros over the core
set area 0.0
set macros {}
set plain_flops 0
set scan_flops {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[string match DFFHQ* [$master getName]]} {
    incr plain_flops
  }
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100 * $area / $core_width / $core_height}]
if {$stage eq "floorplan"} {
  set target [expr {100 * $core_utilization}]
  verdict [expr {abs($utilization - $target) <= 2.0}] "utilization [format %.0f $target] +- 2 %" \
    [format "%.2f %%" $utilization]
} else {
  verdict [expr {$unplaced == 0}] "every cell placed" "$unplaced unplaced"
  puts [format "info  %-34s %.2f %%" "utilization after placement" $utilization]
}

# srams: even lanes north, lanes 0 and 1 west and mirrored, every one flush with its edge
verdict [expr {[llength $macros] == 4}] "four srams" "[llength $macros] found"
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set west [expr {[$box xMax] <= $die_centre}]
  set orientation [$inst getOrient]
  regexp {\[(\d+)\\?\]} $name -> lane
  verdict [expr {[info exists lane] && ($lane < 2) == $west}] "sram side $name" \
    [expr {$west ? "west" : "east"}]
  verdict [expr {$orientation eq ($west ? "MY" : "R0")}] "sram orientation $name" $orientation
  set north [expr {[$box yMax] == [$core yMax]}]
  set south [expr {[$box yMin] == [$core yMin]}]
  verdict [expr {$north || $south}] "sram flush with core edge $name" \
    [format "y %.3f to %.3f" [microns [$box yMin]] [microns [$box yMax]]]
  if {[info exists lane]} {
    verdict [expr {$north == ($lane % 2 == 0)}] "sram row $name" [expr {$north ? "north" : "south"}]
    unset lane
  }

  # its signal pins face the die centre
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pins
  }
  set pin_side [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  verdict [expr {$pin_side eq ($west ? "east" : "west")}] "sram pins face centre $name" $pin_side

  # keep-out: no row within the halo
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set intruding 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo && [$row_box xMin] < [$box xMax] + $halo &&
        [$row_box yMax] > [$box yMin] - $halo && [$row_box yMin] < [$box yMax] + $halo} {
      incr intruding
    }
  }
  verdict [expr {$intruding == 0}] "sram halo free of rows $name" "$intruding rows inside"
}

# a blockage fills the gap of each column
foreach west {1 0} {
  set column {}
  foreach inst $macros {
    if {([[$inst getBBox] xMax] <= $die_centre) == $west} {
      lappend column [$inst getBBox]
    }
  }
  if {[llength $column] != 2} {
    verdict 0 "sram column [expr {$west ? "west" : "east"}]" "[llength $column] srams"
    continue
  }
  set low [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column] 0]
  set high [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column] 1]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box yMin] <= [$low yMax] && [$blockage_box yMax] >= [$high yMin] &&
        [$blockage_box xMin] <= [$low xMin] && [$blockage_box xMax] >= [$low xMax]} {
      set covered 1
    }
  }
  verdict $covered "gap blockage [expr {$west ? "west" : "east"}] column" \
    [format "gap %.3f um" [microns [expr {[$high yMin] - [$low yMax]}]]]
}

# pins by interface and edge
proc edge_of {box} {
  global die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set span [expr {$pin_centre_span * [$die dx] / 2}]
set misplaced {}
set signal_pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  foreach shape [[lindex $pins 0] getBoxes] {
    set layer [[$shape getTechLayer] getName]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    verdict [expr {$layer in $power_layers}] "supply pin layer $name" $layer
    continue
  }
  dict set signal_pin_layers $layer 1
  set edge [edge_of $box]
  switch -glob $name {
    cmd_* {
      set centre_ok [expr {abs(([$box xMin] + [$box xMax]) / 2 - $die_centre) <= $span}]
      if {$edge ne "north" || !$centre_ok} { lappend misplaced "$name $edge" }
    }
    gate_* { if {$edge ne "west"} { lappend misplaced "$name $edge" } }
    dac_* { if {$edge ne "east"} { lappend misplaced "$name $edge" } }
    default { if {$edge ne "south"} { lappend misplaced "$name $edge" } }
  }
  if {$name eq "clk"} {
    set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $die_centre)}]]
    verdict [expr {$edge eq "south" && $offset < 1.0}] "clk at middle of south edge" \
      [format "%s, %.3f um off centre" $edge $offset]
  }
}
verdict [expr {[llength $misplaced] == 0}] "pins on their edges" [lrange $misplaced 0 5]
verdict [expr {[llength [lsearch -all -not -regexp [dict keys $signal_pin_layers] {^M[1-7]$}]] == 0}] \
  "signal pins on M1 to M7" [dict keys $signal_pin_layers]

# routing layers in the flow's settings, and the grid on the mesh layers
regexp {^M(\d+)-M(\d+)$} $signal_layers -> signal_low signal_high
regexp {^M(\d+)-M(\d+)$} $clock_layers -> clock_low clock_high
verdict [expr {$signal_low >= 1 && $signal_high <= 7}] "signal routing within M1 to M7" $signal_layers
verdict [expr {$clock_low >= 1 && $clock_high <= 7}] "clock routing within M1 to M7" $clock_layers
verdict [expr {$power_layers eq {M8 M9}}] "mesh on M8 and M9" $power_layers
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  set found [lsort [dict keys $layers]]
  verdict [expr {"M8" in $found && "M9" in $found && "M1" in $found && "M2" in $found}] \
    "grid layers $net_name" $found
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::dbWire_getShapes $wire] {
      if {[regexp {^M([89])$} [[$shape getTechLayer] getName]]} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire on M8 or M9" "$high_wires shapes"


# nets and pins seen through repair buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# scan
verdict [expr {$plain_flops == 0}] "every flop a scan flop" "$plain_flops plain, [llength $scan_flops] SDFH"
set scan_enable [[$block findBTerm scan_en] getNet]
set loose 0
foreach flop $scan_flops {
  if {[source_net [[$flop findITerm SE] getNet]] ne $scan_enable} {
    incr loose
  }
}
verdict [expr {$loose == 0}] "SE of every scan flop on scan_en" "$loose elsewhere"
set scan_ports [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] scan_*]
verdict [expr {[llength $scan_ports] == 17}] "scan ports present" "[llength $scan_ports] of 17"

# chains, once stitched: from each scan_in through SI and QN to its scan_out
set stitched 0
set open_ends {}
set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [buffered_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
        set next [[$flop findITerm QN] getNet]
        dict set chained [$flop getName] 1
        incr length
        set end [$flop getName]
      }
    }
    if {$next eq "NULL"} {
      set tail $net
    }
    set net $next
    if {$length > [llength $scan_flops]} {
      break
    }
  }
  if {$length > 0} {
    set stitched 1
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set reaches [expr {[source_net $port_net] eq $tail}]
    if {!$reaches} {
      lappend open_ends $chain
    }
  }
  lappend lengths $length
}
if {$stitched} {
  verdict [expr {[dict size $chained] == [llength $scan_flops]}] "every scan flop in a chain" \
    "[dict size $chained] of [llength $scan_flops], lengths $lengths"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest - $shortest <= 0.02 * $longest + 1}] "chains balanced" "$shortest to $longest"
  verdict [expr {[llength $open_ends] == 0}] "chains end on scan_out" "open: $open_ends"
} elseif {$stage eq "placed"} {
  verdict 0 "chains stitched" "no chain found"
} else {
  puts [format "info  %-34s %s" "chains" "not stitched yet"]
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
