source [file join [file dirname [info script]] setup.tcl]
load_design floorplan

# Spine span between the pin edges of the read-store columns
lassign [core_box] spine_x0 core_y0 spine_x1 core_y1
foreach inst [instances_of $read_store_master] {
  lassign [instance_box $inst] x0 y0 x1 y1
  if {[$inst getOrient] eq "MY"} {
    set spine_x0 [expr {max($spine_x0, $x1 + $macro_halo)}]
  } else {
    set spine_x1 [expr {min($spine_x1, $x0 - $macro_halo)}]
  }
}

# Read intake above the spine, haplotype output below it, the rest on the west edge
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

save_stage pins
