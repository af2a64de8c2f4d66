name,figure,value
nolana_vnf,bench_latency_cycles,5758
nolana_vnf,bench_pixels_per_cycle,1
nolana_vnf,cell_area_um2,309589
nolana_vnf,core_area_um2,3.96851e+06
nolana_vnf,die_area_um2,4.01197e+06
nolana_vnf,excepted_endpoints,16902
nolana_vnf,exceptions,20
nolana_vnf,hold_slack_ns,0.056772
nolana_vnf,max_delays_ns,76.1
nolana_vnf,period_ns,11.627
nolana_vnf,power_mw,130.969
nolana_vnf,setup_slack_ns,0.60006
nolana_vnf,synth_cells,26594
nolana_vnf,timed_endpoints,25900
nolana_vnf,wire_length_um,2.0879e+06
nolana_vnf_eco,bench_latency_cycles,5758
nolana_vnf_eco,bench_pixels_per_cycle,1
nolana_vnf_eco,cell_area_um2,309617
nolana_vnf_eco,core_area_um2,3.96851e+06
nolana_vnf_eco,die_area_um2,4.01197e+06
nolana_vnf_eco,eco_cells_changed,13
nolana_vnf_eco,excepted_endpoints,16902
nolana_vnf_eco,exceptions,20
nolana_vnf_eco,hold_slack_ns,0.056781
nolana_vnf_eco,max_delays_ns,76.1
nolana_vnf_eco,period_ns,11.111
nolana_vnf_eco,power_mw,134.237
nolana_vnf_eco,setup_slack_ns,0.139153
nolana_vnf_eco,synth_cells,26594
nolana_vnf_eco,timed_endpoints,25900
nolana_vnf_eco,wire_length_um,2.08781e+06
