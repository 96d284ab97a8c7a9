source [file join [file dirname [info script]] setup.tcl]
load_design route
set_propagated_clock [all_clocks]

# Sign-off parasitics of both corners
read_spef -corner slow [env_required ECO_SLOW_SPEF]
read_spef -corner fast [env_required ECO_FAST_SPEF]

# Port budgets from the register nearest the mean arrival on these parasitics
read_constraints
set_propagated_clock [all_clocks]

# Repair on the routed database
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_hold $hold_margin
legalize_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $out_dir/eco_drc.rpt
filler_placement {FILLER_ASAP7_75t_* TAPCELL_WITH_FILLER_ASAP7_75t_*}
global_connect

save_stage eco
