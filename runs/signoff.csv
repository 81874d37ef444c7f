name,figure,value
mcif,bench_clocks_per_pixel,1
mcif,bench_extra_latency,25
mcif,cell_area_um2,8855.76
mcif,core_area_um2,75792.2
mcif,die_area_um2,77059.5
mcif,excepted_endpoints,40
mcif,exceptions,11
mcif,hold_slack_ns,0.005198
mcif,max_delays_ns,2.526
mcif,period_ns,0.842
mcif,power_mw,107.968
mcif,setup_slack_ns,0.066776
mcif,synth_cells,41804
mcif,timed_endpoints,63409
mcif,wire_length_um,516752
mcif_c,bench_clocks_per_pixel,1
mcif_c,bench_extra_latency,25
mcif_c,cell_area_um2,8868.49
mcif_c,core_area_um2,75792.2
mcif_c,die_area_um2,77059.5
mcif_c,excepted_endpoints,40
mcif_c,exceptions,11
mcif_c,hold_slack_ns,0.003546
mcif_c,max_delays_ns,2.526
mcif_c,period_ns,0.842
mcif_c,power_mw,107.973
mcif_c,setup_slack_ns,0.066776
mcif_c,synth_cells,41807
mcif_c,timed_endpoints,63469
mcif_c,wire_length_um,520985
mcif_d,bench_clocks_per_pixel,1
mcif_d,bench_extra_latency,25
mcif_d,cell_area_um2,8320.08
mcif_d,core_area_um2,75792.2
mcif_d,die_area_um2,77059.5
mcif_d,excepted_endpoints,40
mcif_d,exceptions,11
mcif_d,hold_slack_ns,0.002671
mcif_d,max_delays_ns,2.526
mcif_d,period_ns,0.842
mcif_d,power_mw,105.478
mcif_d,setup_slack_ns,0.014702
mcif_d,synth_cells,41807
mcif_d,timed_endpoints,63469
mcif_d,wire_length_um,505384
mcif_e,bench_clocks_per_pixel,1
mcif_e,bench_extra_latency,25
mcif_e,cell_area_um2,8309.27
mcif_e,core_area_um2,75792.2
mcif_e,die_area_um2,77059.5
mcif_e,excepted_endpoints,40
mcif_e,exceptions,11
mcif_e,hold_slack_ns,0.000951
mcif_e,max_delays_ns,2.526
mcif_e,period_ns,0.842
mcif_e,power_mw,105.874
mcif_e,setup_slack_ns,0.006447
mcif_e,synth_cells,41829
mcif_e,timed_endpoints,63496
mcif_e,wire_length_um,507576
mcif_eco,bench_clocks_per_pixel,1
mcif_eco,bench_extra_latency,25
mcif_eco,cell_area_um2,8855.76
mcif_eco,cells_added_or_moved,0
mcif_eco,core_area_um2,75792.2
mcif_eco,die_area_um2,77059.5
mcif_eco,excepted_endpoints,40
mcif_eco,exceptions,11
mcif_eco,hold_slack_ns,0.005198
mcif_eco,max_delays_ns,2.526
mcif_eco,period_ns,0.842
mcif_eco,power_mw,107.968
mcif_eco,setup_slack_ns,0.066776
mcif_eco,synth_cells,41804
mcif_eco,timed_endpoints,63409
mcif_eco,wire_length_um,516952
mcif_f,bench_clocks_per_pixel,1
mcif_f,bench_extra_latency,25
mcif_f,cell_area_um2,8571.9
mcif_f,core_area_um2,75792.2
mcif_f,die_area_um2,77059.5
mcif_f,excepted_endpoints,40
mcif_f,exceptions,11
mcif_f,hold_slack_ns,0.001546
mcif_f,max_delays_ns,4.6302
mcif_f,period_ns,0.7014
mcif_f,power_mw,121.159
mcif_f,setup_slack_ns,0.024535
mcif_f,synth_cells,43198
mcif_f,timed_endpoints,63499
mcif_f,wire_length_um,508363
mcif_g,bench_clocks_per_pixel,1
mcif_g,bench_extra_latency,25
mcif_g,cell_area_um2,8475.69
mcif_g,core_area_um2,75792.2
mcif_g,die_area_um2,77059.5
mcif_g,excepted_endpoints,40
mcif_g,exceptions,11
mcif_g,hold_slack_ns,0.004693
mcif_g,max_delays_ns,4.6302
mcif_g,period_ns,0.7014
mcif_g,power_mw,66.6918
mcif_g,setup_slack_ns,0.016083
mcif_g,synth_cells,43014
mcif_g,timed_endpoints,63541
mcif_g,wire_length_um,527910
