# Clock structure helpers: hand-placed buffers, taps and delay lines

# A clock buffer placed at x y (um) and driven by the given net; it drives a
# new net, which it returns
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu [snap $x [site_width]]] [dbu [snap $y [row_height]]]
  $inst setPlacementStatus PLACED
  return $net
}

# Inverters from the pin's port to a net, through hand-placed cells
proc clock_inversions {net} {
  set count 0
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    if {[string match INV* [[$driver getMaster] getName]] || [string match CKINV* [[$driver getMaster] getName]]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

# A tap: a buffer, or an inverter where the trunk has inverted the clock
proc clock_tap {name x y net buffer inverter} {
  set master [expr {[clock_inversions $net] % 2 ? $inverter : $buffer}]
  return [clock_buffer $name $master $x $y $net]
}

proc site_width {} {
  return [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
}

proc row_height {} {
  return [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
}

# Arrival of the clock's rising edge at a pin, midway between early and late,
# at one corner (ps). Behind an odd number of inverters it is a falling one.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]
      && ![regexp {\(\S+ \^\) r ---:--- f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock tree delay inside a hardened block, from its Liberty view: the
# max_clock_tree_path arc of the clock pin at the given input slew (ps)
proc view_insertion {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set arc [string first "max_clock_tree_path" $text]
  if {$arc < 0 || ![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} [string range $text $arc end] \
        -> template values]} {
    error "$lib_file has no max_clock_tree_path arc"
  }
  set table [string first "lu_table_template($template)" $text]
  if {$table < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $table end] -> slews]} {
    error "$lib_file has no template $template"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set v0 [lindex $values [expr {$i - 1}]]
  set v1 [lindex $values $i]
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Registers below a tap, through the clock tree's buffers, inverters and
# clock gates
proc tap_registers {tap} {
  set found {}
  set nets [list [[[[ord::get_db_block] findInst $tap] findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Registers that drive the given instance pins through logic alone
proc fanin_registers {iterms} {
  set registers {}
  set seen {}
  set nets [lmap iterm $iterms {$iterm getNet}]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set registers [$inst getName] $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

# Hardened block whose clock pin a tap drives alone, or NULL
proc tap_block_pin {tap} {
  set net [[[[ord::get_db_block] findInst $tap] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return NULL
}

# Latency of a tap's group at one corner (ps): the mean over its registers,
# or over about a hundred of them in a large group, or for an SRAM its clock
# pin, or for a hardened partition its clock pin plus the tree inside it,
# which its timing view gives
proc group_latency {tap corner} {
  global view_libs partition_master
  set block_pin [tap_block_pin $tap]
  if {$block_pin ne "NULL"} {
    set pin [get_pins [[$block_pin getInst] getName]/[[$block_pin getMTerm] getName]]
    set latency [clock_arrival $pin $corner]
    if {[[[$block_pin getInst] getMaster] getName] eq $partition_master} {
      set lib [dict get $view_libs [dict get {slow SS typical TT fast FF} $corner]]
      set latency [expr {$latency + [view_insertion $lib [get_property $pin slew_max_rise]]}]
    }
    return $latency
  }
  set registers [tap_registers $tap]
  set step [expr {max(1, [llength $registers] / 100)}]
  set pins {}
  for {set i 0} {$i < [llength $registers]} {incr i $step} {
    lappend pins [get_pins [[lindex $registers $i] getName]/CLK]
  }
  return [mean_arrival $pins $corner]
}

proc tap_latencies {taps corner} {
  set latencies {}
  foreach tap $taps {
    dict set latencies $tap [group_latency $tap $corner]
  }
  return $latencies
}

# Matching of the taps' groups
# Within each group of taps, every tap is brought to the latest tap without a
# delay line, at the slow corner, by a delay line ahead of it. A tap with a
# lead is brought that much ahead of the registers of the tap that it names
# instead, and is never the anchor. The first round counts the given delay for
# a buffer, and the later ones what the first measured, and lengthen or
# shorten each line by the rest. Wires are estimated from the placement or,
# once routed, from the global routes.
proc match_taps {groups delay_buffer first_step rounds {wires placement}} {
  set step $first_step
  for {set round 0} {$round < $rounds} {incr round} {
    set changed {}
    if {$wires eq "global_routing"} {
      global_route -start_incremental
    }
    foreach group $groups {
      set latencies [tap_latencies $group slow]
      set anchors {}
      dict for {tap latency} $latencies {
        if {[llength [delay_line $tap]] == 0 && [llength [clock_lead $tap]] == 0} {
          lappend anchors $latency
        }
      }
      set target [tcl::mathfunc::max {*}[expr {[llength $anchors] > 0 ? $anchors : [dict values $latencies]}]]
      puts [format "clock: round %d, target %.1f ps at the slow corner" $round $target]
      dict for {tap latency} $latencies {
        set length [llength [delay_line $tap]]
        set aim $target
        set note ""
        if {[llength [set lead [clock_lead $tap]]] > 0} {
          lassign $lead reference ahead
          set aim [expr {[dict exists $latencies $reference] ? [dict get $latencies $reference] \
            : [group_latency $reference slow]}]
          set aim [expr {$aim - $ahead}]
          set note [format ", %.0f ps ahead of %s" $ahead $reference]
        }
        set count [expr {max(0, $length + int(floor(($aim - $latency) / $step + 0.5)))}]
        puts [format "  %-24s %7.1f ps, %2d delay buffers%s" $tap $latency $count $note]
        if {$count != $length} {
          set_delay_line $tap $count $delay_buffer
          lappend changed $tap
        }
      }
    }
    legalize_placement
    if {$wires eq "global_routing"} {
      global_route -end_incremental
    }
    if {[llength $changed] == 0} {
      break
    }
    estimate_parasitics -$wires
    if {$round == 0} {
      set step [delay_line_step $changed $step]
      puts [format "clock: a delay buffer adds %.1f ps at the slow corner" $step]
    }
  }
}

proc report_taps {taps corners} {
  foreach corner $corners {
    set latencies [tap_latencies $taps $corner]
    set values [dict values $latencies]
    puts [format "clock latency at %s: %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
    dict for {tap latency} $latencies {
      puts [format "  %-24s %7.1f ps" $tap $latency]
    }
  }
}

# Mean delay of a buffer in the taps' delay lines at the slow corner (ps),
# from the head of each line to its tap, or the given one where no line is
# left. It is taken along the lines alone, because a line ahead of a node
# also moves the taps below it.
proc delay_line_step {taps step} {
  set delay 0.0
  set count 0
  foreach tap $taps {
    set line [delay_line $tap]
    if {[llength $line] == 0} {
      continue
    }
    set head [get_pins [[lindex $line end] getName]/A]
    set delay [expr {$delay + [clock_arrival [get_pins $tap/A] slow] - [clock_arrival $head slow]}]
    incr count [llength $line]
  }
  return [expr {$count > 0 ? $delay / $count : $step}]
}

# Buffers of a tap's delay line, from the tap back toward the trunk
proc delay_line {tap} {
  set line {}
  set inst [[ord::get_db_block] findInst $tap]
  while {1} {
    set driver NULL
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match ${tap}_delay* [$driver getName]]} {
      return $line
    }
    lappend line $driver
    set inst $driver
  }
}

# Delay line of count buffers ahead of a tap's driver, placed beside it
proc set_delay_line {tap count master} {
  set line [delay_line $tap]
  if {[llength $line] > $count} {
    remove_buffers {*}[lmap inst [lrange $line $count end] {$inst getName}]
    return
  }
  set driver [[ord::get_db_block] findInst $tap]
  lassign [$driver getLocation] x y
  for {set i [llength $line]} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $master -load_pins [list [get_pins $tap/A]] \
      -location [list [microns $x] [microns $y]] -buffer_name ${tap}_delay -net_name ${tap}_delay]
    [[ord::get_db_block] findInst [get_full_name $buffer]] setPlacementStatus PLACED
  }
}

# A run of trunk wire from x0 to x1 at height y, with repeaters no further
# apart than the given distance; returns the net that reaches x1
proc clock_run {name x0 x1 y net master spacing} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / double($spacing))))}]
  for {set i 1} {$i < $steps} {incr i} {
    set net [clock_buffer ${name}_$i $master [expr {$x0 + $i * ($x1 - $x0) / $steps}] $y $net]
  }
  return $net
}

# The hand-placed clock cells and the nets between them stay as they are
# through repair and legalizing, until they are released to be matched again
proc hold_clock_structure {{hold 1}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_* [$inst getName]]} {
      $inst setPlacementStatus [expr {$hold ? "FIRM" : "PLACED"}]
      foreach name [list [$inst getName] [[[$inst findITerm A] getNet] getName]] {
        if {$hold} {
          set_dont_touch $name
        } else {
          unset_dont_touch $name
        }
      }
    }
  }
}

