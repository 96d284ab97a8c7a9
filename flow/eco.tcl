# ECO rounds on a routed database, timed on sign-off's parasitics

# Extraction
# The layout tool's own extraction read 16% more capacitance on the median
# net than sign-off's, so the rounds extract in OpenROAD with sign-off's rules,
# from a DEF, since OpenROAD can't read the layout tool's database.
proc extract_signoff_parasitics {name} {
  global out_dir flow_dir platform_dir
  set def $out_dir/$name.def
  set spef $out_dir/eco.spef
  write_def $def
  set started [clock seconds]
  exec env DEF=$def SPEF=$spef LEFS=[join [lef_files]] PLATFORM_DIR=$platform_dir \
    openroad -exit -no_init -no_splash -threads 1 $flow_dir/extract.tcl > $out_dir/$name.log 2>@1
  file delete $def
  puts "eco: extracted $spef in [expr {[clock seconds] - $started}] s"
  return $spef
}

# Routed database, with the libraries of both corners read and no scene yet
proc load_eco_design {stage} {
  global out_dir platform_dir signal_layers clock_layers
  set_thread_count [env_value THREADS 8]
  foreach corner [timing_corners] {
    foreach lib [liberty_files $corner] {
      read_liberty $lib
    }
  }
  read_db $out_dir/$stage.odb
  source $platform_dir/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set ::clock_tree_built 1
  set_dont_use [withdrawn_cells]
}

# Timing as sign-off does it
# Sign-off times each mode and corner in a session of its own. Here each pair
# is a mode of the timer with one scene, named MODE_CORNER (func_slow).
proc eco_scenes {} {
  global eco_modes
  set scenes {}
  foreach mode $eco_modes {
    foreach corner [timing_corners] {
      lappend scenes ${mode}_[corner_name $corner] $mode $corner
    }
  }
  return $scenes
}

# The constraints take the register nearest the mean clock arrival as the
# reference of the port delays, over every scene that the timer holds.
# Sign-off holds one, so while a scene's constraints are read the timer's
# list of scenes is cut to that one. The parasitics are read before the
# constraints and again after them, as sign-off reads them. Each mode reads
# its constraints only once, since a second read would add a second delay on
# another reference.
proc eco_timing_setup {spef} {
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  foreach {scene mode corner} [eco_scenes] {
    set_mode $scene
    define_scene $scene -mode $scene -liberty [liberty_files $corner]
    read_spef -corner $scene $spef
    set ::SIGNOFF_MODE $mode
    rename ::sta::scenes ::sta::every_scene
    proc ::sta::scenes {} [list lmap each [::sta::every_scene] "if {\[\$each name\] ne {$scene}} continue; set each"]
    set failed [catch {read_sdc [env_required SDC]} message]
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
    if {$failed} {
      error "eco: constraints of $scene: $message"
    }
    set_propagated_clock [all_clocks]
  }
  unset ::SIGNOFF_MODE

  # The timer keeps the reduced nets that it built while the constraints
  # asked for arrivals, which the port loads set later don't reach, so the
  # parasitics are read again.
  read_eco_parasitics $spef
}

proc read_eco_parasitics {spef} {
  foreach {scene mode corner} [eco_scenes] {
    read_spef -corner $scene $spef
  }
}

# Pins in ps and fF from here on
proc eco_time {seconds} {
  return [expr {$seconds * 1e12}]
}

# Misses
# Each miss is {kind scene slack pin path}, where path lists the cells of the
# data path from the endpoint back to the launching register.
proc eco_misses {} {
  global eco_setup_margin eco_hold_margin
  set misses {}
  foreach {scene - -} [eco_scenes] {
    set_mode $scene
    foreach {kind side margin} [list setup max $eco_setup_margin hold min $eco_hold_margin] {
      set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack -scenes $scene]
      foreach end $ends {
        lappend misses [list $kind $scene [eco_time [$end slack]] [get_full_name [$end pin]] [path_cells $end]]
      }
    }
    foreach {kind check} {slew -max_slew capacitance -max_capacitance} {
      foreach pin [limit_violators $check $scene] {
        lappend misses [list $kind $scene 0 [get_full_name $pin] [list [$pin instance]]]
      }
    }
  }
  return $misses
}

proc path_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [$pin instance]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
    if {[sta::is_clock $pin]} {
      break
    }
  }
  return $cells
}

