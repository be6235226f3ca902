name,figure,value
rse_slice,bench_chunk_latency_cycles,17
rse_slice,bench_elements_per_kcycle,8000
rse_slice,cell_area_um2,3488.98
rse_slice,core_area_um2,16631
rse_slice,die_area_um2,17522.6
rse_slice,excepted_endpoints,0
rse_slice,exceptions,1
rse_slice,hold_slack_ns,0.001955
rse_slice,period_ns,0.943
rse_slice,power_mw,65.9279
rse_slice,setup_slack_ns,0.024813
rse_slice,synth_cells,22223
rse_slice,timed_endpoints,15357
rse_slice,wire_length_um,139815
