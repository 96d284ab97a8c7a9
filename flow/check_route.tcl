# Check of a routed level for CI: layout, constraints and slack of one mode

if {![info exists ::env(LEVEL)] || $::env(LEVEL) eq ""} {
  error "the route check needs the make variable LEVEL"
}
source [file join [file dirname [info script]] $::env(LEVEL) setup.tcl]

set level $::env(LEVEL)
set mode [env_value MODE func]
set database [env_value DATABASE $out_dir/route.odb]
set report_dir [env_required REPORT_DIR]
file mkdir $report_dir

# The wiring check is particular to the router, so it comes from tools/.
source [env_required WIRING_CHECK]

# Pending list
# A failing item passes as OPEN when the first column of a row of the
# sign-off pending list matches its name, with * and ? as wildcards.
set pending_keys {}
set channel [open [env_value PENDING signoff/pending]]
foreach line [split [read $channel] \n] {
  if {[regexp {^([^\s#]\S*)} $line -> key]} {
    lappend pending_keys $key
  }
}
close $channel

set items [open $report_dir/items.txt w]
set failed 0
set judged 0

# An item that could not be judged fails whatever the pending list says.
proc judge {item passed detail {judged_fully 1}} {
  global level pending_keys items failed judged
  set name $level:$item
  set status [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed && $judged_fully} {
    foreach key $pending_keys {
      if {[string match $key $name]} {
        set status OPEN
        append detail " (pending $key)"
        break
      }
    }
  }
  if {$status eq "FAIL"} {
    incr failed
  }
  incr judged
  set line "$status $name $detail"
  puts $line
  puts $items $line
  flush $items
}

# An item whose check stops with an error fails with the error's first line.
proc attempt {item body} {
  if {[catch {uplevel 1 $body} message]} {
    set message [lindex [split $message \n] 0]
    if {[regexp {^[A-Z]+-[0-9]+$} $message]} {
      append message " (the session log has the message)"
    }
    judge $item 0 "could not run: $message" 0
    return 0
  }
  return 1
}

proc first_names {names {count 3}} {
  set shown [join [lrange $names 0 [expr {$count - 1}]] ", "]
  if {[llength $names] > $count} {
    append shown ", ..."
  }
  return $shown
}

proc count_of {count noun} {
  return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts -nonewline $channel [join $lines \n]
  if {[llength $lines] > 0} {
    puts $channel ""
  }
  close $channel
}

# Database and libraries
set_thread_count [env_value THREADS 4]
read_corners
read_db $database
set block [ord::get_db_block]
set fault_script [env_value FAULT_SCRIPT ""]
if {$fault_script ne ""} {
  # Faults planted by the check's own cases
  source $fault_script
}
puts "route check: $level, mode $mode, $database"

# The layout items do not depend on the constraints, so only the func
# session judges them.
if {$mode eq "func"} {

  # Placement
  attempt placement:legal {
    set unplaced {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
      }
    }
    set legal [expr {![catch {tee -quiet -variable placement_text \
      [list check_placement -verbose -report_file_name $report_dir/placement.rpt]}]}]
    if {[llength $unplaced] > 0} {
      judge placement:legal 0 "[count_of [llength $unplaced] instance] not placed: [first_names $unplaced]"
    } elseif {!$legal} {
      set faults [lsearch -all -inline -regexp [split $placement_text \n] {^\[(WARNING|ERROR)}]
      judge placement:legal 0 "check_placement failed: [join $faults {; }]"
    } else {
      judge placement:legal 1 "[llength [$block getInsts]] instances placed, check_placement clean"
    }
  }

  # Macros against the floorplan
  # The floorplan stage places every macro and fixes it, so each must still
  # have the origin and orientation that floorplan.def gives it.
  attempt macros {
    set macros [macro_instances]
    if {[llength $macros] == 0} {
      error "no macro in $database"
    }
    set def_path [env_value FLOORPLAN_DEF $out_dir/floorplan.def]
    set channel [open $def_path]
    set def_text [read $channel]
    close $channel
    if {![regexp -line {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $def_text -> def_units]} {
      error "$def_path has no UNITS line"
    }
    set masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
    set component "^\\s*-\\s+(\\S+)\\s+(?:[join $masters |])\\s+\\+\\s+(?:FIXED|PLACED|COVER)\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+(\\S+)"
    set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
    set planned {}
    foreach {-> name x y orient} [regexp -all -inline -line $component $def_text] {
      dict set planned [string map {\\ {}} $name] [list $x $y [dict get $def_orients $orient]]
    }
    unset def_text
    set units [$block getDbUnitsPerMicron]

    set loose {}
    set moved {}
    foreach inst $macros {
      set name [string map {\\ {}} [$inst getName]]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name [$inst getPlacementStatus]"
      }
      if {![dict exists $planned $name]} {
        lappend moved "$name not in the floorplan"
        continue
      }
      lassign [dict get $planned $name] x y orient
      set x [expr {round(double($x) * $units / $def_units)}]
      set y [expr {round(double($y) * $units / $def_units)}]
      lassign [$inst getLocation] at_x at_y
      if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
        lappend moved [format "%s at (%.3f, %.3f) %s, planned (%.3f, %.3f) %s" $name \
          [microns $at_x] [microns $at_y] [$inst getOrient] [microns $x] [microns $y] $orient]
      }
      dict unset planned $name
    }
    foreach name [dict keys $planned] {
      lappend moved "$name of the floorplan is missing"
    }
    judge macros:placed [expr {[llength $loose] == 0}] \
      [expr {[llength $loose] ? "[count_of [llength $loose] macro] not fixed: [first_names $loose]" : "[llength $macros] macros fixed"}]
    judge macros:floorplan [expr {[llength $moved] == 0}] \
      [expr {[llength $moved] ? "[count_of [llength $moved] macro] away from the floorplan: [first_names $moved 2]" : "origins and orientations as in [file tail $def_path]"}]

    set core [$block getCoreArea]
    set outside {}
    set boxes {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [string map {\\ {}} [$inst getName]]
      }
      lappend boxes [list [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    judge macros:inside [expr {[llength $outside] == 0}] \
      [expr {[llength $outside] ? "[count_of [llength $outside] macro] reaching out of the core: [first_names $outside]" : "all inside the core"}]

    set overlaps {}
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      lassign [lindex $boxes $i] name x0 y0 x1 y1
      for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
          lappend overlaps "$name and $other"
        }
      }
    }
    judge macros:overlap [expr {[llength $overlaps] == 0}] \
      [expr {[llength $overlaps] ? "[count_of [llength $overlaps] pair] overlapping: [first_names $overlaps 2]" : "no two overlap"}]
  }

  # Supply pins and grid
  attempt grid:pins {
    set loose {}
    set pins 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
          continue
        }
        incr pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          lappend loose [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    write_lines $report_dir/supply_pins.txt $loose
    if {$pins == 0} {
      error "no instance has a supply pin"
    }
    judge grid:pins [expr {[llength $loose] == 0}] \
      [expr {[llength $loose] ? "[llength $loose] of $pins supply pins on no net of their kind: [first_names $loose]" : "$pins supply pins connected"}]
  }

  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies [$net getName]
    }
  }
  if {[llength $supplies] == 0} {
    judge grid:nets 0 "no supply net"
  }
  foreach name $supplies {
    attempt grid:$name {
      set caught [catch {tee -quiet -variable grid_text \
        [list check_power_grid -net $name -error_file $report_dir/grid_$name.rpt]} result]
      if {$caught || $result != 1} {
        judge grid:$name 0 "check_power_grid failed, see $report_dir/grid_$name.rpt"
      } else {
        judge grid:$name 1 "check_power_grid: every shape connected"
      }
    }
  }

  # Routing
  # A net with a driver and a load must have a wire. The router's own wiring
  # check (tools/) finds opens and stray metal on the nets that have one.
  attempt routing:opens {
    set unrouted {}
    set signal_nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set drivers 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
          INPUT { incr drivers }
          OUTPUT { incr loads }
          INOUT { incr drivers; incr loads }
        }
      }
      if {$drivers == 0 || $loads == 0} {
        continue
      }
      incr signal_nets
      if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
      }
    }
    write_lines $report_dir/unrouted.txt $unrouted

    set opens {}
    set strays {}
    foreach fault [wiring_faults $report_dir/wiring.txt] {
      lassign $fault kind net where
      if {$kind eq "open"} {
        lappend opens $net
      } else {
        lappend strays "$kind on $net at $where"
      }
    }
    set opens [lsort -unique $opens]
    set detail "$signal_nets nets with a driver and a load"
    if {[llength $unrouted] > 0} {
      append detail ", [count_of [llength $unrouted] net] without a wire: [first_names $unrouted]"
    }
    if {[llength $opens] > 0} {
      append detail ", [llength $opens] open: [first_names $opens]"
    }
    judge routing:opens [expr {[llength $unrouted] + [llength $opens] == 0}] $detail
    judge routing:wiring [expr {[llength $strays] == 0}] \
      [expr {[llength $strays] ? "[count_of [llength $strays] fault]: [first_names $strays 2]" : "no dead end, ring or joint"}]
  }

  # Router DRC markers
  # The route stage has the router write its remaining violations, an empty
  # file when there are none. Each is an item by rule and layer.
  attempt routing:rules {
    set drc_path [env_value DRC_REPORT $out_dir/route_drc.rpt]
    set channel [open $drc_path]
    set lines [split [read $channel] \n]
    close $channel
    set markers {}
    set rule ""
    foreach line $lines {
      if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> rule]} {
        set rule [string map {" " _} $rule]
      } elseif {[regexp {^\s*bbox\s*=\s*(\(.*\))\s*on Layer\s+(\S+)\s*$} $line -> place layer]} {
        if {$rule eq ""} {
          error "a marker in $drc_path has no violation type: $line"
        }
        dict lappend markers rules/$rule/$layer $place
        set rule ""
      } elseif {![regexp {^\s*(srcs:|congestion information:|$)} $line]} {
        error "unread line in $drc_path: $line"
      }
    }
    if {$rule ne ""} {
      error "the last marker in $drc_path has no box"
    }
    if {[dict size $markers] == 0} {
      judge routing:rules 1 "no router violation in [file tail $drc_path]"
    }
    dict for {item places} $markers {
      judge routing:$item 0 "[count_of [llength $places] violation] in the router's report, first at [lindex $places 0]"
    }
  }
}

