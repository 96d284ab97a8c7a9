# Layout steps shared by the partition and the top

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc env_required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the layout flow needs the make variable $name"
  }
  return $::env($name)
}

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir [env_value PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set out_dir [env_required OUT]
file mkdir $out_dir

# Kit files
proc lef_files {} {
  global platform_dir macro_masters extra_lefs
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lef/$master.lef
  }
  return [concat $files $extra_lefs]
}

# Timing corners
# Setup is repaired at SS and hold at SS and FF, so a stage loads both
# corners. A session that names LIB_CORNER (a partition's timing view) loads
# that one alone.
proc timing_corners {} {
  set corner [env_value LIB_CORNER ""]
  if {$corner ne ""} {
    return [list $corner]
  }
  return {SS FF}
}

proc corner_name {corner} {
  return [dict get {SS slow TT typical FF fast} $corner]
}

proc liberty_files {corner} {
  global platform_dir macro_masters view_libs
  if {[info exists ::env(LIB_FILES)] && $::env(LIB_FILES) ne ""} {
    return $::env(LIB_FILES)
  }
  set files {}
  foreach vt [env_value VTS {RVT LVT}] {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  if {[dict exists $view_libs $corner]} {
    lappend files [dict get $view_libs $corner]
  }
  return $files
}

proc read_corners {} {
  set corners [timing_corners]
  if {[llength $corners] == 1} {
    foreach lib [liberty_files [lindex $corners 0]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}[lmap corner $corners {corner_name $corner}]
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner [corner_name $corner] $lib
    }
  }
}

# Withdrawn cells, one name or pattern a line
proc withdrawn_cells {} {
  set path [env_required DONT_USE]
  set channel [open $path]
  set cells {}
  foreach line [split [read $channel] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend cells $line
    }
  }
  close $channel
  if {[llength $cells] == 0} {
    error "$path lists no withdrawn cell"
  }
  return $cells
}

# Constraints
# The constraints take their mode from ::SIGNOFF_MODE, and func without it.
# scan_en is left free, so that repair sees the scan paths beside the
# functional ones and mends hold on both. It changes only between modes, so
# its own paths are cut. Scan data only shifts at the slow shift clock, so
# in func setup into the scan inputs of flops and partitions is cut too,
# except in the timing views, which the level above times in shift at its
# own period.
proc read_constraints {} {
  read_sdc [env_required SDC]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  if {[info exists ::block_views]} {
    return
  }
  set scan_inputs [concat [get_pins -quiet */SI] [get_pins -quiet */scan_in*]]
  if {[llength $scan_inputs] > 0 && ![info exists ::SIGNOFF_MODE]} {
    set_false_path -setup -to $scan_inputs
  }

  # Scan ports in func
  # func cuts the paths from scan_in and to scan_out, which shift times. A
  # hold check does not depend on the period, so the cuts are taken back for
  # hold, and each repair mends the shift paths' hold under func's setup.
  # Repair in shift itself would pad functional paths up to the slow shift
  # clock's setup, which func then misses.
  unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
  unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
  set block_scan_inputs [get_pins -quiet */scan_in*]
  if {[llength $block_scan_inputs] > 0} {
    unset_path_exceptions -hold -to $block_scan_inputs
  }
}

# Hold repair
# Hold on a path from an input rests on the gap between the latency of the
# register that the port delays count from and that of the capturing one.
# Both move with extraction, and sign-off may take another register as the
# reference, so a second pass takes the inputs to arrive input_hold_margin
# earlier than the constraints give. It runs apart from the first, because
# the repair takes back all it did for ends whose fix costs setup that it
# can't win back, which the reset input's ends do. The constraints are read
# again at the end, so that reports show them as given.
proc repair_hold {margin} {
  global input_hold_margin
  repair_timing -hold -hold_margin $margin
  add_input_hold_margin $input_hold_margin
  repair_timing -hold -hold_margin $margin
  read_constraints
  set_propagated_clock [all_clocks]
}

