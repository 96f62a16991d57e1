source flow/setup.tcl
source flow/units.tcl

read_verilog $results/synth.v
link_design $design
read_sdc $::flow_sdc

source flow/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_unit_report $block $out/reports/units.txt

# cell and macro area, with the scan flops in
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_width [expr {$core_aspect * $core_height}]

# the die is 2:1 as well, with twice the margin at the short edges
set margin_x [expr {2 * $core_margin}]
set margin_y $core_margin
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $out/reports/floorplan.txt w]
puts $report [format "cell and macro area  %.1f um2" $area]
puts $report [format "core                 %.3f x %.3f um" $core_width $core_height]
puts $report [format "die                  %.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization          %.1f %%" [expr {100 * $area / $core_width / $core_height}]]

# strips at the short edges, each sized for its units at the region density
set table [unit_table $block]
proc unit_area {table pattern} {
  set sum 0.0
  dict for {key value} $table {
    lassign [split $key ,] unit field
    if {$field eq "area" && [string match $pattern $unit]} {
      set sum [expr {$sum + $value}]
    }
  }
  return $sum
}
proc strip_width {area} {
  global core_height region_max_density strip_min_width site_width
  set width [expr {max($strip_min_width, $area / $region_max_density / $core_height)}]
  return [expr {$site_width * ceil($width / $site_width)}]
}
set west_strip [strip_width [unit_area $table u_gate_io]]
set east_strip [strip_width [expr {[unit_area $table u_hb1] + [unit_area $table u_hb2]}]]
puts $report [format "west strip           %.3f um" $west_strip]
puts $report [format "east strip           %.3f um" $east_strip]

# srams: lanes 0 and 1 in the west column, 2 and 3 in the east, even lanes at the north edge
set macro_master_object [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro_master_object getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_object getHeight]) / $dbu}]
if {[llength $macros] != 4} {
  error "floorplan: expected 4 srams, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {\[(\d+)\\?\]} $name -> lane]} {
    error "floorplan: no lane index in $name"
  }
  if {$lane < 2} {
    set x [expr {$core_llx + $west_strip}]
    set orientation MY
  } else {
    set x [expr {$core_urx - $east_strip - $macro_width}]
    set orientation R0
  }
  if {$lane % 2 == 0} {
    set y [expr {$core_ury - $macro_height}]
  } else {
    set y $core_lly
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts $report [format "sram %-28s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# the gap between the two srams of a column takes no cells and is left to the router.
set gaps {}
foreach x [list [expr {$core_llx + $west_strip}] [expr {$core_urx - $east_strip - $macro_width}]] {
  set gap_llx [expr {$x - $macro_halo}]
  set gap_urx [expr {$x + $macro_width + $macro_halo}]
  set gap_lly [expr {$core_lly + $macro_height}]
  set gap_ury [expr {$core_ury - $macro_height}]
  if {$gap_ury > $gap_lly} {
    create_blockage -region [list $gap_llx $gap_lly $gap_urx $gap_ury]
    puts $report [format "gap blockage         %.3f %.3f %.3f %.3f" $gap_llx $gap_lly $gap_urx $gap_ury]
    lappend gaps [lmap value [list $gap_llx $gap_lly $gap_urx $gap_ury] {expr {round($value * $dbu)}}]
  }
}

# the rows are cut at the gap as well, because tapcell sees only the macros and would put
# taps under the blockage.
set site_pitch [$site getWidth]
foreach gap $gaps {
  lassign $gap gap_llx gap_lly gap_urx gap_ury
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $gap_lly || [$box yMin] >= $gap_ury ||
        [$box xMax] <= $gap_llx || [$box xMin] >= $gap_urx} {
      continue
    }
    lassign [$row getOrigin] row_x row_y
    set left_sites [expr {($gap_llx - $row_x) / $site_pitch}]
    set right_x [expr {$row_x + $site_pitch * (($gap_urx - $row_x + $site_pitch - 1) / $site_pitch)}]
    set right_sites [expr {([$box xMax] - $right_x) / $site_pitch}]
    foreach {name x sites} [list [$row getName]_west $row_x $left_sites [$row getName]_east $right_x $right_sites] {
      if {$sites > 0} {
        odb::dbRow_create $block $name [$row getSite] $x $row_y [$row getOrient] \
          [$row getDirection] $sites $site_pitch
      }
    }
    odb::dbRow_destroy $row
  }
}

# taps, with the rows cut back by the halo around each sram
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by interface: commands north centre, gate west, dac east, clock and test south
proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set centre [expr {$die_width / 2}]
set span [expr {$pin_centre_span * $die_width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary
set_io_pin_constraint -region top:[expr {$centre - $span}]-[expr {$centre + $span}] \
  -pin_names [port_names $block cmd_*]
set_io_pin_constraint -region left:* -pin_names [port_names $block gate_*]
set_io_pin_constraint -region right:* -pin_names [port_names $block dac_*]
set_io_pin_constraint -region bottom:* \
  -pin_names [concat rst_n test_mode [port_names $block scan_*]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

source flow/pdn.tcl

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "utilization with taps %.1f %%" [expr {100 * $cells / $core_width / $core_height}]]
close $report

write_db $results/floorplan.odb
write_def $results/floorplan.def
