# clock tree and repair settings, read by the clock-tree stage and every stage after it.
# They live apart from flow/settings.tcl so that a change here redoes only those stages.

# clock tree
# the platform estimates clock wires at 51 ohm/um, and the trunks run on m5 with 19
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# drives the sram clock gates may take. The rtl instantiates ICGx1, which would drive the
# macro's 25 fF clock pin with too slow a slew.
set sram_gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
# The tree builder gives the register-group clock gates a tree of their own and then delays
# the register tree at its root to match the gated branches. Its default groups of up to 4
# gates within 84 um left leaf wires of about 150 um and late gated branches: in run r16 the
# mean register arrival at SS after the tree was 292.9 ps, with 14 delay buffers at the root,
# and 270.8 ps with 12 for groups of up to 8 gates within 30 um.
set clock_gate_cluster_size 8
set clock_gate_cluster_diameter 30
set setup_margin 10
set hold_margin 10
# Hold padding is built from the delay cells, which the platform's dont-use list bars with the
# other xp cells. At SS an HB4xp67 gives about 67 ps in the width of 1.4 BUFx2 cells, which
# give 24 ps each, and run r23's 768 BUFx2 hold buffers, most of them in chains at the gate
# inputs, took utilization over the band's top.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# leaves later than this after the mean register arrival at slow get their own branch buffer,
# where their registers have this much setup slack beyond the offset (ps)
set late_leaf_threshold 15
set late_leaf_slack_margin 50
