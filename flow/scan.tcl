# Scan insertion on the database, shared by both levels

# Scan twin of a plain flop
# SDFH has only QN, like the DFFHQN flops that synthesis maps to, so the data
# path keeps its polarity and the chain inverts at every flop.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return NULL
  }
  set name SDFHx[expr {max($drive, 2)}]_ASAP7_75t_$vt
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [is_withdrawn $name]} {
    error "[$master getName] has no approved scan twin ($name)"
  }
  return $twin
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin, with SE on scan_en
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
}

# The clock port that reaches a sink through buffers and clock gates
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "the clock of [$inst getName] reaches no port"
}

proc instance_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain order by location
# The flops are cut into horizontal bands of equal count, south to north,
# one band a chain. Each band is walked west to east in columns, up one and
# down the next, with the column width that keeps the walk shortest.
proc chain_order {insts chains} {
  set points {}
  foreach inst $insts {
    lappend points [concat [instance_point $inst] [list $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set total [llength $points]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $points $first $last]
    if {[llength $band] == 0} {
      lappend order {}
      continue
    }
    set xs [lsort -integer [lmap point $band {lindex $point 0}]]
    set ys [lsort -integer [lmap point $band {lindex $point 1}]]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], 1)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1)}]
    set column [expr {max(sqrt(3.0 * $width * $height / [llength $band]), [dbu 1.0])}]
    set columns {}
    foreach point $band {
      dict lappend columns [expr {int(([lindex $point 0] - [lindex $xs 0]) / $column)}] $point
    }
    set walk {}
    foreach index [lsort -integer [dict keys $columns]] {
      set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
      foreach point [lsort -integer $direction -index 1 [dict get $columns $index]] {
        lappend walk [lindex $point 2]
      }
    }
    lappend order $walk
  }
  return $order
}

# Each synchronizer's second stage follows its first in the chain, so the
# first stage still drives one flop alone and never ends a chain. The stages
# are found by their names in the synchronizer wrappers.
proc keep_synchronizers_together {order first second} {
  set position {}
  for {set chain 0} {$chain < [llength $order]} {incr chain} {
    foreach inst [lindex $order $chain] {
      dict set position [$inst getName] $chain
    }
  }
  foreach chain_insts $order {
    foreach inst $chain_insts {
      set name [$inst getName]
      if {[string first $first $name] < 0} {
        continue
      }
      set partner [string map [list $first $second] $name]
      if {![dict exists $position $partner]} {
        error "synchronizer stage $name has no second stage on a chain"
      }
      set from [dict get $position $partner]
      set to [dict get $position $name]
      set moved [[ord::get_db_block] findInst $partner]
      lset order $from [lsearch -all -inline -not -exact [lindex $order $from] $moved]
      set list [lindex $order $to]
      lset order $to [linsert $list [expr {[lsearch -exact $list $inst] + 1}] $moved]
      dict set position $partner $to
    }
  }
  return $order
}

# Thread a net through the flops' SI pins and return the last QN's net
proc connect_chain {net insts} {
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getId]_qn]
      $output connect $net
    }
  }
  return $net
}

# Lockup latch, transparent while the clock is low, on the clock of the flop
# before it; it drives the given net, or a new one
proc add_lockup_latch {name data_net flop {output_net NULL}} {
  global lockup_latch
  if {[is_withdrawn $lockup_latch]} {
    error "lockup latch $lockup_latch is withdrawn"
  }
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_q]
  }
  [$latch findITerm Q] connect $output_net
  return $output_net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Port net freed of the tie cell and buffers that held it low
proc free_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [port_net $name]
  set driver NULL
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr others
    }
  }
  incr others [expr {[llength [$net getBTerms]] - 1}]
  if {$others > 0} {
    $bterm disconnect
    set net [odb::dbNet_create [ord::get_db_block] scan_port_[$bterm getId]]
    $bterm connect $net
    return $net
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      error "$name is driven by [$inst getName], not by a constant"
    }
    remove_constant_driver $inst
  }
  return $net
}

