name,figure,value
wfg_tile,bench_samples_per_cycle,4
wfg_tile,bench_start_latency_cycles,20
wfg_tile,bench_sync_passthrough_cycles,2
wfg_tile,cell_area_um2,185221
wfg_tile,core_area_um2,330119
wfg_tile,die_area_um2,347864
wfg_tile,excepted_endpoints,0
wfg_tile,exceptions,2
wfg_tile,hold_slack_ns,0.077306
wfg_tile,period_ns,7.2727
wfg_tile,power_mw,4.20411
wfg_tile,setup_slack_ns,0.732778
wfg_tile,synth_cells,10963
wfg_tile,timed_endpoints,6818
wfg_tile,wire_length_um,360508
