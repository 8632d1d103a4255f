run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cells,cell_area_um2,utilization_pct,record
wfg_tile-01,wfg_tile,stitch,0.646,0.000,0.050,-,-,10796,165270,54.4,wfg_tile-01-first-placement.rst
wfg_tile-02,wfg_tile,stitch,0.179,0.000,0.049,-,-,11337,171715,56.5,wfg_tile-02-signoff-aim.rst
wfg_tile-03,wfg_tile,stitch,0.102,0.000,0.049,-,-,11325,171686,54.7,wfg_tile-03-growth.rst
wfg_tile-04,wfg_tile,stitch,0.221,0.000,0.049,-,-,11254,171180,54.1,wfg_tile-04-synthesis-margin.rst
wfg_tile-05,wfg_tile,stitch,-0.006,-0.012,0.049,-,-,11352,170318,53.8,wfg_tile-05-rtl-update.rst
wfg_tile-06,wfg_tile,stitch,-0.302,-3.668,0.049,-,-,11867,178103,54.0,wfg_tile-06-resize.rst
wfg_tile-06,wfg_tile,resize,0.353,0.000,0.049,-,-,12514,181476,55.0,wfg_tile-06-resize.rst
arauca_wfg-01,arauca_wfg,synth,0.04,-,-,-,-,15216,706125,-,-
synthesis-01,both,synth,-,-,-,-,-,59068,-,-,synthesis-01-cordic-depth.rst
wfg_tile-07,wfg_tile,cts,0.227,0.000,0.051,-,-,12835,184969,56.0,wfg_tile-07-clock-tree.rst
wfg_tile-07,wfg_tile,groute,0.214,0.000,0.057,0,-,12942,185123,56.1,wfg_tile-07-clock-tree.rst
wfg_tile-08,wfg_tile,route,0.160,0.000,0.057,0,0,12960,185221,56.1,wfg_tile-08-signoff.rst
wfg_tile-08,wfg_tile,signoff,0.733,0.000,0.077,0,0,12960,185221,56.1,wfg_tile-08-signoff.rst
arauca_wfg-02,arauca_wfg,stitch,-3.456,-188.001,-0.641,-,-,19599,361570,39.1,arauca_wfg-02-first-placement.rst
arauca_wfg-02,arauca_wfg,resize,-0.312,-1.652,-0.639,806,-,21752,380380,41.1,arauca_wfg-02-first-placement.rst
arauca_wfg-03,arauca_wfg,stitch,-3.023,-94.166,-0.600,-,-,19876,364408,35.1,arauca_wfg-03-feeder-band.rst
arauca_wfg-03,arauca_wfg,resize,0.124,0.000,-0.660,106,-,22677,389153,37.5,arauca_wfg-03-feeder-band.rst
arauca_wfg-04,arauca_wfg,stitch,-2.232,-58.594,-0.592,-,-,19834,363961,35.1,arauca_wfg-04-routed-tile-views.rst
arauca_wfg-04,arauca_wfg,resize,-0.254,-2.970,-0.586,20,-,22136,384999,37.1,arauca_wfg-04-routed-tile-views.rst
arauca_wfg-05,arauca_wfg,cts,1.776,0.000,0.100,-,-,23136,402031,38.7,arauca_wfg-05-clock-tree-and-route.rst
arauca_wfg-05,arauca_wfg,groute,1.939,0.000,0.100,21,-,25244,432753,41.7,arauca_wfg-05-clock-tree-and-route.rst
arauca_wfg-05,arauca_wfg,route,0.070,0.000,0.051,-,0,27344,449171,43.3,arauca_wfg-05-clock-tree-and-route.rst
arauca_wfg-06,arauca_wfg,signoff,1.017,0.000,0.108,21,0,27535,451597,43.5,arauca_wfg-06-first-signoff.rst
rtl-freeze,both,freeze,-,-,-,-,-,-,-,-,rtl-freeze.rst
wfg_tile-09,wfg_tile,views,-,-,-,-,-,-,-,-,wfg_tile-09-views.rst
arauca_wfg-07,arauca_wfg,groute,-,-,-,5,-,-,-,-,arauca_wfg-07-tracks-and-hold.rst
arauca_wfg-07,arauca_wfg,signoff,0.923,0.000,0.087,5,0,25506,431130,-,arauca_wfg-07-tracks-and-hold.rst
signoff-01,wfg_tile,signoff,0.733,0.000,0.077,0,0,12960,185221,56.1,signoff-01.rst
signoff-01,arauca_wfg,signoff,0.951,0.000,0.071,3,0,25280,426792,-,signoff-01.rst
signoff-02,wfg_tile,signoff,0.733,0.000,0.077,0,0,12960,185221,56.1,signoff-02.rst
signoff-02,arauca_wfg,signoff,0.951,0.000,0.071,3,0,25280,426792,-,signoff-02.rst
flow-signoff-agreement,wfg_tile,final,0.705,0.000,0.078,-,-,-,-,-,flow-signoff-agreement.rst
flow-signoff-agreement,arauca_wfg,final,0.925,0.000,0.073,-,-,-,-,-,flow-signoff-agreement.rst
wfg_tile-10,wfg_tile,signoff,0.794,0.000,0.083,1,0,12965,186257,58.1,wfg_tile-10-utilization.rst
arauca_wfg-08,arauca_wfg,signoff,0.993,0.000,0.067,4,0,25783,424981,-,arauca_wfg-08-outline.rst
signoff-03,wfg_tile,signoff,0.794,0.000,0.083,1,0,12978,186257,58.1,signoff-03.rst
signoff-03,arauca_wfg,signoff,0.993,0.000,0.067,4,0,25783,424981,-,signoff-03.rst
eco-01,wfg_tile,eco,0.794,0.000,0.083,-,0,12978,186257,58.1,eco-01-null-round.rst
eco-01,arauca_wfg,eco,0.993,0.000,0.067,-,-,-,-,-,eco-01-null-round.rst
wfg_tile-11,wfg_tile,signoff,0.782,0.000,0.070,0,0,13252,189066,58.1,wfg_tile-11-spares.rst
arauca_wfg-09,arauca_wfg,signoff,1.094,0.000,0.069,2,0,26507,433460,-,arauca_wfg-09-spares.rst
signoff-04,wfg_tile,signoff,0.782,0.000,0.070,0,0,13252,189066,58.1,signoff-04.rst
signoff-04,arauca_wfg,signoff,1.094,0.000,0.069,2,0,26507,433460,-,signoff-04.rst
signoff-04,wfg_tile,eco,0.782,0.000,0.070,-,0,13252,189066,58.1,signoff-04.rst
signoff-04,arauca_wfg,eco,1.094,0.000,0.069,-,0,26507,433460,-,signoff-04.rst
eco-02,arauca_wfg,eco,0.700,0.000,0.069,-,0,26507,433460,-,eco-02-learner-jumps.rst
signoff-05,wfg_tile,signoff,0.782,0.000,0.070,0,0,13252,189066,58.1,signoff-05.rst
signoff-05,arauca_wfg,signoff,1.094,0.000,0.069,2,0,26507,433460,-,signoff-05.rst
signoff-05,arauca_wfg,eco,0.700,0.000,0.069,-,0,26507,433460,-,signoff-05.rst
arauca_wfg-10,arauca_wfg,signoff,1.155,0.000,0.079,2,0,27374,442046,-,arauca_wfg-10-learner-fix.rst
signoff-06,wfg_tile,signoff,0.782,0.000,0.070,0,0,13252,189066,58.1,signoff-06.rst
signoff-06,arauca_wfg,signoff,1.155,0.000,0.079,2,0,27374,442046,-,signoff-06.rst
wfg_tile-12,wfg_tile,signoff,0.608,0.000,0.060,0,0,12398,180821,57.9,wfg_tile-12-power-recovery.rst
arauca_wfg-11,arauca_wfg,signoff,0.414,0.000,0.027,6,0,22494,389040,-,arauca_wfg-11-power-recovery.rst
signoff-07,wfg_tile,signoff,0.608,0.000,0.060,0,0,12398,180821,57.9,signoff-07.rst
signoff-07,arauca_wfg,signoff,0.414,0.000,0.027,6,0,22494,389040,-,signoff-07.rst
wfg_tile-13,wfg_tile,signoff,0.571,0.000,0.056,0,0,12513,182452,58.2,wfg_tile-13-150mhz.rst
arauca_wfg-12,arauca_wfg,signoff,0.462,0.000,0.050,0,0,22949,393411,-,arauca_wfg-12-150mhz.rst
signoff-08,wfg_tile,signoff,0.571,0.000,0.056,0,0,12513,182452,58.2,signoff-08.rst
signoff-08,arauca_wfg,signoff,0.462,0.000,0.050,0,0,22949,393411,-,signoff-08.rst
arauca_wfg-13,arauca_wfg,signoff,0.418,0.000,0.030,1,0,24293,423690,-,arauca_wfg-13-memory-test.rst
signoff-09,wfg_tile,signoff,0.571,0.000,0.056,0,0,12513,182452,58.2,signoff-09.rst
signoff-09,arauca_wfg,signoff,0.418,0.000,0.030,1,0,24293,423690,-,signoff-09.rst
hold-round-01,arauca_wfg,route,0.493,0.000,0.024,-,0,22883,-,-,hold-round-01.rst
capture-01,arauca_wfg,capture,0.386,0.000,0.027,-,-,24179,422824,-,capture-01.rst
arauca_wfg-14,arauca_wfg,signoff,0.386,0.000,0.027,1,3,24179,422824,-,arauca_wfg-14-tile-abstract.rst
fill-01,wfg_tile,fill,0.433,0.000,0.050,0,0,12513,182452,58.2,fill-01.rst
fill-01,arauca_wfg,fill,0.184,0.000,0.030,1,0,24179,422824,-,fill-01.rst
signoff-10,wfg_tile,signoff,0.571,0.000,0.056,0,0,12513,182452,58.2,signoff-10.rst
signoff-10,arauca_wfg,signoff,0.386,0.000,0.027,1,0,24179,422824,-,signoff-10.rst
arauca_wfg-15,arauca_wfg,signoff,0.354,0.000,0.030,2,0,24678,427476,-,arauca_wfg-15-reset-crossings.rst
arauca_wfg-15,arauca_wfg,fill,0.295,0.000,0.035,2,0,24678,427476,-,arauca_wfg-15-reset-crossings.rst
signoff-11,wfg_tile,signoff,0.571,0.000,0.056,0,0,12513,182452,58.2,signoff-11.rst
signoff-11,arauca_wfg,signoff,0.354,0.000,0.030,2,0,24678,427476,-,signoff-11.rst
