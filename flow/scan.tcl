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
