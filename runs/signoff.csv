name,figure,value
dalkey_ddc,bench_idle_end_ns,6654.8
dalkey_ddc,bench_idle_start_ns,2654.8
dalkey_ddc,bench_throughput_msps,491.52
dalkey_ddc,bench_workload_end_ns,14494.8
dalkey_ddc,bench_workload_start_ns,1054.8
dalkey_ddc,bench_worst_latency_ns,614.8
dalkey_ddc,cell_area_um2,17165.8
dalkey_ddc,core_area_um2,47632.9
dalkey_ddc,die_area_um2,49970.3
dalkey_ddc,excepted_endpoints,650
dalkey_ddc,exceptions,15
dalkey_ddc,hold_slack_ns,0.007533
dalkey_ddc,max_delays_ns,1
dalkey_ddc,period_ns,1
dalkey_ddc,power_mw,104.08
dalkey_ddc,setup_slack_ns,0.001526
dalkey_ddc,synth_cells,116737
dalkey_ddc,timed_endpoints,75076
dalkey_ddc,wire_length_um,755960
dalkey_ddc_eco1,bench_idle_end_ns,6654.8
dalkey_ddc_eco1,bench_idle_start_ns,2654.8
dalkey_ddc_eco1,bench_throughput_msps,491.52
dalkey_ddc_eco1,bench_workload_end_ns,14494.8
dalkey_ddc_eco1,bench_workload_start_ns,1054.8
dalkey_ddc_eco1,bench_worst_latency_ns,614.8
dalkey_ddc_eco1,cell_area_um2,17170.8
dalkey_ddc_eco1,core_area_um2,47632.9
dalkey_ddc_eco1,die_area_um2,49970.3
dalkey_ddc_eco1,excepted_endpoints,652
dalkey_ddc_eco1,exceptions,16
dalkey_ddc_eco1,hold_slack_ns,0.007533
dalkey_ddc_eco1,max_delays_ns,1
dalkey_ddc_eco1,period_ns,1
dalkey_ddc_eco1,power_mw,104.084
dalkey_ddc_eco1,setup_slack_ns,0.001618
dalkey_ddc_eco1,synth_cells,115373
dalkey_ddc_eco1,timed_endpoints,75077
dalkey_ddc_eco1,wire_length_um,759486
