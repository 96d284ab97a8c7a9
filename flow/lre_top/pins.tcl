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

# Clock at the west end of the north band
# The clock trunk runs east along the north band to the partitions' clock
# pins, so the pin sits at the band's height.
set partition_top [lindex [instance_box [lindex [instances_of $partition_master] 0]] 3]
place_pin -pin_name core_clk -layer $horizontal_pin_layer \
  -location [list 0 [snap [expr {($partition_top + $core_y1) / 2}] 0.048]] -force_to_die_boundary

# Read intake above the spine, haplotype output below it, the rest on the west edge
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$spine_x0-$spine_x1
set_io_pin_constraint -pin_names [get_ports [lsearch -all -inline -not $west_pins core_clk]] -region left:*
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

save_stage pins
