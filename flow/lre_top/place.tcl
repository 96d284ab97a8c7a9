source [file join [file dirname [info script]] setup.tcl]
load_design pdn

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains are stitched by location, then the placement follows the new nets
set scan_stitch [env_value SCAN_STITCH ""]
if {$scan_stitch ne ""} {
  source $scan_stitch
  global_placement -incremental -timing_driven -routability_driven -density $place_density
}

# Repair and legalize
estimate_parasitics -placement
repair_design
legalize_placement
check_placement -verbose
report_design_area

save_stage place
