name,figure,value
hist_chan,bench_close_latency_cycles,542
hist_chan,bench_early_end_close_latency_cycles,541
hist_chan,bench_edge_close_latency_cycles,542
hist_chan,bench_idle_end_ns,57829
hist_chan,bench_idle_start_ns,6360
hist_chan,bench_photons_per_cycle,4
hist_chan,bench_sustained_end_ns,107062
hist_chan,bench_sustained_start_ns,6621
hist_chan,cell_area_um2,277741
hist_chan,core_area_um2,1.09245e+06
hist_chan,die_area_um2,1.12018e+06
hist_chan,excepted_endpoints,0
hist_chan,exceptions,2
hist_chan,hold_slack_ns,0.027595
hist_chan,period_ns,8.7
hist_chan,power_mw,40.8349
hist_chan,setup_slack_ns,0.374038
hist_chan,synth_cells,16063
hist_chan,timed_endpoints,9678
hist_chan,wire_length_um,1.13692e+06
hist_chan_125,bench_close_latency_cycles,542
hist_chan_125,bench_early_end_close_latency_cycles,541
hist_chan_125,bench_edge_close_latency_cycles,542
hist_chan_125,bench_idle_end_ns,53176
hist_chan_125,bench_idle_start_ns,5848
hist_chan_125,bench_photons_per_cycle,4
hist_chan_125,bench_sustained_end_ns,98448
hist_chan_125,bench_sustained_start_ns,6088
hist_chan_125,cell_area_um2,279628
hist_chan_125,core_area_um2,1.09245e+06
hist_chan_125,die_area_um2,1.12018e+06
hist_chan_125,excepted_endpoints,0
hist_chan_125,exceptions,2
hist_chan_125,hold_slack_ns,0.07986
hist_chan_125,period_ns,8
hist_chan_125,power_mw,44.1391
hist_chan_125,setup_slack_ns,0.123139
hist_chan_125,synth_cells,16063
hist_chan_125,timed_endpoints,9678
hist_chan_125,wire_length_um,1.04313e+06
hist_top,bench_close_latency_cycles,542
hist_top,bench_early_end_close_latency_cycles,541
hist_top,bench_edge_close_latency_cycles,542
hist_top,bench_idle_end_ns,57829
hist_top,bench_idle_start_ns,6360
hist_top,bench_photons_per_cycle,4
hist_top,bench_sustained_end_ns,107062
hist_top,bench_sustained_start_ns,6621
hist_top,cell_area_um2,274083
hist_top,core_area_um2,5.44141e+06
hist_top,die_area_um2,5.54665e+06
hist_top,excepted_endpoints,32
hist_top,exceptions,6
hist_top,hold_slack_ns,0.067542
hist_top,max_delays_ns,8.7
hist_top,period_ns,8.7
hist_top,power_mw,187.54
hist_top,setup_slack_ns,0.293714
hist_top,synth_cells,11677
hist_top,timed_endpoints,13959
hist_top,wire_length_um,1.30568e+06
hist_top_125,bench_close_latency_cycles,542
hist_top_125,bench_early_end_close_latency_cycles,541
hist_top_125,bench_edge_close_latency_cycles,542
hist_top_125,bench_idle_end_ns,53176
hist_top_125,bench_idle_start_ns,5848
hist_top_125,bench_photons_per_cycle,4
hist_top_125,bench_sustained_end_ns,98448
hist_top_125,bench_sustained_start_ns,6088
hist_top_125,cell_area_um2,285445
hist_top_125,core_area_um2,5.44141e+06
hist_top_125,die_area_um2,5.54665e+06
hist_top_125,excepted_endpoints,32
hist_top_125,exceptions,6
hist_top_125,hold_slack_ns,0.053883
hist_top_125,max_delays_ns,8
hist_top_125,period_ns,8
hist_top_125,power_mw,203.224
hist_top_125,setup_slack_ns,0.04254
hist_top_125,synth_cells,11642
hist_top_125,timed_endpoints,13959
hist_top_125,wire_length_um,1.33397e+06
hist_top_eco1,bench_close_latency_cycles,542
hist_top_eco1,bench_early_end_close_latency_cycles,541
hist_top_eco1,bench_edge_close_latency_cycles,542
hist_top_eco1,bench_idle_end_ns,57916
hist_top_eco1,bench_idle_start_ns,6447
hist_top_eco1,bench_photons_per_cycle,4
hist_top_eco1,bench_sustained_end_ns,108245
hist_top_eco1,bench_sustained_start_ns,7673
hist_top_eco1,cell_area_um2,273739
hist_top_eco1,core_area_um2,5.44141e+06
hist_top_eco1,die_area_um2,5.54665e+06
hist_top_eco1,excepted_endpoints,32
hist_top_eco1,exceptions,6
hist_top_eco1,hold_slack_ns,0.07819
hist_top_eco1,max_delays_ns,8.7
hist_top_eco1,period_ns,8.7
hist_top_eco1,power_mw,185.92
hist_top_eco1,setup_slack_ns,0.394326
hist_top_eco1,synth_cells,11720
hist_top_eco1,timed_endpoints,13973
hist_top_eco1,wire_length_um,1.31138e+06
