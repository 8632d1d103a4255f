name,figure,value
arauca_wfg,bench_samples_per_cycle,4
arauca_wfg,bench_start_latency_cycles,20
arauca_wfg,bench_sync_passthrough_cycles,2
arauca_wfg,cell_area_um2,442046
arauca_wfg,core_area_um2,2.96661e+06
arauca_wfg,die_area_um2,3.02489e+06
arauca_wfg,excepted_endpoints,6504
arauca_wfg,exceptions,10
arauca_wfg,hold_slack_ns,0.079446
arauca_wfg,max_delays_ns,47.2727
arauca_wfg,period_ns,7.2727
arauca_wfg,power_mw,75.6642
arauca_wfg,setup_slack_ns,1.15474
arauca_wfg,synth_cells,15771
arauca_wfg,timed_endpoints,21698
arauca_wfg,wire_length_um,2.35666e+06
wfg_tile,bench_cycles,7400
wfg_tile,cell_area_um2,189066
wfg_tile,core_area_um2,325208
wfg_tile,die_area_um2,342822
wfg_tile,excepted_endpoints,0
wfg_tile,exceptions,2
wfg_tile,hold_slack_ns,0.070236
wfg_tile,period_ns,7.2727
wfg_tile,power_mw,15.7554
wfg_tile,setup_slack_ns,0.781752
wfg_tile,synth_cells,10963
wfg_tile,timed_endpoints,6818
wfg_tile,wire_length_um,403519
wfg_tile_eco,bench_cycles,7400
wfg_tile_eco,cell_area_um2,189066
wfg_tile_eco,core_area_um2,325208
wfg_tile_eco,die_area_um2,342822
wfg_tile_eco,excepted_endpoints,0
wfg_tile_eco,exceptions,2
wfg_tile_eco,hold_slack_ns,0.070236
wfg_tile_eco,period_ns,7.2727
wfg_tile_eco,power_mw,15.7554
wfg_tile_eco,setup_slack_ns,0.781752
wfg_tile_eco,synth_cells,10963
wfg_tile_eco,timed_endpoints,6818
wfg_tile_eco,wire_length_um,403519
