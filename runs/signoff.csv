name,figure,value
arauca_wfg,bench_samples_per_cycle,4
arauca_wfg,bench_start_latency_cycles,20
arauca_wfg,bench_sync_passthrough_cycles,2
arauca_wfg,cell_area_um2,424981
arauca_wfg,core_area_um2,2.96661e+06
arauca_wfg,die_area_um2,3.02489e+06
arauca_wfg,excepted_endpoints,6396
arauca_wfg,exceptions,10
arauca_wfg,hold_slack_ns,0.067195
arauca_wfg,max_delays_ns,47.2727
arauca_wfg,period_ns,7.2727
arauca_wfg,power_mw,74.3828
arauca_wfg,setup_slack_ns,0.993105
arauca_wfg,synth_cells,15297
arauca_wfg,timed_endpoints,21466
arauca_wfg,wire_length_um,2.32726e+06
wfg_tile,bench_cycles,7400
wfg_tile,cell_area_um2,186257
wfg_tile,core_area_um2,320332
wfg_tile,die_area_um2,337816
wfg_tile,excepted_endpoints,0
wfg_tile,exceptions,2
wfg_tile,hold_slack_ns,0.082881
wfg_tile,period_ns,7.2727
wfg_tile,power_mw,15.5304
wfg_tile,setup_slack_ns,0.793767
wfg_tile,synth_cells,10963
wfg_tile,timed_endpoints,6818
wfg_tile,wire_length_um,388952