# Parasitics
# Extracted from the routed wires, as sign-off does, through a SPEF file
# that is dropped once read.
set extracted [attempt parasitics {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/$level.spef
  read_spef $report_dir/$level.spef
  file delete $report_dir/$level.spef
  judge parasitics 1 "extracted from the routed wires"
}]

# Constraints of the mode
# Delays are found once before the constraints are read, so that what the
# libraries warn of stays out of the constraints' messages. Any warning
# while the SDC is read fails it: a name that matches nothing, or a command
# left with an empty list.
sta::find_delays
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set sdc [env_required SDC]
set constrained [attempt sdc:unmatched/$mode {
  set caught [catch {tee -quiet -variable sdc_text [list read_sdc $sdc]} message]
  set lines [split $sdc_text \n]
  write_lines $report_dir/sdc_$mode.txt $lines
  set warnings [lsearch -all -inline -regexp $lines {^\s*(\[WARNING|\[ERROR|Warning|Error)}]
  set others [lsearch -all -inline -not -regexp $lines {^\s*(\[WARNING|\[ERROR|\[INFO|Warning|Error|$)}]
  if {$caught} {
    error "read_sdc stopped: $message"
  }
  set detail "[count_of [llength $warnings] warning] while [file tail $sdc] was read"
  if {[llength $warnings] > 0} {
    append detail ": [first_names $warnings 2]"
  }
  if {[llength $others] > 0} {
    append detail ", [count_of [llength $others] "other line"]: [first_names $others 1]"
  }
  judge sdc:unmatched/$mode [expr {[llength $warnings] + [llength $others] == 0}] $detail
}]
if {$constrained} {
  set_propagated_clock [all_clocks]
}

# Unconstrained endpoints
# The timer's list of untimed endpoints also holds inputs that drive
# nothing and pins that no timed path reaches in this mode, such as a scan
# input behind the func false paths or a reset synchronizer's D pin with
# hold cut. An endpoint counts when data reaches it along a path that no
# setup check ends. Every register clock pin must have a clock, and an input
# without a delay may only start paths that a path delay bounds, as the
# resets at the top do. The rest are listed in unconstrained_MODE.txt with
# the reason.
if {!$constrained} {
  judge constrained:endpoints/$mode 0 "not judged: the constraints were not read" 0
} else {
  attempt constrained:endpoints/$mode {
    tee -quiet -variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay}
    set listed {endpoints {} clocks {} inputs {}}
    set counts {endpoints 0 clocks 0 inputs 0}
    set section ""
    foreach line [split $setup_text \n] {
      if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        set section endpoints
        dict set counts $section $count
      } elseif {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        set section clocks
        dict set counts $section $count
      } elseif {[regexp {^Warning: There (?:are|is) (\d+) input ports? missing set_input_delay\.$} $line -> count]} {
        set section inputs
        dict set counts $section $count
      } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        dict lappend listed $section $name
      } elseif {[string trim $line] ne ""} {
        error "unread line of check_setup: $line"
      }
    }
    foreach section {endpoints clocks inputs} {
      if {[dict get $counts $section] != [llength [dict get $listed $section]]} {
        error "check_setup counts [dict get $counts $section] $section and lists [llength [dict get $listed $section]]"
      }
    }

    set unconstrained {}
    set aside {}
    set reasons {}
    foreach name [dict get $listed endpoints] {
      set object [get_ports -quiet $name]
      if {[llength $object] == 0} {
        set object [get_pins $name]
      }
      set reason "reached by no timed path"
      foreach path [find_timing_paths -to $object -unconstrained -path_delay max -endpoint_path_count 10] {
        set start [get_full_name [get_property $path startpoint]]
        if {![$path is_unconstrained]} {
          set reason "timed for setup only"
        } elseif {$start eq $name} {
          set reason "unread inputs"
        } else {
          set reason ""
          break
        }
      }
      if {$reason eq ""} {
        lappend unconstrained $name
        lappend reasons "$name: unconstrained"
      } else {
        dict incr aside $reason
        lappend reasons "$name: $reason"
      }
    }
    set unclocked [dict get $listed clocks]
    foreach name $unclocked {
      lappend reasons "$name: unclocked register pin"
    }
    set open_inputs {}
    foreach name [dict get $listed inputs] {
      set reason "inputs bounded without a delay"
      foreach path [find_timing_paths -from [get_ports $name] -unconstrained -path_delay max] {
        if {[$path is_unconstrained]} {
          set reason ""
        }
      }
      if {$reason eq ""} {
        lappend open_inputs $name
        lappend reasons "$name: input without a delay"
      } else {
        dict incr aside $reason
        lappend reasons "$name: $reason"
      }
    }
    write_lines $report_dir/unconstrained_$mode.txt $reasons

    set faults {}
    if {[llength $unconstrained] > 0} {
      lappend faults "[count_of [llength $unconstrained] "unconstrained endpoint"]: [first_names $unconstrained]"
    }
    if {[llength $unclocked] > 0} {
      lappend faults "[count_of [llength $unclocked] "register clock pin"] without a clock: [first_names $unclocked]"
    }
    if {[llength $open_inputs] > 0} {
      lappend faults "[count_of [llength $open_inputs] input] without a delay: [first_names $open_inputs]"
    }
    if {[llength $faults] > 0} {
      judge constrained:endpoints/$mode 0 [join $faults {; }]
    } else {
      set detail "every endpoint constrained, every register clocked, every input bounded"
      if {[dict size $aside] > 0} {
        append detail " (set aside from the timer's list: [join [lmap {reason count} $aside {format {%d %s} $count $reason}] {, }])"
      }
      judge constrained:endpoints/$mode 1 $detail
    }
  }
}

# Slack
# Setup at SS, hold at SS and FF. Ends at output ports and at asynchronous
# pins are items of their own, as in sign-off.
set checks {
  max SS {setup output_setup recovery}
  min SS {hold output_hold removal}
  min FF {hold output_hold removal}
}
set slack_lines {}
foreach {side corner kinds} $checks {
  foreach kind $kinds {
    set item slack:$kind/$mode/$corner
    if {!$extracted || !$constrained} {
      judge $item 0 "not judged: [expr {$extracted ? {the constraints were not read} : {no parasitics}}]" 0
      continue
    }
    attempt $item {
      set scene [corner_name $corner]
      if {![info exists worst($side,$corner)]} {
        set worst($side,$corner) {}
        foreach path [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] {
          lappend worst($side,$corner) [get_property $path slack]
        }
        set failing($side,$corner) {}
        foreach path [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
            -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
          set slack [get_property $path slack]
          if {$slack >= 0} {
            continue
          }
          set role [$path check_role]
          if {$role in {recovery removal}} {
            set end_kind $role
          } elseif {[$path is_output_delay]} {
            set end_kind output_[expr {$side eq "max" ? "setup" : "hold"}]
          } else {
            set end_kind [expr {$side eq "max" ? "setup" : "hold"}]
          }
          set from [get_full_name [get_property $path startpoint]]
          set to [get_full_name [get_property $path endpoint]]
          lappend failing($side,$corner) [list $end_kind $slack $from $to]
          lappend slack_lines [format "%s/%s/%s %.1f ps %s to %s" $end_kind $mode $corner $slack $from $to]
        }
      }
      set ends [lsearch -all -inline -index 0 $failing($side,$corner) $kind]
      if {[llength $ends] > 0} {
        lassign [lindex [lsort -real -index 1 $ends] 0] -> slack from to
        judge $item 0 [format "%s below 0, worst %.1f ps from %s to %s" [count_of [llength $ends] end] $slack $from $to]
      } elseif {$kind in {setup hold}} {
        if {[llength $worst($side,$corner)] == 0} {
          error "no timed path at $corner"
        }
        judge $item 1 [format "worst %+.1f ps" [tcl::mathfunc::min {*}$worst($side,$corner)]]
      } else {
        judge $item 1 "no end below 0"
      }
    }
  }
}
write_lines $report_dir/slack_$mode.txt $slack_lines

# Verdict
set verdict [expr {$failed ? "FAIL" : "PASS"}]
set line "ROUTE CHECK $verdict $level $mode: $failed of $judged items failed"
puts $line
puts $items $line
close $items
exit [expr {$failed ? 1 : 0}]
