name,figure,value
pbs_core,bench_cycles,27479
pbs_core,bench_ext_product_cycles,1536
pbs_core,bench_product_cycles,1536
pbs_core,bench_step_latency_cycles,3372
pbs_core,bench_workload_end_ns,79523
pbs_core,bench_workload_start_ns,59161
pbs_core,cell_area_um2,29707
pbs_core,core_area_um2,89139.5
pbs_core,die_area_um2,94450.8
pbs_core,excepted_endpoints,990
pbs_core,exceptions,20
pbs_core,hold_slack_ns,0.010387
pbs_core,max_delays_ns,14.7407
pbs_core,period_ns,0.7407
pbs_core,power_mw,337.856
pbs_core,setup_slack_ns,0.011232
pbs_core,synth_cells,193536
pbs_core,timed_endpoints,141784
pbs_core,wire_length_um,1.53115e+06
