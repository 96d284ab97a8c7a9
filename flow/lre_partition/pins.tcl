source [file join [file dirname [info script]] setup.tcl]
load_design floorplan

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Clock at the middle of the north edge
place_pin -pin_name core_clk -layer $vertical_pin_layer \
  -location [list [snap [expr {($die_x0 + $die_x1) / 2}] 0.048] $die_y1] -force_to_die_boundary

# Scan pins in the south strip
# Each scan_out sits at the height of its scan_in, so that across a channel one
# partition's outputs face the next one's inputs.
foreach port [get_ports $east_pins] {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> index
  set east_partner($index) [get_full_name $port]
}
foreach port [get_ports $west_pins] {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> index
  set y [expr {$core_y0 + 0.5 + $index * $scan_pin_pitch}]
  place_pin -pin_name [get_full_name $port] -layer $horizontal_pin_layer \
    -location [list $die_x0 $y] -force_to_die_boundary
  place_pin -pin_name $east_partner($index) -layer $horizontal_pin_layer \
    -location [list $die_x1 $y] -force_to_die_boundary
}

# Streams over the centre, between the inner bank columns and their halos
set centre_x0 $core_x0
set centre_x1 $core_x1
set die_middle [expr {($die_x0 + $die_x1) / 2}]
foreach inst [macro_instances] {
  lassign [instance_box $inst] x0 y0 x1 y1
  if {$x1 < $die_middle} {
    set centre_x0 [expr {max($centre_x0, $x1 + $macro_halo)}]
  } else {
    set centre_x1 [expr {min($centre_x1, $x0 - $macro_halo)}]
  }
}
set_io_pin_constraint -pin_names [get_ports [lsearch -all -inline -not $north_pins core_clk]] \
  -region top:$centre_x0-$centre_x1
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$centre_x0-$centre_x1
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

save_stage pins
