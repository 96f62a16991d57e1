# The period and port budgets are read from the grade's constraint file, to avoid a second
# copy of them that could drift from it.
set file [open $constraints]
set grade [read $file]
close $file

proc grade_value {pattern} {
  global grade constraints
  if {[regexp -all -line $pattern $grade] != 1} {
    error "check_views: no single line in $constraints matches {$pattern}"
  }
  regexp -line $pattern $grade -> value
  return $value
}

# The budgets count from the register nearest the block's mean clock arrival, taken late for
# -max and early for -min, at inputs and outputs alike. Here that register is the model's clk
# pin plus the arrival from the pin to it that the views give (reference_late and
# reference_early). An output delay counts the other way, so it takes the arrival negated.
proc budget {direction side interface} {
  global reference_late reference_early
  set value [grade_value [format {^set_%s_delay \S+ -%s (-?[0-9.]+) \[get_ports \{?%s_} \
    $direction $side $interface]]
  set arrival [expr {$side eq "max" ? $reference_late : $reference_early}]
  return [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
}

set period [grade_value {^set period ([0-9.]+)$}]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]

set_case_analysis 0 [get_ports {scan_en test_mode}]

# ocv as in the block. The model carries the block's derates in its arcs, so it gets none here.
# The net derates scale the driving cells' delays too, as in the block's own timing.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
set_timing_derate -late 1.0 -cell_delay [get_cells u_block]

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [list -clock clk -reference_pin [get_pins u_block/clk]]

# sequencer command link, north
set_input_delay {*}$outside -max [budget input max cmd] [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$outside -min [budget input min cmd] [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$outside -max [budget output max cmd] [get_ports cmd_ready]
set_output_delay {*}$outside -min [budget output min cmd] [get_ports cmd_ready]

# gate-voltage feedforward, west
set_input_delay {*}$outside -max [budget input max gate] [get_ports {gate_sample[*] gate_valid}]
set_input_delay {*}$outside -min [budget input min gate] [get_ports {gate_sample[*] gate_valid}]
set_output_delay {*}$outside -max [budget output max gate] [get_ports {gate_active[*] gate_frame}]
set_output_delay {*}$outside -min [budget output min gate] [get_ports {gate_active[*] gate_frame}]

# dac output, east
set_output_delay {*}$outside -max [budget output max dac] [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$outside -min [budget output min dac] [get_ports {dac_data[*] dac_valid}]