proc remove_constant_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      if {$driver ne "NULL" && [regexp {^(TIE|BUF|HB|INV)} [[$driver getMaster] getName]]} {
        remove_constant_driver $driver
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Chain order for the shift simulation: one line an element, in shift order,
# with the netlist's names. A flop inverts (QN), a lockup latch does not, and
# a partition stands for its own chain of the same index.
proc write_scan_chains {path chains} {
  set channel [open $path w]
  puts $channel "# chain\tposition\tkind\tinstance"
  foreach {chain elements} $chains {
    set position 0
    foreach element $elements {
      lassign $element kind name
      puts $channel "$chain\t$position\t$kind\t[string map {\\ {}} $name]"
      incr position
    }
  }
  close $channel
}

proc chain_elements {insts} {
  return [lmap inst $insts {list flop [$inst getName]}]
}

# Clock-tree order
# Once the tree is built the chains are stitched again in the order of a walk
# of the tree from the clock port, depth first and latest branch first at the
# fast corner. Consecutive flops then share all of their clock path but the
# last branch, and a hop mostly runs from a later clock arrival to an earlier
# one, where skew helps hold. Within a leaf net the flops are walked from the
# one farthest from the leaf buffer to its nearest neighbours. A branch is
# ranked by the mean arrival of its leaf nets, each measured at one register.
proc clock_walk {net corner} {
  set branches {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set branch [clock_walk [[$inst findITerm Y] getNet] $corner]
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set branch [clock_walk [[$inst findITerm GCLK] getNet] $corner]
    } else {
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
      continue
    }
    if {[llength [lindex $branch 1]] > 0} {
      lappend branches $branch
    }
  }
  if {[llength $flops] > 0} {
    set key [clock_arrival [get_pins [[lindex $flops 0] getName]/CLK] $corner]
    lappend branches [list $key [leaf_walk $net $flops]]
  }
  if {[llength $branches] == 0} {
    return {0 {}}
  }
  set branches [lsort -real -decreasing -index 0 $branches]
  set sum 0.0
  set walk {}
  foreach branch $branches {
    set sum [expr {$sum + [lindex $branch 0]}]
    lappend walk {*}[lindex $branch 1]
  }
  return [list [expr {$sum / [llength $branches]}] $walk]
}

# Nearest-neighbour walk over the flops of one leaf net, from the flop
# farthest from the net's driver
proc leaf_walk {net flops} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set points {}
  foreach inst $flops {
    lappend points [concat [instance_point $inst] [list $inst]]
  }
  if {$driver eq "NULL"} {
    lassign [lindex $points 0] x y
  } else {
    lassign [instance_point $driver] x y
  }
  set walk {}
  while {[llength $points] > 0} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      set better [expr {[llength $walk] == 0 ? $distance > $best_distance : $distance < $best_distance}]
      if {$best_distance < 0 || $better} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $points $best] x y inst
    lappend walk $inst
    set points [lreplace $points $best $best]
  }
  return $walk
}

# The scan flops of one clock in walk order, cut into chains of equal length
proc clock_order {port chains corner} {
  set walk [lindex [clock_walk [port_net $port] $corner] 1]
  set total [llength $walk]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend order [lrange $walk [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  }
  return $order
}

# The net that feeds the SI pin of a chain's first flop, found from the
# chain's start (a port, or a partition's output pin) through buffers
proc chain_head_net {start} {
  set net [$start getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no scan flop follows the chain start on net [[$start getNet] getName]"
}

# Stitch the chains again: each start's head net feeds its flops in order,
# and the last flop feeds the chain's lockup latch, which moves to it and
# takes its clock. Buffers and inverters left without a load, on the scan
# inputs' old nets or on a latch's old clock leaf, are removed.
proc restitch_chains {starts order latches} {
  set block [ord::get_db_block]
  set heads [lmap start $starts {chain_head_net $start}]
  set old_nets {}
  foreach inst [scan_flops] {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  foreach name $latches {
    set latch [$block findInst $name]
    foreach pin {D CLK} {
      lappend old_nets [[[$latch findITerm $pin] getNet] getName]
    }
    [$latch findITerm D] disconnect
  }
  foreach head $heads flops $order name $latches {
    set net [connect_hops $head $flops]
    set latch [$block findInst $name]
    set last [lindex $flops end]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
  }
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [remove_unloaded_net $net]
    }
  }
  puts "scan: [llength $order] chains stitched again in clock order, $removed buffers removed"
}

# Thread a chain in clock order. A hop longer than scan_hop_reach (um) gets a
# buffer beside the flop that launches it, so that its wire loads no
# functional net; the stitch comes after setup repair.
proc connect_hops {net insts} {
  global scan_hop_buffer scan_hop_reach
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_hop_buffer]
  if {$master eq "NULL" || [is_withdrawn $scan_hop_buffer]} {
    error "scan hop buffer $scan_hop_buffer is not an approved cell"
  }
  set previous NULL
  foreach inst $insts {
    if {$previous ne "NULL"} {
      lassign [instance_point $previous] x0 y0
      lassign [instance_point $inst] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > [dbu $scan_hop_reach]} {
        set buffer [odb::dbInst_create $block $master scan_hop_[$previous getId]]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_hop_[$previous getId]_y]
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$previous getLocation]
        $buffer setPlacementStatus PLACED
      }
    }
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_[$inst getId]_qn]
      $output connect $net
    }
    set previous $inst
  }
  return $net
}

proc remove_unloaded_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return 0
    }
  }
  set removed 0
  if {$driver ne "NULL"} {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    incr removed
    if {$input ne "NULL"} {
      incr removed [remove_unloaded_net $input]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  return $removed
}
