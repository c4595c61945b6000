name,figure,value
canary_ldpc,bench_iteration_cycles,772
canary_ldpc,bench_recovery_cycles,50405
canary_ldpc,bench_recovery_start_cycles,217
canary_ldpc,cell_area_um2,22467.9
canary_ldpc,core_area_um2,63312.2
canary_ldpc,die_area_um2,66069.6
canary_ldpc,excepted_endpoints,1322
canary_ldpc,exceptions,20
canary_ldpc,hold_slack_ns,-0.004695
canary_ldpc,max_delays_ns,5.943
canary_ldpc,period_ns,0.943
canary_ldpc,power_mw,142.399
canary_ldpc,setup_slack_ns,0.021863
canary_ldpc,synth_cells,113369
canary_ldpc,timed_endpoints,143352
canary_ldpc,wire_length_um,1.29075e+06
