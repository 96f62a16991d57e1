# a layout with the libraries of one corner, for the sessions that load one corner only
proc read_corner_design {corner database} {
  global macro_liberty tech_lef cell_lefs macro_lef
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  read_liberty $macro_liberty
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_db $database
}
