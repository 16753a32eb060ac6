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
