source [file join [file dirname [info script]] settings.tcl]

open_stage 2_pdn

# SCAN CHAINS
# Chains are stitched by location, so a quick placement comes first.
if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH)} {
  global_placement -skip_io -density $place_density
  source $flow_dir/scan_stitch.tcl
}

# PORT BUFFERS
# Every port gets its own buffer, which also gives the bits of each ADC lane the same input stage.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