# The reference register is found again here, on the same wires as when the
# constraints were read, so it is the same one. Inputs whose paths are all
# cut are left as they are.
proc add_input_hold_margin {margin} {
  set ports_of {}
  foreach port [all_inputs] {
    set paths [sta::find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {[llength $paths] > 0} {
      dict lappend ports_of [get_name [sta::get_property [lindex $paths 0] startpoint_clock]] $port
    }
  }
  dict for {clock ports} $ports_of {
    set_input_delay {*}[at_mean_arrival $clock] -min -add_delay [expr {-$margin}] $ports
    puts "input hold margin: [llength $ports] inputs on $clock, $margin ps"
  }
}

proc report_mode_timing {mode} {
  foreach corner [timing_corners] {
    puts "$mode setup and hold at [corner_name $corner]:"
    report_checks -path_delay max -scenes [corner_name $corner] -format slack_only -digits 1
    report_checks -path_delay min -scenes [corner_name $corner] -format slack_only -digits 1
  }
}

# Timing in shift, with func's constraints read back after it
proc report_shift_timing {} {
  set ::SIGNOFF_MODE shift
  read_constraints
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  report_mode_timing shift

  unset ::SIGNOFF_MODE
  read_constraints
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# Stage databases
# Behind the clock tree the port delays count from the mean clock arrival at
# the registers, which the constraints measure once ::clock_tree_built is set.
proc load_design {stage} {
  global design signal_layers clock_layers platform_dir out_dir
  set_thread_count [env_value THREADS 8]
  read_corners
  if {$stage eq "netlist"} {
    foreach lef [lef_files] {
      read_lef $lef
    }
    read_verilog [env_required NETLIST]
    link_design $design
  } else {
    read_db $out_dir/$stage.odb
  }
  source $platform_dir/setRC.tcl
  # Clock wires are estimated on M5, where the tree is routed, not at the
  # platform's average of all layers.
  set_wire_rc -clock -layer M5
  if {$stage ne "netlist"} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  }
  # Behind the tree the port delays take the register nearest the mean clock
  # arrival as their reference, which is only found on estimated wires. A
  # stage that changes the wires reads the constraints again.
  if {$stage in {cts route eco}} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
  }
  read_constraints
  if {$stage in {cts route eco}} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use [withdrawn_cells]
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
}

