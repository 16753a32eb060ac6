name,figure,value
pbs_core,bench_cycles,27678
pbs_core,bench_ext_product_cycles,1536
pbs_core,bench_product_cycles,1536
pbs_core,bench_step_latency_cycles,3372
pbs_core,bench_workload_end_ns,107119
pbs_core,bench_workload_start_ns,86609
pbs_core,cell_area_um2,29897.3
pbs_core,core_area_um2,88391.6
pbs_core,die_area_um2,93688.7
pbs_core,excepted_endpoints,990
pbs_core,exceptions,20
pbs_core,hold_slack_ns,0.010392
pbs_core,max_delays_ns,14.7407
pbs_core,period_ns,0.7407
pbs_core,power_mw,342.079
pbs_core,setup_slack_ns,0.01089
pbs_core,synth_cells,189694
pbs_core,timed_endpoints,141786
pbs_core,wire_length_um,1.57187e+06
pbs_core_eco1,bench_cycles,27678
pbs_core_eco1,bench_ext_product_cycles,1536
pbs_core_eco1,bench_product_cycles,1536
pbs_core_eco1,bench_step_latency_cycles,3372
pbs_core_eco1,bench_workload_end_ns,107119
pbs_core_eco1,bench_workload_start_ns,86609
pbs_core_eco1,cell_area_um2,29956.5
pbs_core_eco1,core_area_um2,88391.6
pbs_core_eco1,die_area_um2,93688.7
pbs_core_eco1,excepted_endpoints,1150
pbs_core_eco1,exceptions,20
pbs_core_eco1,hold_slack_ns,0.010392
pbs_core_eco1,max_delays_ns,14.7407
pbs_core_eco1,period_ns,0.7407
pbs_core_eco1,power_mw,342.213
pbs_core_eco1,setup_slack_ns,0.009997
pbs_core_eco1,synth_cells,188993
pbs_core_eco1,timed_endpoints,141954
pbs_core_eco1,wire_length_um,1.58557e+06
pbs_core_eco2,bench_cycles,27654
pbs_core_eco2,bench_ext_product_cycles,1536
pbs_core_eco2,bench_product_cycles,1536
pbs_core_eco2,bench_step_latency_cycles,3372
pbs_core_eco2,bench_workload_end_ns,107592
pbs_core_eco2,bench_workload_start_ns,87100
pbs_core_eco2,cell_area_um2,30027.4
pbs_core_eco2,core_area_um2,88391.6
pbs_core_eco2,die_area_um2,93688.7
pbs_core_eco2,excepted_endpoints,1150
pbs_core_eco2,exceptions,20
pbs_core_eco2,hold_slack_ns,0.005547
pbs_core_eco2,max_delays_ns,14.7407
pbs_core_eco2,period_ns,0.7407
pbs_core_eco2,power_mw,342.685
pbs_core_eco2,setup_slack_ns,0.00733
pbs_core_eco2,synth_cells,189782
pbs_core_eco2,timed_endpoints,142218
pbs_core_eco2,wire_length_um,1.60137e+06
