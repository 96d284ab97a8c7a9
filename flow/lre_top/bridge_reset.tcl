# The APB bridge's response and acknowledge across a core reset, as a gate change on the routed top

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco.tcl
source $flow_dir/eco_gates.tcl

set started [clock seconds]

# Release 1.2's routed top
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

# Touched registers
set bridge u_apb_bridge
set responses [registers_matching "^$bridge\\.response_data\\\[(\[0-9\]+)\\\]\\\$_DFFE_PP_\$"]
if {[dict size $responses] != 32} {
  error "bridge reset: found [dict size $responses] response data bits"
}
set error_flop [register_named "$bridge.response_error\$_DFFE_PP_"]
set acknowledge [register_named "$bridge.acknowledge\$_DFFE_PP_"]
set reset_flop [register_named "$bridge.core_reset_n\$_DFF_P_"]
set request_flop [register_named "$bridge.u_request_sync.sync_stage2\$_DFF_P_"]
set stale_flop [register_named "$bridge.request_stale\$_DFFE_PP_"]
set done_flop [register_named "$bridge.access_done\$_DFF_P_"]

set endpoints {}
foreach bit [lsort -integer [dict keys $responses]] {
  lappend endpoints [[dict get $responses $bit] getName]/D
}
lappend endpoints [$error_flop getName]/D [$acknowledge getName]/D
set plain_endpoints [lmap endpoint $endpoints {string map {\\ {}} $endpoint}]

# Timing before, on release 1.2's parasitics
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

# Shared terms
# Every register here has only QN. The old next states stay as they are and
# the new gates sit between them and the registers' D pins. In reset the
# old next state of a response bit and of the acknowledge is 0, and of the
# error 1.
global_route -start_incremental
set in_reset [pin_net $reset_flop QN]
set request_low [pin_net $request_flop QN]
set not_stale [pin_net $stale_flop QN]
set acknowledge_low [pin_net $acknowledge QN]
set not_done [pin_net $done_flop QN]

# Answer age
# Three new scan flops count the cycles since the acknowledge rose, up to 7:
# next = acknowledge & (age + 1, or 7 once all ones). They take the error
# flop's clock and scan enable.
set age_names {}
set age_flops {}
set age_low {}
foreach bit {0 1 2} {
  set name [string map {response_data answer_age} [[dict get $responses $bit] getName]]
  set flop [odb::dbInst_create $block [usable SDFHx2_ASAP7_75t_R] $name]
  foreach pin {CLK SE} {
    [$flop findITerm $pin] connect [pin_net $error_flop $pin]
    touch_net [pin_net $error_flop $pin]
  }
  set low [new_net bridge_reset_age_low_$bit]
  [$flop findITerm QN] connect $low
  touch_net $low
  lappend new_cells $flop
  lappend age_flops $flop
  lappend age_low $low
  lappend age_names [plain_name $flop]
}
lassign $age_low age0_low age1_low age2_low
set age_full [new_net bridge_reset_age_full]
new_cell NOR3x1_ASAP7_75t_R bridge_reset_age_full_gate [list A $age0_low B $age1_low C $age2_low] $age_full
set acknowledge_high [new_net bridge_reset_acknowledge_high]
new_cell INVx1_ASAP7_75t_R bridge_reset_acknowledge_high_gate [list A $acknowledge_low] $acknowledge_high
set carry_low [new_net bridge_reset_age_carry_low]
new_cell OR2x2_ASAP7_75t_R bridge_reset_age_carry_low_gate [list A $age0_low B $age1_low] $carry_low
set count_1 [new_net bridge_reset_age_count_1]
new_cell XOR2x1_ASAP7_75t_R bridge_reset_age_count_1_gate [list A $age1_low B $age0_low] $count_1
set count_2 [new_net bridge_reset_age_count_2]
new_cell XOR2x1_ASAP7_75t_R bridge_reset_age_count_2_gate [list A $age2_low B $carry_low] $count_2
foreach bit {0 1 2} count [list $age0_low $count_1 $count_2] {
  set next [new_net bridge_reset_age_next_$bit]
  new_cell OA21x2_ASAP7_75t_R bridge_reset_age_next_${bit}_gate [list A1 $count A2 $age_full B $acknowledge_high] $next
  [[lindex $age_flops $bit] findITerm D] connect $next
}

