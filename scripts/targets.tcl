source flow/setup.tcl

set database $::env(TARGETS_DB)
set report_file $::env(TARGETS_REPORT)
set lines {}
set failures 0

proc note {text} {
  global lines
  puts "NOTE $text"
  lappend lines "NOTE $text"
}

# a value of "-" could not be measured and fails
proc target {name value limit ok} {
  global lines failures
  if {$value eq "-"} {
    set ok 0
  }
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  set line "TARGET $name $value $limit $verdict"
  puts $line
  lappend lines $line
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# load
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "database $database"

# clock
# the port drives the flops and gates directly until the tree is built, and the
# constraints propagate the clock only once it is
set clock_net [[$block findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] < 10} {
  set ::clock_tree_built 1
  note "clock propagated"
} else {
  note "clock ideal"
}
# the base grade's constraints unless another grade's are named
set sdc flow/constraints/func.sdc
if {[info exists ::env(TARGETS_SDC)]} {
  set sdc $::env(TARGETS_SDC)
}
read_sdc $sdc
note "constraints $sdc"
source $::platform_dir/setRC.tcl

# outline
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
note [format "core %.3f x %.3f um" $core_width $core_height]

# cell census
set placed_area 0.0
set cells 0
set slvt_cells 0
set context_area 0.0
set context_cells 0
set context_unplaced 0
set box {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set placed_area [expr {$placed_area + [area_of $master]}]
  if {![$master isBlock] && $type ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  if {![string match u_context_rf* [$inst getName]]} {
    continue
  }
  incr context_cells
  set context_area [expr {$context_area + [area_of $master]}]
  if {![$inst isPlaced]} {
    incr context_unplaced
    continue
  }
  set bounds [$inst getBBox]
  set corners [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  if {$box eq {}} {
    set box $corners
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
      [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
  }
}

# utilization
# cells, taps and macros over the core, with fill and decap (CORE SPACER in this kit) left
# out. It passes within 2 points of 52%.
set utilization -
if {$core_width > 0 && $core_height > 0 && $placed_area > 0} {
  set utilization [format %.2f [expr {100 * $placed_area / $core_width / $core_height}]]
}
target utilization_pct $utilization 52+-2 [expr {$utilization ne "-" && abs($utilization - 52) <= 2}]

# projected utilization
# a placement is judged with the cell area that run r19 (release 2.0) added from that stage
# to the final layout (clock tree, repair, scan stitch and ECO), since the band holds for the
# final database
set growth_um2 {global_placed 443.7 placed 312.1}
set stage [file rootname [file tail $database]]
if {[dict exists $growth_um2 $stage]} {
  set projected -
  if {$utilization ne "-"} {
    set projected [format %.2f [expr {100 * ($placed_area + [dict get $growth_um2 $stage]) / \
      $core_width / $core_height}]]
  }
  note "projected with r19's growth of [dict get $growth_um2 $stage] um2 from $stage"
  target utilization_projected_pct $projected 52+-2 [expr {$projected ne "-" && abs($projected - 52) <= 2}]
}

# aspect ratio
# width over height, so a core whose long edges face east and west fails
set aspect -
if {$core_width > 0 && $core_height > 0} {
  set aspect [format %.4f [expr {$core_width / $core_height}]]
}
target core_aspect $aspect 2+-1% [expr {$aspect ne "-" && abs($aspect / 2.0 - 1) <= 0.01}]

# slvt share
# cells only, with fill, taps, decap and macros left out
set slvt -
if {$cells > 0} {
  set slvt [format %.2f [expr {100.0 * $slvt_cells / $cells}]]
}
note "standard cells $cells, slvt $slvt_cells"
target slvt_share_pct $slvt <=32 [expr {$slvt ne "-" && $slvt <= 32}]

# context file area
set area -
if {$context_cells > 0} {
  set area [format %.1f $context_area]
}
note "context file cells $context_cells, unplaced $context_unplaced"
target context_rf_area_um2 $area none 1

set box_area -
set box_use -
if {$box ne {} && $context_unplaced == 0} {
  lassign $box x0 y0 x1 y1
  set box_width [microns [expr {$x1 - $x0}]]
  set box_height [microns [expr {$y1 - $y0}]]
  set box_area [format %.1f [expr {$box_width * $box_height}]]
  set box_use [format %.1f [expr {100 * $context_area / $box_area}]]
  note [format "context file box (%.2f %.2f) to (%.2f %.2f) um" \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
target context_rf_box_um2 $box_area none 1
target context_rf_box_use_pct $box_use none 1

# spare cells
# every cluster holds each kind once; gate inputs and the flop's D on the cluster's tie, gate
# outputs open, the flop's SE on scan_en and its QN a chain link only, dont_touch on the gates,
# the tie cell and its net, and every control register within reach of a cluster
source flow/control.tcl
set tie_kind [lindex $spare_tie 0]
set flop_kind [lindex $spare_flop 0]
set kinds [concat $tie_kind [dict keys $spare_gates] $flop_kind]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# a net reached from a port through buffers alone
proc driven_from_port {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return 0
}

# loads of a chain link that are neither a scan input nor a scan output, through buffers
proc off_chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master] && [output_net $inst] ne "NULL"} {
      set found [concat $found [off_chain_loads [output_net $inst]]]
      continue
    }
    lappend found [$inst getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\w+)_(\d+)_([a-z0-9]+)$} [$inst getName] -> group index kind]} {
    dict lappend clusters spare_${group}_$index [list $kind $inst]
  }
}

