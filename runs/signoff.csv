name,figure,value
hcm,bench_cycles_per_slice,8
hcm,bench_cycles_per_slice_sweep,8.323
hcm,cell_area_um2,305169
hcm,core_area_um2,6.2088e+06
hcm,die_area_um2,6.318e+06
hcm,excepted_endpoints,1818
hcm,exceptions,16
hcm,hold_slack_ns,-0.042148
hcm,max_delays_ns,87.5
hcm,period_ns,12.5
hcm,power_mw,74.6061
hcm,setup_slack_ns,-1.37378
hcm,synth_cells,25220
hcm,timed_endpoints,25379
hcm,wire_length_um,2.51568e+06
hcm_partition,bench_cycles_per_slice,8
hcm_partition,bench_cycles_per_slice_sweep,8.323
hcm_partition,cell_area_um2,204136
hcm_partition,core_area_um2,411870
hcm_partition,die_area_um2,424983
hcm_partition,excepted_endpoints,0
hcm_partition,exceptions,4
hcm_partition,hold_slack_ns,0.033205
hcm_partition,period_ns,12.5
hcm_partition,power_mw,2.8877
hcm_partition,setup_slack_ns,0.064564
hcm_partition,synth_cells,19616
hcm_partition,timed_endpoints,14992
hcm_partition,wire_length_um,1.3619e+06
