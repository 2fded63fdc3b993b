name,figure,value
humahuaca,bench_frame_cycles,6216
humahuaca,bench_lanes,4
humahuaca,bench_pass_end_ns,508470
humahuaca,bench_pass_start_ns,455414
humahuaca,cell_area_um2,745773
humahuaca,core_area_um2,2.59928e+06
humahuaca,die_area_um2,5.40423e+06
humahuaca,die_squareness_um,0
humahuaca,excepted_endpoints,1202
humahuaca,exceptions,18
humahuaca,frame_fill_cycles,72
humahuaca,hold_slack_ns,0.070949
humahuaca,max_delays_ns,8.68
humahuaca,multicycles,5
humahuaca,period_ns,8.68055
humahuaca,power_mw,45.3437
humahuaca,setup_slack_ns,0.30719
humahuaca,synth_cells,31486
humahuaca,timed_endpoints,58822
humahuaca,wire_length_um,2.43674e+06
humahuaca_134,bench_frame_cycles,6218
humahuaca_134,bench_lanes,4
humahuaca_134,bench_pass_end_ns,500798
humahuaca_134,bench_pass_start_ns,455322
humahuaca_134,cell_area_um2,750519
humahuaca_134,core_area_um2,2.59928e+06
humahuaca_134,die_area_um2,5.40423e+06
humahuaca_134,die_squareness_um,0
humahuaca_134,excepted_endpoints,1422
humahuaca_134,exceptions,20
humahuaca_134,frame_fill_cycles,74
humahuaca_134,hold_slack_ns,0.073798
humahuaca_134,max_delays_ns,7.44
humahuaca_134,multicycles,6
humahuaca_134,period_ns,7.4405
humahuaca_134,power_mw,53.0472
humahuaca_134,setup_slack_ns,0.136897
humahuaca_134,synth_cells,32228
humahuaca_134,timed_endpoints,58822
humahuaca_134,wire_length_um,2.49077e+06
humahuaca_256,bench_frame_cycles,12361
humahuaca_256,bench_lanes,4
humahuaca_256,bench_pass_end_ns,881807
humahuaca_256,bench_pass_start_ns,775418
humahuaca_256,cell_area_um2,750986
humahuaca_256,core_area_um2,3.2765e+06
humahuaca_256,die_area_um2,6.35675e+06
humahuaca_256,die_squareness_um,0
humahuaca_256,excepted_endpoints,1198
humahuaca_256,exceptions,20
humahuaca_256,frame_fill_cycles,73
humahuaca_256,hold_slack_ns,0.077554
humahuaca_256,max_delays_ns,8.68
humahuaca_256,multicycles,6
humahuaca_256,period_ns,8.68055
humahuaca_256,power_mw,46.5465
humahuaca_256,setup_slack_ns,0.723116
humahuaca_256,synth_cells,31718
humahuaca_256,timed_endpoints,59890
humahuaca_256,wire_length_um,2.53221e+06
humahuaca_lp,bench_frame_cycles,6216
humahuaca_lp,bench_lanes,4
humahuaca_lp,bench_pass_end_ns,508470
humahuaca_lp,bench_pass_start_ns,455414
humahuaca_lp,cell_area_um2,760693
humahuaca_lp,core_area_um2,2.59928e+06
humahuaca_lp,die_area_um2,5.40423e+06
humahuaca_lp,die_squareness_um,0
humahuaca_lp,excepted_endpoints,1386
humahuaca_lp,exceptions,18
humahuaca_lp,frame_fill_cycles,72
humahuaca_lp,hold_slack_ns,0.075376
humahuaca_lp,max_delays_ns,8.68
humahuaca_lp,multicycles,5
humahuaca_lp,period_ns,8.68055
humahuaca_lp,power_mw,36.3639
humahuaca_lp,setup_slack_ns,0.183671
humahuaca_lp,synth_cells,31940
humahuaca_lp,timed_endpoints,59148
humahuaca_lp,wire_length_um,2.54055e+06
humahuaca_rev2,bench_frame_cycles,6216
humahuaca_rev2,bench_lanes,4
humahuaca_rev2,bench_pass_end_ns,508470
humahuaca_rev2,bench_pass_start_ns,455414
humahuaca_rev2,cell_area_um2,745773
humahuaca_rev2,core_area_um2,2.59928e+06
humahuaca_rev2,die_area_um2,5.40423e+06
humahuaca_rev2,die_squareness_um,0
humahuaca_rev2,excepted_endpoints,1202
humahuaca_rev2,exceptions,18
humahuaca_rev2,frame_fill_cycles,72
humahuaca_rev2,hold_slack_ns,0.068581
humahuaca_rev2,max_delays_ns,8.68
humahuaca_rev2,multicycles,5
humahuaca_rev2,period_ns,8.68055
humahuaca_rev2,power_mw,45.3523
humahuaca_rev2,setup_slack_ns,0.307176
humahuaca_rev2,synth_cells,31649
humahuaca_rev2,timed_endpoints,58822
humahuaca_rev2,wire_length_um,2.44322e+06
