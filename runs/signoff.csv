name,figure,value
l3d_bank,bench_cycles,6848
l3d_bank,bench_mbist_cycles,10501
l3d_bank,bench_read_latency_cycles,7
l3d_bank,bench_read_lines_per_kcycle,1000
l3d_bank,cell_area_um2,2542.49
l3d_bank,core_area_um2,15454.8
l3d_bank,die_area_um2,15513.1
l3d_bank,excepted_endpoints,0
l3d_bank,exceptions,6
l3d_bank,hold_slack_ns,0.005851
l3d_bank,period_ns,1
l3d_bank,power_mw,59.0425
l3d_bank,setup_slack_ns,0.011388
l3d_bank,synth_cells,12856
l3d_bank,timed_endpoints,23232
l3d_bank,wire_length_um,256872
l3d_slice,bench_cycles,6848
l3d_slice,bench_mbist_cycles,10501
l3d_slice,bench_read_latency_cycles,7
l3d_slice,bench_read_lines_per_kcycle,1000
l3d_slice,cell_area_um2,6175.2
l3d_slice,core_area_um2,172553
l3d_slice,die_area_um2,176181
l3d_slice,excepted_endpoints,8
l3d_slice,exceptions,11
l3d_slice,hold_slack_ns,0.010099
l3d_slice,max_delays_ns,1
l3d_slice,period_ns,1
l3d_slice,power_mw,498.409
l3d_slice,setup_slack_ns,0.009762
l3d_slice,synth_cells,27698
l3d_slice,timed_endpoints,56452
l3d_slice,wire_length_um,1.52219e+06