# Drivers over a slew or capacitance limit, by the limit report
proc limit_violators {check scene} {
  sta::redirect_string_begin
  report_check_types $check -violators -no_line_splits -scenes $scene
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [sta::pin_direction $pin] eq "output"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Worst slack at every pin of an instance, over all modes and scenes
proc instance_slack {inst side} {
  set worst 1e30
  foreach {mode - -} [eco_scenes] {
    set_mode $mode
    foreach pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_$side]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Masters
# A cell's name is FUNCTIONxDRIVE_ASAP7_75t_VT. Vt swaps keep the footprint and
# the pins, so the wires stand. Sizes change the footprint.
proc master_parts {name} {
  if {[regexp {^(\w+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} {
    return [list $function $drive $vt]
  }
  return {}
}

proc usable_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [is_withdrawn $name] || [llength [get_lib_cells -quiet */$name]] == 0} {
    return NULL
  }
  return $master
}

# Vt flavours from the slowest, of those whose Liberty the flow reads
proc eco_vts {} {
  set vts {}
  foreach vt {RVT LVT SLVT} {
    if {$vt in [env_value VTS {RVT LVT}]} {
      lappend vts [string map {VT {}} $vt]
    }
  }
  return $vts
}

proc vt_neighbour {inst step} {
  set db_inst [sta::sta_to_db_inst $inst]
  lassign [master_parts [[$db_inst getMaster] getName]] function drive vt
  if {$function eq ""} {
    return NULL
  }
  set vts [eco_vts]
  set index [expr {[lsearch -exact $vts $vt] + $step}]
  if {$index < 0 || $index >= [llength $vts]} {
    return NULL
  }
  return [usable_master ${function}x${drive}_ASAP7_75t_[lindex $vts $index]]
}

# Sizes of the same function and Vt, by drive
proc size_neighbour {inst step} {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  lassign [master_parts [$master getName]] function drive vt
  if {$function eq ""} {
    return NULL
  }
  set sizes {}
  foreach candidate [[$master getLib] getMasters] {
    lassign [master_parts [$candidate getName]] other_function other_drive other_vt
    if {$other_function ne $function || $other_vt ne $vt || [usable_master [$candidate getName]] eq "NULL"} {
      continue
    }
    lappend sizes [list [string map {p . f {}} $other_drive] [$candidate getName] $candidate]
  }
  set sizes [lsort -real -index 0 $sizes]
  set index [expr {[lsearch -exact -index 1 $sizes [$master getName]] + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return NULL
  }
  return [lindex $sizes $index 2]
}

# Moves
# A move is kept only if the miss it was made for gets better and every pin
# of the cell keeps its margin on the other side. The timer sees the new cell
# on the extracted wires at once.
proc try_swap {inst master kind move endpoint slack} {
  global eco_setup_margin eco_hold_margin eco_changes eco_round
  set db_inst [sta::sta_to_db_inst $inst]
  set old [$db_inst getMaster]
  set other [expr {$kind eq "hold" ? "max" : "min"}]
  set other_margin [expr {$kind eq "hold" ? $eco_setup_margin : $eco_hold_margin}]
  set side [expr {$kind eq "hold" ? "min" : "max"}]
  set before_other [instance_slack $inst $other]
  if {![$db_inst swapMaster $master]} {
    return 0
  }
  set after [endpoint_slack $endpoint $side]
  set after_other [instance_slack $inst $other]
  if {$after <= $slack || ($after_other < $other_margin && $after_other < $before_other)} {
    $db_inst swapMaster $old
    return 0
  }
  lappend eco_changes [list $eco_round $kind $move [$db_inst getName] [$old getName] [$master getName] $endpoint \
    [format %.1f $slack] [format %.1f $after]]
  return 1
}

proc endpoint_slack {name side} {
  set worst 1e30
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports $name]
  }
  foreach {mode - -} [eco_scenes] {
    set_mode $mode
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Mends one miss, by Vt first, then by size, and tells what it took: swap,
# size or nothing. A sized cell is left where it is for legalization.
proc mend_miss {miss} {
  global eco_resized
  lassign $miss kind mode slack endpoint cells
  set slack_now [endpoint_slack $endpoint [expr {$kind eq "hold" ? "min" : "max"}]]
  if {$kind in {setup hold} && $slack_now >= [margin_of $kind]} {
    return done
  }
  set vt_step [expr {$kind eq "hold" ? -1 : 1}]
  set size_step [expr {$kind eq "hold" ? -1 : 1}]

  # Vt swaps along the path
  if {$kind in {setup hold}} {
    foreach inst $cells {
      set master [vt_neighbour $inst $vt_step]
      if {$master ne "NULL" && [try_swap $inst $master $kind swap $endpoint $slack_now]} {
        return swap
      }
    }
  }

  # Sizes along the path
  foreach inst $cells {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] || [is_register $inst]} {
      continue
    }
    set master [size_neighbour $inst $size_step]
    if {$master ne "NULL" && [try_swap $inst $master $kind size $endpoint $slack_now]} {
      lappend eco_resized [sta::sta_to_db_inst $inst]
      return size
    }
  }
  return none
}

proc margin_of {kind} {
  global eco_setup_margin eco_hold_margin
  return [expr {$kind eq "hold" ? $eco_hold_margin : $eco_setup_margin}]
}

# Flops, latches and clock gates keep their size, so that the clock tree's
# loads stay as they were balanced.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[[sta::sta_to_db_inst $inst] getMaster] getName]]
}

# Hold buffer
# A miss that no swap or size mends gets a buffer in front of its endpoint,
# where the endpoint has the setup slack for it.
proc add_hold_buffer {endpoint} {
  global eco_hold_buffer eco_buffer_setup_cost eco_setup_margin eco_changes eco_round eco_buffers
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] == 0 || [endpoint_slack $endpoint max] < $eco_setup_margin + $eco_buffer_setup_cost} {
    return 0
  }
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set index [llength $eco_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_hold_buffer] eco_hold_$eco_round\_$index]
  set new_net [odb::dbNet_create $block eco_hold_net_$eco_round\_$index]
  lassign [iterm_point $iterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lappend eco_buffers $buffer
  lappend eco_changes [list $eco_round hold buffer [$buffer getName] - $eco_hold_buffer $endpoint - -]
  return 1
}

