source [file join [file dirname [info script]] setup.tcl]
load_design netlist
set db [ord::get_db]

# Bank macros, grouped by the bank index in their names
foreach {role master} [list node $node_table_master count $edge_count_master score $score_master] {
  foreach inst [instances_of $master] {
    lappend bank_macros([name_index $inst $bank_index_pattern],$role) $inst
  }
}
set bank_count [llength [lsort -unique [lmap key [array names bank_macros] {lindex [split $key ,] 0}]]]
for {set bank 0} {$bank < $bank_count} {incr bank} {
  foreach {role count} {node 1 count 2 score 1} {
    if {![info exists bank_macros($bank,$role)] || [llength $bank_macros($bank,$role)] != $count} {
      error "bank $bank needs $count $role macro(s)"
    }
  }
}
puts "floorplan: $bank_count banks"

# Bank column: node table on top, the two edge-count files side by side, score table below
# The inner edge-count file stands out of the column, so a small gap above and
# below it keeps the lowest node-table pin clear of its corner.
lassign [master_size [$db findMaster $node_table_master]] column_width node_height
lassign [master_size [$db findMaster $edge_count_master]] count_width count_height
set score_height [lindex [master_size [$db findMaster $score_master]] 1]
set column_height [expr {$node_height + $count_height + $score_height + 2 * $stack_gap}]

# Core size from the area at the starting utilization and the strip's ratio
# The top's outline follows from the partition's, so the core takes the
# height at which the strip comes out at its ratio with the least top region,
# and the width that gives the area. What the bank columns leave below them
# is the south strip, which holds the search and result logic.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set width_grid [expr {8 * $site_width}]

set west_banks [expr {($bank_count + 1) / 2}]
set east_banks [expr {$bank_count - $west_banks}]
proc side_width {banks} {
  global column_width bank_channel regfile_gap macro_halo
  if {$banks == 0} {
    return 0.0
  }
  return [expr {$banks * $column_width + ($banks - 1) * $bank_channel + $regfile_gap + $macro_halo}]
}
set min_core_width [expr {[side_width $west_banks] + [side_width $east_banks] + $min_row_width}]

set cell_area [placed_cell_area]
set fixed_area 0.0
foreach inst [macro_instances] {
  lassign [master_size [$inst getMaster]] width height
  set fixed_area [expr {$fixed_area + $width * $height}]
}
set core_area [expr {($cell_area + $fixed_area) / ($utilization / 100.0)}]
set region_width [top_region_min_width]
set core_height [snap [partition_core_height $core_area $region_width] $row_height]
set min_core_height [snap [expr {$column_height + $macro_halo_vertical + $min_south_strip}] $row_height up]
if {$core_height < $min_core_height} {
  error "core height $core_height um leaves under $min_south_strip um below the bank columns"
}
set core_width [snap [expr {$core_area / $core_height}] $width_grid up]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width [snap $::env(CORE_WIDTH) $width_grid up]
}
if {$core_width < $min_core_width} {
  error "core width $core_width um leaves no centre between the bank columns ($min_core_width um at least)"
}
check_frozen_outline $frozen_core_size $core_width $core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $fixed_area $core_width $core_height \
  [expr {100 * ($cell_area + $fixed_area) / ($core_width * $core_height)}]]
puts [format "floorplan: south strip %.2f um; with a %.2f um top region the strip is %.2f x %.2f um" \
  [expr {$core_height - $column_height - $macro_halo_vertical}] $region_width \
  [expr {$core_margin + $region_width + $partition_count * $die_width + ($partition_count + 1) * $channel}] \
  [expr {$die_height + 2 * $band}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro columns
# West banks are mirrored so that every macro's pin edge faces the centre.
# The outer edge-count file faces the back of the inner one across the
# regfile gap, and its pins escape upward on M5 and over the inner file on M6.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set track_grid 0.048
set node_y [snap [expr {$core_y1 - $node_height}] $track_grid down]
set count_y [expr {$node_y - $stack_gap - $count_height}]
set score_y [expr {$count_y - $stack_gap - $score_height}]
set column_pitch [expr {$column_width + $bank_channel}]

for {set bank 0} {$bank < $bank_count} {incr bank} {
  lassign [lsort -command compare_names $bank_macros($bank,count)] outer_count inner_count
  if {$bank < $west_banks} {
    set orient MY
    set outer_x [snap [expr {$core_x0 + $bank * $column_pitch}] $site_width]
    set outer_count_x $outer_x
    set inner_count_x [snap [expr {$outer_x + $count_width + $regfile_gap}] $site_width up]
  } else {
    set orient R0
    set outer_right [expr {$core_x1 - ($bank_count - 1 - $bank) * $column_pitch}]
    set outer_x [snap [expr {$outer_right - $column_width}] $site_width down]
    set outer_count_x [expr {$outer_x + $column_width - $count_width}]
    set inner_count_x [snap [expr {$outer_count_x - $regfile_gap - $count_width}] $site_width down]
  }
  place_fixed $bank_macros($bank,node) $outer_x $node_y $orient
  place_fixed $outer_count $outer_count_x $count_y $orient
  place_fixed $inner_count $inner_count_x $count_y $orient
  place_fixed $bank_macros($bank,score) $outer_x $score_y $orient
}

foreach inst [macro_instances] {
  set_halo $inst $macro_halo $macro_halo_vertical $macro_halo $macro_halo_vertical
}

# Pin edges of the edge-count files
# Their M4 obstruction stops short of the pin edge, so the router would drop
# vias from M5 straight onto the pins, too close together for the cut and
# end-of-line rules. An M5 blockage along the edge makes it reach them on M4.
set m5 [[$db getTech] findLayer M5]
foreach inst [instances_of $edge_count_master] {
  lassign [instance_box $inst] x0 y0 x1 y1
  set edge [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
  odb::dbObstruction_create [ord::get_db_block] $m5 \
    [dbu [expr {$edge - $regfile_pin_blockage}]] [dbu $y0] [dbu [expr {$edge + $regfile_pin_blockage}]] [dbu $y1]
}

# Rows and taps
# Rows stop a halo short of every macro, which leaves the pin-access strips
# free. Pieces under the minimum width would get no tap and are dropped, so
# the regfile gaps carry only routing.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_vertical \
  -row_min_width $min_row_width

# Scan flops
swap_scan_flops

save_stage floorplan
