name,figure,value
arauca_wfg,bench_samples_per_cycle,4
arauca_wfg,bench_start_latency_cycles,20
arauca_wfg,bench_sync_passthrough_cycles,2
arauca_wfg,cell_area_um2,427476
arauca_wfg,core_area_um2,2.96661e+06
arauca_wfg,die_area_um2,3.02489e+06
arauca_wfg,excepted_endpoints,6544
arauca_wfg,exceptions,11
arauca_wfg,hold_slack_ns,0.029761
arauca_wfg,max_delays_ns,46.6667
arauca_wfg,period_ns,6.6667
arauca_wfg,power_mw,79.414
arauca_wfg,setup_slack_ns,0.353981
arauca_wfg,synth_cells,17542
arauca_wfg,timed_endpoints,27935
arauca_wfg,wire_length_um,2.52571e+06
wfg_tile,bench_cycles,7400
wfg_tile,cell_area_um2,182452
wfg_tile,core_area_um2,313644
wfg_tile,die_area_um2,330947
wfg_tile,excepted_endpoints,0
wfg_tile,exceptions,1
wfg_tile,hold_slack_ns,0.056164
wfg_tile,period_ns,6.6667
wfg_tile,power_mw,16.546
wfg_tile,setup_slack_ns,0.571359
wfg_tile,synth_cells,11185
wfg_tile,timed_endpoints,7932
wfg_tile,wire_length_um,385597
