set period 941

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

# The func budgets count from the register nearest the block's mean clock arrival, taken late
# for -max and early for -min, at inputs and outputs alike. Here that register is the model's
# clk pin plus the arrival from the pin to it that the views give (reference_late and
# reference_early). An output delay counts the other way, so it takes the arrival negated.
set outside [list -clock clk -reference_pin [get_pins u_block/clk]]

# sequencer command link, north
set_input_delay {*}$outside -max [expr {423 + $reference_late}] [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$outside -min [expr {0 + $reference_early}] [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$outside -max [expr {423 - $reference_late}] [get_ports cmd_ready]
set_output_delay {*}$outside -min [expr {0 - $reference_early}] [get_ports cmd_ready]

# gate-voltage feedforward, west
set_input_delay {*}$outside -max [expr {612 + $reference_late}] [get_ports {gate_sample[*] gate_valid}]
set_input_delay {*}$outside -min [expr {0 + $reference_early}] [get_ports {gate_sample[*] gate_valid}]
set_output_delay {*}$outside -max [expr {612 - $reference_late}] [get_ports {gate_active[*] gate_frame}]
set_output_delay {*}$outside -min [expr {0 - $reference_early}] [get_ports {gate_active[*] gate_frame}]

# dac output, east
set_output_delay {*}$outside -max [expr {376 - $reference_late}] [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$outside -min [expr {0 - $reference_early}] [get_ports {dac_data[*] dac_valid}]
