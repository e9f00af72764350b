name,figure,value
aim_slice,bench_elements_per_cycle,7.969
aim_slice,bench_empty_elements_per_cycle,8
aim_slice,bench_latency_cycles,14
aim_slice,cell_area_um2,9193.67
aim_slice,core_area_um2,173322
aim_slice,die_area_um2,175276
aim_slice,excepted_endpoints,312
aim_slice,exceptions,8
aim_slice,hold_slack_ns,0.004563
aim_slice,max_delays_ns,1
aim_slice,period_ns,1
aim_slice,power_mw,252.159
aim_slice,setup_slack_ns,0.010515
aim_slice,synth_cells,42369
aim_slice,timed_endpoints,48172
aim_slice,wire_length_um,1.56206e+06
aim_slice_b,bench_elements_per_cycle,7.969
aim_slice_b,bench_empty_elements_per_cycle,8
aim_slice_b,bench_latency_cycles,14
aim_slice_b,cell_area_um2,9193.2
aim_slice_b,core_area_um2,173322
aim_slice_b,die_area_um2,175276
aim_slice_b,excepted_endpoints,312
aim_slice_b,exceptions,8
aim_slice_b,hold_slack_ns,0.004563
aim_slice_b,max_delays_ns,1
aim_slice_b,period_ns,1
aim_slice_b,power_mw,251.22
aim_slice_b,setup_slack_ns,0.010515
aim_slice_b,synth_cells,42369
aim_slice_b,timed_endpoints,48172
aim_slice_b,wire_length_um,1.29871e+06
compactor,bench_elements_per_cycle,7.969
compactor,bench_empty_elements_per_cycle,8
compactor,bench_latency_cycles,14
compactor,cell_area_um2,12159.7
compactor,core_area_um2,46843.5
compactor,die_area_um2,47790
compactor,excepted_endpoints,0
compactor,exceptions,2
compactor,hold_slack_ns,0.00894
compactor,period_ns,1
compactor,power_mw,68.9183
compactor,setup_slack_ns,0.001669
compactor,synth_cells,59244
compactor,timed_endpoints,62488
compactor,wire_length_um,916787
probe_tile,bench_elements_per_cycle,7.969
probe_tile,bench_empty_elements_per_cycle,8
probe_tile,bench_latency_cycles,14
probe_tile,cell_area_um2,3037.64
probe_tile,core_area_um2,11200.1
probe_tile,die_area_um2,11665.6
probe_tile,excepted_endpoints,0
probe_tile,exceptions,2
probe_tile,hold_slack_ns,0.00852
probe_tile,period_ns,1
probe_tile,power_mw,39.841
probe_tile,setup_slack_ns,0.042438
probe_tile,synth_cells,15302
probe_tile,timed_endpoints,16780
probe_tile,wire_length_um,185012
