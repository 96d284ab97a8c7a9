# Hold slack of every endpoint of a level's last database, on one source of parasitics

if {![info exists ::env(LEVEL)] || $::env(LEVEL) eq ""} {
  error "the hold margin session needs the make variable LEVEL"
}
source [file join [file dirname [info script]] $::env(LEVEL) setup.tcl]
source $flow_dir/eco.tcl

set level $::env(LEVEL)
set source [env_required SOURCE]
if {$source ni {placement global_route extracted}} {
  error "SOURCE is placement, global_route or extracted, not $source"
}
set spef [env_value SPEF ""]
if {$source eq "extracted" && $spef ne "" && ![file isfile $spef]} {
  error "no SPEF at $spef"
}
set database [env_required DATABASE]
if {![file isfile $database]} {
  error "no database at $database"
}
set report_name [env_value NAME $source]
set pinned [env_value REFERENCES ""]
if {$pinned ne "" && ![file isfile $pinned]} {
  error "no session with reference registers at $pinned"
}
set started [clock seconds]

# Design
set_thread_count [env_value THREADS 4]
foreach corner [timing_corners] {
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
}
read_db $database
set ::clock_tree_built 1

proc set_wire_values {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Global routes
# The route stage routed a placed design with the flow's constraints read on
# placement estimates, which tell the router the clock nets and the critical
# ones. Here that happens in the session's first mode, which the first of
# sign-off's modes replaces below, constraints and all. The detailed wires
# and the fill go first, and nothing is saved.
if {$source eq "global_route"} {
  set_wire_values
  estimate_parasitics -placement
  read_constraints
  set_propagated_clock [all_clocks]
  remove_fill
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -congestion_report_file $out_dir/congestion.rpt
}

# Scenes
# Each mode and corner of sign-off is a timer mode with one scene, as in the
# ECO. The wire values are set once the scenes exist, because they reach only
# the scenes that do.
foreach {scene mode corner} [eco_scenes] {
  set_mode $scene
  define_scene $scene -mode $scene -liberty [liberty_files $corner]
}
set_wire_values

# Extraction, as the ECO extracts a round
if {$source eq "extracted" && $spef eq ""} {
  set spef [extract_signoff_parasitics hold_margins]
}

# Parasitics of the source
proc set_parasitics {} {
  global source spef
  switch $source {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      estimate_parasitics -global_routing
    }
    extracted {
      foreach {scene - -} [eco_scenes] {
        read_spef -corner $scene $spef
      }
    }
  }
}

# Constraints
# Every source reads sign-off's constraints the way the ECO does: one mode at a
# time, with the timer's list of scenes cut to that mode's scene while the
# port delays choose their reference register, on wires that are already set.
# The parasitics are set again afterwards, since the timer keeps the nets that
# it reduced before the port loads were known.
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_parasitics
foreach {scene mode corner} [eco_scenes] {
  set_mode $scene
  set ::SIGNOFF_MODE $mode
  rename ::sta::scenes ::sta::every_scene
  proc ::sta::scenes {} [list lmap each [::sta::every_scene] "if {\[\$each name\] ne {$scene}} continue; set each"]
  set failed [catch {read_sdc [env_required SDC]} message]
  rename ::sta::scenes {}
  rename ::sta::every_scene ::sta::scenes
  if {$failed} {
    error "constraints of $scene: $message"
  }
  set_propagated_clock [all_clocks]
}
unset ::SIGNOFF_MODE
set_parasitics

# Parasitics of every driver
# The estimates leave out nets held at a constant, by a tie cell or by the
# mode's case analysis, and nets that drive nothing, such as an unused input.
proc held_or_unloaded {name} {
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $pin] == 0 && [llength [set port [get_ports -quiet $name]]] == 1} {
    set pin [sta::get_port_pin $port]
    set net [get_nets -quiet -of_objects $port]
  }
  if {[llength $pin] != 1} {
    return 0
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return 1
  }
  return [expr {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1}]
}

proc check_annotation {scene} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      error "unparsed line of the annotation report in $scene: $line"
    }
    if {![held_or_unloaded $name]} {
      lappend missing $name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text] || ![regexp {Found (\d+) partially unannotated drivers} $text]} {
    error "the annotation report of $scene gave no counts"
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] drivers without parasitics in $scene, such as [lindex $missing 0]"
  }
}

# Port delays of a mode, as the timer writes them out
proc port_delays {scene} {
  global out_dir
  set path $out_dir/$::report_name.$scene.sdc
  write_sdc -mode $scene $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  return [lsearch -all -inline -regexp [split $text \n] {^set_(input|output)_delay\s}]
}

