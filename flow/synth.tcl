yosys -import
source flow/settings.tcl
source flow/libraries.tcl

set out $::env(BUILD_DIR)
set results $out/results
file mkdir $out/reports $results

# kit cells and the macro as black boxes
set liberty_args {}
foreach lib [concat [liberty_files slow] $macro_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

read_slang --top $design --keep-hierarchy --compat=vcs {*}$::env(RTL_FILES)
hierarchy -check -top $design
yosys proc
select -assert-none t:\$dlatch t:\$adlatch t:\$adff t:\$aldff t:\$dffsr t:\$sr

# split every register into single-bit flops and keep them through the generic passes.
# without this, wreduce and opt_merge fold the per-lane and per-region copies that the
# floorplan places apart into one flop.
techmap t:\$dff
setattr -set keep 1 t:\$_DFF_*

synth -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove

# dead and constant flops go now, still without merging equal ones
setattr -unset keep t:\$_*DFF*
for {set pass 0} {$pass < 4} {incr pass} {
  opt_expr
  opt_dff -nodffe -nosdff
  opt_clean
}

# stable flop names for equivalence
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# map to the kit
dfflibmap -liberty [lindex [liberty_files slow] 0] {*}$dont_use_args
opt -fast -noff
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -D $abc_delay_target -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

tee -o $out/reports/synth_modules.txt stat -top $design {*}$liberty_args

# public cell names, so that each cell keeps its unit prefix when flat. Wires are named after
# the cell pins they join, not numbered: abc hands its wires back in an order that changes
# from run to run, and numbered wires gave every run another netlist and another placement.
yosys rename -enumerate -pattern cell_% t:*
autoname
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $results/synth.v
