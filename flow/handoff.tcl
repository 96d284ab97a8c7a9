# Hand-off views of a routed level

if {![info exists ::env(LEVEL)] || $::env(LEVEL) eq ""} {
  error "the hand-off needs the make variable LEVEL"
}
source [file join [file dirname [info script]] $::env(LEVEL) setup.tcl]

# The level's blocks are timed by their typical view at the typical corner.
if {[env_value PARTITION_TYPICAL_LIB ""] ne ""} {
  dict set view_libs TT $::env(PARTITION_TYPICAL_LIB)
}

set final_stage [env_value FINAL_STAGE route]
set view [env_value VIEW ""]
set mode [env_value MODE ""]

if {$view ne ""} {
  # Parasitics and timing view of one corner
  # One corner a session, as a view written with several corners loaded takes
  # the slow corner's clock to output. The constraints leave out the driving
  # cell of the inputs, which the view would otherwise count into every arc.
  set ::block_views 1
  load_design $final_stage
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/${design}_$view.spef
  read_spef $out_dir/${design}_$view.spef

  # The scan ports are cut in func, but the view serves shift too.
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib

} elseif {$mode ne ""} {
  # Constraints of one mode as sign-off reads them
  # The port delays count from the register nearest the mean clock arrival,
  # which the written file names, so it needs no helper at integration.
  set_thread_count [env_value THREADS 8]
  read_corners
  read_db $out_dir/$final_stage.odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set ::SIGNOFF_MODE $mode
  read_sdc [env_required SDC]
  set written $out_dir/${design}_$mode.sdc
  write_sdc -no_timestamp $written

  # write_sdc names the slow library in every set_driving_cell, which would tie
  # the file to one corner, so the library is taken out again.
  set channel [open $written]
  set text [read $channel]
  close $channel
  regsub -all -- {-library \S+ } $text {} text
  set channel [open $written w]
  puts -nonewline $channel $text
  close $channel

} else {
  # Routed netlist
  # Fill and tap cells have no signal pin and stay out of the netlist.
  load_design $final_stage
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    if {[llength [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]] == 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/$design.pg.v

  # Abstract of a level whose route stage writes none
  if {[env_value ABSTRACT 0]} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  }
}
