name,figure,value
wdma,bench_cycles,7606
wdma,bench_deep_line_rate_pct,60.6
wdma,bench_line_rate_pct,100
wdma,cell_area_um2,3391.51
wdma,core_area_um2,161315
wdma,die_area_um2,162196
wdma,excepted_endpoints,1487
wdma,exceptions,17
wdma,hold_slack_ns,0.012048
wdma,max_delays_ns,7.666
wdma,period_ns,0.833
wdma,power_mw,573.186
wdma,setup_slack_ns,-0.002931
wdma,synth_cells,13085
wdma,timed_endpoints,25565
wdma,wire_length_um,506922
wdma_channel,bench_cycles,7606
wdma_channel,bench_deep_line_rate_pct,60.6
wdma_channel,bench_line_rate_pct,100
wdma_channel,cell_area_um2,16966.2
wdma_channel,core_area_um2,31152.8
wdma_channel,die_area_um2,31537.4
wdma_channel,excepted_endpoints,7029
wdma_channel,exceptions,14
wdma_channel,hold_slack_ns,0.001908
wdma_channel,max_delays_ns,7.966
wdma_channel,period_ns,0.833
wdma_channel,power_mw,128.432
wdma_channel,setup_slack_ns,0.028651
wdma_channel,synth_cells,86217
wdma_channel,timed_endpoints,99388
wdma_channel,wire_length_um,744765
