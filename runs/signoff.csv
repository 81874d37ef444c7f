name,figure,value
mcif,bench_clocks_per_pixel,1
mcif,bench_extra_latency,25
mcif,cell_area_um2,8869.51
mcif,core_area_um2,75792.2
mcif,die_area_um2,77059.5
mcif,excepted_endpoints,40
mcif,exceptions,12
mcif,hold_slack_ns,0.004349
mcif,max_delays_ns,2.526
mcif,period_ns,0.842
mcif,power_mw,108.336
mcif,setup_slack_ns,0.083469
mcif,synth_cells,41802
mcif,timed_endpoints,51298
mcif,wire_length_um,520129
mcif_c,bench_clocks_per_pixel,1
mcif_c,bench_extra_latency,25
mcif_c,cell_area_um2,8879.66
mcif_c,core_area_um2,75792.2
mcif_c,die_area_um2,77059.5
mcif_c,excepted_endpoints,40
mcif_c,exceptions,12
mcif_c,hold_slack_ns,0.004458
mcif_c,max_delays_ns,2.526
mcif_c,period_ns,0.842
mcif_c,power_mw,108.344
mcif_c,setup_slack_ns,0.083469
mcif_c,synth_cells,41840
mcif_c,timed_endpoints,51346
mcif_c,wire_length_um,523835
mcif_d,bench_clocks_per_pixel,1
mcif_d,bench_extra_latency,25
mcif_d,cell_area_um2,8265.27
mcif_d,core_area_um2,75792.2
mcif_d,die_area_um2,77059.5
mcif_d,excepted_endpoints,40
mcif_d,exceptions,12
mcif_d,hold_slack_ns,0.002824
mcif_d,max_delays_ns,2.526
mcif_d,period_ns,0.842
mcif_d,power_mw,105.796
mcif_d,setup_slack_ns,0.00937
mcif_d,synth_cells,41840
mcif_d,timed_endpoints,51346
mcif_d,wire_length_um,505120
mcif_e,bench_clocks_per_pixel,1
mcif_e,bench_extra_latency,25
mcif_e,cell_area_um2,8265.27
mcif_e,core_area_um2,75792.2
mcif_e,die_area_um2,77059.5
mcif_e,excepted_endpoints,40
mcif_e,exceptions,12
mcif_e,hold_slack_ns,0.002824
mcif_e,max_delays_ns,2.526
mcif_e,period_ns,0.842
mcif_e,power_mw,105.799
mcif_e,setup_slack_ns,0.009133
mcif_e,synth_cells,41890
mcif_e,timed_endpoints,51368
mcif_e,wire_length_um,506191
mcif_eco,bench_clocks_per_pixel,1
mcif_eco,bench_extra_latency,25
mcif_eco,cell_area_um2,8869.51
mcif_eco,core_area_um2,75792.2
mcif_eco,die_area_um2,77059.5
mcif_eco,excepted_endpoints,40
mcif_eco,exceptions,12
mcif_eco,hold_slack_ns,0.004349
mcif_eco,max_delays_ns,2.526
mcif_eco,period_ns,0.842
mcif_eco,power_mw,108.338
mcif_eco,setup_slack_ns,0.083469
mcif_eco,synth_cells,41802
mcif_eco,timed_endpoints,51298
mcif_eco,wire_length_um,520557
mcif_f,bench_clocks_per_pixel,1
mcif_f,bench_extra_latency,25
mcif_f,cell_area_um2,8607.87
mcif_f,core_area_um2,75792.2
mcif_f,die_area_um2,77059.5
mcif_f,excepted_endpoints,40
mcif_f,exceptions,12
mcif_f,hold_slack_ns,0.001137
mcif_f,max_delays_ns,4.6302
mcif_f,period_ns,0.7014
mcif_f,power_mw,120.964
mcif_f,setup_slack_ns,0.022887
mcif_f,synth_cells,43014
mcif_f,timed_endpoints,51370
mcif_f,wire_length_um,500647
mcif_g,bench_clocks_per_pixel,1
mcif_g,bench_extra_latency,25
mcif_g,cell_area_um2,8449.05
mcif_g,core_area_um2,75792.2
mcif_g,die_area_um2,77059.5
mcif_g,excepted_endpoints,40
mcif_g,exceptions,12
mcif_g,hold_slack_ns,0.005522
mcif_g,max_delays_ns,4.6302
mcif_g,period_ns,0.7014
mcif_g,power_mw,67.0356
mcif_g,setup_slack_ns,0.005588
mcif_g,synth_cells,43002
mcif_g,timed_endpoints,51398
mcif_g,wire_length_um,504268
