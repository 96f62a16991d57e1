set period 888

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# mission mode holds scan shift off and the reset bypass closed
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has a typical view only, so its own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sequencer command link, north
set_input_delay {*}$outside -max 400 [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$outside -max 400 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# gate-voltage feedforward, west
set_input_delay {*}$outside -max 578 [get_ports {gate_sample[*] gate_valid}]
set_input_delay {*}$outside -min 0 [get_ports {gate_sample[*] gate_valid}]
set_output_delay {*}$outside -max 578 [get_ports {gate_active[*] gate_frame}]
set_output_delay {*}$outside -min 0 [get_ports {gate_active[*] gate_frame}]

# dac output, east
set_output_delay {*}$outside -max 356 [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$outside -min 0 [get_ports {dac_data[*] dac_valid}]

# scan and test ports, half the period
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous and, with test_mode at 0, reaches only the synchronizer's clear and
# set pins. Its wire to them is bounded to half a period. Their arcs to the synchronizer's
# output are not timed. That output gates the four port outputs that must fall at once and
# enters the reset pipeline, whose second flop resolves it, and no other register takes it.
set_max_delay -ignore_clock_latency [expr {0.5 * $period}] -from [get_ports rst_n]
# rst_n needs no hold check, because the synchronizer resolves its release against clk.
set_false_path -hold -from [get_ports rst_n]
