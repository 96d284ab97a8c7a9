name,figure,value
lre_partition,bench_kmer_rate_permille,694
lre_partition,cell_area_um2,15114.2
lre_partition,core_area_um2,39466.8
lre_partition,die_area_um2,40330.6
lre_partition,excepted_endpoints,16
lre_partition,exceptions,3
lre_partition,hold_slack_ns,0.008904
lre_partition,period_ns,0.87
lre_partition,power_mw,114.742
lre_partition,setup_slack_ns,0.024038
lre_partition,synth_cells,63427
lre_partition,timed_endpoints,101102
lre_partition,wire_length_um,673567
