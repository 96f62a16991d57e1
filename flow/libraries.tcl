set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT

proc liberty_files {corner} {
  global platform_dir vt_list corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_list {
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  }
  return $files
}

# the macro has a typical view only, used at every corner
set macro_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
set macro_lef $platform_dir/lef/fakeram_256x64.lef
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
