# Parasitics of a routed DEF, extracted as the sign-off run extracts them, for the timer of the layout tool.
source [file join [file dirname [info script]] settings.tcl]

# The libraries and wire values are loaded as for timing, because without them the extraction merged a
# quarter fewer segments and no longer matched the sign-off run's parasitics.
read_libraries
read_def $::env(EXTRACT_DEF)
set_wire_values

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
