# Worst slack of every stream hop along the strip, one corner a session

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/strip.tcl

set session [env_required SESSION]
set view [env_required VIEW]
if {$session ni {flat views}} {
  error "SESSION is flat or views, not $session"
}
set_thread_count [env_value THREADS 4]

# Design and parasitics, as flat_timing.tcl loads them
foreach lib [env_required LIB_FILES] {
  read_liberty $lib
}
read_verilog [env_required TOP_NETLIST]
if {$session eq "flat"} {
  read_verilog [env_required PARTITION_NETLIST]
}
if {![link_design -no_black_boxes lre_top]} {
  error "lre_top does not link: a cell of its netlists is in no library read"
}
read_spef [env_required TOP_SPEF]
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == lre_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != $partition_count} {
  error "found [llength $partitions] partitions, not $partition_count"
}
if {$session eq "flat"} {
  foreach partition $partitions {
    read_spef -path $partition [env_required PARTITION_SPEF]
  }
  set memories {}
  foreach memory [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
    if {[string match u_part* [get_full_name $memory]]} {
      lappend memories $memory
    }
  }
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [env_required SDC]
set_propagated_clock [all_clocks]

# Registers of the streams, by unit
# Slice j of partition p's streams is u_base_slice_pP[j] and u_hap_slice_pP[j], j = 0 next to the spine.
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^u_(base|hap)_slice_p(\d)\[(\d+)\]\.} $name -> stream partition slice]} {
    lappend units($stream,$partition,$slice) $cell
  } elseif {[regexp {^u_dispatch\[(\d)\]\.} $name -> partition]} {
    lappend units(dispatch,$partition) $cell
  } elseif {[string match u_merge.* $name]} {
    lappend units(merge) $cell
  }
}

# Paths end at the registers' D pins, which leaves out the scan path into SI that func times for hold
foreach key [array names units] {
  set data {}
  foreach pin [get_pins -of_objects $units($key)] {
    if {[string match */D [get_full_name $pin]]} {
      lappend data $pin
    }
  }
  set data_pins($key) $data
}

# Worst path of one hop at one corner and check, as a report line
proc hop {label from through to} {
  global session view report
  foreach {check delay} {setup max hold min} {
    set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    foreach {option objects} [list -from $from -through $through -to $to] {
      if {[llength $objects] > 0} {
        lappend options $option $objects
      }
    }
    set paths [sta::find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
      error "hop $label has no $check path"
    }
    set path [lindex $paths 0]
    puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $session $view $label $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

set report [open [env_required OUT]/${session}_$view.tsv w]
puts $report "# session\tview\thop\tcheck\tslack ps\tstartpoint\tendpoint"
foreach partition $partitions {
  regexp {(\d+)$} $partition -> p
  set base_in [get_pins $partition/base_*]
  set base_in [lsearch -all -inline -not [lmap pin $base_in {get_full_name $pin}] */base_ready]
  set hap_out [lmap pin [get_pins [list $partition/hap_valid $partition/hap_last $partition/hap_data*]] {get_full_name $pin}]

  # Partition p lies beyond p + 1 slices of each stream
  set slices [llength [array names units base,$p,*]]
  if {$slices != $p + 1 || [llength [array names units hap,$p,*]] != $slices} {
    error "partition $p has $slices base slices and [llength [array names units hap,$p,*]] result slices, not [expr {$p + 1}]"
  }
  set last [expr {$slices - 1}]

  # Base stream east, and its ready west
  hop "base p$p: dispatch > slice 0" $units(dispatch,$p) {} $data_pins(base,$p,0)
  for {set j 0} {$j < $last} {incr j} {
    hop "base p$p: slice $j > slice [expr {$j + 1}]" $units(base,$p,$j) {} $data_pins(base,$p,[expr {$j + 1}])
  }
  if {$session eq "flat"} {
    hop "base p$p: slice $last > u_part$p" $units(base,$p,$last) [get_pins $base_in] {}
    hop "base ready p$p: u_part$p > slice $last" {} [get_pins $partition/base_ready] $data_pins(base,$p,$last)
  } else {
    hop "base p$p: slice $last > u_part$p" $units(base,$p,$last) {} [get_pins $base_in]
    hop "base ready p$p: u_part$p > slice $last" {} [get_pins $partition/base_ready] $data_pins(base,$p,$last)
  }
  for {set j $last} {$j > 0} {incr j -1} {
    hop "base ready p$p: slice $j > slice [expr {$j - 1}]" $units(base,$p,$j) {} $data_pins(base,$p,[expr {$j - 1}])
  }
  hop "base ready p$p: slice 0 > dispatch" $units(base,$p,0) {} $data_pins(dispatch,$p)

  # Result stream west, and its ready east
  hop "result p$p: u_part$p > slice $last" {} [get_pins $hap_out] $data_pins(hap,$p,$last)
  for {set j $last} {$j > 0} {incr j -1} {
    hop "result p$p: slice $j > slice [expr {$j - 1}]" $units(hap,$p,$j) {} $data_pins(hap,$p,[expr {$j - 1}])
  }
  hop "result p$p: slice 0 > merge" $units(hap,$p,0) {} $data_pins(merge)
  hop "result ready p$p: merge > slice 0" $units(merge) {} $data_pins(hap,$p,0)
  for {set j 0} {$j < $last} {incr j} {
    hop "result ready p$p: slice $j > slice [expr {$j + 1}]" $units(hap,$p,$j) {} $data_pins(hap,$p,[expr {$j + 1}])
  }
  if {$session eq "flat"} {
    hop "result ready p$p: slice $last > u_part$p" $units(hap,$p,$last) [get_pins $partition/hap_ready] {}
  } else {
    hop "result ready p$p: slice $last > u_part$p" $units(hap,$p,$last) {} [get_pins $partition/hap_ready]
  }
}
close $report
