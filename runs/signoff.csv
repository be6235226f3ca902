name,figure,value
otaru_rse,bench_chunk_latency_cycles,17
otaru_rse,bench_elements_per_kcycle,8000
otaru_rse,cell_area_um2,6217.26
otaru_rse,core_area_um2,190089
otaru_rse,die_area_um2,192809
otaru_rse,excepted_endpoints,624
otaru_rse,exceptions,9
otaru_rse,hold_slack_ns,0.003029
otaru_rse,max_delays_ns,18.943
otaru_rse,period_ns,0.943
otaru_rse,power_mw,356.865
otaru_rse,setup_slack_ns,0.005335
otaru_rse,synth_cells,17059
otaru_rse,timed_endpoints,41592
otaru_rse,wire_length_um,753371
otaru_rse_b,bench_chunk_latency_cycles,17
otaru_rse_b,bench_elements_per_kcycle,8000
otaru_rse_b,cell_area_um2,6122.58
otaru_rse_b,core_area_um2,178545
otaru_rse_b,die_area_um2,181241
otaru_rse_b,excepted_endpoints,624
otaru_rse_b,exceptions,9
otaru_rse_b,hold_slack_ns,-0.004431
otaru_rse_b,max_delays_ns,18.943
otaru_rse_b,period_ns,0.943
otaru_rse_b,power_mw,355.407
otaru_rse_b,setup_slack_ns,0.005061
otaru_rse_b,synth_cells,17059
otaru_rse_b,timed_endpoints,41592
otaru_rse_b,wire_length_um,762915
rse_slice,bench_chunk_latency_cycles,17
rse_slice,bench_elements_per_kcycle,8000
rse_slice,cell_area_um2,3307.47
rse_slice,core_area_um2,16631
rse_slice,die_area_um2,17522.6
rse_slice,excepted_endpoints,0
rse_slice,exceptions,1
rse_slice,hold_slack_ns,0.010549
rse_slice,period_ns,0.943
rse_slice,power_mw,41.4987
rse_slice,setup_slack_ns,0.024902
rse_slice,synth_cells,22223
rse_slice,timed_endpoints,15357
rse_slice,wire_length_um,138979
rse_slice_b,bench_chunk_latency_cycles,17
rse_slice_b,bench_elements_per_kcycle,8000
rse_slice_b,cell_area_um2,3234.09
rse_slice_b,core_area_um2,15991.3
rse_slice_b,die_area_um2,16873.6
rse_slice_b,excepted_endpoints,0
rse_slice_b,exceptions,1
rse_slice_b,hold_slack_ns,0.010233
rse_slice_b,period_ns,0.943
rse_slice_b,power_mw,41.3229
rse_slice_b,setup_slack_ns,0.033624
rse_slice_b,synth_cells,22223
rse_slice_b,timed_endpoints,15357
rse_slice_b,wire_length_um,130944
