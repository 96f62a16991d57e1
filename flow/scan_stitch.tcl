# chains are stitched by clock branch, then by location: the flops of each clock gate follow
# one another, in a serpentine over bands of rows, ungated flops first. The tree reaches the
# flops behind a gate up to 50 ps before or after the others, and r07's chains, ordered by
# location alone, left 1,527 links under the hold target before repair. SDFH has only QN, so
# every link inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]

set branches {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  set gate [[[$inst findITerm CLK] getNet] getFirstOutput]
  set branch [expr {$gate eq "NULL" ? "" : [[$gate getInst] getName]}]
  dict lappend branches $branch [list $row $along $inst]
}

# gated branches in the serpentine order of their first flop
set starts {}
dict for {branch flops} $branches {
  if {$branch ne ""} {
    lappend starts [concat [lindex [lsort -integer -index 0 [lsort -integer -index 1 $flops]] 0] [list $branch]]
  }
}
set order [list ""]
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $starts]] {
  lappend order [lindex $entry 3]
}
set ordered {}
foreach branch $order {
  if {[dict exists $branches $branch]} {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $branches $branch]]] {
      lappend ordered [lindex $entry 2]
    }
  }
}
set length [expr {int(ceil(double([llength $ordered]) / $chains))}]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $out/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # the port keeps its driver, now fed from the chain
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    $input disconnect
    $input connect $previous
    # the buffer moves beside the last flop, which would otherwise drive the wire to the pin
    $driver_inst setLocation {*}[[lindex $flops end] getLocation]
  } else {
    $driver disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
  }
  puts $report "chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