# Physical changes
# Resized and new cells are legalized, and each net on a cell that moved or
# changed its footprint loses its wires and is routed again.
proc route_eco_changes {placed_before new_buffers} {
  global eco_resized signal_layers out_dir fill_masters
  set touched {}
  foreach inst [concat $eco_resized $new_buffers] {
    dict set touched [$inst getName] 1
  }

  # Only new and resized cells move where they can. If they can't, the
  # neighbours move too.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {legalize_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "eco: legalizing the new and resized cells alone failed ($message), so their neighbours move too"
    legalize_placement
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne [$inst getLocation]} {
      dict set touched $name 1
    }
  }
  set nets {}
  dict for {name _} $touched {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] cells moved or resized, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $out_dir/eco_drc.rpt
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}

# Fill
# The route stage fills with the three-site tap cell too, under the filler's
# name prefix, which remove_fillers leaves in place. Both kinds go, and the
# well taps of the floorplan stay.
set fill_masters {FILLER_ASAP7_75t_* TAPCELL_WITH_FILLER_ASAP7_75t_*}

proc remove_fill {} {
  global fill_masters
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach pattern $fill_masters {
      if {[string match $pattern $master]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "eco: $removed fill cells removed"
}

proc placed_locations {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Rounds
# A round extracts, times both modes at both corners, and mends each miss.
# Swaps need no routing. Sizes and buffers are legalized and routed at the
# end of the round. The rounds stop when nothing is missed, when a round
# mends nothing, or after eco_rounds.
proc run_eco {} {
  global eco_rounds eco_changes eco_round eco_resized eco_buffers out_dir
  set eco_changes {}
  set eco_buffers {}
  set eco_left {}
  for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
    set spef [extract_signoff_parasitics eco_round$eco_round]
    if {$eco_round == 1} {
      eco_timing_setup $spef
    } else {
      read_eco_parasitics $spef
    }
    set misses [eco_misses]
    report_eco_timing $eco_round
    puts "eco: round $eco_round, [llength $misses] misses below margin"
    if {[llength $misses] == 0} {
      break
    }

    set eco_resized {}
    set round_buffers [llength $eco_buffers]
    set placed_before [placed_locations]
    set physical 0
    set mended 0
    set eco_left {}
    foreach miss $misses {
      set result [mend_miss $miss]
      if {$result eq "none" && [lindex $miss 0] eq "hold" && [add_hold_buffer [lindex $miss 3]]} {
        set result buffer
      }
      if {$result in {size buffer}} {
        if {!$physical} {
          remove_fill
          global_route -start_incremental
          set physical 1
        }
      }
      if {$result ne "none"} {
        incr mended
      } else {
        lappend eco_left $miss
      }
    }
    puts "eco: round $eco_round mended $mended, left [llength $eco_left]"
    if {$physical} {
      route_eco_changes $placed_before [lrange $eco_buffers $round_buffers end]
    }
    if {$mended == 0} {
      break
    }
  }
  write_eco_report $eco_left
  return [llength $eco_changes]
}

proc report_eco_timing {round} {
  foreach {scene - -} [eco_scenes] {
    set_mode $scene
    set worst {}
    foreach side {max min} {
      set end [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack -scenes $scene] 0]
      lappend worst [expr {$end eq "" ? "none" : [format %.1f [eco_time [$end slack]]]}]
    }
    puts "eco: round $round, $scene: setup [lindex $worst 0] ps, hold [lindex $worst 1] ps"
  }
}

proc write_eco_report {left} {
  global eco_changes out_dir
  set channel [open $out_dir/eco_changes.tsv w]
  puts $channel [join {round miss move instance from to endpoint slack_before slack_after} \t]
  foreach change $eco_changes {
    puts $channel [join $change \t]
  }
  foreach miss $left {
    lassign $miss kind mode slack pin
    puts $channel [join [list - $kind left - - - $pin [format %.1f $slack] -] \t]
  }
  close $channel
  if {[llength $eco_changes] == 0 && [llength $left] == 0} {
    puts "eco: nothing is missed below the margins, and nothing was changed"
  } else {
    puts "eco: [llength $eco_changes] changes, [llength $left] misses left, in $out_dir/eco_changes.tsv"
    foreach change $eco_changes {
      puts "eco: [join $change { }]"
    }
  }
}
