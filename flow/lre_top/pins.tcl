source [file join [file dirname [info script]] setup.tcl]
load_design floorplan

# Pins from the table
# The pins stay where release 1.0 put them, since the chip's floorplan takes
# them as fixed. Placed by the pin placer, they followed the top's netlist,
# which changes with the partition's timing views. flow/pin_table.py wrote
# the table from release 1.0's routed DEF: core_clk at the height of the
# north band, the read intake above the spine between the read-store columns,
# the haplotype output below it and the rest on the west edge.
set block [ord::get_db_block]
set table [open [file join [file dirname [info script]] pins.tsv]]
set placed {}
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins.tsv names $name, which is no port of $design"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $name 1
}
close $table
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] has no place in pins.tsv"
  }
}

save_stage pins
