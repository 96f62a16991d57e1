source flow/settings.tcl
source flow/libraries.tcl
source flow/corner_design.tcl

set role $::env(CHECK_ROLE)
set out $::env(BUILD_DIR)
set results $out/results
set views $out/views
set work $out/views_check
file mkdir $work
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

set interfaces {cmd gate dac}

# worst setup and hold slack of an interface's inputs and outputs, one line each
proc write_figures {file} {
  global interfaces
  set sink [open $file w]
  foreach interface $interfaces {
    foreach direction {input output} {
      set ports [get_ports -quiet ${interface}_* -filter "direction == $direction"]
      if {![llength $ports]} {
        continue
      }
      foreach {check side} {setup max hold min} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -from $ports -path_delay $side]
        } else {
          set paths [find_timing_paths -to $ports -path_delay $side]
        }
        if {![llength $paths]} {
          error "check_views: no $check path at the ${interface} ${direction}s"
        }
        set path [lindex $paths 0]
        if {$direction eq "input"} {
          set port [get_full_name [get_property $path startpoint]]
        } else {
          set port [get_full_name [get_property $path endpoint]]
        }
        puts $sink [format "figure %s %s %s %.2f %s" $interface $direction $check \
          [get_property $path slack] [regsub {^.*/} $port {}]]
      }
    }
  }
  close $sink
}

# abstract against the final database
if {$role eq "abstract"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_db $results/final.odb
  read_lef -library $views/yaqui_dds.lef
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster yaqui_dds]
  set die [$block getDieArea]
  set failures 0
  proc fail {message} {
    upvar failures failures
    puts "FAIL abstract: $message"
    incr failures
  }

  if {$master eq "NULL"} {
    puts "FAIL abstract: no macro yaqui_dds in $views/yaqui_dds.lef"
    exit 1
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy]"
  }

  # signal pins: shapes, layers and edges as in the layout
  set sides {cmd north gate west dac east clk south rst south scan south test south}
  set side_layer {north M5 south M5 east M4 west M4}
  set table {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "$name has no pin"
      continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
      fail "$name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the layout"
    }
    set drawn {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set written {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend written [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $drawn] ne [lsort $written]} {
      fail "$name has shapes {$written} in the abstract and {$drawn} in the layout"
    }
    set interface [lindex [split $name _] 0]
    set expected [dict get $sides $interface]
    foreach shape $written {
      lassign $shape layer x0 y0 x1 y1
      set edge {}
      if {$y1 == [$die yMax]} {lappend edge north}
      if {$y0 == [$die yMin]} {lappend edge south}
      if {$x1 == [$die xMax]} {lappend edge east}
      if {$x0 == [$die xMin]} {lappend edge west}
      if {$edge ne $expected || $layer ne [dict get $side_layer $expected]} {
        fail "$name on $layer at edge {$edge}, expected [dict get $side_layer $expected] on $expected"
      }
      dict lappend table $interface,[$mterm getIoType] "$edge $layer"
    }
  }
  puts [format "%-6s %-8s %5s  %s" ports dir pins "edge layer"]
  foreach key [lsort [dict keys $table]] {
    lassign [split $key ,] interface direction
    set places [lsort -unique [dict get $table $key]]
    puts [format "%-6s %-8s %5d  %s" $interface $direction [llength [dict get $table $key]] [join $places ", "]]
  }

  # supply pins: every m8 and m9 strap of the net as a pin shape
  set width [$die dx]
  set height [$die dy]
  foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "$name has no pin"
      continue
    }
    if {[$mterm getSigType] ne $use} {
      fail "$name is [$mterm getSigType], expected $use"
    }
    set straps {M8 {} M9 {}}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set shapes {M8 {} M9 {}}
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        incr count
        if {$layer in {M8 M9}} {
          dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach layer {M8 M9} {
      set missing 0
      foreach strap [dict get $straps $layer] {
        if {$strap ni [dict get $shapes $layer]} {
          incr missing
        }
      }
      puts [format "%-4s %-6s %-3s straps %3d  pin shapes %3d  straps without a pin shape %d" \
        $name $use $layer [llength [dict get $straps $layer]] [llength [dict get $shapes $layer]] $missing]
      if {![llength [dict get $straps $layer]] || $missing} {
        fail "$name: $missing of [llength [dict get $straps $layer]] $layer straps are no pin shape"
      }
    }
    if {$count != [llength [dict get $shapes M8]] + [llength [dict get $shapes M9]]} {
      fail "$name has pin shapes below M8"
    }
  }

  # obstructions: exactly M1 to M7
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  set layers [lsort -unique $layers]
  puts "obstructions on [join $layers {, }]"
  if {$layers ne [lsort {M1 M2 M3 M4 M5 M6 M7}]} {
    fail "obstructions on {$layers}, expected M1 to M7"
  }

  if {$failures} {
    puts "abstract: $failures failures"
    exit 1
  }
  puts "abstract: pass"
  exit 0
}

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set constraints flow/constraints/$mode.sdc
set prefix $work/${mode}_$corner

# the block's own flat timing at the grade and corner
if {$role eq "flat"} {
  read_corner_design $corner $results/final.odb
  read_spef $results/final.spef
  set ::clock_tree_built 1
  read_sdc $constraints
  write_figures ${prefix}_flat.txt
  set file [open ${prefix}_flat.txt a]
  puts $file "reference [get_full_name [lindex [at_mean_arrival clk] 3]]"
  puts $file end
  close $file
  exit 0
}

# the model as a black box under a top of one instance
set model [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "$views/yaqui_dds_$corner.lib"}]
set early_model [regsub {\.lib$} $model _early.lib]
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty -max $model
read_liberty -min $early_model
read_lef $tech_lef
read_lef $views/yaqui_dds.lef

# top netlist from the abstract's signal pins, buses whole
set master [[ord::get_db] findMaster yaqui_dds]
set widths {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower [$mterm getIoType]]
  dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
}
set declarations {}
set connections {}
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name"
  lappend connections "    .$name\($name\)"
}
set netlist ${prefix}_top.v
set file [open $netlist w]
puts $file "module yaqui_dds_top (\n[join $declarations ,\n]\n);\n  yaqui_dds u_block (\n[join $connections ,\n]\n  );\nendmodule"
close $file
read_verilog $netlist
link_design yaqui_dds_top

source $views/yaqui_dds_${corner}_reference.tcl
source scripts/check_views.sdc
write_figures ${prefix}_top.txt
set file [open ${prefix}_top.txt a]
puts $file end
close $file
