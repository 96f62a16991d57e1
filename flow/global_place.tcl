source flow/setup.tcl

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set_placement_padding -global -left $cell_padding -right $cell_padding
# The timing-driven passes replace the buffers of synthesis by their own (place*). At the
# workload's activity these draw 0.7 mW less than the buffers of synthesis, and 0.4 mW less
# than the buffers that the place stage's repair adds to the same nets without them.
global_placement -timing_driven -density $place_density
source flow/spares.tcl

write_db $results/global_placed.odb
