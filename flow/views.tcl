# hand-off views of the final layout. A session loads one corner only, since with several
# corners loaded the fast model gets the slow corner's delays.
source flow/settings.tcl
source flow/libraries.tcl
source flow/corner_design.tcl

set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set out $::env(BUILD_DIR)
set results $out/results
set views $out/views
set work $out/views_work
file mkdir $views $work
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

read_corner_design $corner $results/final.odb
# parasitics ahead of the constraints, so that the budgets count from the mean clock arrival
# on the extracted wires, as in sign-off
read_spef $results/final.spef
set ::clock_tree_built 1

# constraints of a mode
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_sdc flow/constraints/$mode.sdc
  write_sdc -no_timestamp $views/yaqui_dds_$mode.sdc
  exit
}

# reference register, chosen as in the block's own timing, and the slew that the driving
# cell gives each input
if {$step eq "reference"} {
  read_sdc flow/constraints/func.sdc
  set file [open $work/reference_$corner.txt w]
  puts $file [get_full_name [lindex [at_mean_arrival clk] 3]]
  close $file
  set file [open $work/slews_$corner.sdc w]
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        puts $file [format "set_input_transition -$side -$edge %.2f \[get_ports {%s}\]" \
          [get_property $pin slew_${side}_$edge] [get_full_name $port]]
      }
    }
  }
  close $file
  exit
}

# The model is written from func.sdc without set_driving_cell and set_load, because
# write_timing_model counts a port's driving cell into the model and the top level drives the
# pins again. On r07 at SS the clock port's driving cell added 36 ps to the clock-to-output
# arcs and 22 ps to the clock insertion, and an input's moved its setup and hold by 16 and
# 17 ps. The load changed no number there and goes for the same reason. Each input gets the
# slew that its driving cell gives it instead, since the model's setup and hold values are
# single numbers taken at the slew that the pin had.
set model_sdc $work/model_$corner.sdc
set source [open flow/constraints/func.sdc]
set sink [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    incr dropped
    continue
  }
  puts $sink $line
}
close $source
close $sink
if {$dropped != 2} {
  error "views: expected one set_driving_cell and one set_load line in func.sdc, found $dropped"
}
read_sdc $model_sdc
read_sdc $work/slews_$corner.sdc

# The func budgets count from the reference register, late for -max and early for -min. The
# top level has only the clk pin, so the model comes with that register's arrival from the pin.
set file [open $work/reference_$corner.txt]
set reference [get_pins [string trim [read $file]]]
close $file
set file [open $views/yaqui_dds_${corner}_reference.tcl w]
puts $file "# func budgets count from [get_full_name $reference], in ps from the clk pin"
puts $file [format "set reference_late %.2f" [get_property $reference arrival_max_rise]]
puts $file [format "set reference_early %.2f" [get_property $reference arrival_min_rise]]
close $file

# write_timing_model ignores set_timing_derate, so its model would be nominal. The corner's
# delays are therefore written out, derated as in func.sdc, and annotated back before the
# model is written: min delays by the early derate, max delays by the late one.
set delays $work/delays_$corner.sdf
set derates [list --cell 0.95 1.05 --net 0.95 1.05 --macro $macro_master 0.90 1.10]
write_sdf -no_timestamp -no_version -digits 4 $delays
puts [exec python3 flow/derate_sdf.py $delays $work/delays_${corner}_derated.sdf {*}$derates]
# The reader finds no arc for the lines without a condition that the writer puts ahead of the
# conditional arcs of AO, OA and MAJ cells. The conditional lines annotate every arc, and
# report_annotated_delay shows all cell arcs annotated.
suppress_message STA 191
read_sdf $work/delays_${corner}_derated.sdf
report_annotated_delay
write_timing_model -library_name yaqui_dds_$corner -cell_name yaqui_dds $views/yaqui_dds_$corner.lib

# A Liberty arc has one delay, and the model's clock-to-output arcs are the late ones, which
# hide hold misses at the top level. The early model, read with -min, takes those arcs from a
# model written from early delays only, and its other arcs from the model above.
puts [exec python3 flow/derate_sdf.py $delays $work/delays_${corner}_early.sdf {*}$derates --early]
read_sdf $work/delays_${corner}_early.sdf
write_timing_model -library_name yaqui_dds_${corner}_early -cell_name yaqui_dds $work/early_$corner.lib

# shortest path to each output. The delays are derated already, so the derates are taken off.
unset_timing_derate
set shifts $work/early_shifts_$corner.txt
set file [open $shifts w]
foreach port [all_outputs] {
  set line [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -from [all_registers -clock_pins] -${edge}_to $port \
        -path_delay $side] 0]
      set arrival($side) [get_property [lindex [get_property $path points] end] arrival]
    }
    append line [format " %.4f" [expr {$arrival(max) - $arrival(min)}]]
  }
  puts $file $line
}
close $file
puts [exec python3 flow/early_liberty.py $views/yaqui_dds_$corner.lib $work/early_$corner.lib \
  $shifts $views/yaqui_dds_${corner}_early.lib yaqui_dds_${corner}_early]
