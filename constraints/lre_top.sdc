# lre_top constraints, in ps and fF

# Mode
# Sign-off names the mode (func or shift). Synthesis and layout run in func.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Clocks
set core_period [expr {$mode eq "shift" ? 10000 : 870}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 26 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# Clock crossings
# The APB bridge holds address and data stable until its request has passed a two-flop synchronizer,
# and the acknowledge returns the same way. Each crossing is therefore bounded by one core period,
# and its hold check, which has no meaning between unrelated clocks, is cut.
set_max_delay 870 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 870 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they get twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Scan enable
# scan_en is held low in func and high in shift, so that each mode times its own side of the scan flops.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Resets, west edge
# Both reset pins are asynchronous and meet two-flop synchronizers at the west edge,
# so they are bounded by a maximum delay instead of a clock, and have no hold check.
set_max_delay 870 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Read intake, north edge
set read_inputs [get_ports -filter "direction == input" s_axis_read_*]
set_input_delay {*}$core_outside -max 350 $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max 350 [get_ports s_axis_read_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_read_tready]

# Haplotype output, south edge
set hap_outputs [get_ports -filter "direction == output" m_axis_hap_*]
set_output_delay {*}$core_outside -max 390 $hap_outputs
set_output_delay {*}$core_outside -min 0 $hap_outputs
set_input_delay {*}$core_outside -max 390 [get_ports m_axis_hap_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_hap_tready]

# APB, west edge
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan, west edge
# Chains 0 to 7 shift on core_clk and chain 8 on apb_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
if {$mode eq "func"} {
  # In func the scan inputs of the flops are deselected, so scan_in carries nothing that is captured.
  # make equiv proves the routed netlist equal to the RTL with scan_en at 0, and there scan_in reaches
  # no register, output or SRAM pin.
  set_false_path -from [get_ports {scan_in[*]}]
  # A partition's scan_in pins carry nothing that is captured in func either, because its scan flops
  # take SI only while scan_en is 1. The scan_in ports and the lockup latches of the partition before
  # feed them.
  set_false_path -to [get_pins {u_part*/scan_in[*]}]
  # The chains return from u_part3's east edge through the top's flops, whose SI is deselected in func
  # too. make equiv proves with scan_en at 0 that no partition scan_out reaches a register or output.
  set_false_path -through [get_pins {u_part*/scan_out[*]}]
  # In func scan_out shows the last flop of a chain, which nothing outside captures.
  set_false_path -to [get_ports {scan_out[*]}]
}
