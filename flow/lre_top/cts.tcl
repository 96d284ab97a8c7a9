source [file join [file dirname [info script]] setup.tcl]
load_design place

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's average of all layers.
set_wire_rc -clock -layer M5

# Clock tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement

# Timing repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
legalize_placement
check_placement -verbose
report_clock_skew
report_checks -path_delay min_max

save_stage cts
