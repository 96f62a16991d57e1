proc scene_objects {name} {
  array set keys [list -scenes $name]
  return [sta::parse_scenes_or_all keys]
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# worst and mean of the late slew, rise or fall, over the register and sram clock pins
proc write_clock_slews {file} {
  set report [open $file w]
  puts $report [format "%-8s %-10s %6s %10s %10s" corner sinks pins worst_ps mean_ps]
  foreach scene {slow fast} {
    set scenes [scene_objects $scene]
    foreach group {registers srams} {
      if {$group eq "registers"} {
        set pins [sta::all_registers -clock_pins]
      } else {
        set pins [sram_clock_pins]
      }
      set worst 0.0
      set sum 0.0
      set count 0
      set worst_pin ""
      foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set slew 0.0
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        set sum [expr {$sum + $slew}]
        incr count
      }
      puts $report [format "%-8s %-10s %6d %10.1f %10.1f  %s" $scene $group $count $worst \
        [expr {$sum / max($count, 1)}] $worst_pin]
    }
  }
  close $report
}

# each sram clock pin against the mean register arrival, both midway between early and late
proc sram_clock_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  foreach pin [sram_clock_pins] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $arrivals clk] {
      dict set offsets [get_full_name $pin] $corner [expr {$time - [dict get $means $corner]}]
    }
  }
  return [list $means $offsets]
}

proc write_sram_clock_offsets {file} {
  lassign [sram_clock_offsets] means offsets
  set report [open $file w]
  dict for {corner time} $means {
    puts $report [format "mean register arrival %-6s %7.1f ps" $corner [expr {$time * 1e12}]]
  }
  dict for {pin corners} $offsets {
    dict for {corner time} $corners {
      puts $report [format "%-40s %-6s %+7.1f ps" $pin $corner [expr {$time * 1e12}]]
    }
  }
  close $report
}

# hold buffers are the instances that hold repair added. A buffer counts at an sram when it
# sits in the chain that ends on one of the macro's inputs.
proc write_hold_buffers {file before} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] [[$inst getMaster] getName]
    }
  }
  set at_srams {}
  set sram_pins 0
  set sram_pins_buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      incr sram_pins
      set chain 0
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $added [[$driver getInst] getName]]} {
          break
        }
        dict set at_srams [[$driver getInst] getName] 1
        incr chain
        set net NULL
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
      }
      if {$chain > 0} {
        incr sram_pins_buffered
      }
    }
  }
  set masters {}
  dict for {name master} $added {
    dict incr masters $master
  }
  set report [open $file w]
  puts $report "hold buffers                 [dict size $added]"
  puts $report "at sram inputs               [dict size $at_srams]"
  puts $report "sram inputs                  $sram_pins"
  puts $report "sram inputs with a buffer    $sram_pins_buffered"
  dict for {master count} $masters {
    puts $report [format "  %-28s %d" $master $count]
  }
  close $report
}

proc write_clock_reports {stage} {
  global out
  set prefix $out/reports/$stage
  sta::redirect_file_begin ${prefix}_clock.txt
  foreach scene {slow fast} {
    puts "corner $scene"
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
    report_clock_latency -scenes $scene -digits 1
  }
  sta::redirect_file_end
  write_clock_slews ${prefix}_clock_slew.txt
  write_sram_clock_offsets ${prefix}_sram_clock.txt
  write_sram_input_slack ${prefix}_sram_inputs.txt
}

