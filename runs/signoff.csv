name,figure,value
yaqui_dds,bench_gate_latency_cycles,28
yaqui_dds,bench_tone_samples_per_cycle,4
yaqui_dds,cell_area_um2,9818.2
yaqui_dds,core_area_um2,24270.5
yaqui_dds,die_area_um2,26211.3
yaqui_dds,excepted_endpoints,14420
yaqui_dds,exceptions,6
yaqui_dds,hold_slack_ns,0.002566
yaqui_dds,max_delays_ns,6.4705
yaqui_dds,period_ns,0.941
yaqui_dds,power_mw,55.8112
yaqui_dds,setup_slack_ns,0.027159
yaqui_dds,synth_cells,72305
yaqui_dds,timed_endpoints,29484
yaqui_dds,wire_length_um,284304
