name,figure,value
nsrm_slice,bench_latency_cycles,11
nsrm_slice,bench_throughput_pct,100
nsrm_slice,bench_traffic_end_ns,6448.5
nsrm_slice,bench_traffic_start_ns,4438.5
nsrm_slice,cell_area_um2,4198.22
nsrm_slice,core_area_um2,13330.4
nsrm_slice,die_area_um2,13824
nsrm_slice,excepted_endpoints,0
nsrm_slice,exceptions,1
nsrm_slice,hold_slack_ns,0.001244
nsrm_slice,period_ns,1
nsrm_slice,power_mw,27.0845
nsrm_slice,setup_slack_ns,0.000453
nsrm_slice,synth_cells,26817
nsrm_slice,timed_endpoints,23688
nsrm_slice,wire_length_um,200647
