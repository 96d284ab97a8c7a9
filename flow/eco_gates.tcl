# Gate changes on a routed database: netlist queries, new cells in place of
# fill, and the routing of the nets that they touch

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Registers whose plain names match the pattern, by its first group
proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [plain_name $inst] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

proc register_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco gates: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco gates: [plain_name $inst] has no net on $pin"
  }
  return [$iterm getNet]
}

proc usable {name} {
  set master [usable_master $name]
  if {$master eq "NULL" || [string match *_SL $name]} {
    error "eco gates: $name is not an approved cell of the libraries read"
  }
  return $master
}

# Edits
# Every cell and net that the change makes or moves is recorded, for
# placement, routing and the run record.
set new_cells {}
set touched_nets {}

proc touch_net {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {master name inputs output} {
  global new_cells
  set inst [odb::dbInst_create [ord::get_db_block] [usable $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch_net $net
  }
  [$inst findITerm Y] connect $output
  touch_net $output
  lappend new_cells $inst
  return $inst
}

# Moves a register's input pin onto a new net, and returns the old one
proc cut_input {inst pin name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  touch_net $old
  $iterm disconnect
  set net [new_net $name]
  $iterm connect $net
  touch_net $net
  return [list $old $net]
}

# Placement
# Every start cell stays where it is. Each new cell takes the place of fill
# near the pins that it connects, in a run of fill that leaves no one-site
# gap, since the one-site filler is withdrawn. Only the fill under the new
# cell is removed.
proc is_fill {inst} {
  global fill_masters
  if {![string match FILLER_* [$inst getName]]} {
    return 0
  }
  foreach pattern $fill_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The mean of the placed pins that the cell's nets reach, leaving out nets of
# more than 16 pins, such as clocks and the scan enable, unless the cell has
# no other
proc connected_point {inst} {
  set point [pins_point $inst 16]
  if {$point eq ""} {
    set point [pins_point $inst 0]
  }
  if {$point eq ""} {
    error "eco gates: [$inst getName] connects to no placed pin"
  }
  return $point
}

proc pins_point {inst largest} {
  global new_cells
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$largest > 0 && [llength [$net getITerms]] > $largest} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ($other_inst in $new_cells && ![$other_inst isPlaced])} {
        continue
      }
      lassign [iterm_point $other] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The best span of fill for a cell of the given width near the point, as
# {cost row_y x fills}, searched over the rows within reach
proc fill_span {width tx ty reach} {
  global row_cells site_width row_height
  set best {}
  dict for {y cells} $row_cells {
    set dy [expr {abs($y + $row_height / 2 - $ty)}]
    if {$dy > $reach} {
      continue
    }
    set count [llength $cells]
    for {set start 0} {$start < $count} {incr start} {
      if {![lindex $cells $start 3]} {
        continue
      }
      set end $start
      while {$end + 1 < $count && [lindex $cells [expr {$end + 1}] 3]
             && [lindex $cells [expr {$end + 1}] 0] == [lindex $cells $end 1]} {
        incr end
      }
      set run_left [lindex $cells $start 0]
      set run_right [lindex $cells $end 1]
      set target [expr {$tx - $width / 2}]
      set low [tcl::mathfunc::max $run_left [expr {$target - $reach}]]
      set low [expr {$run_left + (($low - $run_left + $site_width - 1) / $site_width) * $site_width}]
      set high [tcl::mathfunc::min [expr {$run_right - $width}] [expr {$target + $reach}]]
      set run [lrange $cells $start $end]
      for {set x $low} {$x <= $high} {incr x $site_width} {
        set fills {}
        set left {}
        set right {}
        foreach entry $run {
          lassign $entry x0 x1 inst
          if {$x0 >= $x + $width} {
            break
          }
          if {$x1 > $x} {
            lappend fills $inst
            if {$left eq ""} {
              set left $x0
            }
            set right $x1
          }
        }
        set gaps [list [expr {($x - $left) / $site_width}] [expr {($right - $x - $width) / $site_width}]]
        if {1 in $gaps} {
          continue
        }
        set pieces [llength [lsearch -all -not -exact $gaps 0]]
        set cost [expr {abs($x - $target) + $dy + $pieces * 1000}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $y $x $fills]
        }
      }
      set start $end
    }
  }
  return $best
}

# Places every new cell, in the order made, and returns the fill removed as
# {name master} pairs
proc place_in_fill {label} {
  global new_cells row_cells site_width row_height
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Cells of each row by their left edge
  set row_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst [is_fill $inst]]
  }
  dict for {y cells} $row_cells {
    dict set row_cells $y [lsort -integer -index 0 $cells]
  }
  set rows_at {}
  foreach row [$block getRows] {
    dict set rows_at [[$row getBBox] yMin] $row
  }

  set removed {}
  foreach inst $new_cells {
    lassign [connected_point $inst] tx ty
    set width [[$inst getMaster] getWidth]
    set span {}
    foreach reach [list [dbu 5] [dbu 15] [dbu 40]] {
      set span [fill_span $width $tx $ty $reach]
      if {$span ne ""} {
        break
      }
    }
    if {$span eq ""} {
      error "$label: no run of fill near [$inst getName] takes it"
    }
    lassign $span cost y x fills
    foreach fill $fills {
      lappend removed [list [plain_name $fill] [[$fill getMaster] getName]]
      odb::dbInst_destroy $fill
    }
    $inst setOrient [[dict get $rows_at $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # The row's list now holds the new cell in place of the fill.
    set kept {}
    foreach entry [dict get $row_cells $y] {
      if {[lindex $entry 2] ni $fills} {
        lappend kept $entry
      }
    }
    lappend kept [list $x [expr {$x + $width}] $inst 0]
    dict set row_cells $y [lsort -integer -index 0 $kept]
    puts [format "%s: %s %s at %.3f %.3f, %.2f um from its pins, in place of %d fill cells" $label \
      [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
      [microns [expr {abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)}]] [llength $fills]]
  }
  return $removed
}

# Routes every touched net again, and fills what the new cells left, and
# returns the fill cells added
proc route_touched {label} {
  global touched_nets signal_layers out_dir fill_masters
  set block [ord::get_db_block]
  dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  repair_antennas
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $out_dir/${label}_drc.rpt
  check_antennas

  set names_before {}
  foreach inst [$block getInsts] {
    dict set names_before [$inst getName] 1
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  set refill {}
  foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend refill $inst
    }
  }
  return $refill
}
