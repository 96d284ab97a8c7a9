# lre_partition constraints, in ps and fF

# Mode
# Sign-off names the mode (func or shift). Synthesis and layout run in func.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# core_clk
set core_period [expr {$mode eq "shift" ? 10000 : 870}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register file views are typical only, so they get twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Scan enable
# scan_en is held low in func and high in shift, so that each mode times its own side of the scan flops.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drivers and loads
# The partition's timing views are written with block_views set, because a view would
# otherwise count the driving cell into every arc.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Each base stream reaches its partition from a register slice in the north band above the base
# pins, and each result stream leaves to one in the south band, at most about 100 um from the pins.
# At SS that hop takes about 240 ps (a slice's clock to output 107 ps, a buffer and 100 um of wire
# 120 ps, 5% derate), so the top gets 400 ps, with room for skew between the levels, and the
# partition keeps 470 ps for pin-to-register paths that need about 200. The reset comes from the
# partition's own reset register in the band beside it, so it gets the same 400 ps. In shift a chain leaves each partition through a lockup latch that
# passes on the falling edge (5.0 ns), so scan_in is due at 7.0 ns and scan_out 3.2 ns before the
# next edge, which leaves 0.2 ns for the 12 um channel.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Base stream, north edge
set base_inputs [get_ports {base_valid base_data[*] base_last}]
set_input_delay {*}$outside -max 400 $base_inputs
set_input_delay {*}$outside -min 0 $base_inputs
set_output_delay {*}$outside -max 400 [get_ports base_ready]
set_output_delay {*}$outside -min 0 [get_ports base_ready]

# Result stream, south edge
set hap_outputs [get_ports {hap_valid hap_data[*] hap_last}]
set_output_delay {*}$outside -max 400 $hap_outputs
set_output_delay {*}$outside -min 0 $hap_outputs
set_input_delay {*}$outside -max 400 [get_ports hap_ready]
set_input_delay {*}$outside -min 0 [get_ports hap_ready]

# Reset, north edge
set_input_delay {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan, west and east edges
set_input_delay {*}$outside -max 7000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
if {$mode eq "func"} {
  # In func the scan inputs of the flops are deselected, so scan_in carries nothing that is captured.
  # make equiv proves the routed netlist equal to the RTL with scan_en at 0, and there scan_in reaches
  # no register, output or SRAM pin.
  set_false_path -from [get_ports {scan_in[*]}]
  # In func scan_out shows the last flop of a chain, which nothing outside captures.
  set_false_path -to [get_ports {scan_out[*]}]
}
