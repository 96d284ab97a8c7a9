# Timing of one corner and mode across the partition boundary

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/strip.tcl

set session [env_required SESSION]
set view [env_required VIEW]
set mode [env_required MODE]
set partition_master [env_value PARTITION lre_partition]
set name [env_value NAME ${session}_${view}_$mode]
if {$session ni {flat views partition}} {
  error "SESSION is flat, views or partition, not $session"
}
set_thread_count [env_value THREADS 4]

# Libraries of the corner
# LIB_FILES holds the cells and memories of the corner, and for views the
# partition's timing view too.
foreach lib [env_required LIB_FILES] {
  read_liberty $lib
}

# Netlists
# The design is linked from Liberty alone, for timing only. In flat the
# partition's netlist gives the module of its four instances.
if {$session eq "partition"} {
  read_verilog [env_required PARTITION_NETLIST]
  set design $partition_master
} else {
  read_verilog [env_required TOP_NETLIST]
  if {$session eq "flat"} {
    read_verilog [env_required PARTITION_NETLIST]
  }
  set design lre_top
}
if {![link_design -no_black_boxes $design]} {
  error "$design does not link: a cell of its netlists is in no library read"
}

set partitions {}
if {$session ne "partition"} {
  set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition_master" *] {get_full_name $cell}]]
  if {[llength $partitions] != $partition_count} {
    error "found [llength $partitions] instances of $partition_master, not $partition_count"
  }
}

# Scope of a pin or instance: the partition that holds it, or the design
proc pin_scope {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return [expr {$::session eq "partition" ? "all" : "top"}]
}

# Parasitics
# The top's file holds its own nets, which end at the partitions' pins, and
# each partition's file is read again below its instance.
if {$session eq "partition"} {
  read_spef [env_required PARTITION_SPEF]
} else {
  read_spef [env_required TOP_SPEF]
}
if {$session eq "flat"} {
  foreach partition $partitions {
    read_spef -path $partition [env_required PARTITION_SPEF]
  }
}
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "report_parasitic_annotation gave no counts:\n$text"
}
if {$unannotated > 0 || $partial > 0} {
  error "$unannotated drivers without parasitics and $partial with only part of them"
}

# Constraints of the mode
# The mode is chosen by the variable that the constraints read. The hand-off
# constraints name the reference register of the port delays, so the flat
# design keeps the one that the top chose with its partitions as views.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [env_required SDC]
set_propagated_clock [all_clocks]

if {$session eq "flat"} {
  # The partition's constraints give its memories twice the cell derate,
  # because they have a typical view only. The top's constraints name only
  # the top's memories.
  set memories [get_cells -quiet -hierarchical -filter "is_memory == 1" *]
  set partition_memories {}
  foreach memory $memories {
    if {[pin_scope [get_full_name $memory]] ne "top"} {
      lappend partition_memories $memory
    }
  }
  if {[llength $partition_memories] > 0} {
    set_timing_derate -cell_delay -early 0.90 $partition_memories
    set_timing_derate -cell_delay -late 1.10 $partition_memories
  }

  # A partition's pins are hierarchical in the flat design, so no path ends
  # at them, and the func cut to its scan_in pins matches nothing there. The
  # same cut is made through the pins instead.
  if {$mode eq "func"} {
    foreach partition $partitions {
      set_false_path -through [get_pins $partition/scan_in*]
    }
  }
}

# Session and its input files, at the head of each report
proc report_head {path} {
  global session view mode design
  set report [open $path w]
  puts $report "session\t$session\t$view\t$mode\t$design"
  foreach input {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
    if {$session eq "partition" && [string match TOP_* $input]} {
      continue
    }
    puts $report "input\t$input\t[env_required $input]"
  }
  return $report
}

set report [report_head $out_dir/$name.tsv]
puts $report "partitions\t[llength $partitions]"

# Whole design
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  if {$worst > 1e20} {
    error "no $check check is timed"
  }
  set total [sta::total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  puts $report [format "%s\t%.1f\t%.1f\t%d" $check $worst $total $failing]
}

# The scopes that a path passes, in order
proc path_route {path} {
  set route {}
  foreach point [get_property $path points] {
    set scope [pin_scope [get_full_name [get_property $point pin]]]
    if {[lindex $route end] ne $scope} {
      lappend route $scope
    }
  }
  return [join $route >]
}

