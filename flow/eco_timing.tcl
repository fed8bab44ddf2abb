# Timing of a routed DEF in both modes at both corners, from a fresh extraction with the platform's rules.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] modes.tcl]

set ::clock_tree_built 1
read_libraries
read_def $::env(ECO_DEF)
read_modes
set_wire_values

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_parasitics $::env(ECO_SPEF) $::env(ECO_SPEF)

lassign [report_slack "[file rootname [file tail $::env(ECO_DEF)]] extracted" 0.0] setup_ends hold_ends
foreach name [lsort [dict keys $setup_ends]] {
  puts [format "setup end below 0: %s %.1f ps" $name [dict get $setup_ends $name]]
}
foreach name [lsort [dict keys $hold_ends]] {
  puts [format "hold end below 0: %s %.1f ps" $name [dict get $hold_ends $name]]
}
