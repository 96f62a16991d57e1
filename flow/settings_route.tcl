# routing and final settings, read by the routing stages and the final stage only

# global route: the share of each layer's capacity that the global router holds back. With
# 0.25 on every layer (r05) it left M2 at 29% and M3 at 27% of their tracks and M4 to M7
# under 10%, and the detailed router's first pass then left 12,247 markers, nearly all on M2
# and M3, where every pin is reached. Holding back more of M2 and M3 moves wires up and
# leaves those layers to pin access.
set route_adjustments {M2 0.6 M3 0.5 M4 0.25 M5 0.25 M6 0.2 M7 0.2}
set route_congestion_iterations 30
set route_overflow_limit 0

# detailed route: markers left after the last pass stop the stage
set route_drc_limit 0

# final
# the filler needs fill of every vt, since a gap takes the implant of its neighbours
set fill_cells {}
foreach vt $vt_list {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
