name,figure,value
easelo_rnc,bench_hop_clocks,5
easelo_rnc,bench_ring_mbps,800
easelo_rnc,bench_workload_end_ns,2.97725e+06
easelo_rnc,bench_workload_start_ns,2.76433e+06
easelo_rnc,cell_area_um2,717628
easelo_rnc,core_area_um2,3.84956e+06
easelo_rnc,die_area_um2,7.41059e+06
easelo_rnc,excepted_endpoints,531
easelo_rnc,exceptions,27
easelo_rnc,hold_slack_ns,0.09079
easelo_rnc,max_delays_ns,45
easelo_rnc,multicycles,10
easelo_rnc,period_ns,10
easelo_rnc,power_mw,61.9149
easelo_rnc,setup_slack_ns,1.2868
easelo_rnc,synth_cells,24233
easelo_rnc,timed_endpoints,55393
easelo_rnc,wire_length_um,2.56713e+06
easelo_rnc_eco1,bench_hop_clocks,5
easelo_rnc_eco1,bench_ring_mbps,800
easelo_rnc_eco1,bench_workload_end_ns,2.97725e+06
easelo_rnc_eco1,bench_workload_start_ns,2.76433e+06
easelo_rnc_eco1,cell_area_um2,753544
easelo_rnc_eco1,core_area_um2,3.93884e+06
easelo_rnc_eco1,die_area_um2,7.53393e+06
easelo_rnc_eco1,excepted_endpoints,463
easelo_rnc_eco1,exceptions,27
easelo_rnc_eco1,hold_slack_ns,0.079348
easelo_rnc_eco1,max_delays_ns,45
easelo_rnc_eco1,multicycles,7
easelo_rnc_eco1,period_ns,10
easelo_rnc_eco1,power_mw,79.1615
easelo_rnc_eco1,setup_slack_ns,0.782258
easelo_rnc_eco1,synth_cells,29270
easelo_rnc_eco1,timed_endpoints,55327
easelo_rnc_eco1,wire_length_um,2.78111e+06
easelo_rnc_eco2,bench_hop_clocks,5
easelo_rnc_eco2,bench_ring_mbps,800
easelo_rnc_eco2,bench_workload_end_ns,2.97725e+06
easelo_rnc_eco2,bench_workload_start_ns,2.76433e+06
easelo_rnc_eco2,cell_area_um2,753544
easelo_rnc_eco2,core_area_um2,3.93884e+06
easelo_rnc_eco2,die_area_um2,7.53393e+06
easelo_rnc_eco2,excepted_endpoints,447
easelo_rnc_eco2,exceptions,27
easelo_rnc_eco2,hold_slack_ns,0.07949
easelo_rnc_eco2,max_delays_ns,45
easelo_rnc_eco2,multicycles,10
easelo_rnc_eco2,period_ns,10
easelo_rnc_eco2,power_mw,79.1749
easelo_rnc_eco2,setup_slack_ns,0.782151
easelo_rnc_eco2,synth_cells,29302
easelo_rnc_eco2,timed_endpoints,55342
easelo_rnc_eco2,wire_length_um,2.78404e+06