# Reference registers
# Each port delay names the register that it counts from. A port delay
# without one would count from the ideal clock, and a second one for a clock
# would be a second set of delays.
proc port_references {scene} {
  set references {}
  foreach line [port_delays $scene] {
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
        || ![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      error "a port delay of $scene has no reference register: $line"
    }
    dict incr references [list $clock $pin]
  }
  if {[dict size $references] == 0} {
    error "no port delay in the constraints of $scene"
  }
  set clocks [lmap key [dict keys $references] {lindex $key 0}]
  if {[llength [lsort -unique $clocks]] < [llength $clocks]} {
    error "the port delays of $scene count from more than one register of a clock: [dict keys $references]"
  }
  return $references
}

# Reference registers of another session
# REFERENCES names the report of another session, whose registers then take
# the place of those that this source chose, so that the port delays count
# from the same registers under every source and only the wires differ. The
# delays are taken off and set again as written, with those registers.
proc reference_registers {path} {
  set channel [open $path]
  set registers {}
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set registers [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
    }
  }
  close $channel
  if {[dict size $registers] == 0} {
    error "$path names no reference register"
  }
  return $registers
}

proc pin_references {scene registers} {
  set delays {}
  set ports {}
  foreach line [port_delays $scene] {
    if {![regexp {^set_(input|output)_delay} $line -> direction]
        || ![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
        || ![regexp -- {\[get_ports \{([^\}]+)\}\]$} $line -> port]
        || ![regexp -indices -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> register_at]
        || ![dict exists $registers $scene $clock]} {
      error "no reference register of the other session for this port delay of $scene: $line"
    }
    dict set ports [list $direction $clock $port] 1
    lappend delays [string replace $line {*}$register_at [dict get $registers $scene $clock]]
  }
  foreach key [dict keys $ports] {
    lassign $key direction clock port
    unset_${direction}_delay -clock $clock [get_ports $port]
  }
  foreach line $delays {
    eval $line
  }
}

# Endpoint classes
# Shift hops end at the scan input of a flop or at a lockup latch. A check at
# a clock gate's enable counts with the registers.
proc endpoint_class {end} {
  global lockup_latch
  set pin [$end pin]
  if {[$pin is_top_level_port]} {
    return output
  }
  if {[$end is_gated_clock]} {
    return other
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[info exists ::partition_master] && $master eq $::partition_master} {
      return partition
    }
    return macro
  }
  if {[$end check_role] ne "hold"} {
    return other
  }
  set terminal [[[sta::sta_to_db_pin $pin] getMTerm] getName]
  if {[string match SDF* $master] && $terminal eq "SI"} {
    return shift
  }
  if {$master eq $lockup_latch && [string match scan_lockup_* [$inst getName]]} {
    return shift
  }
  if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master]} {
    return register
  }
  return other
}

# Worst hold slack of each endpoint, in ps, and its class
proc hold_ends {scene args} {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
      -scenes $scene {*}$args] {
    set name [get_full_name [$end pin]]
    set slack [eco_time [$end slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "$name has no hold slack in $scene"
    }
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
      dict set worst $name [list [endpoint_class $end] $slack]
    }
  }
  return $worst
}

# Report
set report [open $out_dir/$report_name.tsv.next w]
puts $report "source\t$source\t$level\t$database\t[expr {$source eq "extracted" ? $spef : "-"}]"
if {$pinned ne ""} {
  set registers [reference_registers $pinned]
  puts $report "pinned\t$pinned"
}
foreach {scene mode corner} [eco_scenes] {
  set_mode $scene
  if {$pinned ne ""} {
    pin_references $scene $registers
  }
  check_annotation $scene
  dict for {key count} [port_references $scene] {
    puts $report "reference\t$scene\t[join $key \t]\t$count"
  }

  set ends [hold_ends $scene]
  if {[dict size $ends] == 0} {
    error "no hold check is timed in $scene"
  }
  dict for {name entry} $ends {
    puts $report [format "end\t%s\t%s\t%s\t%.3f" $scene [lindex $entry 0] $name [lindex $entry 1]]
  }

  # Paths from the inputs, which repair gives input_hold_margin more
  set from_inputs [hold_ends $scene -from [all_inputs -no_clocks]]
  dict for {name entry} $from_inputs {
    puts $report [format "input\t%s\t%s\t%s\t%.3f" $scene [lindex $entry 0] $name [lindex $entry 1]]
  }
  set worst [lindex [lsort -real [lmap entry [dict values $ends] {lindex $entry 1}]] 0]
  puts [format "hold margins: %s %s, %d endpoints, %d from inputs, worst hold %.1f ps" \
    $source $scene [dict size $ends] [dict size $from_inputs] $worst]
}
puts $report "done\t[expr {[clock seconds] - $started}]"
close $report
file rename -force $out_dir/$report_name.tsv.next $out_dir/$report_name.tsv
puts "hold margins: wrote $out_dir/$report_name.tsv in [expr {[clock seconds] - $started}] s"
