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

# Clock-to-output arcs, measured. write_timing_model takes each output's delay from its
# driver's Liberty table at a lumped load, so the wire from the driver to the pin adds
# capacitance but no resistance, and its early arcs would be the longest paths. In run r23 the
# 16 um of wire from gate_active[0]'s output buffer to its pin made the 5 fF board load 2.1 ps
# later in the block's own timing than in the model. Each output's latest and earliest
# arrival and slew are therefore measured on the extracted wires at every load of the table,
# with the derates of func.sdc. Every output comes from a register on clk and no input reaches
# one in func, so a port's arrival is that of its paths from the clock. The parasitics are
# read again after each set_load, because the timer otherwise keeps the wire that it reduced
# for the earlier load, or drops it.
set output_loads {0 1.44 2.88 5.76 11.52 23.04 46.08}
set measured $work/outputs_$corner.txt
set file [open $measured w]
puts $file "# port load rise_max rise_max_slew fall_max fall_max_slew rise_min rise_min_slew fall_min fall_min_slew"
foreach load $output_loads {
  set_load $load [all_outputs]
  read_spef $results/final.spef
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    set line "[get_full_name $port] $load"
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "views: [get_full_name $port] has no $side $edge arrival from the clock ($arrival)"
        }
        append line [format " %.4f %.4f" $arrival [get_property $pin slew_${side}_$edge]]
      }
    }
    puts $file $line
  }
}
close $file
set_load 0 [all_outputs]
read_spef $results/final.spef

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
set written $work/written_$corner.lib
write_timing_model -library_name yaqui_dds_$corner -cell_name yaqui_dds $written

# A Liberty arc has one delay, so the late model carries the latest arrivals and the early
# model, read with -min, the earliest. Both keep the written model's other groups.
puts [exec python3 flow/output_arcs.py $written $measured max $views/yaqui_dds_$corner.lib \
  yaqui_dds_$corner]
puts [exec python3 flow/output_arcs.py $written $measured min $views/yaqui_dds_${corner}_early.lib \
  yaqui_dds_${corner}_early]