proc write_corner_slack {file} {
  set report [open $file w]
  puts $report [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach scene {slow fast} {
    puts $report [format "%-6s %10.1f %10.1f %10.1f %10.1f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  close $report
}

# cells and their area without taps and fill, and the macros apart
proc write_cell_count {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macros 0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_WELLTAP" || $type eq "CORE_SPACER"} {
      incr fill
      continue
    }
    if {[$master isBlock]} {
      incr macros
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set report [open $file w]
  puts $report "cells              $cells"
  puts $report [format "cell area          %.1f um2" $area]
  puts $report "macros             $macros"
  puts $report "taps and fill      $fill"
  close $report
}

proc write_sram_input_slack {file} {
  set pins {}
  foreach clock_pin [sram_clock_pins] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
      if {$pin ne $clock_pin && [get_name $pin] ne "clk"} {
        lappend pins $pin
      }
    }
  }
  sta::redirect_file_begin $file
  foreach scene {slow fast} {
    report_checks -path_delay min -to $pins -scenes $scene -group_path_count 8 -endpoint_path_count 1 -format end
    report_checks -path_delay max -to $pins -scenes $scene -group_path_count 8 -endpoint_path_count 1 -format end
  }
  sta::redirect_file_end
}

# hold endpoints by class, ahead of the hold repair: every endpoint whose hold slack at slow
# or fast lies under the target, with its class and its worst slack. The class is taken from
# the worst hold path: "input port <prefix>" where it starts at an input port, "output port"
# where it ends at one, "sram input" where it ends at an sram pin, else "register".
proc hold_endpoint_classes {target} {
  set classes {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $target \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set end_pin [get_property $path endpoint]
      set end [get_full_name $end_pin]
      set start [get_full_name [get_property $path startpoint]]
      set slack [get_property $path slack]
      if {[string first / $end] >= 0} {
        # keyed by the database's names, which the walk in write_hold_classes uses
        set iterm [sta::sta_to_db_pin $end_pin]
        set end [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      if {[string first / $start] < 0} {
        regexp {^([a-z]+)} $start -> prefix
        set class "input port $prefix"
      } elseif {[string first / $end] < 0} {
        set class "output port"
      } elseif {[get_property [get_cells -of_objects $end_pin] ref_name] eq "fakeram_256x64"} {
        set class "sram input"
      } else {
        set class register
      }
      if {![dict exists $classes $end] || $slack < [lindex [dict get $classes $end] 1]} {
        dict set classes $end [list $class $slack]
      }
    }
  }
  return $classes
}

# hold buffers by the class of the endpoints they feed. Each buffer added since $before is
# followed forward, through other added buffers and logic (ten cells deep and 500 cells at
# most), to the first endpoint found in $classes; a buffer that reaches none is unattributed.
proc write_hold_classes {file before classes target} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  set buffers {}
  dict for {name inst} $added {
    set class ""
    set insts [list $inst]
    set seen {}
    set levels 0
    while {$class eq "" && [llength $insts] && [incr levels] <= 10 && [dict size $seen] < 500} {
      set next {}
      foreach at $insts {
        foreach output [$at getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set load_inst [$load getInst]
            set pin [$load_inst getName]/[[$load getMTerm] getName]
            if {$class eq "" && [dict exists $classes $pin]} {
              set class [lindex [dict get $classes $pin] 0]
            }
            set master [$load_inst getMaster]
            if {[dict exists $seen [$load_inst getName]] || [$master isSequential] || [$master isBlock]} {
              continue
            }
            dict set seen [$load_inst getName] 1
            lappend next $load_inst
          }
          foreach bterm [[$output getNet] getBTerms] {
            if {$class eq "" && [dict exists $classes [$bterm getName]]} {
              set class [lindex [dict get $classes [$bterm getName]] 0]
            }
          }
        }
      }
      set insts $next
    }
    if {$class eq ""} {
      set class unattributed
    }
    dict lappend buffers $class $name
  }
  set summary {}
  dict for {pin entry} $classes {
    lassign $entry class slack
    if {![dict exists $summary $class]} {
      dict set summary $class [list 0 1e9 0.0]
    }
    lassign [dict get $summary $class] count worst padding
    dict set summary $class [list [incr count] [expr {min($worst, $slack)}] \
      [expr {$padding + $target - $slack}]]
  }
  set report [open $file w]
  puts $report "hold target $target ps at slow and fast; endpoints under it before the repair, by class"
  puts $report [format "%-24s %9s %12s %14s %8s" class endpoints "worst (ps)" "padding (ps)" buffers]
  foreach class [lsort [dict keys $summary]] {
    lassign [dict get $summary $class] count worst padding
    set n [expr {[dict exists $buffers $class] ? [llength [dict get $buffers $class]] : 0}]
    puts $report [format "%-24s %9d %12.1f %14.1f %8d" $class $count $worst $padding $n]
  }
  if {[dict exists $buffers unattributed]} {
    puts $report [format "%-24s %9s %12s %14s %8d" unattributed - - - \
      [llength [dict get $buffers unattributed]]]
  }
  puts $report "buffers added            [dict size $added]"
  close $report
}
