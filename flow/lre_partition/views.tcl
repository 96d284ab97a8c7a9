source [file join [file dirname [info script]] setup.tcl]

# One corner a session, as a view written with several corners loaded takes
# the slow corner's clock to output. The constraints leave out the driving
# cell of the inputs, which the view would otherwise count into every arc.
set view [env_required VIEW]
set ::block_views 1
load_design eco

# Parasitics from the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design}_$view.spef
read_spef $out_dir/${design}_$view.spef

# The scan ports are cut in func, but the view serves shift too
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
report_clock_latency -include_internal_latency

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
