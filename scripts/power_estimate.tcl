source flow/settings.tcl
source flow/libraries.tcl

set database $::env(POWER_DATABASE)
set out $::env(POWER_OUT)
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

# typical corner, with the sram's only view
foreach lib [liberty_files typical] {
  read_liberty $lib
}
read_liberty $macro_liberty
read_db $database

# clock
# The port drives the flops and gates directly until the tree is built, and the constraints
# propagate the clock only once it is. A placed database therefore has no clock tree power.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] < 10} {
  set ::clock_tree_built 1
  set clock propagated
} else {
  set clock ideal
}
read_sdc flow/constraints/func.sdc
source $platform_dir/setRC.tcl

if {[grt::have_routes]} {
  set parasitics global_routing
} else {
  set parasitics placement
}
estimate_parasitics -$parasitics

# workload activity
# Each net of the table sets the activity of all its pins, and the input ports get theirs
# as well. The clock port is left to its clock, which sta does not let an activity override.
set_cmd_units -time ns
set table [open $::env(POWER_ACTIVITY)]
while {[gets $table line] >= 0} {
  if {[regexp {^# duration_s (\S+)} $line -> seconds]} {
    set workload_ns [expr {$seconds * 1e9}]
    continue
  }
  lassign $line name density duty
  set activity($name) [list [expr {$density * 1e-9}] $duty]
}
close $table

foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
  }
}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# units by instance name
# The top module's own cells and the buffers that the flow added there (placement, repair,
# hold and ports) carry no unit prefix.
proc unit_of {name} {
  if {[regexp {^(g_lane\[\d+\]\.u_\w+)\.} $name -> unit] || [regexp {^(u_\w+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
    return "clock tree"
  }
  return "top level"
}

# per instance
# Pins on the ungated clock tree take the clock's own activity whatever is set, and pins
# that the case analysis holds are constant. Both count as annotated when the simulation
# gave their net. sta keeps no activity that is set on the sram's rd_out pins or on the
# other pins of their nets, so these stay unknown (about 0.3% of the pins).
set scene [sta::cmd_scene]
set units {}
set origins {}
set counted 0
set annotated 0
set rows [open $out/instances.tsv w]
puts $rows "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set figures [sta::instance_power $inst $scene]
  puts $rows [join [list $name [get_property $inst ref_name] {*}$figures] \t]
  set unit [unit_of $name]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0 0}
  }
  dict set units $unit [lmap sum [dict get $units $unit] value $figures {expr {$sum + $value}}]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr counted
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "user" || ($origin in {clock constant} && [info exists activity([string map {\\ {}} [get_full_name [$pin net]]])])} {
      incr annotated
    }
  }
}
close $rows

# design figures
# design_power gives internal, switching, leakage and total for the whole design, then for
# the sequential, combinational, clock, macro and pad groups.
set limits [open signoff/yaqui_dds.limits.toml]
set found [regexp -line {^\s*macro_mw\.fakeram_256x64\s*=\s*([0-9.]+)} [read $limits] -> sram_mw]
close $limits
if {!$found} {
  puts "POWER ESTIMATE FAIL: no macro_mw.fakeram_256x64 in signoff/yaqui_dds.limits.toml"
  exit 1
}
set srams [llength [get_cells -quiet -filter "ref_name == $macro_master" *]]
set added_mw [expr {$srams * $sram_mw}]

set design [lmap value [sta::design_power $scene] {expr {$value * 1e3}}]
set figures [list \
  power_mw [expr {[lindex $design 3] + $added_mw}] \
  internal_power_mw [lindex $design 0] \
  switching_power_mw [lindex $design 1] \
  leakage_power_mw [lindex $design 2] \
  clock_power_mw [lindex $design 15] \
  sequential_power_mw [lindex $design 7] \
  combinational_power_mw [lindex $design 11] \
  macro_power_mw [expr {[lindex $design 19] + $added_mw}] \
  pad_power_mw [lindex $design 23] \
  sram_added_mw $added_mw]
set share [expr {$counted > 0 ? 100.0 * $annotated / $counted : 0.0}]

set summary [open $out/summary.txt w]
puts $summary "database $database"
puts $summary "parasitics $parasitics"
puts $summary "clock $clock"
puts $summary [format "workload_ns %.3f" $workload_ns]
foreach {key value} $figures {
  puts $summary [format "%s %.3f" $key $value]
}
puts $summary [format "annotated_pct %.2f" $share]
puts $summary "pins $counted"
foreach origin [lsort [dict keys $origins]] {
  puts $summary "pins_$origin [dict get $origins $origin]"
}
puts $summary ""
puts $summary [format "%-22s %10s %10s %10s %10s" unit internal_mw switching_mw leakage_mw total_mw]
foreach unit [lsort [dict keys $units]] {
  puts $summary [format "%-22s %10.3f %10.3f %10.3f %10.3f" $unit {*}[lmap value [dict get $units $unit] {expr {$value * 1e3}}]]
}
puts $summary ""

if {$share < 95.0} {
  set verdict [format "POWER ESTIMATE FAIL: %.2f%% of %d pins annotated, under 95%%" $share $counted]
} else {
  set verdict [format "POWER ESTIMATE %.2f mW at TT (%s parasitics, %s clock), including %.2f mW added for %d SRAMs at %.2f mW each, %.2f%% of pins annotated" \
    [dict get $figures power_mw] $parasitics $clock $added_mw $srams $sram_mw $share]
}
puts $summary $verdict
close $summary
puts $verdict
if {$share < 95.0} {
  exit 1
}
