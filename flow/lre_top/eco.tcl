source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco.tcl
load_eco_design route

run_eco

save_stage eco
