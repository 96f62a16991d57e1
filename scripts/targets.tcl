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
