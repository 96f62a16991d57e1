# Power-grid ECO on the routed database. The kit's rule deck, run by sign-off on r06, found
# two faults of the floorplan's grid that the technology LEF does not state:
# - M9 may be at most 2.0 um wide (M9.W.5), and the floorplan draws 4.32 um straps;
# - an M6 shape may be at most 0.64 um tall (M6.W.2), and the via stacks from the SRAMs' M5
#   straps up to the 2.0 um M8 straps carry M6 pads as tall as the M8 strap.
# The grid is taken up and drawn again with M9 straps of 2.0 um at 6.48 um for each net and
# at most two rows of cuts in each stack from M5 to M8. Rails, M7 risers, M8 straps and the
# SRAM straps are drawn where they were, so no signal wire is touched: signals end at M7,
# and the rebuilt stacks are subsets of the old ones. The same two changes go into
# flow/pdn.tcl at the next full rebuild, which retires this stage.
source flow/setup.tcl
source flow/settings_route.tcl
source flow/settings_eco.tcl

# the routed database by default; scripts/check_power_sources.sh runs the same change on the
# floorplan to find the feed points without a routed design
set input $results/routed.odb
set output $results/grid.odb
if {[info exists ::env(GRID_INPUT)]} {
  set input $::env(GRID_INPUT)
  set output $::env(GRID_OUTPUT)
}
read_db $input
set block [ord::get_db_block]

proc layer_boxes {layer} {
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [lsort $boxes]
}

# the shapes that must come back unchanged
set kept {}
foreach layer {M1 M2 M5 M7 M8} {
  dict set kept $layer [layer_boxes $layer]
}

pdngen -ripup

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch \
  -offset [expr {$mesh_m8_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $grid_eco_m9_width -pitch $grid_eco_m9_pitch \
  -offset [expr {$grid_eco_m9_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $riser_width -pitch $mesh_m9_pitch \
  -offset [expr {$mesh_m9_pitch / 4 + ($mesh_m9_width - $riser_width) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows $grid_eco_stack_rows

pdngen

# the rebuilt grid must keep every rail, riser, M8 and SRAM strap where it was
foreach layer {M1 M2 M5 M7 M8} {
  set now [layer_boxes $layer]
  if {$now ne [dict get $kept $layer]} {
    error "grid_eco: the $layer shapes changed ([llength [dict get $kept $layer]] before, [llength $now] after)"
  }
}
set wide 0
foreach box [layer_boxes M9] {
  lassign $box net x0 y0 x1 y1
  if {min($x1 - $x0, $y1 - $y0) > $grid_eco_m9_width * [$block getDbUnitsPerMicron] + 1} {
    incr wide
  }
}
if {$wide} {
  error "grid_eco: $wide M9 shapes wider than $grid_eco_m9_width um"
}
set report [open $out/reports/grid_eco.txt w]
puts $report "m9 straps              [llength [layer_boxes M9]] at $grid_eco_m9_width um, $grid_eco_m9_pitch um pitch"
puts $report "rails, risers, m8 and sram straps unchanged"
close $report
write_db $output
