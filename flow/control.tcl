# control register groups and the spare-cell clusters beside them, read by the global
# placement stage and by scripts/targets.tcl

# group name, then register name patterns, matched against the flat instance names without
# their escapes (? stands for a bracket). The slot counters are one flat vector, two bits a
# region: gate 0, command 1, summation 3, first and second filter 4 and 5, lane k 6 + k.
set control_groups {
  command {u_cmd.count*_reg u_cmd.issue*_reg u_cmd.ready_q_reg u_cmd.read_sel_reg
    u_cmd.write_sel_reg u_cmd.env_read_q_reg slot_q?2?_reg slot_q?3?_reg}
  gate_front_end {u_gate_io.active_q*_reg u_gate_io.frame_q_reg u_gate_io.valid_q_reg
    u_gate_io.g_tone*.history*_reg u_gate_io.g_tone*.remaining*_reg slot_q?0?_reg slot_q?1?_reg}
  summation {slot_q?6?_reg slot_q?7?_reg region_q?3?_reg}
  output {u_hb2.valid_reg u_hb2.frame*_reg slot_q?8?_reg slot_q?9?_reg slot_q?10?_reg
    slot_q?11?_reg}
}
foreach lane {0 1 2 3} {
  set prefix "g_lane?$lane?.u_lane"
  lappend control_groups lane${lane}_control [list $prefix.l?_active_reg $prefix.out_active_reg \
    $prefix.l1_read_reg $prefix.l?_pos*_reg $prefix.l?_end*_reg $prefix.l0_channel*_reg \
    slot_q?[expr {12 + 2 * $lane}]?_reg slot_q?[expr {13 + 2 * $lane}]?_reg]
  lappend control_groups lane${lane}_held [list $prefix.g_held*.valid_reg \
    $prefix.g_held*.word*_reg $prefix.l2_row*_reg]
  # the phase step enters the lane at the l1 pre-add
  lappend control_groups lane${lane}_phase_step [list $prefix.l1_base*_reg]
}

# Twelve clusters fit the utilization band (about 0.95 um2 each). They are placed to bring
# the farthest control register as near to a cluster as they can, so each lands among
# control logic and takes the name of the group that most of its registers belong to.
set spare_count 12

# every control register lies within this distance (um, along x plus along y) of a cluster
set spare_reach 30.0

# one cluster: instance suffix and master. Every gate input is tied low by the cluster's tie
# cell, and the flop joins a scan chain.
set spare_tie {tie TIELOx1_ASAP7_75t_L}
set spare_gates {
  inv INVx1_ASAP7_75t_L
  nand2 NAND2xp5_ASAP7_75t_L
  nor2 NOR2xp33_ASAP7_75t_L
  aoi22 AOI22xp5_ASAP7_75t_L
  oai22 OAI22xp5_ASAP7_75t_L
  xor2 XOR2xp5_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
}
set spare_flop {flop SDFHx1_ASAP7_75t_L}

# a group's registers in a database, by name
proc control_registers {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# What one spare gate would add to a path, for the fix margin of scripts/targets.tcl: a
# NAND2xp5 in LVT at SS with both inputs on one net gives 17.4 ps into a DFFHQNx1 D pin and
# 8.0 ps more for each fF (OpenSTA on the kit's SS Liberty, 5% late derate, 0 to 16 fF), and
# signal wire is 0.173 fF/um on the platform's estimate.
set spare_gate_ps 17.4
set spare_gate_ps_per_ff 8.0
set spare_wire_ff_per_um 0.173
