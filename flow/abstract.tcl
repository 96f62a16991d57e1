source flow/settings.tcl
source flow/libraries.tcl

set out $::env(BUILD_DIR)
set results $out/results
set views $out/views
file mkdir $views

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_db $results/final.odb
set block [ord::get_db_block]

# m8 straps as supply pins. pdngen made pins of the m9 straps only (-pins M9), and the abstract
# takes its supply pins from the block's pins. The database is not written back.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

set abstract $views/yaqui_dds.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Obstructions are kept on M1 to M7 only. The writer also covers the cells' implant layers and
# the whole of M8 and M9, where the block has nothing but its supply straps, which are pins.
set routing_obstructions {M1 M2 M3 M4 M5 M6 M7}
set file [open $abstract]
set lines [split [read $file] \n]
close $file
set kept {}
set inside 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
    set inside 0
    set keep 1
  } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $routing_obstructions}]
  }
  if {$keep} {
    lappend kept $line
  }
}
set file [open $abstract w]
puts -nonewline $file [join $kept \n]
close $file
