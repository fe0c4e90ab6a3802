name,figure,value
hcm,bench_cycles_per_slice,8
hcm,bench_cycles_per_slice_sweep,8.323
hcm,cell_area_um2,359282
hcm,core_area_um2,6.2088e+06
hcm,die_area_um2,6.318e+06
hcm,excepted_endpoints,1768
hcm,exceptions,16
hcm,hold_slack_ns,0.027212
hcm,max_delays_ns,87.5
hcm,period_ns,12.5
hcm,power_mw,76.9035
hcm,setup_slack_ns,0.067022
hcm,synth_cells,27369
hcm,timed_endpoints,25837
hcm,wire_length_um,2.67688e+06
hcm_partition,bench_cycles_per_slice,8
hcm_partition,bench_cycles_per_slice_sweep,8.323
hcm_partition,cell_area_um2,213719
hcm_partition,core_area_um2,429872
hcm_partition,die_area_um2,443315
hcm_partition,excepted_endpoints,0
hcm_partition,exceptions,4
hcm_partition,hold_slack_ns,0.029991
hcm_partition,period_ns,12.5
hcm_partition,power_mw,2.90321
hcm_partition,setup_slack_ns,0.23045
hcm_partition,synth_cells,19616
hcm_partition,timed_endpoints,14992
hcm_partition,wire_length_um,1.43139e+06