proc path_record {kind check path} {
  return [format "%s\t%s\t%.1f\t%s\t%s\t%s" $kind $check [get_property $path slack] [path_route $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach {check delay} {setup max hold min} {
  set paths [sta::find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  puts $report [path_record worst $check [lindex $paths 0]]
}

# Paths into and out of the partitions
# A path that enters a partition passes one of its input pins. As a view,
# the partition ends such a path at the pin, and starts one at its clock pin.
proc boundary_paths {partition direction delay count} {
  global session
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    if {[get_property $pin direction] eq $direction && [llength [get_property $pin clocks]] == 0} {
      lappend pins $pin
    }
  }
  set options [list -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {$session eq "flat"} {
    return [sta::find_timing_paths -through $pins {*}$options]
  } elseif {$direction eq "input"} {
    return [sta::find_timing_paths -to $pins {*}$options]
  }
  return [sta::find_timing_paths -from [get_cells $partition] {*}$options]
}

set crossings {setup {} hold {}}
foreach partition $partitions {
  foreach direction {input output} {
    foreach {check delay} {setup max hold min} {
      set paths [boundary_paths $partition $direction $delay 10]
      if {[llength $paths] == 0} {
        puts $report "boundary\t$partition\t$direction\t$check\tnone"
        continue
      }
      puts $report [path_record boundary\t$partition\t$direction $check [lindex $paths 0]]
      foreach path $paths {
        dict lappend crossings $check [list [get_property $path slack] $path]
      }
    }
  }
}

# Worst paths across a boundary, each once
dict for {check paths} $crossings {
  set seen {}
  foreach entry [lsort -real -index 0 $paths] {
    set path [lindex $entry 1]
    set key [get_full_name [get_property $path startpoint]]>[get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    puts $report [path_record crossing $check $path]
    if {[dict size $seen] == 10} {
      break
    }
  }
}
close $report

# Clock insertion delay
# Each clock pin is taken at the mean of its early and late arrival, so that
# the derates cancel. A register on the falling edge is measured from the
# clock's fall.
if {[env_value CLOCKS 0]} {
  set register_pins {}
  set memory_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_memory]} {
      dict set memory_pins [get_full_name $pin] $pin
    } else {
      lappend register_pins $pin
    }
  }
  # A memory's write clock has no check of its own in some views, so the
  # clock pins of the memories are taken from the clock network too.
  foreach memory [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
    foreach pin [get_pins -of_objects $memory] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        dict set memory_pins [get_full_name $pin] $pin
      }
    }
  }
  set memory_pins [dict values $memory_pins]

  # The partitions' clock pins, in flat. A port's own arrival leaves out
  # its driving cell, so the ports are not measured.
  set clock_pins {}
  if {[llength $partitions] > 0} {
    foreach pin [get_pins -of_objects [get_cells $partitions]] {
      if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0} {
        lappend clock_pins $pin
      }
    }
  }
  set falling {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
      dict set falling [get_full_name $pin] [sta::time_sta_ui [lindex [$clock waveform] 1]]
    }
  }

  set figures {}
  set unclocked {}
  set shared {}
  foreach {kind pins} [list register $register_pins memory $memory_pins clock_pin $clock_pins] {
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} {
        lappend unclocked $pin_name
        continue
      }
      if {[llength $clocks] > 1} {
        lappend shared $pin_name
        continue
      }
      if {[dict exists $falling $pin_name]} {
        set early [get_property $pin arrival_min_fall]
        set late [get_property $pin arrival_max_fall]
        set edge [dict get $falling $pin_name]
      } else {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set edge 0.0
      }
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
        error "$pin_name has no clock arrival"
      }
      set latency [expr {($early + $late) / 2.0 - $edge}]
      set clock_name [get_name [lindex $clocks 0]]
      set scopes [list [pin_scope $pin_name]]
      if {$kind ne "clock_pin"} {
        lappend scopes all
      }
      foreach scope [lsort -unique $scopes] {
        set key [list $clock_name $scope $kind]
        if {![dict exists $figures $key]} {
          dict set figures $key [list 0 $latency $latency $pin_name $pin_name]
        }
        lassign [dict get $figures $key] count least most least_pin most_pin
        if {$latency < $least} {
          set least $latency
          set least_pin $pin_name
        }
        if {$latency > $most} {
          set most $latency
          set most_pin $pin_name
        }
        dict set figures $key [list [incr count] $least $most $least_pin $most_pin]
      }
    }
  }
  if {[llength $unclocked] > 0} {
    error "[llength $unclocked] clock pins carry no clock, such as [lindex $unclocked 0]"
  }
  if {[llength $shared] > 0} {
    error "[llength $shared] clock pins carry more than one clock, such as [lindex $shared 0]"
  }
  foreach clock [all_clocks] {
    if {![dict exists $figures [list [get_name $clock] all register]]} {
      error "clock [get_name $clock] reaches no register"
    }
  }

  set report [report_head $out_dir/${name}_clocks.tsv]
  dict for {key values} $figures {
    lassign $values count least most least_pin most_pin
    puts $report [format "clock\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%s\t%s" {*}$key $count $least $most $least_pin $most_pin]
  }
  close $report
}
