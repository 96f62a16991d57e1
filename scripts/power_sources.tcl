# The block is fed where the controller's grid meets its m8 and m9 straps at the die edge.
# This prints those feed points as the [power] sources of signoff/yaqui_dds.toml: one point
# on each strap, half a micron inside the edge, at the middle of the strap's width.
# usage: SOURCES_DB=db SOURCES_OUT=file openroad -exit -no_init -no_splash scripts/power_sources.tcl
# The block goes to a file of its own: a long text through the tool's log was seen mangled.
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr {round(0.5 * $dbu)}]
set lines {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "power_sources: no net $name"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend points [list M9 $x [expr {[$die yMin] + $inset}]] [list M9 $x [expr {[$die yMax] - $inset}]]
      } elseif {$layer eq "M8" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend points [list M8 [expr {[$die xMin] + $inset}] $y] [list M8 [expr {[$die xMax] - $inset}] $y]
      }
    }
  }
  if {[llength $points] == 0} {
    error "power_sources: $name has no strap across the die"
  }
  set items {}
  foreach point [lsort -index 0 [lsort -index 2 -integer [lsort -index 1 -integer $points]]] {
    lassign $point layer x y
    lappend items [format {["%s", %.3f, %.3f]} $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lappend lines "sources.$name = \[\n  [join $items ",\n  "],\n\]"
}
set file [open $::env(SOURCES_OUT) w]
puts $file "# begin power sources (written by scripts/power_sources.tcl)"
puts $file [join $lines \n]
puts $file "# end power sources"
close $file
