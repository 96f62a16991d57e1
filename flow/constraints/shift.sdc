set period 10000

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan shift holds the flops in shift and every region reset on rst_n
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has a typical view only, so its own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, 40% of the shift period
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n stays asynchronous to clk here too: the tester moves it between shift cycles, and it
# also clears the synchronizer. Its paths to every region reset and to the synchronizer are
# bounded to the 60% of the period that the port budgets leave inside the block.
set_max_delay -ignore_clock_latency [expr {0.6 * $period}] -from [get_ports rst_n]
# rst_n needs no hold check, because it is held steady while the chains shift.
set_false_path -hold -from [get_ports rst_n]
