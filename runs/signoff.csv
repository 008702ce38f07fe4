name,figure,value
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
