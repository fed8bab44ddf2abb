source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] modes.tcl]

set start_time [clock seconds]

# SESSION
set ::clock_tree_built 1
read_libraries
read_db $::pnr_dir/6_final.odb
read_modes
set_wire_values
set_routing_rules
set_dont_use [concat $::dont_use_cells $::repair_only_cells]
read_parasitics $::env(SPEF_SLOW) $::env(SPEF_FAST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MARGINS
# An end is repaired only when it fails with the sign-off run's parasitics. A repaired end is taken to 5 ps,
# because its edited nets are timed without wires until they are routed and extracted again.
set fail_below 0.0
set fix_target 5.0

proc end_slack {pin delay} {
  set worst 1e9
  foreach path [find_timing_paths -to $pin -path_delay $delay -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc worst_path {pin delay} {
  set worst {}
  foreach path [find_timing_paths -to $pin -path_delay $delay -sort_by_slack -group_path_count 1] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

lassign [report_slack "eco before" $fail_below] setup_ends hold_ends
set failing [dict merge $setup_ends $hold_ends]

# Only the ends that fail now may stay below zero after an edit.
proc new_failures {} {
  set found {}
  foreach delay {max min} {
    foreach name [dict keys [failing_ends $delay $::fail_below]] {
      if {![dict exists $::failing $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

# NOTHING TO DO
if {[dict size $failing] == 0} {
  puts "eco: nothing fails, 0 cells changed, 0 nets routed again, layout unchanged"
  save_stage 7_eco
  puts [format "eco: run time %d s" [expr {[clock seconds] - $start_time}]]
  exit 0
}

# LAYOUT AS IT STANDS
# Fill is taken out for the edits and put back at the end, so it is left out of the comparison.
proc is_fill {master} {
  return [expr {[lsearch -exact $::fill_masters [$master getName]] >= 0}]
}

set before [dict create]
foreach inst [$block getInsts] {
  if {![is_fill [$inst getMaster]]} {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
}

write_def $report_dir/7_eco_start.def
remove_fillers
global_route -start_incremental

# SETUP: SIZING ON THE FAILING PATHS
# Candidates are the same function at another drive or threshold voltage. Fractional drives stay barred,
# as in the flow's repair, and SLVT is counted against its share at the end.
proc size_candidates {cell} {
  if {![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $cell -> base drive vt]} {
    return {}
  }
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if {$name eq $cell || ![regexp "^[string map {[ \\[ ] \\]} $base]x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred && [lsearch -exact $found $name] < 0} {
      lappend found $name
    }
  }
  return $found
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_sequential] || [get_property $inst is_macro] || [get_property $inst is_clock_gate]} {
      continue
    }
    if {[string match HB* [get_property $inst ref_name]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

set setup_left {}
foreach name [lsort -command {apply {{a b} {expr {[dict get $::setup_ends $a] < [dict get $::setup_ends $b] ? -1 : 1}}}} [dict keys $setup_ends]] {
  set pin [get_pins $name]
  set tried [dict create]
  for {set round 0} {$round < 20} {incr round} {
    set slack [end_slack $pin max]
    if {$slack >= $fix_target} {
      break
    }
    set trials {}
    foreach inst [path_cells [worst_path $pin max]] {
      set original [get_property $inst ref_name]
      foreach cell [size_candidates $original] {
        set key "[get_full_name $inst] $cell"
        if {[dict exists $tried $key]} {
          continue
        }
        replace_cell $inst $cell
        set trial [end_slack $pin max]
        replace_cell $inst $original
        if {$trial > $slack + 0.1} {
          lappend trials [list $trial [get_property [lindex [get_lib_cells */$cell] 0] area] $inst $cell $original]
        }
      }
    }
    # Among the swaps that reach the target the smallest wins, otherwise the one that gains most.
    set reaching {}
    foreach trial $trials {
      if {[lindex $trial 0] >= $fix_target} {
        lappend reaching $trial
      }
    }
    set ordered [concat [lsort -real -index 1 $reaching] [lsort -real -decreasing -index 0 $trials]]
    set applied 0
    foreach trial $ordered {
      lassign $trial trial_slack area inst cell original
      dict set tried "[get_full_name $inst] $cell" 1
      replace_cell $inst $cell
      if {[llength [new_failures]] == 0} {
        set applied 1
        break
      }
      replace_cell $inst $original
    }
    if {!$applied} {
      break
    }
  }
  set slack [end_slack $pin max]
  puts [format "eco setup: %s %.1f -> %.1f ps" $name [dict get $setup_ends $name] $slack]
  if {$slack < $fail_below} {
    lappend setup_left $name
  }
}

# HOLD: DELAY CELLS IN FRONT OF THE FAILING PINS
# The smallest delay cell that reaches the target is kept, and a second or third one goes in series where
# the largest is not enough. Setup at the same pin must stay at zero or above.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
set hold_left {}
foreach name [lsort -command {apply {{a b} {expr {[dict get $::hold_ends $a] < [dict get $::hold_ends $b] ? -1 : 1}}}} [dict keys $hold_ends]] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin is_port]} {
    puts "eco hold: $name is a port and gets no delay cell"
    lappend hold_left $name
    continue
  }
  for {set stage 0} {$stage < 3 && [end_slack $pin min] < $fix_target} {incr stage} {
    set setup_floor [expr {min(0.0, [end_slack $pin max])}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $delay_cells 0] \
      -buffer_name eco_hold -net_name eco_hold_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set chosen {}
    foreach cell $delay_cells {
      replace_cell $buffer $cell
      if {[end_slack $pin max] < $setup_floor} {
        break
      }
      set chosen $cell
      if {[end_slack $pin min] >= $fix_target} {
        break
      }
    }
    if {$chosen eq {}} {
      puts "eco hold: $name has no setup slack for a delay cell"
      # remove_buffers strips every buffer when its list matches nothing, so the name is checked first.
      set buffer_name [get_full_name $buffer]
      if {[llength [get_cells -quiet $buffer_name]] == 1} {
        remove_buffers [list $buffer_name]
      }
      break
    }
    replace_cell $buffer $chosen
  }
  set slack [end_slack $pin min]
  puts [format "eco hold: %s %.1f -> %.1f ps" $name [dict get $hold_ends $name] $slack]
  if {$slack < $fail_below} {
    lappend hold_left $name
  }
}
set_dont_use $delay_cells

report_slack "eco edited, new wires not yet routed" $fail_below

# PLACEMENT OF NEW AND RESIZED CELLS
# Only cells whose outline or pins differ from before may move. A swap of threshold voltage keeps both and
# stays where it is.
proc footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

set added {}
set resized {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill [$inst getMaster]]} {
    continue
  }
  if {![dict exists $before $name]} {
    lappend added $inst
    lappend moving $inst
  } elseif {[lindex [dict get $before $name] 0] ne [$inst getMaster]} {
    lappend resized $inst
    if {[footprint [lindex [dict get $before $name] 0]] ne [footprint [$inst getMaster]]} {
      lappend moving $inst
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells that moved, checked against where every cell stood
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}

# WIRES OF CHANGED PINS
# The nets of a swapped cell are routed again too, because the router takes new access points to its pins.
set touched [dict create]
foreach inst [lsort -unique [concat $added $resized $moved]] {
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

# ROUTE
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $report_dir/7_eco_drc.rpt -verbose 0
filler_placement $fill_masters
global_connect
check_placement -verbose

if {[slvt_share] > $::slvt_limit} {
  error "SLVT cells above [expr {100 * $::slvt_limit}]% of instances"
}

save_stage 7_eco

# SUMMARY
puts [format "eco: %d cells changed (%d added, %d resized), %d cells moved, wires of %d nets taken off and routed again" \
  [expr {[llength $added] + [llength $resized]}] [llength $added] [llength $resized] \
  [llength [lsort -unique [concat $moving $moved]]] [dict size $touched]]
foreach inst $resized {
  puts "eco resized: [$inst getName] [[lindex [dict get $before [$inst getName]] 0] getName] -> [[$inst getMaster] getName]"
}
foreach inst $added {
  puts "eco added: [$inst getName] [[$inst getMaster] getName]"
}
foreach name [concat $setup_left $hold_left] {
  puts "eco: $name still fails after the edits"
}

# The router may also move wires of neighbouring nets, so the wiring is compared net by net.
exec python3 $flow_dir/def_nets.py $report_dir/7_eco_start.def $pnr_dir/7_eco.def > $report_dir/7_eco_nets.txt
puts [lindex [split [exec cat $report_dir/7_eco_nets.txt] \n] 0]

# TIMING AFTER
# The routed layout is extracted again by the open tool that the sign-off run extracts with, which gives the
# sign-off run's parasitics to the byte on the signed-off layout, and timed here as before.
set ::env(EXTRACT_DEF) $pnr_dir/7_eco.def
set ::env(EXTRACT_SPEF) $pnr_dir/7_eco.spef
exec openroad -exit -no_init $flow_dir/extract.tcl >@ stdout 2>@ stderr
read_parasitics $pnr_dir/7_eco.spef $pnr_dir/7_eco.spef
lassign [report_slack "eco after, extracted" $fail_below] setup_after hold_after
puts [format "eco: run time %d s" [expr {[clock seconds] - $start_time}]]
set left [expr {[dict size $setup_after] + [dict size $hold_after]}]
if {$left > 0} {
  error "$left ends still fail after the ECO"
}
