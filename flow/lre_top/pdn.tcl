source [file join [file dirname [info script]] setup.tcl]
load_design pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The top's own rows get the partition's rails and M5 and M6 straps. M7 runs
# over everything, and M8 and M9 form the chip mesh whose M9 straps are pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Straps over the partitions
# The M7 and M9 pitches divide the partitions' pitch, so that every partition
# sees the same straps, and one VDD and VSS pair of each layer straddles each
# partition's centre line. Sign-off's drop analysis draws a partition's current
# at the middle of its M6 supply pins. With the nearest M7 strap 4 um away, that
# current ran along the narrow pins and read 4.1% at the top, and with M7 alone
# centred, 3.0% along M7 and M8 to the M9 feeds.
set partitions [lsort -real -index 0 [lmap inst [instances_of $partition_master] {instance_box $inst}]]
lassign [lindex $partitions 0] first_x0 - first_x1 -
set partition_pitch [expr {[lindex $partitions 1 0] - $first_x0}]
set centre_x [expr {($first_x0 + $first_x1) / 2 - [lindex [core_box] 0]}]
proc centred_offset {pitch width spacing} {
  global centre_x
  return [expr {fmod($centre_x - ($width + $spacing) / 2, $pitch)}]
}

set m7_pitch [expr {$partition_pitch / $m7_straps_per_partition}]
set m7_offset [centred_offset $m7_pitch 0.544 0.5]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset 2.0
set m9_pitch [expr {$partition_pitch / $m9_straps_per_partition}]
set m9_offset [centred_offset $m9_pitch 1.6 1.6]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset
puts [format "pdn: M7 pitch %.3f um, offset %.3f um; M9 pitch %.3f um, offset %.3f um" \
  $m7_pitch $m7_offset $m9_pitch $m9_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6
# pdngen's default arrays break the kit's cut spacing from V6 up, so every
# connection there gets an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions take their supply on their M6 pins
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM rails
define_pdn_grid -name sram -macro -cells [list $read_store_master $buffer_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo_vertical $macro_halo $macro_halo_vertical]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
