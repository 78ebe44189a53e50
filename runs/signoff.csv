name,figure,value
orinoco_tile,bench_block_nnz_per_cycle,5.954
orinoco_tile,bench_cycles,1031
orinoco_tile,bench_nnz_per_cycle,23.35
orinoco_tile,bench_stream_end_ns,1112.5
orinoco_tile,bench_stream_start_ns,850.5
orinoco_tile,cell_area_um2,7723.92
orinoco_tile,core_area_um2,12657.9
orinoco_tile,die_area_um2,13177.3
orinoco_tile,excepted_endpoints,0
orinoco_tile,exceptions,1
orinoco_tile,hold_slack_ns,0.000326
orinoco_tile,period_ns,1
orinoco_tile,power_mw,27.4259
orinoco_tile,setup_slack_ns,0.001268
orinoco_tile,synth_cells,58063
orinoco_tile,timed_endpoints,30768
orinoco_tile,wire_length_um,228177
