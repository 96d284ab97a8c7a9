# Synthesis of one level, run as: gatesyn tools/synth.tcl key=value ..

# Settings
foreach word $argv {
  if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
    error "synth.tcl: '$word' is not a key=value word"
  }
  set setting($key) $value
}
foreach key {level design sdc sdc_dir cells libs macros tech_lef lefs rc blackbox out threads} {
  if {![info exists setting($key)]} {
    error "synth.tcl: no $key= given"
  }
}
set out $setting(out)
file mkdir $out

# Libraries
# The first Liberty file sets the units (ps and fF), so the macros' files come last.
foreach lib [concat $setting(libs) $setting(macros)] {
  read_liberty $lib
}
read_lef -tech $setting(tech_lef)
foreach lef $setting(lefs) {
  read_lef $lef
}
flow_source $setting(rc)

# Approved cells
# The withdrawn list also names other Vt flavours and the physical-only fillers, which no Liberty
# file read here has, hence -quiet. Flops whose scan twin is withdrawn or missing are barred too,
# so that the scan step finds an approved twin for every flop; scan flops come from that step alone.
source $setting(cells)
set_dont_use -quiet $withdrawn_cells
set_dont_use {DFFHQNx1_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*}

# Sources
set stream [open $setting(design)]
set design [read $stream]
close $stream
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> listed]} {
  error "synth.tcl: $setting(design) lists no files"
}
set files {}
foreach {quoted name} [regexp -all -inline {"([^"]+)"} $listed] {
  lappend files $name
}
set options [list -top $setting(level)]
foreach module $setting(blackbox) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$files

# Registers
# Registers keep their names and stored polarity, and none is joined with an equal or
# constant twin, so that sign-off's register matching and the equivalence proof see the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
# Port budgets count from the mean clock arrival at the registers. Without a latency the clocks
# would count from their pins, and every output would lose the depth of the tree.
read_sdc -read_dir $setting(sdc_dir) $setting(sdc)
set_clock_latency 0 [all_clocks]

# Clock gates
# The cell inside each clock gate wrapper stays as written, also where its enable is constant.
set gates [get_cells -hierarchical -quiet *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
set_thread_count $setting(threads)
synthesize -effort high -stages $out/synth_stages

# Reports and netlist
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
