source [file join [file dirname [info script]] setup.tcl]
load_design pdn

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Band blockages
# The soft blockages have kept the top region's logic out of the bands. The
# placer would also push the streams' own buffers out of them, into the top
# region, so they are lifted before the placement is refined.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Scan chains
# Chain c (0 to 7) runs from scan_in[c] straight into u_part0, through the
# partitions to u_part3, and comes back west through its band of the top's
# core_clk flops, walked east to west, and a lockup latch to scan_out[c]. The
# partitions' scan_in pins then keep their RTL drivers, and the long return
# from the east end starts at u_part3's falling-edge latch and ends at a flop,
# with half a shift period to cross the strip. Chain 8 holds the apb_clk flops.
# The clock tree stage stitches the top's flops again in clock order.
set core_flops {}
set apb_flops {}
foreach inst [scan_flops] {
  switch [clock_port_of $inst] {
    core_clk { lappend core_flops $inst }
    apb_clk  { lappend apb_flops $inst }
    default  { error "[$inst getName] is clocked by neither core_clk nor apb_clk" }
  }
}
set order [lmap walk [chain_order $core_flops $scan_chains] {lreverse $walk}]
lappend order {*}[chain_order $apb_flops 1]
set order [keep_synchronizers_together $order {*}$synchronizer_stages]
set partitions {}
foreach inst [instances_of $partition_master] {
  lappend partitions [list [name_index $inst $partition_index_pattern] $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]

set chains {}
for {set chain 0} {$chain <= $scan_chains} {incr chain} {
  set flops [lindex $order $chain]
  set flop_elements [concat [chain_elements $flops] [list [list latch scan_lockup_$chain]]]
  if {$chain == $scan_chains} {
    set net [connect_chain [port_net "scan_in\[$chain\]"] $flops]
    add_lockup_latch scan_lockup_$chain $net [lindex $flops end] [free_port_net "scan_out\[$chain\]"]
    lappend chains $chain $flop_elements
    continue
  }
  set exit [[lindex $partitions end] findITerm "scan_out\[$chain\]"]
  set old_net [$exit getNet]
  $exit disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  set net [odb::dbNet_create [ord::get_db_block] scan_return_$chain]
  $exit connect $net
  set net [connect_chain $net $flops]
  add_lockup_latch scan_lockup_$chain $net [lindex $flops end] [free_port_net "scan_out\[$chain\]"]
  set elements {}
  foreach partition $partitions {
    lappend elements [list partition [$partition getName]]
  }
  lappend chains $chain [concat $elements $flop_elements]
}
write_scan_chains $out_dir/scan_chains.tsv $chains

# Port buffers, then the placement follows the new nets
buffer_ports
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Repair and legalize
estimate_parasitics -placement
repair_design

# Inputs without a buffer
# The incremental placement's repair once took the buffer off an input, so
# each input that still meets logic gets a buffer of its own here.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set logic [lmap iterm $loads {expr {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
  if {[llength $logic] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer input_[$bterm getId]]
  set buffered [odb::dbNet_create $block input_[$bterm getId]_y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "port buffer: [$bterm getName] had none"
}
legalize_placement
check_placement -verbose
report_design_area
estimate_parasitics -placement
report_stage_timing place

save_stage place
