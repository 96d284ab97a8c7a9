source [file join [file dirname [info script]] setup.tcl]
load_design place
set block [ord::get_db_block]

# Partitions west to east and their clock pins
set partitions {}
foreach inst [instances_of $partition_master] {
  lappend partitions [list [name_index $inst $partition_index_pattern] $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set pin_x [lmap inst $partitions {microns [lindex [iterm_point [$inst findITerm core_clk]] 0]}]
lassign [instance_box [lindex $partitions 0]] row_x0 row_y0 row_x1 row_y1
set pitch [expr {[lindex [instance_box [lindex $partitions 1]] 0] - $row_x0}]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set trunk_y [snap [expr {($row_y1 + $core_y1) / 2}] [row_height] down]

# Sinks, taken off the pin's net
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# Trunk
# The trunk runs from the west pin east along the north band, with a node
# above each partition's clock pin. The clock thus reaches the partitions one
# after the other, as the base streams do, and each partition is matched
# with the registers of the band beside it. The difference between
# neighbouring partitions falls on the slice hops between them, which are a
# partition pitch of wire each and have the time to spare.
set root [clock_buffer clock_root $trunk_cell [expr {$core_x0 + 1}] $trunk_y $clock_net]
set net $root
set x [expr {$core_x0 + 1}]
for {set k 0} {$k < $partition_count} {incr k} {
  set net [clock_run clock_trunk_$k $x [lindex $pin_x $k] $trunk_y $net $trunk_cell $repeater_distance]
  set leaf($k) [clock_buffer clock_node_$k $trunk_cell [lindex $pin_x $k] $trunk_y $net]
  set net $leaf($k)
  set x [lindex $pin_x $k]
}

# Top region
# The top region's registers and its clock gates hang on one node in the
# middle of the region. A delay line from the root to the node matches the
# region with the first partition, and each tap below the node gets at most
# a short line of its own. Hold paths between the region's taps then share
# all of the clock path but that residue, so the derates cost little.
set region_x [expr {($core_x0 + $row_x0 - $channel) / 2}]
set region_y [expr {($core_y0 + $core_y1) / 2}]
set region_node [clock_buffer clock_region $trunk_cell $region_x $region_y $root]

# Taps
# Each partition's pin has a buffer of its own above it, and each of its
# stretches of the north and the south band a tap beside it, whose tree
# reaches the south band over the partition. The top region's registers
# hang on one tap, and each clock gate on a tap of its own beside it.
set taps {}
for {set k 0} {$k < $partition_count} {incr k} {
  set x [lindex $pin_x $k]
  set y [expr {$row_y1 + [row_height]}]
  set tap_net(partition$k) [clock_tap clock_tap_partition$k $x $y $leaf($k) $tap_buffer $tap_inverter]
  set tap_net(north$k) [clock_tap clock_tap_north$k $x $trunk_y $leaf($k) $tap_buffer $tap_inverter]
  set tap_net(south$k) [clock_tap clock_tap_south$k $x $trunk_y $leaf($k) $tap_buffer $tap_inverter]
  lappend taps partition$k north$k south$k
}
set y [expr {$region_y - 2 * [row_height]}]
set tap_net(region) [clock_tap clock_tap_region $region_x $y $region_node $tap_buffer $tap_inverter]
lappend taps region

set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set tap gate[llength $gates]
    lassign [instance_box $inst] x0 y0 x1 y1
    set tap_net($tap) [clock_tap clock_tap_$tap $x0 $y0 $region_node $tap_buffer $tap_inverter]
    lappend gates [list $tap $inst]
    lappend taps $tap
  }
}

# SRAM taps
# An SRAM is clocked from the branch of the registers that write it: the tap
# of the clock gate behind most of the registers that drive its write enable
# and data, or the region node where those are not gated. It has a tap of its
# own beside its clock pin, which shares the clock path of those registers
# down to that branch, and a delay line that sets it the lead given here
# ahead of them (ps at the slow corner). The haplotype buffers' writes have
# setup to spare and the least hold, so their clock runs about two delay
# buffers early. The read store's writes have no setup to spare.
set sram_lead [dict create $read_store_master 0 $buffer_master 70]
set srams {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    continue
  }
  set write_pins {}
  foreach iterm [$inst getITerms] {
    if {[string match w?_in* [[$iterm getMTerm] getName]]} {
      lappend write_pins $iterm
    }
  }
  set votes {}
  foreach register [fanin_registers $write_pins] {
    set net [[$register findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict incr votes [[[$net getFirstOutput] getInst] getName]
    }
  }
  set branch region
  set most 0
  foreach gate $gates {
    lassign $gate tap gate_inst
    if {[dict exists $votes [$gate_inst getName]] && [dict get $votes [$gate_inst getName]] > $most} {
      set branch $tap
      set most [dict get $votes [$gate_inst getName]]
    }
  }
  set clock_pin [$inst findITerm clk]
  lassign [iterm_point $clock_pin] pin_x pin_y
  lassign [instance_box $inst] x0 y0 x1 y1
  set x [expr {[microns $pin_x] < ($x0 + $x1) / 2 ? $x0 - $macro_halo - 1 : $x1 + $macro_halo + 1}]
  set input [expr {$branch eq "region" ? $region_node : $tap_net($branch)}]
  set tap sram[llength $srams]
  set tap_net($tap) [clock_tap clock_tap_$tap $x [microns $pin_y] $input $tap_buffer $tap_inverter]
  set_clock_lead clock_tap_$tap clock_tap_$branch [dict get $sram_lead [[$inst getMaster] getName]]
  puts "clock: [$inst getName] on clock_tap_$tap behind clock_tap_$branch"
  lappend srams [list $tap $inst]
  lappend taps $tap
}

