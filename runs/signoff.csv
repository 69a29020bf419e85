name,figure,value
nsrm_slice,bench_latency_cycles,11
nsrm_slice,bench_throughput_pct,100
nsrm_slice,bench_traffic_end_ns,6452.5
nsrm_slice,bench_traffic_start_ns,4442.5
nsrm_slice,cell_area_um2,4019.01
nsrm_slice,core_area_um2,12460.7
nsrm_slice,die_area_um2,12936.1
nsrm_slice,excepted_endpoints,0
nsrm_slice,exceptions,1
nsrm_slice,hold_slack_ns,0.004581
nsrm_slice,period_ns,1
nsrm_slice,power_mw,27.1291
nsrm_slice,setup_slack_ns,0.007572
nsrm_slice,synth_cells,27099
nsrm_slice,timed_endpoints,23728
nsrm_slice,wire_length_um,225340
nsrm_top,bench_latency_cycles,11
nsrm_top,bench_throughput_pct,100
nsrm_top,bench_traffic_end_ns,6452.5
nsrm_top,bench_traffic_start_ns,4442.5
nsrm_top,cell_area_um2,3852.33
nsrm_top,core_area_um2,140829
nsrm_top,die_area_um2,142521
nsrm_top,excepted_endpoints,358
nsrm_top,exceptions,10
nsrm_top,hold_slack_ns,0.00963
nsrm_top,max_delays_ns,1
nsrm_top,period_ns,1
nsrm_top,power_mw,223.507
nsrm_top,setup_slack_ns,0.012901
nsrm_top,synth_cells,15649
nsrm_top,timed_endpoints,27619
nsrm_top,wire_length_um,548388
