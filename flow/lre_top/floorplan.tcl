source [file join [file dirname [info script]] setup.tcl]
load_design netlist
set db [ord::get_db]

# Partitions, read store and haplotype buffers
set partitions {}
foreach inst [instances_of $partition_master] {
  lappend partitions [list [name_index $inst $partition_index_pattern] $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set stores {}
foreach inst [instances_of $read_store_master] {
  lappend stores [list [name_index $inst $store_index_pattern] $inst]
}
set stores [lmap entry [lsort -integer -index 0 $stores] {lindex $entry 1}]
set buffers [instances_of $buffer_master]
if {[llength $partitions] != $partition_count || [llength $stores] != 4 || [llength $buffers] != 2} {
  error "expected $partition_count partitions, 4 read-store SRAMs and 2 haplotype buffers"
}

lassign [master_size [$db findMaster $partition_master]] partition_width partition_height
lassign [master_size [$db findMaster $read_store_master]] store_width store_height
lassign [master_size [$db findMaster $buffer_master]] buffer_width buffer_height

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set width_grid [expr {8 * $site_width}]
set track_grid 0.048

# Outline
# The strip is the partition row with a band along each long edge and the top
# region at the west end. The partition was shaped for the strip's ratio with
# the least top region, the read-store columns and the spine between them.
# The region takes up what snapping left over to the ratio, and it grows
# beyond that only if the top's own cells and macros need it.
set die_height [snap [expr {$partition_height + 2 * $band}] $row_height up]
set core_height [snap [expr {$die_height - 2 * $core_margin}] $row_height down]
set min_region_width [top_region_min_width]
set top_macro_area [expr {[llength $stores] * $store_width * $store_height + [llength $buffers] * $buffer_width * $buffer_height}]
set area_width [expr {([placed_cell_area] + $top_macro_area) / ($utilization / 100.0) / $core_height}]
set row_width [expr {$partition_count * $partition_width + ($partition_count + 1) * $channel + $core_margin}]
set ratio_width [expr {$strip_aspect * $die_height - $row_width}]
set region_width [snap [expr {max($min_region_width, $area_width, $ratio_width)}] $width_grid down]
if {$region_width < max($min_region_width, $area_width)} {
  set region_width [snap [expr {max($min_region_width, $area_width)}] $width_grid up]
}
if {[info exists ::env(REGION_WIDTH)] && $::env(REGION_WIDTH) ne ""} {
  set region_width [snap $::env(REGION_WIDTH) $width_grid up]
}
puts [format "floorplan: top region %.3f um (least %.3f, for the cells %.3f, for the ratio %.3f)" \
  $region_width $min_region_width $area_width $ratio_width]

set region_x1 [expr {$core_margin + $region_width}]
set first_partition_x [snap [expr {$region_x1 + $channel}] $track_grid down]
set partition_pitch [expr {$partition_width + $channel}]
set last_partition_x1 [expr {$first_partition_x + ($partition_count - 1) * $partition_pitch + $partition_width}]
set die_width [snap [expr {$last_partition_x1 + $channel}] $width_grid up]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), partition pitch %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $partition_pitch]
check_frozen_outline $frozen_die_size $die_width $die_height

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions in one row, all R0
# Each origin sits on the 48 nm track grid so that the partitions' M4 and M5
# pins line up with the top's tracks.
set partition_y [snap $band $track_grid]
set index 0
foreach inst $partitions {
  place_fixed $inst [expr {$first_partition_x + $index * $partition_pitch}] $partition_y R0
  incr index
}

# Read store: two columns of two facing the spine, the west one mirrored
# A small gap between the two of a column keeps the lower one's top pin clear
# of the upper one's obstruction.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set store_y0 [snap [expr {($core_y0 + $core_y1 - $stack_gap) / 2 - $store_height}] $track_grid]
set store_y1 [expr {$store_y0 + $store_height + $stack_gap}]
set west_column_x [expr {$core_x0 + $west_strip}]
set east_column_x [snap [expr {$region_x1 - $store_width}] $site_width down]
lassign $stores store0 store1 store2 store3
place_fixed $store0 $west_column_x $store_y1 MY
place_fixed $store1 $west_column_x $store_y0 MY
place_fixed $store2 $east_column_x $store_y1 R0
place_fixed $store3 $east_column_x $store_y0 R0

# Haplotype buffers back to back in the spine, by the south pins
# Their pins face outward, so each shares a row channel with the read-store
# pins across from it. The merge logic fills those channels and the rows
# below the buffers.
set spine_middle [snap [expr {($west_column_x + $store_width + $east_column_x) / 2}] $site_width]
lassign $buffers west_buffer east_buffer
place_fixed $west_buffer [expr {$spine_middle - $buffer_width}] $store_y0 R0
place_fixed $east_buffer $spine_middle $store_y0 MY

