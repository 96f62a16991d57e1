source flow/setup.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -density $place_density
write_db $results/global_placed.odb