# Timing of a stage
# The log gets the summary, the stage's reports the worst paths of every
# group, and STAGE_paths.txt a line a failing path for the RTL owners.
proc report_stage_timing {stage} {
  global out_dir flow_dir
  puts "timing after $stage:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_mode_timing func
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 1 > $out_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 1 > $out_dir/${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 100 -slack_max 0 -format json > $out_dir/${stage}_setup.json
  exec [env_value PYTHON python3] $flow_dir/path_summary.py \
    $out_dir/${stage}_setup.json > $out_dir/${stage}_paths.txt
  report_shift_timing
}

# Centre of an instance pin, in database units
proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Geometry helpers, in microns
proc snap {value grid {direction nearest}} {
  set steps [expr {double($value) / $grid}]
  switch $direction {
    down    { set steps [expr {floor($steps + 1e-6)}] }
    up      { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {round($steps * $grid * 1000) / 1000.0}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_size {master} {
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# The first integer that the pattern captures in the name, or an error
proc name_index {inst pattern} {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp -- $pattern $name -> index]} {
    error "no index matches '$pattern' in $name"
  }
  return [scan $index %d]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Keep-out recorded on the instance, so that the DEF carries it
proc set_halo {inst left bottom right top} {
  odb::dbBox_create $inst [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
}

# Core area that the placed cells will take, with each plain flop counted at
# the size of its scan twin because the flops are swapped after the floorplan.
proc placed_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set twin [$db findMaster SDFHx[expr {max($drive, 2)}]_ASAP7_75t_$vt]
      if {$twin ne "NULL"} {
        set master $twin
      }
    }
    lassign [master_size $master] width height
    set area [expr {$area + $width * $height}]
  }
  return $area
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Picture of a stage, drawn from its DEF, at so many microns a pixel
proc write_image {stage resolution} {
  global out_dir
  foreach lef [lef_files] {
    read_lef $lef
  }
  read_def $out_dir/$stage.def
  save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out_dir/$stage.png
}

# One-site gaps
# The only one-site filler is withdrawn, so a gap of one site could not be
# filled. Each is closed by moving the cells that abut it on one side by a
# site, which widens the next gap on that side. Where fixed cells hem in both
# sides, one of the cells takes a footprint one site wider instead, and where
# none can, the cells on one side move away by a site to leave two.
proc close_single_site_gaps {} {
  set block [ord::get_db_block]
  set cells_of {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      dict lappend cells_of [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
    }
  }
  set closed 0
  set left_open 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    if {![dict exists $cells_of [$row_box yMin]]} {
      continue
    }
    set items [list [list [$row_box xMin] [$row_box xMin] {}]]
    foreach entry [lsort -integer -index 0 [dict get $cells_of [$row_box yMin]]] {
      set box [[lindex $entry 1] getBBox]
      if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
        lappend items [list [$box xMin] [$box xMax] [lindex $entry 1]]
      }
    }
    lappend items [list [$row_box xMax] [$row_box xMax] {}]
    for {set i 1} {$i < [llength $items]} {incr i} {
      if {[lindex $items $i 0] - [lindex $items [expr {$i - 1}] 1] != $site} {
        continue
      }
      lassign [abutting_run $items $i 1 -$site] right right_gap
      lassign [abutting_run $items [expr {$i - 1}] -1 $site] left left_gap
      if {$right_gap > 0} {
        set items [shift_cells $items $right -$site]
      } elseif {$left_gap > 0} {
        set items [shift_cells $items $left $site]
      } elseif {[llength [set widened [widen_in_run $items $right $left $site]]] > 0} {
        set items $widened
      } elseif {[llength [set opened [open_to_two_sites $items $i $site]]] > 0} {
        set items $opened
      } else {
        incr left_open
        set neighbours [lmap k [list [expr {$i - 1}] $i] {
          expr {[lindex $items $k 2] eq "" ? "row end" : [[lindex $items $k 2] getName]}
        }]
        puts [format "one-site gap at %.3f %.3f between %s" [microns [lindex $items $i 0]] \
          [microns [$row_box yMin]] [join $neighbours " and "]]
        continue
      }
      incr closed
    }
  }
  puts "one-site gaps: $closed closed, $left_open left"
  return [list $closed $left_open]
}

# The movable cells that abut one another from item start in the direction
# step, where each can move by shift, and the gap that follows them (0 before
# a fixed cell or a row end). A cell of a placement group moves only within
# its region.
proc abutting_run {items start step shift} {
  set run {}
  set k $start
  while {1} {
    set inst [lindex $items $k 2]
    if {$inst eq "" || [$inst getPlacementStatus] ne "PLACED" || ![stays_in_region $inst $shift $shift]} {
      return [list $run 0]
    }
    lappend run $k
    set next [expr {$k + $step}]
    if {$step > 0} {
      set gap [expr {[lindex $items $next 0] - [lindex $items $k 1]}]
    } else {
      set gap [expr {[lindex $items $k 0] - [lindex $items $next 1]}]
    }
    if {$gap > 0} {
      return [list $run $gap]
    }
    set k $next
  }
}

# Items with one cell of either run a site wider, moved into the gap, or none
proc widen_in_run {items right left site} {
  foreach k $right {
    if {[widen_by_site [lindex $items $k 2] $site -$site 0]} {
      set items [shift_cells $items [lrange $right 0 [lsearch $right $k]] -$site]
      lset items $k 1 [expr {[lindex $items $k 1] + $site}]
      return $items
    }
  }
  foreach k $left {
    if {[widen_by_site [lindex $items $k 2] $site 0 $site]} {
      set items [shift_cells $items [lrange $left 0 [expr {[lsearch $left $k] - 1}]] $site]
      lset items $k 1 [expr {[lindex $items $k 1] + $site}]
      return $items
    }
  }
  return {}
}

# Items with the cells on one side of the gap at item i moved away by a site,
# where the gap at the far end of them is closed by it or stays two sites or
# more, or none
proc open_to_two_sites {items i site} {
  foreach {start step} [list $i 1 [expr {$i - 1}] -1] {
    lassign [abutting_run $items $start $step [expr {$step * $site}]] run gap
    if {[llength $run] > 0 && ($gap == $site || $gap >= 3 * $site)} {
      return [shift_cells $items $run [expr {$step * $site}]]
    }
  }
  return {}
}

# Whether the cell, with its left and right edges moved so far, is still
# inside the region of its placement group, if it has one
proc stays_in_region {inst left right} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return 1
  }
  set box [$inst getBBox]
  foreach area [[$group getRegion] getBoundaries] {
    if {[$box xMin] + $left >= [$area xMin] && [$box xMax] + $right <= [$area xMax]
        && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      return 1
    }
  }
  return 0
}

