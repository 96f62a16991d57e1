name,figure,value
yaqui_dds,bench_gate_latency_cycles,28
yaqui_dds,bench_tone_samples_per_cycle,4
yaqui_dds,cell_area_um2,10188.2
yaqui_dds,core_area_um2,24270.5
yaqui_dds,die_area_um2,26211.3
yaqui_dds,excepted_endpoints,15776
yaqui_dds,exceptions,6
yaqui_dds,hold_slack_ns,0.007741
yaqui_dds,max_delays_ns,6.4705
yaqui_dds,period_ns,0.941
yaqui_dds,power_mw,49.083
yaqui_dds,setup_slack_ns,0.037728
yaqui_dds,synth_cells,73687
yaqui_dds,timed_endpoints,32118
yaqui_dds,wire_length_um,303184
yaqui_dds_1125,bench_gate_latency_cycles,28
yaqui_dds_1125,bench_tone_samples_per_cycle,4
yaqui_dds_1125,cell_area_um2,10188.2
yaqui_dds_1125,core_area_um2,24270.5
yaqui_dds_1125,die_area_um2,26211.3
yaqui_dds_1125,excepted_endpoints,15776
yaqui_dds_1125,exceptions,6
yaqui_dds_1125,hold_slack_ns,0.007741
yaqui_dds_1125,max_delays_ns,6.444
yaqui_dds_1125,period_ns,0.888
yaqui_dds_1125,power_mw,51.5412
yaqui_dds_1125,setup_slack_ns,0.012444
yaqui_dds_1125,synth_cells,73687
yaqui_dds_1125,timed_endpoints,32118
yaqui_dds_1125,wire_length_um,303184
