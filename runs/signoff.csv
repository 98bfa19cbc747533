name,figure,value
fde,bench_air_block_interval_cycles,328
fde,bench_block_interval_cycles,256
fde,bench_detect_latency_cycles,10
fde,cell_area_um2,20512.2
fde,core_area_um2,43792.9
fde,die_area_um2,46240.2
fde,excepted_endpoints,988
fde,exceptions,37
fde,hold_slack_ns,-0.017308
fde,max_delays_ns,16.0253
fde,period_ns,0.8889
fde,power_mw,109.971
fde,setup_slack_ns,-0.018308
fde,synth_cells,104301
fde,timed_endpoints,175136
fde,wire_length_um,405215