# Sinks to taps by place
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    set tap partition[name_index $inst $partition_index_pattern]
  } elseif {[lsearch -index 1 $srams $inst] >= 0} {
    set tap [lindex [lsearch -inline -index 1 $srams $inst] 0]
  } elseif {[string match ICG* $master]} {
    set tap [lindex [lsearch -inline -index 1 $gates $inst] 0]
  } else {
    lassign [instance_box $inst] x0 y0 x1 y1
    set column [expr {min(int(floor((($x0 + $x1) / 2 - $row_x0 + $channel / 2) / $pitch)), $partition_count - 1)}]
    if {$column < 0} {
      set tap region
    } else {
      set tap [expr {$y0 > ($row_y0 + $row_y1) / 2 ? "north" : "south"}]$column
    }
  }
  $iterm connect $tap_net($tap)
}
global_connect

# Trunk wires
set layers [join $trunk_layers :]
create_ndr -name clock_trunk -width [list $layers $trunk_width] -spacing [list $layers $trunk_wide_spacing]
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm A] getNet] getName]
  }
}
set trunk_nets [lsort -unique $trunk_nets]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers [join $trunk_layers -] $trunk_nets
legalize_placement

# Local trees
# The trees below the taps and the clock gates are built by the tree
# builder. The trunk, the taps and the partition pins' buffers stay as placed.
set tree_nets [lmap entry $gates {[[[lindex $entry 1] findITerm GCLK] getNet] getName}]
foreach tap $taps {
  if {![string match partition* $tap] && ![string match gate* $tap] && ![string match sram* $tap]} {
    lappend tree_nets [$tap_net($tap) getName]
  }
}
lappend tree_nets [[[$block findBTerm apb_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -no_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Matching
# Each partition is one group with the taps of its stretches of the bands.
# The region's taps are matched among themselves, and the region node with
# the first partition's group.
match_taps [clock_groups] $delay_buffer $delay_estimate 3
hold_clock_structure

# Latency of every group at both corners
report_taps [clock_taps] [lmap corner [timing_corners] {corner_name $corner}]

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing repair
# Setup repair keeps to sizes and buffers here. With threshold swaps it took
# the top from 804 LVT cells to 1,592 while it ended with slack in hand.
repair_timing -setup -skip_vt_swap

# Scan chains in clock order
# Chains 0 to 7 keep their run through the partitions and start again at
# the last partition's scan_out, and chain 8 holds the apb_clk flops.
set order [concat [clock_order core_clk $scan_chains fast] [clock_order apb_clk 1 fast]]
set order [keep_synchronizers_together $order {*}$synchronizer_stages]
set starts {}
set latches {}
set chains {}
for {set chain 0} {$chain <= $scan_chains} {incr chain} {
  set elements {}
  if {$chain < $scan_chains} {
    lappend starts [[lindex $partitions end] findITerm "scan_out\[$chain\]"]
    foreach partition $partitions {
      lappend elements [list partition [$partition getName]]
    }
  } else {
    lappend starts [$block findBTerm "scan_in\[$chain\]"]
  }
  lappend latches scan_lockup_$chain
  lappend chains $chain [concat $elements [chain_elements [lindex $order $chain]] [list [list latch scan_lockup_$chain]]]
}
if {[llength [concat {*}$order]] != [llength [scan_flops]]} {
  error "the clock walks reached [llength [concat {*}$order]] of [llength [scan_flops]] scan flops"
}
restitch_chains $starts $order $latches
write_scan_chains $out_dir/scan_chains.tsv $chains
estimate_parasitics -placement
repair_design
legalize_placement
estimate_parasitics -placement

# Hold repair
repair_hold $hold_margin
legalize_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_stage_timing cts
report_sram_timing

save_stage cts
