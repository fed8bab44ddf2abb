# Hold repair under the scan-shift constraints, after the functional repair of the clock-tree stage.
source [file join [file dirname [info script]] settings.tcl]

# In shift every clock runs at 100 MHz in phase, so paths between domains, which the functional constraints
# leave to their synchronizers, get a hold check of their own. The register at the far end takes its scan
# input then, but the timer checks its data pin all the same.
read_libraries
read_db $::pnr_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_wire_values
set_dont_use [concat $::dont_use_cells $::repair_only_cells]
estimate_parasitics -placement

repair_timing -hold -hold_margin $::hold_margin
detailed_placement
check_placement -verbose

save_stage 4_cts