# Taps grouped by the partition whose index ends their names. The top
# region's taps hang on one node and form a group of their own, which comes
# first, and the node joins the first partition's group.
proc clock_groups {} {
  set groups [dict create region {}]
  foreach tap [clock_taps] {
    if {[regexp {(partition|north|south)([0-9]+)$} $tap -> kind index]} {
      dict lappend groups $index $tap
    } else {
      dict lappend groups region $tap
    }
  }
  dict lappend groups 0 clock_region
  return [dict values $groups]
}

proc clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_* [$inst getName]] && ![string match *_delay* [$inst getName]]} {
      lappend taps [$inst getName]
    }
  }
  return [lsort $taps]
}

# A tap that is matched to run a lead (ps at the slow corner) ahead of the
# registers of another tap. Both are kept in the database, so that a later
# stage matches to them too.
proc set_clock_lead {tap reference lead} {
  set inst [[ord::get_db_block] findInst $tap]
  odb::dbStringProperty_create $inst clock_reference $reference
  odb::dbDoubleProperty_create $inst clock_lead $lead
}

# The tap and the lead that a tap is matched to, or an empty list
proc clock_lead {tap} {
  set inst [[ord::get_db_block] findInst $tap]
  set reference [odb::dbStringProperty_find $inst clock_reference]
  if {$reference eq "NULL"} {
    return {}
  }
  return [list [$reference getValue] [[odb::dbDoubleProperty_find $inst clock_lead] getValue]]
}

# Setup and hold of the SRAMs of each kind at every corner, into their input
# pins and from their clock pins to the read data's registers. Worst slack
# and total negative slack (ps)
proc report_sram_timing {} {
  global partition_master
  set srams {}
  foreach inst [macro_instances] {
    set master [[$inst getMaster] getName]
    if {$master ne $partition_master} {
      dict lappend srams $master [$inst getName]
    }
  }
  foreach corner [timing_corners] {
    set scene [corner_name $corner]
    dict for {master names} $srams {
      set cells [get_cells $names]
      foreach {kind direction} {inputs -to reads -from} {
        set line [format "sram %s %s at %s:" $master $kind $scene]
        foreach {side check} {max setup min hold} {
          set worst [get_property [lindex [find_timing_paths $direction $cells -path_delay $side -scenes $scene] 0] slack]
          set total 0.0
          foreach path [find_timing_paths $direction $cells -path_delay $side -scenes $scene \
              -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
          }
          append line [format " %s %.1f ps (total %.1f)" $check $worst $total]
        }
        puts $line
      }
    }
  }
}
