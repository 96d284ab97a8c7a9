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

# Scan chains in clock order
set order [keep_synchronizers_together [clock_order core_clk $scan_chains fast] {*}$synchronizer_stages]
set starts {}
set latches {}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend starts [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  lappend latches scan_lockup_$chain
  lappend chains $chain [concat [chain_elements [lindex $order $chain]] [list [list latch scan_lockup_$chain]]]
}
if {[llength [concat {*}$order]] != [llength [scan_flops]]} {
  error "the clock walk reached [llength [concat {*}$order]] of [llength [scan_flops]] scan flops"
}
restitch_chains $starts $order $latches
write_scan_chains $out_dir/scan_chains.tsv $chains
estimate_parasitics -placement
repair_design
legalize_placement
estimate_parasitics -placement

# Hold repair
repair_hold $hold_margin
legalize_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_stage_timing cts

save_stage cts
