source flow/setup.tcl
source flow/units.tcl

read_verilog $results/synth.v
link_design $design
write_unit_report [ord::get_db_block] $out/reports/synth_units.txt