# The counter's flops join the error flop's chain right after it, and the
# chain's next element now takes the last of them.
set chains_in [env_required START_CHAINS]
set channel [open $chains_in]
set chain_rows [split [string trimright [read $channel] \n] \n]
close $channel
set error_name [plain_name $error_flop]
set error_row -1
foreach row $chain_rows {
  incr error_row
  if {[lindex [split $row \t] 3] eq $error_name} {
    break
  }
}
if {[lindex [split [lindex $chain_rows $error_row] \t] 3] ne $error_name} {
  error "bridge reset: $error_name is on no chain in $chains_in"
}
lassign [split [lindex $chain_rows $error_row] \t] error_chain error_position
set next_row [lindex $chain_rows [expr {$error_row + 1}]]
lassign [split $next_row \t] next_chain next_position next_kind next_name
if {$next_chain ne $error_chain || $next_kind ne "flop"} {
  error "bridge reset: the element after $error_name on chain $error_chain is not a flop: $next_row"
}
set next_flop NULL
foreach inst [$block getInsts] {
  if {[plain_name $inst] eq $next_name} {
    set next_flop $inst
    break
  }
}
if {$next_flop eq "NULL"} {
  error "bridge reset: no instance $next_name"
}
set error_low [pin_net $error_flop QN]
set next_scan [pin_net $next_flop SI]
if {[$next_scan getName] eq [$error_low getName]} {
  set hop [$next_flop findITerm SI]
} else {
  set hop NULL
  foreach iterm [$next_scan getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set hop [[$iterm getInst] findITerm A]
    }
  }
  if {$hop eq "NULL" || [[$hop getNet] getName] ne [$error_low getName]} {
    error "bridge reset: $next_name's scan input is not driven by $error_name"
  }
}
touch_net $error_low
$hop disconnect
$hop connect [lindex $age_low 2]
[[lindex $age_flops 0] findITerm SI] connect $error_low
[[lindex $age_flops 1] findITerm SI] connect [lindex $age_low 0]
[[lindex $age_flops 2] findITerm SI] connect [lindex $age_low 1]
set chain_rows [linsert $chain_rows [expr {$error_row + 1}] \
  {*}[lmap name $age_names {format "%s\t0\tflop\t%s" $error_chain $name}]]
set channel [open $out_dir/scan_chains.tsv w]
set position 0
set previous_chain ""
foreach row $chain_rows {
  if {[string index $row 0] eq "#"} {
    puts $channel $row
    continue
  }
  set fields [split $row \t]
  if {[lindex $fields 0] ne $previous_chain} {
    set position 0
    set previous_chain [lindex $fields 0]
  }
  puts $channel [join [lreplace $fields 1 1 $position] \t]
  incr position
}
close $channel
puts "bridge reset: [join $age_names {, }] on chain $error_chain after $error_name, before $next_name"

# A reset withdraws an answer in its first seven cycles:
# withdraw = in reset && acknowledge && age != 7
set withdraw [new_net bridge_reset_withdraw]

# stale_answer = request && !acknowledge && stale && !done, the branch that
# answers a request left over from a reset
set request_stale [new_net bridge_reset_request_stale]
new_cell NOR2x1_ASAP7_75t_R bridge_reset_request_stale_gate [list A $request_low B $not_stale] $request_stale
set stale_answer [new_net bridge_reset_stale_answer]
new_cell AND3x1_ASAP7_75t_R bridge_reset_stale_answer_gate \
  [list A $request_stale B $acknowledge_low C $not_done] $stale_answer

# Response bits, in four groups by place, each with its own copies of the
# running reset and of NOT stale_answer, so that no net drives more than
# nine pins
set bits [lsort -integer [dict keys $responses]]
set placed {}
foreach bit $bits {
  lassign [iterm_point [[dict get $responses $bit] findITerm D]] x y
  lappend placed [list $bit $x $y]
}
set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
set groups 4
set group_size [expr {([llength $placed] + $groups - 1) / $groups}]
set running_nets {}
for {set group 0} {$group < $groups} {incr group} {
  set running [new_net bridge_reset_running_$group]
  new_cell INVx2_ASAP7_75t_R bridge_reset_running_${group}_gate [list A $in_reset] $running
  if {$group == 0} {
    new_cell NOR3x1_ASAP7_75t_R bridge_reset_withdraw_gate [list A $running B $acknowledge_low C $age_full] $withdraw
  }
  set cleared [new_net bridge_reset_cleared_$group]
  new_cell OR2x2_ASAP7_75t_R bridge_reset_cleared_${group}_gate [list A $running B $withdraw] $cleared
  set keep [new_net bridge_reset_keep_$group]
  new_cell NAND3x1_ASAP7_75t_R bridge_reset_keep_${group}_gate \
    [list A $request_stale B $acknowledge_low C $not_done] $keep
  lappend running_nets $running

  # D = running ? old & keep : Q & !withdraw, as
  # OAI21(running | withdraw, QN, NAND2(old, keep)), since old is 0 in reset
  # and withdraw is 0 outside it
  foreach entry [lrange $placed [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]] {
    set bit [lindex $entry 0]
    set flop [dict get $responses $bit]
    lassign [cut_input $flop D bridge_reset_response_$bit] old next
    set masked [new_net bridge_reset_response_masked_$bit]
    new_cell NAND2x1_ASAP7_75t_R bridge_reset_response_mask_${bit}_gate [list A $old B $keep] $masked
    new_cell OAI21x1_ASAP7_75t_R bridge_reset_response_${bit}_gate \
      [list A1 $cleared A2 [pin_net $flop QN] B $masked] $next
  }
}

