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
