source [file join [file dirname [info script]] setup.tcl]
load_design place

# Clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing repair
repair_timing -setup
repair_hold $hold_margin
legalize_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_stage_timing cts

save_stage cts
