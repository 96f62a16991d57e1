source flow/setup.tcl
source flow/reports.tcl
source flow/stage_reports.tcl
source flow/settings_cts.tcl

load_stage placed
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Each sram is clocked through a clock gate of its own. The tree builder would give the gates
# a macro tree of their own, clocked well ahead of the flops, so the gates leave the clock net
# here and join the register tree once it is built.
set block [ord::get_db_block]
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    [$gate findITerm CLK] disconnect
    lappend srams $inst
    dict set sram_gates [$inst getName] $gate
  }
}

# The tree builder evens out its branches with dummy loads, which in run r17 were 311
# inverters and buffers, 37 um2 that switch every cycle. Without them the mean arrival and
# its spread stayed within 3 ps, so the tree is built without.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -dont_use_dummy_load \
  -repair_clock_nets

# leaf buffers of the ungated tree, those whose nets reach flop clock pins
set leaves {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        dict set leaves [$net getName] $net
      }
    }
  }
  set nets $next
}

# each sram gate is placed at the sram's clock pin and driven from the net that feeds the
# nearest leaf buffer, or from the net one level above it, since a gate is slower than a buffer
set gates_at_srams {}
set pins_at_gates {}
set feeds_at_gates {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 1e12
  dict for {name net} $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest [$driver getInst]
    }
  }
  foreach input [$nearest getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  set feeds [list $parent]
  set above [$parent getFirstOutput]
  if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
    lappend feeds [[[$above getInst] findITerm A] getNet]
  }
  set gate [dict get $sram_gates [$sram getName]]
  dict set feeds_at_gates [$gate getName] $feeds
  [$gate findITerm CLK] connect $parent
  $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED
  lappend gates_at_srams $gate
  dict set pins_at_gates [$gate getName] [get_full_name [get_pins [$sram getName]/clk]]
  puts [format "sram clock: %s from %s, %.1f um away" [$sram getName] [$nearest getName] \
    [expr {$distance / [$block getDbUnitsPerMicron]}]]
}

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
estimate_parasitics -placement

# budgets count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::flow_sdc

# the sram gate feed and drive that land nearest the mean register arrival at the slow corner
foreach gate $gates_at_srams {
  set pin [dict get $pins_at_gates [$gate getName]]
  set clock_pin [$gate findITerm CLK]
  set best ""
  set best_offset 1e9
  foreach feed [dict get $feeds_at_gates [$gate getName]] {
    $clock_pin disconnect
    $clock_pin connect $feed
    foreach master $sram_gate_cells {
      $gate swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      lassign [sram_clock_offsets] means offsets
      set offset [dict get $offsets $pin slow]
      if {abs($offset) < abs($best_offset)} {
        set best_offset $offset
        set best [list $feed $master]
      }
    }
  }
  lassign $best feed master
  $clock_pin disconnect
  $clock_pin connect $feed
  $gate swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  puts [format "sram clock: %s %s from %s, %+.1f ps from the mean" [$gate getName] $master \
    [$feed getName] [expr {$best_offset * 1e12}]]
}

# late leaves get a branch buffer of their own; the budgets are read again after
source flow/late_leaves.tcl
advance_late_leaves $leaves $late_leaf_threshold $late_leaf_slack_margin $clock_buffers \
  $out/reports/cts_late_leaves.txt
read_sdc $::flow_sdc

write_clock_reports cts_tree
write_corner_slack $out/reports/cts_tree_corners.txt
report_to $out/reports/cts_tree_worst_paths.txt report_checks -path_delay max -scenes slow \
  -group_path_count 10 -endpoint_path_count 1 -format end

repair_timing -setup -setup_margin $setup_margin
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
set hold_classes [hold_endpoint_classes $hold_margin]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
# where a delay cell would cost setup, buffers finish the padding
repair_timing -hold -hold_margin $hold_margin
write_hold_buffers $out/reports/cts_hold_buffers.txt $before_hold
write_hold_classes $out/reports/cts_hold_classes.txt $before_hold $hold_classes $hold_margin

detailed_placement
global_connect
check_placement -verbose

write_db $results/cts.odb

estimate_parasitics -placement
write_timing_reports cts
write_clock_reports cts
write_corner_slack $out/reports/cts_corners.txt
write_cell_count $out/reports/cts_cells.txt