set spare_faults {}
set spare_area 0.0
set census {}
set cluster_points {}
dict for {cluster members} $clusters {
  regexp {^spare_(\w+)_\d+$} $cluster -> group
  set present [lsort [lmap member $members {lindex $member 0}]]
  if {$present ne [lsort $kinds]} {
    lappend spare_faults "$cluster holds {$present}"
  }
  set tie_net NULL
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member kind inst
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$kind eq $tie_kind} {
      set tie_net [output_net $inst]
    }
  }
  dict set cluster_points $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  if {$tie_net eq "NULL" || ![$tie_net isDoNotTouch]} {
    lappend spare_faults "$cluster: tie net missing or not dont_touch"
  }
  set tie_name [net_name $tie_net]

  foreach member $members {
    lassign $member kind inst
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [area_of $master]}]
    dict incr census $group,[$master getName]
    set name [$inst getName]
    if {$kind eq $flop_kind} {
      if {[net_name [[$inst findITerm D] getNet]] ne $tie_name} {
        lappend spare_faults "$name: D not on the cluster's tie"
      }
      if {![driven_from_port [[$inst findITerm SE] getNet] scan_en]} {
        lappend spare_faults "$name: SE not on scan_en"
      }
      if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        lappend spare_faults "$name: no clock"
      }
      set link [[$inst findITerm QN] getNet]
      if {$link eq "NULL"} {
        lappend spare_faults "$name: QN open, so the chain is cut"
      } else {
        foreach load [off_chain_loads $link] {
          lappend spare_faults "$name: QN drives $load"
        }
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend spare_faults "$name: not dont_touch"
    }
    if {$kind eq $tie_kind} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [net_name [$iterm getNet]] ne $tie_name} {
        lappend spare_faults "$name/[[$iterm getMTerm] getName]: not on the cluster's tie"
      }
    }
    set output [output_net $inst]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
      lappend spare_faults "$name: output has a load"
    }
  }
}

set masters [lsort -unique [lmap key [dict keys $census] {lindex [split $key ,] 1}]]
foreach group [lsort -unique [lmap key [dict keys $census] {lindex [split $key ,] 0}]] {
  note "spares $group: [join [lmap master $masters {
    expr {[dict exists $census $group,$master] ? "[dict get $census $group,$master] [regsub {_ASAP7.*} $master {}]" : [continue]}
  }] {, }]"
}
foreach fault [lrange $spare_faults 0 19] {
  note "spare fault: $fault"
}
target spare_clusters [dict size $clusters] >=1 [expr {[dict size $clusters] >= 1}]
target spare_area_um2 [format %.2f $spare_area] none 1
target spare_faults [llength $spare_faults] 0 [expr {[llength $spare_faults] == 0}]

# reach
# Manhattan distance from each control register to the middle of its nearest cluster
proc nearest_cluster {inst} {
  global cluster_points
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best {}
  set distance 1e30
  dict for {cluster point} $cluster_points {
    lassign $point cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $distance} {
      set distance $d
      set best $cluster
    }
  }
  return [list $best [microns $distance]]
}

set reach_worst -
set reach_register ""
set group_registers {}
dict for {group patterns} $control_groups {
  set registers [control_registers $block $patterns]
  dict set group_registers $group $registers
  if {[llength $registers] == 0} {
    note "control group $group: no register"
    set reach_worst -
    break
  }
  if {[dict size $cluster_points] == 0} {
    break
  }
  set group_worst 0.0
  foreach inst $registers {
    lassign [nearest_cluster $inst] cluster distance
    if {$distance > $group_worst} {
      set group_worst $distance
    }
    if {$reach_worst eq "-" || $distance > $reach_worst} {
      set reach_worst $distance
      set reach_register [$inst getName]
    }
  }
  note [format "control group %s: %d registers, farthest %.1f um from a cluster" $group \
    [llength $registers] $group_worst]
}
if {$reach_worst ne "-"} {
  note "farthest control register $reach_register"
  set reach_worst [format %.1f $reach_worst]
}
target control_register_reach_um $reach_worst <=[format %g $spare_reach] \
  [expr {$reach_worst ne "-" && $reach_worst <= $spare_reach}]

