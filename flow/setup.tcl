source flow/settings.tcl
source flow/libraries.tcl

set out $::env(BUILD_DIR)
set results $out/results
file mkdir $out/reports $results
set_thread_count $::env(NUM_CORES)

# setup at ss, hold at ss and ff
# the kit's simple cells carry timing groups on outputs, which sta reports on every read
suppress_message STA 1212

# sta keeps the first library of a name, so the fast corner reads a renamed copy of the
# sram's only view.
set macro_liberty_fast $out/fakeram_256x64_fast.lib
set view [open $macro_liberty]
set text [read $view]
close $view
set copy [open $macro_liberty_fast w]
puts -nonewline $copy [regsub {library\s*\(\s*fakeram_256x64\s*\)} $text {library(fakeram_256x64_fast)}]
close $copy

define_corners slow fast
foreach lib [liberty_files slow] {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $macro_liberty
foreach lib [liberty_files fast] {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $macro_liberty_fast

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

proc load_stage {name} {
  global results
  read_db $results/$name.odb
  read_sdc $::flow_sdc
  source $::platform_dir/setRC.tcl
}
