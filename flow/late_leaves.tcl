# Late leaves of the register tree. The tree builder places its last branch buffers on the
# H-tree's grid, and a leaf cluster far from its grid point hangs on a long wire of a heavily
# loaded net: on r08 the gate-port registers at the west edge were clocked 33 to 39 ps after
# the mean arrival at SS (CTS estimate), and their inputs, whose budgets count from the mean,
# took 380 hold buffers. Here the late leaves of one branch buffer get a branch buffer of their
# own at their centroid, fed from the net into the old branch buffer or the net one level
# above it, with the feed and drive that land them nearest the mean at SS. A leaf moves only
# where every register on it has the setup slack to lose its offset and a margin besides.

# rising arrival of each register clock pin on a net at a corner, less the mean, in ps
proc leaf_offsets {net corner means} {
  set offsets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk $corner]} {
      continue
    }
    lappend offsets [expr {([dict get $arrivals clk $corner] - [dict get $means $corner]) * 1e12}]
  }
  return $offsets
}

proc mean_of {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# worst setup slack at the slow corner over the data inputs of the registers on a net, in ps
proc leaf_setup_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [$input getNet] eq $net} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$input getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# leaves: dict of leaf net name -> net. Writes what it did to $file.
proc advance_late_leaves {leaves threshold slack_margin clock_buffers file} {
  set block [ord::get_db_block]
  set report [open $file w]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name clock_pins means
  puts $report [format "mean register arrival at slow %.1f ps; leaves later than %.1f ps move \
where their registers keep %.1f ps of setup slack" [expr {[dict get $means slow] * 1e12}] \
    $threshold $slack_margin]

  # late leaves, grouped by the branch buffer that drives them
  set groups {}
  dict for {name net} $leaves {
    set offset [mean_of [leaf_offsets $net slow $means]]
    if {$offset <= $threshold} {
      continue
    }
    set slack [leaf_setup_slack $net]
    set leaf [[$net getFirstOutput] getInst]
    if {$slack < $offset + $slack_margin} {
      puts $report [format "kept  %-28s %+6.1f ps, setup slack %.1f ps" $name $offset $slack]
      continue
    }
    foreach input [$leaf getITerms] {
      if {[$input isInputSignal]} {
        set branch [$input getNet]
      }
    }
    dict lappend groups [$branch getName] [list $leaf $net $offset]
  }

  set count 0
  dict for {branch_name members} $groups {
    set branch [$block findNet $branch_name]
    set driver [[$branch getFirstOutput] getInst]
    # feeds: the net into the old branch buffer, and the net one level above it
    set feeds {}
    set at $driver
    while {[llength $feeds] < 2 && [string match BUF* [[$at getMaster] getName]]} {
      foreach input [$at getITerms] {
        if {[$input isInputSignal]} {
          set feed [$input getNet]
        }
      }
      lappend feeds $feed
      set above [$feed getFirstOutput]
      if {$above eq "NULL"} {
        break
      }
      set at [$above getInst]
    }
    # the new branch buffer sits at the centroid of its leaf buffers
    set sum_x 0
    set sum_y 0
    set before {}
    foreach member $members {
      lassign $member leaf net offset
      lassign [$leaf getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend before $offset
    }
    set name clkbuf_late_$count
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $feeds 0]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      lassign $member leaf
      foreach input [$leaf getITerms] {
        if {[$input isInputSignal]} {
          $input disconnect
          $input connect $net
        }
      }
    }
    set n [llength $members]
    $buffer setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
    $buffer setPlacementStatus PLACED
    detailed_placement
    # the feed and drive that land the moved registers nearest the mean at slow
    set best ""
    set best_offset 1e9
    foreach feed $feeds {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      foreach master $clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        # measured afresh, since the arrivals read after a change come from a new measure
        lassign [::clock_arrival::measure clk] clock_name clock_pins means
        set offsets {}
        foreach member $members {
          lassign $member leaf leaf_net
          lappend offsets {*}[leaf_offsets $leaf_net slow $means]
        }
        set offset [mean_of $offsets]
        if {abs($offset) < abs($best_offset)} {
          set best_offset $offset
          set best [list $feed $master]
        }
      }
    }
    lassign $best feed master
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [[ord::get_db] findMaster $master]
    puts $report [format "moved %d leaves from %s (%s) to %s %s fed by %s: %+.1f ps -> %+.1f ps" \
      $n $branch_name [[$driver getMaster] getName] $name $master [$feed getName] \
      [mean_of $before] $best_offset]
    foreach member $members {
      lassign $member leaf leaf_net offset
      puts $report [format "  %-28s %+6.1f ps" [$leaf_net getName] $offset]
    }
    incr count
  }
  estimate_parasitics -placement
  puts $report "branch buffers added: $count"
  close $report
  return $count
}
