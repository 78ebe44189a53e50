name,figure,value
orinoco_spmv,bench_block_nnz_per_cycle,5.954
orinoco_spmv,bench_cycles,1031
orinoco_spmv,bench_nnz_per_cycle,23.35
orinoco_spmv,bench_stream_end_ns,1112.5
orinoco_spmv,bench_stream_start_ns,850.5
orinoco_spmv,cell_area_um2,9599.12
orinoco_spmv,core_area_um2,181551
orinoco_spmv,die_area_um2,181551
orinoco_spmv,excepted_endpoints,292
orinoco_spmv,exceptions,7
orinoco_spmv,hold_slack_ns,0.005008
orinoco_spmv,max_delays_ns,1
orinoco_spmv,period_ns,1
orinoco_spmv,power_mw,302.733
orinoco_spmv,setup_slack_ns,0.006041
orinoco_spmv,synth_cells,45367
orinoco_spmv,timed_endpoints,55224
orinoco_spmv,wire_length_um,1.46237e+06
orinoco_tile,bench_block_nnz_per_cycle,5.954
orinoco_tile,bench_cycles,1031
orinoco_tile,bench_nnz_per_cycle,23.35
orinoco_tile,bench_stream_end_ns,1112.5
orinoco_tile,bench_stream_start_ns,850.5
orinoco_tile,cell_area_um2,7715.95
orinoco_tile,core_area_um2,12657.9
orinoco_tile,die_area_um2,13177.3
orinoco_tile,excepted_endpoints,0
orinoco_tile,exceptions,1
orinoco_tile,hold_slack_ns,0.008003
orinoco_tile,period_ns,1
orinoco_tile,power_mw,27.4074
orinoco_tile,setup_slack_ns,0.001713
orinoco_tile,synth_cells,58071
orinoco_tile,timed_endpoints,30768
orinoco_tile,wire_length_um,228760
