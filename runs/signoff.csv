name,figure,value
jerez_ogf,bench_frame_cycles,66579
jerez_ogf,bench_frame_end_ns,94745
jerez_ogf,bench_frame_start_ns,28166
jerez_ogf,bench_meas_latency_cycles,20
jerez_ogf,bench_row_latency_cycles,1044
jerez_ogf,cell_area_um2,20935.1
jerez_ogf,core_area_um2,47738.4
jerez_ogf,die_area_um2,49697
jerez_ogf,die_aspect,1.58415
jerez_ogf,excepted_endpoints,1020
jerez_ogf,exceptions,10
jerez_ogf,hold_slack_ns,0.009615
jerez_ogf,max_delays_ns,1
jerez_ogf,period_ns,1
jerez_ogf,power_mw,183.689
jerez_ogf,setup_slack_ns,0.02394
jerez_ogf,synth_cells,120760
jerez_ogf,timed_endpoints,112088
jerez_ogf,wire_length_um,1.10972e+06
jerez_ogf_8533,bench_frame_cycles,66579
jerez_ogf_8533,bench_frame_end_ns,90568
jerez_ogf_8533,bench_frame_start_ns,28150
jerez_ogf_8533,bench_meas_latency_cycles,20
jerez_ogf_8533,bench_row_latency_cycles,1044
jerez_ogf_8533,cell_area_um2,20983.6
jerez_ogf_8533,core_area_um2,47738.4
jerez_ogf_8533,die_area_um2,49697
jerez_ogf_8533,die_aspect,1.58415
jerez_ogf_8533,excepted_endpoints,1020
jerez_ogf_8533,exceptions,10
jerez_ogf_8533,hold_slack_ns,0.00889
jerez_ogf_8533,max_delays_ns,1
jerez_ogf_8533,period_ns,0.9375
jerez_ogf_8533,power_mw,195.86
jerez_ogf_8533,setup_slack_ns,0.01679
jerez_ogf_8533,synth_cells,119976
jerez_ogf_8533,timed_endpoints,112088
jerez_ogf_8533,wire_length_um,1.13875e+06
jerez_ogf_eco,bench_frame_cycles,66579
jerez_ogf_eco,bench_frame_end_ns,94745
jerez_ogf_eco,bench_frame_start_ns,28166
jerez_ogf_eco,bench_meas_latency_cycles,20
jerez_ogf_eco,bench_row_latency_cycles,1044
jerez_ogf_eco,cell_area_um2,15653.6
jerez_ogf_eco,core_area_um2,37266.5
jerez_ogf_eco,die_area_um2,38997.4
jerez_ogf_eco,die_aspect,1.56849
jerez_ogf_eco,eco_changed_cells,0
jerez_ogf_eco,excepted_endpoints,1020
jerez_ogf_eco,exceptions,10
jerez_ogf_eco,hold_slack_ns,0.00873
jerez_ogf_eco,max_delays_ns,1
jerez_ogf_eco,period_ns,1
jerez_ogf_eco,power_mw,170.614
jerez_ogf_eco,setup_slack_ns,0.020375
jerez_ogf_eco,synth_cells,89484
jerez_ogf_eco,timed_endpoints,82320
jerez_ogf_eco,wire_length_um,771261
jerez_ogf_eco_m1,bench_frame_cycles,66579
jerez_ogf_eco_m1,bench_frame_end_ns,94745
jerez_ogf_eco_m1,bench_frame_start_ns,28166
jerez_ogf_eco_m1,bench_meas_latency_cycles,20
jerez_ogf_eco_m1,bench_row_latency_cycles,1044
jerez_ogf_eco_m1,cell_area_um2,15653.6
jerez_ogf_eco_m1,core_area_um2,37266.5
jerez_ogf_eco_m1,die_area_um2,38997.4
jerez_ogf_eco_m1,die_aspect,1.56849
jerez_ogf_eco_m1,eco_changed_cells,0
jerez_ogf_eco_m1,excepted_endpoints,1020
jerez_ogf_eco_m1,exceptions,10
jerez_ogf_eco_m1,hold_slack_ns,0.00873
jerez_ogf_eco_m1,max_delays_ns,1
jerez_ogf_eco_m1,metal_only_changed_cells,0
jerez_ogf_eco_m1,period_ns,1
jerez_ogf_eco_m1,power_mw,170.614
jerez_ogf_eco_m1,setup_slack_ns,0.020365
jerez_ogf_eco_m1,synth_cells,89491
jerez_ogf_eco_m1,timed_endpoints,82320
jerez_ogf_eco_m1,wire_length_um,771415
jerez_ogf_lp,bench_frame_cycles,66579
jerez_ogf_lp,bench_frame_end_ns,94745
jerez_ogf_lp,bench_frame_start_ns,28166
jerez_ogf_lp,bench_meas_latency_cycles,20
jerez_ogf_lp,bench_row_latency_cycles,1044
jerez_ogf_lp,cell_area_um2,14610.6
jerez_ogf_lp,cell_power_mw,25.6403
jerez_ogf_lp,core_area_um2,37266.5
jerez_ogf_lp,die_area_um2,38997.4
jerez_ogf_lp,die_aspect,1.56849
jerez_ogf_lp,excepted_endpoints,1020
jerez_ogf_lp,exceptions,10
jerez_ogf_lp,hold_slack_ns,0.008359
jerez_ogf_lp,max_delays_ns,1
jerez_ogf_lp,period_ns,1
jerez_ogf_lp,power_mw,157.461
jerez_ogf_lp,setup_slack_ns,0.019634
jerez_ogf_lp,synth_cells,73634
jerez_ogf_lp,timed_endpoints,82608
jerez_ogf_lp,wire_length_um,710042
jerez_ogf_m1,bench_frame_cycles,66579
jerez_ogf_m1,bench_frame_end_ns,94745
jerez_ogf_m1,bench_frame_start_ns,28166
jerez_ogf_m1,bench_meas_latency_cycles,20
jerez_ogf_m1,bench_row_latency_cycles,1044
jerez_ogf_m1,cell_area_um2,15653.6
jerez_ogf_m1,core_area_um2,37266.5
jerez_ogf_m1,die_area_um2,38997.4
jerez_ogf_m1,die_aspect,1.56849
jerez_ogf_m1,excepted_endpoints,1020
jerez_ogf_m1,exceptions,10
jerez_ogf_m1,hold_slack_ns,0.00873
jerez_ogf_m1,max_delays_ns,1
jerez_ogf_m1,metal_only_changed_cells,0
jerez_ogf_m1,period_ns,1
jerez_ogf_m1,power_mw,170.614
jerez_ogf_m1,setup_slack_ns,0.020365
jerez_ogf_m1,synth_cells,89491
jerez_ogf_m1,timed_endpoints,82320
jerez_ogf_m1,wire_length_um,771087
