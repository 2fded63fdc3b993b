name,figure,value
humahuaca,bench_frame_cycles,6216
humahuaca,bench_lanes,4
humahuaca,bench_pass_end_ns,508470
humahuaca,bench_pass_start_ns,455414
humahuaca,cell_area_um2,751229
humahuaca,core_area_um2,2.59928e+06
humahuaca,die_area_um2,5.40423e+06
humahuaca,die_squareness_um,0
humahuaca,excepted_endpoints,1279
humahuaca,exceptions,19
humahuaca,frame_fill_cycles,72
humahuaca,hold_slack_ns,0.082406
humahuaca,max_delays_ns,58.68
humahuaca,multicycles,5
humahuaca,period_ns,8.68055
humahuaca,power_mw,45.6436
humahuaca,setup_slack_ns,0.381562
humahuaca,synth_cells,31522
humahuaca,timed_endpoints,58872
humahuaca,wire_length_um,2.47888e+06
humahuaca_134,bench_frame_cycles,6218
humahuaca_134,bench_lanes,4
humahuaca_134,bench_pass_end_ns,500798
humahuaca_134,bench_pass_start_ns,455322
humahuaca_134,cell_area_um2,751515
humahuaca_134,core_area_um2,2.59928e+06
humahuaca_134,die_area_um2,5.40423e+06
humahuaca_134,die_squareness_um,0
humahuaca_134,excepted_endpoints,1251
humahuaca_134,exceptions,21
humahuaca_134,frame_fill_cycles,74
humahuaca_134,hold_slack_ns,0.070615
humahuaca_134,max_delays_ns,57.44
humahuaca_134,multicycles,6
humahuaca_134,period_ns,7.4405
humahuaca_134,power_mw,53.8642
humahuaca_134,setup_slack_ns,0.276119
humahuaca_134,synth_cells,32440
humahuaca_134,timed_endpoints,58872
humahuaca_134,wire_length_um,2.49506e+06
humahuaca_256,bench_frame_cycles,12361
humahuaca_256,bench_lanes,4
humahuaca_256,bench_pass_end_ns,881807
humahuaca_256,bench_pass_start_ns,775418
humahuaca_256,cell_area_um2,751733
humahuaca_256,core_area_um2,3.2765e+06
humahuaca_256,die_area_um2,6.35675e+06
humahuaca_256,die_squareness_um,0
humahuaca_256,excepted_endpoints,1319
humahuaca_256,exceptions,21
humahuaca_256,frame_fill_cycles,73
humahuaca_256,hold_slack_ns,0.072358
humahuaca_256,max_delays_ns,58.68
humahuaca_256,multicycles,6
humahuaca_256,period_ns,8.68055
humahuaca_256,power_mw,46.1143
humahuaca_256,setup_slack_ns,0.365788
humahuaca_256,synth_cells,32536
humahuaca_256,timed_endpoints,59942
humahuaca_256,wire_length_um,2.55746e+06
humahuaca_lp,bench_frame_cycles,6216
humahuaca_lp,bench_lanes,4
humahuaca_lp,bench_pass_end_ns,508470
humahuaca_lp,bench_pass_start_ns,455414
humahuaca_lp,cell_area_um2,752094
humahuaca_lp,core_area_um2,2.59928e+06
humahuaca_lp,die_area_um2,5.40423e+06
humahuaca_lp,die_squareness_um,0
humahuaca_lp,excepted_endpoints,1351
humahuaca_lp,exceptions,19
humahuaca_lp,frame_fill_cycles,72
humahuaca_lp,hold_slack_ns,0.079069
humahuaca_lp,max_delays_ns,58.68
humahuaca_lp,multicycles,5
humahuaca_lp,period_ns,8.68055
humahuaca_lp,power_mw,35.5028
humahuaca_lp,setup_slack_ns,0.666367
humahuaca_lp,synth_cells,31564
humahuaca_lp,timed_endpoints,59198
humahuaca_lp,wire_length_um,2.49181e+06
humahuaca_rev2,bench_frame_cycles,6216
humahuaca_rev2,bench_lanes,4
humahuaca_rev2,bench_pass_end_ns,508470
humahuaca_rev2,bench_pass_start_ns,455414
humahuaca_rev2,cell_area_um2,749004
humahuaca_rev2,core_area_um2,2.59928e+06
humahuaca_rev2,die_area_um2,5.40423e+06
humahuaca_rev2,die_squareness_um,0
humahuaca_rev2,excepted_endpoints,1211
humahuaca_rev2,exceptions,19
humahuaca_rev2,frame_fill_cycles,72
humahuaca_rev2,hold_slack_ns,0.068457
humahuaca_rev2,max_delays_ns,58.68
humahuaca_rev2,multicycles,5
humahuaca_rev2,period_ns,8.68055
humahuaca_rev2,power_mw,45.5309
humahuaca_rev2,setup_slack_ns,0.405765
humahuaca_rev2,synth_cells,31553
humahuaca_rev2,timed_endpoints,58870
humahuaca_rev2,wire_length_um,2.44569e+06
