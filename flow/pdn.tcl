add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: m1 and m2 rails under an m8 and m9 mesh, with pins where m9 meets the die edge
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $mesh_m8_width -pitch $mesh_m8_pitch \
  -offset [expr {$mesh_m8_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_m9_width -pitch $mesh_m9_pitch \
  -offset [expr {$mesh_m9_pitch / 4}] -extend_to_boundary
# a stack from m2 straight to m8 would cross the m8 straps of the other net, and pdngen
# leaves every rail under them open, so narrow m7 risers take the stacks up
add_pdn_stripe -grid core -layer M7 -width $riser_width -pitch $riser_pitch -offset $riser_offset
add_pdn_connect -grid core -layers {M1 M2}
# cut pitches that keep the v6 and v8 arrays at the deck's spacing
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# srams: m5 straps over the m4 supply pins, tied up to the mesh
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows $macro_stack_rows

pdngen
