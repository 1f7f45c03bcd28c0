name,figure,value
wdma,bench_cycles,7168
wdma,bench_deep_line_rate_pct,60.6
wdma,bench_line_rate_pct,100
wdma,bench_virus_from_ns,975.363
wdma,bench_virus_to_ns,4391.43
wdma,cell_area_um2,3472.17
wdma,core_area_um2,161315
wdma,die_area_um2,162196
wdma,excepted_endpoints,1495
wdma,exceptions,17
wdma,hold_slack_ns,0.014558
wdma,max_delays_ns,7.666
wdma,period_ns,0.833
wdma,power_mw,485.448
wdma,setup_slack_ns,0.014072
wdma,synth_cells,13008
wdma,timed_endpoints,25571
wdma,wire_length_um,535367
wdma_channel,bench_cycles,7168
wdma_channel,bench_deep_line_rate_pct,60.6
wdma_channel,bench_line_rate_pct,100
wdma_channel,bench_virus_from_ns,975.363
wdma_channel,bench_virus_to_ns,4391.43
wdma_channel,cell_area_um2,16965.9
wdma_channel,core_area_um2,31152.8
wdma_channel,die_area_um2,31537.4
wdma_channel,excepted_endpoints,7029
wdma_channel,exceptions,14
wdma_channel,hold_slack_ns,0.014827
wdma_channel,max_delays_ns,7.966
wdma_channel,period_ns,0.833
wdma_channel,power_mw,108.578
wdma_channel,setup_slack_ns,0.017109
wdma_channel,synth_cells,86217
wdma_channel,timed_endpoints,99388
wdma_channel,wire_length_um,747013
