name,figure,value
fde,bench_air_block_interval_cycles,328
fde,bench_block_interval_cycles,256
fde,bench_detect_latency_cycles,10
fde,cell_area_um2,20631.5
fde,core_area_um2,43792.9
fde,die_area_um2,46240.2
fde,excepted_endpoints,29862
fde,exceptions,38
fde,hold_slack_ns,0.00123
fde,max_delays_ns,16.0253
fde,period_ns,0.8889
fde,power_mw,110.153
fde,setup_slack_ns,0.025289
fde,synth_cells,104301
fde,timed_endpoints,146262
fde,wire_length_um,405801
fde_eco1,bench_air_block_interval_cycles,328
fde_eco1,bench_block_interval_cycles,256
fde_eco1,bench_detect_latency_cycles,10
fde_eco1,cell_area_um2,20634.7
fde_eco1,core_area_um2,43792.9
fde_eco1,die_area_um2,46240.2
fde_eco1,excepted_endpoints,29874
fde_eco1,exceptions,38
fde_eco1,hold_slack_ns,0.001231
fde_eco1,max_delays_ns,16.0253
fde_eco1,period_ns,0.8889
fde_eco1,power_mw,110.157
fde_eco1,setup_slack_ns,0.025289
fde_eco1,synth_cells,104272
fde_eco1,timed_endpoints,146282
fde_eco1,wire_length_um,406140
fde_r12,bench_air_block_interval_cycles,328
fde_r12,bench_block_interval_cycles,256
fde_r12,bench_detect_latency_cycles,10
fde_r12,cell_area_um2,20998.3
fde_r12,core_area_um2,43792.9
fde_r12,die_area_um2,46240.2
fde_r12,excepted_endpoints,29874
fde_r12,exceptions,38
fde_r12,hold_slack_ns,0.002572
fde_r12,max_delays_ns,16.0253
fde_r12,period_ns,0.8889
fde_r12,power_mw,110.806
fde_r12,setup_slack_ns,0.024406
fde_r12,synth_cells,104272
fde_r12,timed_endpoints,146750
fde_r12,wire_length_um,417193
fde_r13,bench_air_block_interval_cycles,328
fde_r13,bench_block_interval_cycles,256
fde_r13,bench_detect_latency_cycles,10
fde_r13,cell_area_um2,20981.9
fde_r13,core_area_um2,43792.9
fde_r13,die_area_um2,46240.2
fde_r13,excepted_endpoints,29886
fde_r13,exceptions,38
fde_r13,hold_slack_ns,0.002735
fde_r13,max_delays_ns,16.0253
fde_r13,period_ns,0.8889
fde_r13,power_mw,110.787
fde_r13,setup_slack_ns,0.017381
fde_r13,synth_cells,104007
fde_r13,timed_endpoints,146813
fde_r13,wire_length_um,415960
