source [file join [file dirname [info script]] setup.tcl]
load_design pdn

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
# Chain c runs from scan_in[c] on the west edge through its band of flops to
# a lockup latch that drives scan_out[c] on the east edge. This first stitch
# by location lets placement see the chains, and the clock tree stage
# stitches them again in clock order.
set order [keep_synchronizers_together [chain_order [scan_flops] $scan_chains] {*}$synchronizer_stages]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $order $chain]
  set net [connect_chain [port_net "scan_in\[$chain\]"] $flops]
  add_lockup_latch scan_lockup_$chain $net [lindex $flops end] [free_port_net "scan_out\[$chain\]"]
  lappend chains $chain [concat [chain_elements $flops] [list [list latch scan_lockup_$chain]]]
}
write_scan_chains $out_dir/scan_chains.tsv $chains

# Port buffers, then the placement follows the new nets
buffer_ports
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Repair and legalize
estimate_parasitics -placement
repair_design
legalize_placement
check_placement -verbose
report_design_area
estimate_parasitics -placement
report_stage_timing place

save_stage place
