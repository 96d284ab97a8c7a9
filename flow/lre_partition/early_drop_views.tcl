# Timing view and parasitics of one corner, from the early-drop database

source [file join [file dirname [info script]] setup.tcl]

# One corner a session, and the constraints without the inputs' driving cell,
# as in the views stage
set view [env_required VIEW]
set ::block_views 1

# Routed database
set_thread_count [env_value THREADS 8]
read_corners
read_db $out_dir/early_drop.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set_propagated_clock [all_clocks]
set_dont_use [withdrawn_cells]

# Parasitics from the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_$view.spef
read_spef $out_dir/${design}_$view.spef

# The scan ports are cut in func, but the view serves shift too
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
report_clock_latency -include_internal_latency

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