# Error: D = running ? old | stale_answer : Q | withdraw, as
# OR2(OAI21(running, QN, OAI21(old, stale_answer, running)), withdraw)
lassign [cut_input $error_flop D bridge_reset_error] old next
set masked [new_net bridge_reset_error_masked]
set held [new_net bridge_reset_error_held]
set running [lindex $running_nets end]
new_cell OAI21x1_ASAP7_75t_R bridge_reset_error_mask_gate [list A1 $old A2 $stale_answer B $running] $masked
new_cell OAI21x1_ASAP7_75t_R bridge_reset_error_gate [list A1 $running A2 [pin_net $error_flop QN] B $masked] $held
new_cell OR2x2_ASAP7_75t_R bridge_reset_error_withdraw_gate [list A $held B $withdraw] $next

# Acknowledge: in reset it falls only with the request, so
# D = old | (!running && acknowledge && request), and old is 0 in reset
lassign [cut_input $acknowledge D bridge_reset_acknowledge] old next
set held [new_net bridge_reset_acknowledge_held]
new_cell NOR3x1_ASAP7_75t_R bridge_reset_acknowledge_held_gate \
  [list A $running B $acknowledge_low C $request_low] $held
new_cell OR2x2_ASAP7_75t_R bridge_reset_acknowledge_gate [list A $old B $held] $next
puts "bridge reset: [llength $new_cells] cells added, [dict size $touched_nets] nets touched"

# Placement and routing
set removed_cells [place_in_fill "bridge reset"]
check_placement -verbose
write_db $out_dir/bridge_reset_place.odb
set refill [route_touched bridge_reset]
write_db $out_dir/bridge_reset_route.odb

# Run record
set channel [open $out_dir/bridge_reset_removed.txt w]
puts $channel "# start cells removed by the bridge-reset ECO: name and master"
foreach entry $removed_cells {
  puts $channel [join $entry \t]
}
close $channel
puts "bridge reset: cells added [expr {[llength $new_cells] + [llength $refill]}]\
  ([llength $new_cells] logic, [llength $refill] fill), removed [llength $removed_cells] (fill)"
puts "bridge reset: nets rerouted [dict size $touched_nets]: [join [lsort [dict keys $touched_nets]] { }]"

# Timing after, on the new layout's parasitics
set spef [extract_signoff_parasitics bridge_reset_extract]
read_eco_parasitics $spef

# Mending
# Release 1.2 left nothing below the margins, so what misses now is the
# change's. Each miss gets a faster Vt of a gate on its path, from the
# endpoint back, which keeps every footprint and wire as routed. Registers
# keep their cells, as the clock tree was balanced on them.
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
  puts "bridge reset: mending round $eco_round, [llength $misses] endpoints below the margins, $mended mended"
  if {$mended == 0} {
    break
  }
}
write_eco_report $eco_left
save_stage bridge_reset
foreach miss $eco_left {
  lassign $miss kind scene slack endpoint
  puts "bridge reset: left [format %.1f $slack] ps of $kind at $endpoint in $scene"
}

set slacks_after [endpoint_report $endpoints]
set worst_after [worst_report]

set channel [open $out_dir/bridge_reset_timing.tsv w]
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
    puts "bridge reset: $scene $kind, touched endpoints $before -> $after ps, whole top\
      [dict get $worst_before $scene $side] -> [dict get $worst_after $scene $side] ps"
  }
}
puts "bridge reset: cells resized [llength $eco_changes] (Vt swaps in place)"
puts "bridge reset: done in [expr {[clock seconds] - $started}] s"
