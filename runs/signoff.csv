name,figure,value
lre_partition,bench_kmer_rate_permille,694
lre_partition,cell_area_um2,14783.4
lre_partition,core_area_um2,39466.8
lre_partition,die_area_um2,40330.6
lre_partition,excepted_endpoints,16
lre_partition,exceptions,3
lre_partition,hold_slack_ns,0.012127
lre_partition,period_ns,0.87
lre_partition,power_mw,114.743
lre_partition,setup_slack_ns,0.022401
lre_partition,synth_cells,63427
lre_partition,timed_endpoints,101102
lre_partition,wire_length_um,765926
lre_partition_early_drop,bench_kmer_rate_permille,694
lre_partition_early_drop,cell_area_um2,14786.3
lre_partition_early_drop,core_area_um2,39466.8
lre_partition_early_drop,die_area_um2,40330.6
lre_partition_early_drop,excepted_endpoints,16
lre_partition_early_drop,exceptions,3
lre_partition_early_drop,hold_slack_ns,0.012127
lre_partition_early_drop,period_ns,0.87
lre_partition_early_drop,power_mw,114.744
lre_partition_early_drop,setup_slack_ns,0.022409
lre_partition_early_drop,synth_cells,63599
lre_partition_early_drop,timed_endpoints,101102
lre_partition_early_drop,wire_length_um,766135
lre_top,bench_kmer_rate_permille,662
lre_top,cell_area_um2,5462.44
lre_top,core_area_um2,221860
lre_top,die_area_um2,224603
lre_top,excepted_endpoints,310
lre_top,exceptions,11
lre_top,hold_slack_ns,0.001291
lre_top,max_delays_ns,0.87
lre_top,period_ns,0.87
lre_top,power_mw,508.477
lre_top,setup_slack_ns,0.011262
lre_top,synth_cells,26760
lre_top,timed_endpoints,33212
lre_top,wire_length_um,422471
lre_top_bridge_reset,bench_kmer_rate_permille,662
lre_top_bridge_reset,cell_area_um2,5473.19
lre_top_bridge_reset,core_area_um2,221860
lre_top_bridge_reset,die_area_um2,224603
lre_top_bridge_reset,excepted_endpoints,310
lre_top_bridge_reset,exceptions,11
lre_top_bridge_reset,hold_slack_ns,0.001291
lre_top_bridge_reset,max_delays_ns,0.87
lre_top_bridge_reset,period_ns,0.87
lre_top_bridge_reset,power_mw,508.487
lre_top_bridge_reset,setup_slack_ns,0.011327
lre_top_bridge_reset,synth_cells,26738
lre_top_bridge_reset,timed_endpoints,33224
lre_top_bridge_reset,wire_length_um,425610
lre_top_early_drop,bench_kmer_rate_permille,662
lre_top_early_drop,cell_area_um2,5462.44
lre_top_early_drop,core_area_um2,221860
lre_top_early_drop,die_area_um2,224603
lre_top_early_drop,excepted_endpoints,310
lre_top_early_drop,exceptions,11
lre_top_early_drop,hold_slack_ns,0.001291
lre_top_early_drop,max_delays_ns,0.87
lre_top_early_drop,period_ns,0.87
lre_top_early_drop,power_mw,508.481
lre_top_early_drop,setup_slack_ns,0.011262
lre_top_early_drop,synth_cells,26760
lre_top_early_drop,timed_endpoints,33212
lre_top_early_drop,wire_length_um,422471