# Every macro, the partitions included, has a halo. It keeps the rows and
# their rails off the partitions' edges, and stops the top's M5 and M6 straps
# short of the partitions' own M6 straps, which end flush with their edges.
foreach inst [macro_instances] {
  set_halo $inst $macro_halo $macro_halo_vertical $macro_halo $macro_halo_vertical
}

# The cells that serve the given ones alone: their fan-in, up to cells that
# also drive others
proc own_logic {insts} {
  set members {}
  foreach inst $insts {
    dict set members $inst 1
  }
  set found {}
  set frontier $insts
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          set cell [$source getInst]
          if {![$source isOutputSignal] || [dict exists $members $cell] || [[$cell getMaster] isBlock]
              || [$cell isFixed] || ![drives_only $cell $members]} {
            continue
          }
          dict set members $cell 1
          lappend found $cell
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc drives_only {cell members} {
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$output getNet] getBTerms]] > 0} {
      return 0
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal] && ![dict exists $members [$load getInst]]} {
        return 0
      }
    }
  }
  return 1
}

proc instances_of_prefix {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

# Stream slices and reset registers in the bands
# Slice k of every stream lies beside partition k's stream pins, base slices
# in the north band and result slices in the south band, so that a stream
# makes one hop of a partition pitch a cycle. Slice k takes the reset of
# partition k, whose register sits in the north band by its reset pin. The
# last slice of a stream, beside its partition's pins, keeps the hop into
# the partition within its port budget. Each slice's registers and the logic
# that serves them alone, and each reset register, are held to a box, which
# is moved east past any box that it would overlap.
set north_band [list [snap [expr {$partition_y + $partition_height}] $row_height up] $core_y1]
set south_band [list $core_y0 [snap $partition_y $row_height down]]
set north_boxes {}
set south_boxes {}
foreach band {north south} {
  set boxes {}
  for {set index 0} {$index < $partition_count} {incr index} {
    set partition [lindex $partitions $index]
    set pin [expr {$band eq "north" ? "base_valid" : "hap_valid"}]
    set stream [expr {$band eq "north" ? "base" : "hap"}]
    set prefix "u_${stream}_slice_p$index\["
    set slices {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[string first $prefix $name] == 0} {
        dict lappend slices [scan [string range $name [string length $prefix] end] %d] $inst
      }
    }
    dict for {slice insts} $slices {
      set insts [concat $insts [own_logic $insts]]
      set x [microns [lindex [iterm_point [[lindex $partitions $slice] findITerm $pin]] 0]]
      lappend boxes [list [expr {max($x - $slice_box_width / 2, $region_x1)}] "${stream}_slice_p${index}_$slice" \
        $insts $slice_box_width]
    }
    if {$band eq "north"} {
      set pipe [instances_of_prefix u_reset_pipe_p$index]
      if {[llength $pipe] > 0} {
        set x [microns [lindex [iterm_point [$partition findITerm core_rst_n]] 0]]
        lappend boxes [list [expr {$x - $reset_box_width / 2}] reset_pipe_p$index $pipe $reset_box_width]
      }
    }
  }
  lassign [set ${band}_band] y0 y1
  set free_x $core_x0
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box x0 name insts width
    set x0 [snap [expr {max($x0, $free_x)}] $site_width up]
    set x1 [expr {$x0 + $width}]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
    }
    lappend ${band}_boxes [list $x0 $x1]
    set free_x $x1
  }
}

# Bands outside the slice boxes
# Soft blockages keep the placer from spreading the top region's logic into
# the bands, which would then lack room for the streams. They are lifted
# after global placement.
foreach band {north south} {
  lassign [set ${band}_band] y0 y1
  set free_x [snap $region_x1 $site_width down]
  foreach box [lsort -real -index 0 [set ${band}_boxes]] {
    if {[lindex $box 0] > $free_x} {
      [odb::dbBlockage_create [ord::get_db_block] [dbu $free_x] [dbu $y0] [dbu [lindex $box 0]] [dbu $y1]] setSoft
    }
    set free_x [lindex $box 1]
  }
  [odb::dbBlockage_create [ord::get_db_block] [dbu $free_x] [dbu $y0] [dbu $core_x1] [dbu $y1]] setSoft
}

# Rows and taps
# Rows in the channels between partitions would be too short for taps, so
# tapcell drops them and the channels carry only routing.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_vertical \
  -row_min_width $min_row_width

# Scan flops
swap_scan_flops

save_stage floorplan
