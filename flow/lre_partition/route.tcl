source [file join [file dirname [info script]] setup.tcl]
load_design cts

# Global and detailed routing
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing

# Port budgets from the register nearest the mean arrival on the global routes
read_constraints
set_propagated_clock [all_clocks]

# Repair on the routed wires
# Setup repair here keeps to sizes and buffers. With threshold swaps it took
# 841 of the partition's cells to LVT to keep slack in hand on the global
# routes, where it had started at +1.8 ps.
repair_timing -setup -skip_vt_swap
repair_hold $hold_margin
recover_threshold_voltage $recovery_slack
legalize_placement
report_stage_timing global_route
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $out_dir/route_drc.rpt

# Fill with whole-site fillers and the three-site tap
filler_placement {FILLER_ASAP7_75t_* TAPCELL_WITH_FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage route
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
