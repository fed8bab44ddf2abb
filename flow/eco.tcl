source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 6_final
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

# Cells as they stand, so that only new and resized ones move and get new wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_with_slvt

# Ends that hold repair leaves get a delay cell in front of their pin.
set hold_buffer HB1xp67_ASAP7_75t_R
unset_dont_use $hold_buffer
set index 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  insert_buffer -load_pins [list $pin] -buffer_cell $hold_buffer \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  incr index
}
set_dont_use $hold_buffer
puts "delay cells added at $index hold ends"

# PLACEMENT OF CHANGED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "cells added or resized: [llength $changed]"

# Nets of changed cells lose their wires and are routed again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"

# ROUTE
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $report_dir/7_eco_drc.rpt -verbose 0
filler_placement $fill_masters
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 7_eco
save_stage 7_eco
