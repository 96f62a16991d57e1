name,figure,value
yaqui_dds,bench_gate_latency_cycles,28
yaqui_dds,bench_tone_samples_per_cycle,4
yaqui_dds,cell_area_um2,10148.1
yaqui_dds,core_area_um2,24270.5
yaqui_dds,die_area_um2,26211.3
yaqui_dds,excepted_endpoints,15856
yaqui_dds,exceptions,6
yaqui_dds,hold_slack_ns,0.006884
yaqui_dds,max_delays_ns,6.4705
yaqui_dds,period_ns,0.941
yaqui_dds,power_mw,49.1319
yaqui_dds,setup_slack_ns,0.008296
yaqui_dds,synth_cells,73444
yaqui_dds,timed_endpoints,32312
yaqui_dds,wire_length_um,302966
yaqui_dds_phase_step,bench_gate_latency_cycles,28
yaqui_dds_phase_step,bench_tone_samples_per_cycle,4
yaqui_dds_phase_step,cell_area_um2,10184.7
yaqui_dds_phase_step,core_area_um2,24270.5
yaqui_dds_phase_step,die_area_um2,26211.3
yaqui_dds_phase_step,excepted_endpoints,15856
yaqui_dds_phase_step,exceptions,6
yaqui_dds_phase_step,hold_slack_ns,0.005215
yaqui_dds_phase_step,max_delays_ns,6.4705
yaqui_dds_phase_step,period_ns,0.941
yaqui_dds_phase_step,power_mw,49.322
yaqui_dds_phase_step,setup_slack_ns,0.00901
yaqui_dds_phase_step,synth_cells,73721
yaqui_dds_phase_step,timed_endpoints,32312
yaqui_dds_phase_step,wire_length_um,308918
