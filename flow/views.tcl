# hand-off views of the final layout: a Liberty timing model for one corner and the
# constraints as the tool reads them. A session loads one corner only, since with
# several corners loaded the fast model gets the slow corner's delays.
source flow/settings.tcl
source flow/libraries.tcl

set corner $::env(VIEW_CORNER)
set out $::env(BUILD_DIR)
set results $out/results
set views $out/views
file mkdir $views
set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty $macro_liberty
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_spef $results/final.spef

write_timing_model -library_name yaqui_dds_$corner $views/yaqui_dds_$corner.lib
if {$corner eq "slow"} {
  write_sdc $views/yaqui_dds_func.sdc
}