# parasitics
# a routed database takes a spef written beside it, else its own extraction, and falls
# back to the placement estimate only with a note
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $database].spef
if {!$routed} {
  estimate_parasitics -placement
  note "parasitics placement estimate"
} elseif {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  note "parasitics $spef"
} elseif {![catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $out/targets.spef
  read_spef -corner slow $out/targets.spef
  read_spef -corner fast $out/targets.spef
} message]} {
  note "parasitics extracted with $::platform_dir/rcx_patterns.rules"
} else {
  estimate_parasitics -placement
  note "parasitics placement estimate on a routed database, extraction failed: $message"
}

# the budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read, so they are read again on the wires as sign-off reads them
read_sdc $sdc

# read-port slack
# setup at ss from the context flops to the lane input registers, through the 4:1 read muxes
set minimum_slack 0.0
if {[info exists ::env(TARGETS_MIN_SLACK)]} {
  set minimum_slack [expr {max(0.0, $::env(TARGETS_MIN_SLACK))}]
}
proc worst_slack_to {sources sinks} {
  if {[llength $sources] == 0 || [llength $sinks] == 0} {
    return -
  }
  set paths [find_timing_paths -from $sources -to $sinks -path_delay max -scenes slow]
  if {[llength $paths] == 0} {
    return -
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    return -
  }
  return [format %.1f $slack]
}

set sources [get_cells -quiet u_context_rf.*]
set sinks [get_cells -quiet {g_lane[*].u_lane.l0_*_reg}]
set slack [worst_slack_to $sources $sinks]
target read_port_slack_ps $slack >=[format %g $minimum_slack] [expr {$slack ne "-" && $slack >= $minimum_slack}]
if {$slack ne "-"} {
  set path_file [file rootname $report_file]_read_port_path.txt
  sta::redirect_file_begin $path_file
  report_checks -from $sources -to $sinks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
  sta::redirect_file_end
  note "worst read-port path in $path_file"
}
foreach lane {0 1 2 3} {
  set slack [worst_slack_to $sources [get_cells -quiet [format {g_lane[%d].u_lane.l0_*_reg} $lane]]]
  target read_port_slack_lane${lane}_ps $slack >=[format %g $minimum_slack] [expr {$slack ne "-" && $slack >= $minimum_slack}]
}

# closure groups
# setup at ss, hold at ss and ff, into the pre-add registers, the command registers and the
# context file's phase registers (the write-back loop)
proc worst_to {pins scene delay} {
  if {[llength $pins] == 0} {
    return -
  }
  set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene]
  if {[llength $paths] == 0} {
    return -
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    return -
  }
  return [format %.1f $slack]
}

if {$routed} {
  foreach {group pattern} {preadd g_lane*.u_lane.l1_base*_reg/D command u_cmd.*_reg/D
      writeback u_context_rf.g_lane*.g_row*.phase*_reg/D} {
    set pins [get_pins -quiet $pattern]
    set slack [worst_to $pins slow max]
    target ${group}_setup_ss_ps $slack >=0 [expr {$slack ne "-" && $slack >= 0}]
    foreach scene {slow fast} tag {ss ff} {
      set slack [worst_to $pins $scene min]
      target ${group}_hold_${tag}_ps $slack >=0 [expr {$slack ne "-" && $slack >= 0}]
    }
  }
}

# fix margin of each control group
# the group's setup slack at SS less what one spare gate and its wires would add: the gate's
# delay into a flop pin, and twice the distance to the nearest cluster in wire, out to the
# spare and back, driven at the gate's own resistance. A group under zero cannot take a
# spare gate on its worst path, so a fix there needs a change of base layers.
set period [format %.0f [get_property [get_clocks clk] period]]
dict for {group registers} $group_registers {
  if {[dict size $cluster_points] == 0 || [llength $registers] == 0} {
    continue
  }
  # one name a call, since a list of escaped names matches nothing
  set cells {}
  foreach inst $registers {
    set cells [concat $cells [get_cells -quiet [$inst getName]]]
  }
  set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
  set margin -
  set endpoint -
  set paths {}
  if {[llength $pins] == [llength $registers]} {
    set paths [find_timing_paths -to $pins -path_delay max -scenes slow]
  }
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set inst ""
    foreach candidate $registers {
      if {"[string map {\\ {}} [$candidate getName]]/D" eq $endpoint} {
        set inst $candidate
      }
    }
    if {$inst ne "" && [string is double -strict $slack]} {
      lassign [nearest_cluster $inst] cluster distance
      set wire_ff [expr {2 * $distance * $spare_wire_ff_per_um}]
      set cost [expr {$spare_gate_ps + $spare_gate_ps_per_ff * $wire_ff}]
      set margin [format %.1f [expr {$slack - $cost}]]
      note [format "fix margin %s at %s ps: slack %.1f ps at %s, %.1f um to %s, spare %.1f ps" \
        $group $period $slack $endpoint $distance $cluster $cost]
    }
  }
  target fix_margin_${group}_ps $margin none [expr {$margin ne "-"}]
}

# verdict
if {$failures} {
  lappend lines "TARGETS FAIL $failures"
} else {
  lappend lines "TARGETS PASS"
}
puts [lindex $lines end]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
exit [expr {$failures > 0}]
