name,figure,value
nolana_vnf,bench_latency_cycles,5758
nolana_vnf,bench_pixels_per_cycle,1
nolana_vnf,cell_area_um2,316112
nolana_vnf,core_area_um2,3.96851e+06
nolana_vnf,die_area_um2,4.01197e+06
nolana_vnf,excepted_endpoints,16968
nolana_vnf,exceptions,20
nolana_vnf,hold_slack_ns,0.055547
nolana_vnf,max_delays_ns,76.1
nolana_vnf,period_ns,11.627
nolana_vnf,power_mw,131.321
nolana_vnf,setup_slack_ns,0.894227
nolana_vnf,synth_cells,26697
nolana_vnf,timed_endpoints,26028
nolana_vnf,wire_length_um,2.14771e+06
nolana_vnf_eco,bench_latency_cycles,5758
nolana_vnf_eco,bench_pixels_per_cycle,1
nolana_vnf_eco,cell_area_um2,316217
nolana_vnf_eco,core_area_um2,3.96851e+06
nolana_vnf_eco,die_area_um2,4.01197e+06
nolana_vnf_eco,eco_cells_changed,10
nolana_vnf_eco,excepted_endpoints,16968
nolana_vnf_eco,exceptions,20
nolana_vnf_eco,hold_slack_ns,0.055547
nolana_vnf_eco,max_delays_ns,76.1
nolana_vnf_eco,period_ns,11.111
nolana_vnf_eco,power_mw,134.605
nolana_vnf_eco,setup_slack_ns,0.378229
nolana_vnf_eco,synth_cells,26697
nolana_vnf_eco,timed_endpoints,26028
nolana_vnf_eco,wire_length_um,2.14816e+06
