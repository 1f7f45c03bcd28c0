name,figure,value
wdma,bench_cycles,7168
wdma,bench_deep_line_rate_pct,60.6
wdma,bench_line_rate_pct,100
wdma,bench_virus_from_ns,975.363
wdma,bench_virus_to_ns,4391.43
wdma,cell_area_um2,3415.39
wdma,core_area_um2,158456
wdma,die_area_um2,159328
wdma,excepted_endpoints,1495
wdma,exceptions,17
wdma,hold_slack_ns,0.007945
wdma,max_delays_ns,7.666
wdma,period_ns,0.833
wdma,power_mw,493.663
wdma,setup_slack_ns,0.005441
wdma,synth_cells,12968
wdma,timed_endpoints,25575
wdma,wire_length_um,524049
wdma_channel,bench_cycles,7168
wdma_channel,bench_deep_line_rate_pct,60.6
wdma_channel,bench_line_rate_pct,100
wdma_channel,bench_virus_from_ns,975.363
wdma_channel,bench_virus_to_ns,4391.43
wdma_channel,cell_area_um2,15863
wdma_channel,core_area_um2,30485.2
wdma_channel,die_area_um2,30865.3
wdma_channel,excepted_endpoints,7031
wdma_channel,exceptions,14
wdma_channel,hold_slack_ns,0.007532
wdma_channel,max_delays_ns,7.966
wdma_channel,period_ns,0.833
wdma_channel,power_mw,110.465
wdma_channel,setup_slack_ns,0.011139
wdma_channel,synth_cells,84680
wdma_channel,timed_endpoints,99392
wdma_channel,wire_length_um,799782
