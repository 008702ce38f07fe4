name,figure,value
bge_engine,bench_first_dgrad_cycles,28
bge_engine,bench_pass_cycles,323
bge_engine,bench_rows_per_cycle,0.9922
bge_engine,cell_area_um2,4611.83
bge_engine,core_area_um2,123390
bge_engine,die_area_um2,124531
bge_engine,excepted_endpoints,100
bge_engine,exceptions,14
bge_engine,hold_slack_ns,0.00468
bge_engine,max_delays_ns,1.25
bge_engine,period_ns,1.25
bge_engine,power_mw,129.367
bge_engine,setup_slack_ns,0.005593
bge_engine,synth_cells,29352
bge_engine,timed_endpoints,28380
bge_engine,wire_length_um,283009
bge_tile,bench_rows_per_cycle,0.9922
bge_tile,cell_area_um2,2627.32
bge_tile,core_area_um2,4164.12
bge_tile,die_area_um2,4628.35
bge_tile,excepted_endpoints,0
bge_tile,exceptions,2
bge_tile,hold_slack_ns,0.012268
bge_tile,period_ns,1.25
bge_tile,power_mw,5.34949
bge_tile,setup_slack_ns,0.030179
bge_tile,synth_cells,21330
bge_tile,timed_endpoints,5992
bge_tile,wire_length_um,85325.8
