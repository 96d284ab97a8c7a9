# Early drop in a full bank and a saturating build-cycle count, as a gate change on release 1.1's routed partition

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco.tcl

set started [clock seconds]

# Release 1.1's routed database
set_thread_count [env_value THREADS 8]
foreach corner [timing_corners] {
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
}
read_db [env_required START_DB]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set ::clock_tree_built 1
set_dont_use [withdrawn_cells]
set block [ord::get_db_block]

# Netlist queries
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp -- $pattern [plain_name $inst] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "early drop: [plain_name $inst] has no net on $pin"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The registers and gates of the net's cone, down to registers, as
# {registers gates}, or nothing past the given number of gates
proc net_cone {net limit} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set driver [net_driver $current]
    if {$driver eq "NULL"} {
      error "early drop: net [$current getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      lappend registers [list [plain_name $inst] [[$driver getMTerm] getName]]
      continue
    }
    lappend gates $inst
    if {[llength $gates] > $limit} {
      return {}
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [list [lsort -unique $registers] $gates]
}

proc usable {name} {
  set master [usable_master $name]
  if {$master eq "NULL" || [string match *_SL $name]} {
    error "early drop: $name is not an approved cell of the libraries read"
  }
  return $master
}

# Edits
# Every cell and net that the change makes is recorded, for placement and
# routing and for the run record.
set new_cells {}
set touched_nets {}

