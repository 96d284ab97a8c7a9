source [file join [file dirname [info script]] setup.tcl]
load_design route
set db [ord::get_db]
set block [ord::get_db_block]

# Hold fixes by Vt swap
# Sign-off's parasitics read the slice hops between clock taps up to 15 ps
# shorter in hold than the router's do, and the whole run at commit e60991d
# missed u_base_slice_p3[3].skid_data[30] by 0.14 ps at FF. Its launching flop
# goes from LVT to RVT, whose clock to output is slower. Both flavours share
# one footprint and pin layout, so the routed wires stand. A wider repair
# margin moved the misses elsewhere, and a new buffer found no room to
# legalize in.
set hold_swaps {
  {u_base_slice_p3[2].main_data[30]$_DFFE_PP_} SDFHx4_ASAP7_75t_R
}
foreach {name master_name} $hold_swaps {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "hold ECO: no instance $name or master $master_name"
  }
  set old_name [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    error "hold ECO: $name can't take $master_name"
  }
  puts "hold ECO: $name from $old_name to $master_name"
}

save_stage eco
