set design yaqui_dds
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# the flow implements the 1.125 GHz grade, whose constraints are the tighter of the two
set flow_sdc flow/constraints/func_1125.sdc

# synthesis
# lvt first: it gives the flops and the clock buffers
set vt_list {L R SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set abc_driver_cell BUFx2_ASAP7_75t_L
# abc sees every flop output and module input at time 0 and knows no setup, uncertainty or
# derate, so it is given the 888 ps period less those (28 ps uncertainty, about 110 ps of
# scan-flop clock-to-output and setup, 44 ps of derate and about 60 ps of wire): 650 ps
set abc_delay_target 650
set abc_load_ff 3.898

# floorplan
# The outline was fixed at RTL freeze from 52% of the first netlist's area, and every later
# netlist keeps it, since the pins and the grid of the controller depend on it.
set core_height 110.16
set core_aspect 2.0
set core_utilization 0.52
# 2.16 um is a multiple of both the row height and the m4 track pitch, so srams placed
# flush with the core edges sit on the m4 tracks of their pins
set core_grid 2.16
set core_margin 2.16
set strip_min_width 16.0
set region_max_density 0.60
set macro_master fakeram_256x64
set macro_halo 1.08
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_centre_span 0.5

# power grid
set rail_pitch 0.54
# The block is fed only where the m8 and m9 straps meet its edges, and a sheet fed at its
# edges drops most at the centre. m8 and m9 have about 0.36 ohm a square. The kit's rule
# deck allows at most 2.0 um on either layer (M9.W.5 is not in the technology LEF), so both
# carry 2.0 um straps at 6.48 um for each net, 31% of the layer a net, with 1.24 um between
# VDD and VSS. A sheet estimate gives 2.2% at 200 mW, and the block's estimate with an
# activity of 0.2 at the inputs was 264 mW.
set mesh_m8_width 2.0
set mesh_m8_pitch 6.48
set mesh_m9_width 2.0
set mesh_m9_pitch 6.48
# m7 risers every 10.8 um for each net carry the rail stacks up to the m8 straps
set riser_width 0.288
set riser_pitch 10.8
set riser_offset 4.716
set macro_strap_width 0.6
set macro_strap_pitch 4.0
# an m6 shape may be at most 0.64 um tall, so the stacks from the sram straps to the 2.0 um
# m8 straps take two rows of cuts, not the strap's full width
set macro_stack_rows 2

# placement
set place_density 0.60
set cell_padding 1
# electrical repair after placement and after global route. In r06 one net, a BUFx10 driving
# 106 pins along the west strip, stayed under the 320 ps slew limit on both estimates and
# reached 369 ps at SS and 391 ps at FF once its wires were extracted: the estimates were at
# least 15% and 22% short on it. The repair therefore works to 80% of the slew and
# capacitance limits, and no net may drive more than 64 pins, so that no enable or select
# reaches a long wire with a hundred loads. Up to release 1.0 the limit was 32, which put about
# 200 short branches of the placer's own buffer trees (33 to 98 loads) behind chains of BUFx2,
# for 47 ps of setup after placement and about 80 um2 of buffers.
set repair_slew_margin 20
set repair_cap_margin 20
set max_fanout 64
set scan_band_height 5.4
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}