proc new_cell {master name inputs output} {
  global new_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [usable $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch_net $net
  }
  [$inst findITerm Y] connect $output
  touch_net $output
  lappend new_cells $inst
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc touch_net {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

# Moves the given load pins onto another net
proc move_loads {iterms net} {
  foreach iterm $iterms {
    touch_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  touch_net $net
}

# A tree of OR gates over the nets, five inputs a gate at most, and its output net
proc or_tree {nets prefix} {
  set level 0
  while {[llength $nets] > 1} {
    set outputs {}
    for {set first 0} {$first < [llength $nets]} {incr first 5} {
      set group [lrange $nets $first [expr {$first + 4}]]
      if {[llength $group] == 1} {
        lappend outputs [lindex $group 0]
        continue
      }
      set index [llength $outputs]
      set output [new_net ${prefix}_${level}_$index]
      set inputs {}
      foreach pin [lrange {A B C D E} 0 [expr {[llength $group] - 1}]] net $group {
        lappend inputs $pin $net
      }
      new_cell OR[llength $group]x1_ASAP7_75t_R ${prefix}_or_${level}_$index $inputs $output
      lappend outputs $output
    }
    set nets $outputs
    incr level
  }
  return [lindex $nets 0]
}

# Touched endpoints
set banks [registers_matching {^g_bank\[([0-9]+)\]\.u_bank\.table_full\$_DFFE_PP_$}]
set elapsed [registers_matching {^u_part_ctrl\.elapsed\[([0-9]+)\]\$_DFFE_PP_$}]
if {[dict size $banks] == 0 || [dict size $elapsed] == 0} {
  error "early drop: found [dict size $banks] bank table-full flags and [dict size $elapsed] build-cycle bits"
}
for {set bit 0} {$bit < [dict size $elapsed]} {incr bit} {
  if {![dict exists $elapsed $bit]} {
    error "early drop: build-cycle bit $bit is missing"
  }
}
set bank_registers {}
foreach register {count_drop count_probe} {
  dict for {bank inst} [registers_matching "^g_bank\\\[(\[0-9\]+)\\\]\\.u_bank\\.$register\\\$_DFF_P_\$"] {
    dict set bank_registers $bank $register $inst
  }
}
set endpoints {}
foreach bank [lsort -integer [dict keys $banks]] {
  foreach register {count_drop count_probe} {
    if {![dict exists $bank_registers $bank $register]} {
      error "early drop: bank $bank has no register $register"
    }
    lappend endpoints [[dict get $bank_registers $bank $register] getName]/D
  }
}
foreach bit [lsort -integer [dict keys $elapsed]] {
  lappend endpoints [[dict get $elapsed $bit] getName]/D
}

set plain_endpoints [lmap endpoint $endpoints {string map {\\ {}} $endpoint}]

# Timing before, on release 1.1's parasitics
eco_timing_setup [env_required START_SPEF]

proc endpoint_report {endpoints} {
  set slacks {}
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    foreach {scene - -} [eco_scenes] {
      foreach side {max min} {
        set end [lindex [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
          -scenes $scene] 0]
        dict set slacks $endpoint $scene $side [format %.1f [eco_time [$end slack]]]
      }
    }
  }
  return $slacks
}

proc worst_report {} {
  set worst {}
  foreach {scene - -} [eco_scenes] {
    set_mode $scene
    foreach side {max min} {
      set end [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack -scenes $scene] 0]
      dict set worst $scene $side [format %.1f [eco_time [$end slack]]]
    }
  }
  return $worst
}

set slacks_before [endpoint_report $endpoints]
set worst_before [worst_report]

# Early drop in each bank
# drop = bucket_full && (probe == last || table_full). Synthesis made the
# probe-count side an OR of the compare_probe_count flops' QN outputs
# (notlast), which feeds only the count_drop and count_probe gates. notlast
# AND the flag's QN takes its place there, so the new term stays off the
# compare path behind bucket_full.
global_route -start_incremental
foreach bank [lsort -integer [dict keys $banks]] {
  set drop_gate [[net_driver [pin_net [dict get $bank_registers $bank count_drop] D]] getInst]
  set not_last NULL
  foreach iterm [$drop_gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cone [net_cone [$iterm getNet] 4]
    if {$cone eq ""} {
      continue
    }
    lassign $cone registers gates
    set probe_bits [lsearch -all -inline -regexp [lmap register $registers {lindex $register 0}] \
      "^g_bank\\\[$bank\\\]\\.u_bank\\.compare_probe_count\\\[\[0-7\]\\\]\\\$_DFF_P_\$"]
    if {[llength $registers] == 8 && [llength $probe_bits] == 8
        && [lsort -unique [lmap register $registers {lindex $register 1}]] eq "QN"
        && [lsearch -not -regexp [lmap gate $gates {[$gate getMaster] getName}] {^OR[2-5]x}] < 0} {
      set not_last [$iterm getNet]
    }
  }
  if {$not_last eq "NULL"} {
    error "early drop: bank $bank's count_drop gate has no input that ORs the probe count's QN outputs"
  }

  # Every load of notlast must reach count_drop or count_probe within two gates.
  set targets [lmap register {count_drop count_probe} {[dict get $bank_registers $bank $register] getName}]
  foreach load [net_loads $not_last] {
    set reached 0
    set nets [list [[$load getInst] findITerm Y]]
    for {set depth 0} {$depth < 2 && !$reached} {incr depth} {
      set next {}
      foreach output $nets {
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        foreach sink [net_loads [$output getNet]] {
          if {[[$sink getInst] getName] in $targets && [[$sink getMTerm] getName] eq "D"} {
            set reached 1
          }
          lappend next [[$sink getInst] findITerm Y]
        }
      }
      set nets $next
    }
    if {!$reached} {
      error "early drop: bank $bank's notlast [$not_last getName] also feeds [[$load getInst] getName]"
    }
  }

  set loads [net_loads $not_last]
  set gated [new_net early_drop_bank${bank}_not_last]
  move_loads $loads $gated
  set flag [pin_net [dict get $banks $bank] QN]
  new_cell AND2x2_ASAP7_75t_R early_drop_bank${bank}_not_full [list A $not_last B $flag] $gated
  puts "early drop: bank $bank, notlast [$not_last getName] AND table_full QN [$flag getName] now drives\
    [join [lmap load $loads {expr {"[[$load getInst] getName]/[[$load getMTerm] getName]"}}] {, }]"
}

# Saturating build-cycle count
# The count loads 3 at the header, holds outside the build and counts up in
# it. At all ones only the count's increment gives bit 0 a next value of 0,
# so saturate = all ones AND NOT next[0], and every bit's next value ORs it in.
set inverted_bits [lmap bit [lsort -integer [dict keys $elapsed]] {pin_net [dict get $elapsed $bit] QN}]
set any_zero [or_tree $inverted_bits early_drop_elapsed_any_zero]
set next_low [pin_net [dict get $elapsed 0] D]
set saturate [new_net early_drop_elapsed_saturate]
new_cell NOR2x2_ASAP7_75t_R early_drop_elapsed_full [list A $any_zero B $next_low] $saturate
foreach bit [lsort -integer [dict keys $elapsed]] {
  set flop [dict get $elapsed $bit]
  set next [pin_net $flop D]
  set held [new_net early_drop_elapsed_next_$bit]
  move_loads [list [$flop findITerm D]] $held
  new_cell OR2x2_ASAP7_75t_R early_drop_elapsed_clamp_$bit [list A $next B $saturate] $held
}
puts "early drop: [llength $new_cells] cells added, [dict size $touched_nets] nets touched"

# Placement
# Every start cell stays where it is. Each new cell takes the place of fill
# near the pins that it connects, in a run of fill that leaves no one-site
# gap, since the one-site filler is withdrawn. Only the fill under the new
# cell is removed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_patterns $fill_masters

proc is_fill {inst} {
  global fill_patterns
  if {![string match FILLER_* [$inst getName]]} {
    return 0
  }
  foreach pattern $fill_patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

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

proc connected_point {inst} {
  global new_cells
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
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
    error "early drop: [$inst getName] connects to no placed pin"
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
      # Run of abutting fill from start
      set end $start
      while {$end + 1 < $count && [lindex $cells [expr {$end + 1}] 3]
             && [lindex $cells [expr {$end + 1}] 0] == [lindex $cells $end 1]} {
        incr end
      }
      set run_left [lindex $cells $start 0]
      set run_right [lindex $cells $end 1]
      if {$run_right - $run_left >= $width} {
        set target [expr {$tx - $width / 2}]
        for {set x $run_left} {$x + $width <= $run_right} {incr x $site_width} {
          set fills {}
          set left {}
          set right {}
          for {set k $start} {$k <= $end} {incr k} {
            lassign [lindex $cells $k] x0 x1 inst
            if {$x1 > $x && $x0 < $x + $width} {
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
      }
      set start $end
    }
  }
  return $best
}

set removed_cells {}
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
    error "early drop: no run of fill near [$inst getName] takes it"
  }
  lassign $span cost y x fills
  foreach fill $fills {
    lappend removed_cells [list [plain_name $fill] [[$fill getMaster] getName]]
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
  puts [format "early drop: %s %s at %.3f %.3f, %.2f um from its pins, in place of %d fill cells" \
    [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
    [microns [expr {abs($x + $width / 2 - $tx) + abs($y + $row_height / 2 - $ty)}]] [llength $fills]]
}
check_placement -verbose
write_db $out_dir/early_drop_place.odb

# Routing of the touched nets
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
repair_antennas
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $out_dir/early_drop_drc.rpt
check_antennas

# Fill of the gaps left beside the new cells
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
write_db $out_dir/early_drop_route.odb

# Run record
set channel [open $out_dir/early_drop_removed.txt w]
puts $channel "# start cells removed by the early-drop ECO: name and master"
foreach entry $removed_cells {
  puts $channel [join $entry \t]
}
close $channel
puts "early drop: cells added [expr {[llength $new_cells] + [llength $refill]}]\
  ([llength $new_cells] logic, [llength $refill] fill), removed [llength $removed_cells] (fill)"
puts "early drop: nets rerouted [dict size $touched_nets]: [join [lsort [dict keys $touched_nets]] { }]"

# Timing after, on the new layout's parasitics
set spef [extract_signoff_parasitics early_drop_extract]
read_eco_parasitics $spef

# Mending
# Release 1.1 left nothing below the margins, so what misses now is the
# change's. Each miss gets a faster Vt of a gate on its path, from the
# endpoint back, which keeps every footprint and wire as routed. Registers
# keep their cells, as the clock tree was balanced on them. The touched
# endpoints are mended up to release 1.1's worst setup slack, not to the
# margin alone, because the build count's endpoints read 5.7 ps less in flat
# timing at the top than in the partition.
set flow_setup_margin $eco_setup_margin
set eco_setup_margin [tcl::mathfunc::max $eco_setup_margin [tcl::mathfunc::min \
  {*}[lmap {scene - -} [eco_scenes] {dict get $worst_before $scene max}]]]
set eco_changes {}
set eco_left {}
for {set eco_round 1} {$eco_round <= 20} {incr eco_round} {
  set misses [eco_misses]
  report_eco_timing $eco_round
  set mended 0
  set eco_left {}
  foreach miss $misses {
    lassign $miss kind scene slack endpoint cells
    set side [expr {$kind eq "hold" ? "min" : "max"}]
    set step [expr {$kind eq "hold" ? -1 : 1}]
    set slack_now [endpoint_slack $endpoint $side]
    if {$kind eq "setup" && $slack_now >= $flow_setup_margin && [string map {\\ {}} $endpoint] ni $plain_endpoints} {
      continue
    }
    if {$kind in {setup hold} && $slack_now >= [margin_of $kind]} {
      continue
    }
    set swapped 0
    if {$kind in {setup hold}} {
      foreach inst $cells {
        if {[is_register $inst]} {
          continue
        }
        set master [vt_neighbour $inst $step]
        if {$master ne "NULL" && [try_swap $inst $master $kind swap $endpoint $slack_now]} {
          set swapped 1
          break
        }
      }
    }
    if {$swapped} {
      incr mended
    } else {
      lappend eco_left $miss
    }
  }
  puts "early drop: mending round $eco_round, [llength $misses] endpoints below the margins, $mended mended"
  if {$mended == 0} {
    break
  }
}
set eco_setup_margin $flow_setup_margin
write_eco_report $eco_left
save_stage early_drop
foreach miss $eco_left {
  lassign $miss kind scene slack endpoint
  puts "early drop: left [format %.1f $slack] ps of $kind at $endpoint in $scene"
}

set slacks_after [endpoint_report $endpoints]
set worst_after [worst_report]

set channel [open $out_dir/early_drop_timing.tsv w]
puts $channel [join {endpoint scene setup_before setup_after hold_before hold_after} \t]
foreach endpoint $endpoints {
  foreach {scene - -} [eco_scenes] {
    set row [list $endpoint $scene]
    foreach side {max min} {
      lappend row [dict get $slacks_before $endpoint $scene $side] [dict get $slacks_after $endpoint $scene $side]
    }
    puts $channel [join $row \t]
  }
}
close $channel
foreach {scene - -} [eco_scenes] {
  foreach {side kind} {max setup min hold} {
    set before [tcl::mathfunc::min {*}[lmap endpoint $endpoints {dict get $slacks_before $endpoint $scene $side}]]
    set after [tcl::mathfunc::min {*}[lmap endpoint $endpoints {dict get $slacks_after $endpoint $scene $side}]]
    puts "early drop: $scene $kind, touched endpoints $before -> $after ps, whole partition\
      [dict get $worst_before $scene $side] -> [dict get $worst_after $scene $side] ps"
  }
}
puts "early drop: cells resized [llength $eco_changes] (Vt swaps in place)"
puts "early drop: done in [expr {[clock seconds] - $started}] s"