proc shift_cells {items indices shift} {
  foreach k $indices {
    lassign [lindex $items $k] x0 x1 inst
    $inst setLocation [expr {$x0 + $shift}] [lindex [$inst getLocation] 1]
    lset items $k [list [expr {$x0 + $shift}] [expr {$x1 + $shift}] $inst]
  }
  return $items
}

# Detailed placement without one-site gaps
# The placer is run again after every round of closing, because it keeps its
# own copy of the rows and would fill around stale cell widths.
proc legalize_placement {} {
  for {set round 0} {$round < 4} {incr round} {
    detailed_placement
    lassign [close_single_site_gaps] closed left_open
    if {$closed == 0} {
      break
    }
  }
  if {$left_open > 0} {
    error "$left_open one-site gaps are left, which no approved filler fits"
  }
}

# Swaps a movable cell to the approved master of its function and Vt that is
# one site wider, where the wider cell, with its edges moved so far, stays in
# its region, and tells whether it did.
proc widen_by_site {inst site left right} {
  if {$inst eq "" || [$inst getPlacementStatus] ne "PLACED" || ![stays_in_region $inst $left $right]} {
    return 0
  }
  set master [$inst getMaster]
  if {![regexp {^(\w+?)x[0-9p]+_ASAP7_75t_(\w+)$} [$master getName] -> function vt]} {
    return 0
  }
  foreach candidate [[$master getLib] getMasters] {
    set name [$candidate getName]
    if {[$candidate getWidth] == [$master getWidth] + $site
        && [regexp "^${function}x\[0-9p\]+_ASAP7_75t_${vt}\$" $name] && ![is_withdrawn $name]} {
      return [$inst swapMaster $candidate]
    }
  }
  return 0
}

proc is_withdrawn {name} {
  foreach pattern [withdrawn_cells] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

source $flow_dir/scan.tcl
source $flow_dir/clock_tree.tcl

# Frozen outline
# The outline was frozen with the RTL. A knob on make's command line may move it
# for an experiment, and then only a warning is given.
proc check_frozen_outline {frozen width height} {
  lassign $frozen frozen_width frozen_height
  if {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001} {
    puts [format "floorplan: outline %.3f x %.3f um as frozen" $width $height]
    return
  }
  set message [format "outline %.3f x %.3f um differs from the frozen %.3f x %.3f um" \
    $width $height $frozen_width $frozen_height]
  foreach knob {UTILIZATION CORE_WIDTH REGION_WIDTH} {
    if {[info exists ::env($knob)] && $::env($knob) ne ""} {
      puts "floorplan: WARNING $message ($knob is set)"
      return
    }
  }
  error $message
}

# Threshold recovery
# Repair takes cells to LVT on paths that end with slack to spare. Each LVT
# cell outside the clock goes back to RVT, those with the most slack first,
# where the worst path through it keeps the given setup slack (ps).
proc instance_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach path [sta::find_timing_paths -through $pin -path_delay max -group_path_count 1] {
      set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
  }
  return $worst
}

proc recover_threshold_voltage {keep} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [string match ICG* $master] \
          || [regexp {^(clock_|clkbuf_|clkload)} [$inst getName]]} {
      continue
    }
    set twin [string replace $master end end R]
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [is_withdrawn $twin]} {
      continue
    }
    lappend candidates [list [instance_setup_slack $inst] $inst $master $twin]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack inst master twin
    if {$slack < $keep} {
      break
    }
    replace_cell [$inst getName] $twin
    if {[instance_setup_slack $inst] < $keep} {
      replace_cell [$inst getName] $master
      continue
    }
    incr swapped
  }
  puts "threshold recovery: $swapped of [llength $candidates] LVT cells back to RVT, with $keep ps kept"
}
