source [file join [file dirname [info script]] setup.tcl]
load_design route

# Hold buffers before the endpoints that sign-off found short
# Sign-off's parasitics read the slice hops between clock taps up to 15 ps
# shorter in hold than the router's do, and the whole run at commit e60991d
# missed this endpoint by 0.14 ps at FF. A wider repair margin only moved the
# misses elsewhere, so the endpoint gets one buffer on the routed database.
set eco_buffer BUFx2_ASAP7_75t_R
set hold_endpoints {{u_base_slice_p3[3].skid_data[30]$_DFFE_PP_/D}}

remove_fillers
global_route -start_incremental
set touched {}
foreach endpoint $hold_endpoints {
  set pin [get_pins $endpoint]
  if {[llength $pin] != 1} {
    error "hold ECO: no pin $endpoint"
  }
  lappend touched [[get_net -of_objects $pin] name]
  set buffer [insert_buffer -buffer_cell $eco_buffer -load_pins $pin -buffer_name hold_eco -net_name hold_eco]
  puts "hold ECO: [get_full_name $buffer] before $endpoint"
}
legalize_placement

# The nets whose pins changed or moved are routed anew.
set block [ord::get_db_block]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $out_dir/eco_drc.rpt

filler_placement {FILLER_ASAP7_75t_* TAPCELL_WITH_FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage eco
